// Adds the number of keys at or below the search value to a node's child base.
module pcl_child_address (
  input  logic [7:0] child_base,
  input  logic [6:0] at_or_below,
  output logic [7:0] child
);

  // The keys of a node are ascending, but the bits are counted rather than
  // decoded as a thermometer, so that any node word gives the child that
  // the table format defines.
  logic [2:0] count;

  always_comb begin
    count = '0;
    for (int i = 0; i < 7; i++)
      count = count + {2'd0, at_or_below[i]};
  end

  assign child = child_base + {5'd0, count};

endmodule
