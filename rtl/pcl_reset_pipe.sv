// Core reset pipeline that releases every level on the same edge.
module pcl_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic partition_rst_n,    // each partition and the top tree register it once more
  output logic core_rst_n          // the rest of the top-level core logic
);

  logic stage1_rst_n;

  // Partitions and the top tree add their own flop, so the rest of the top
  // takes a third one here
  always_ff @(posedge clk) begin
    stage1_rst_n    <= rst_n;
    partition_rst_n <= stage1_rst_n;
    core_rst_n      <= partition_rst_n;
  end

endmodule
