// Compares a node's seven keys with the search value, one bit per key.
module pcl_key_compare (
  input  logic [83:0] keys,         // bits 106:23 of a node word
  input  logic [11:0] value,
  output logic [6:0]  at_or_below   // key i at or below the value
);

  for (genvar i = 0; i < 7; i++) begin : g_key
    assign at_or_below[i] = keys[12*i +: 12] <= value;
  end

endmodule
