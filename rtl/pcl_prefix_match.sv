// Compares a label with a prefix code one bit wider than the label.
module pcl_prefix_match #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH:0]   code,
  input  logic [WIDTH-1:0] label,
  output logic             match
);

  logic [WIDTH-1:0] care;
  logic [WIDTH-1:0] differ;

  // Label bit i is compared when the code holds a 1 at or below bit i
  for (genvar i = 0; i < WIDTH; i++) begin : g_care
    assign care[i] = |code[i:0];
  end

  // A code of 0 matches nothing, and it is the one code with no care bit and
  // no top bit, so the check shares the care terms.
  assign differ = (label ^ code[WIDTH:1]) & care;
  assign match  = (care[WIDTH-1] || code[WIDTH]) && !(|differ);

endmodule
