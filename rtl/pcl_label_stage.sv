// Band register stage of the label bus, placed midway between the encoder and its far loads.
module pcl_label_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        label_valid,
  input  logic        label_slot,
  input  logic [11:0] label_dst,
  input  logic [11:0] label_src,
  input  logic [11:0] label_dport,
  input  logic [11:0] label_sport,
  input  logic [3:0]  label_proto,
  output logic        valid_e10,
  output logic        slot_e10,
  output logic [11:0] dst_e10,
  output logic [11:0] src_e10,
  output logic [11:0] dport_e10,
  output logic [11:0] sport_e10,
  output logic [3:0]  proto_e10
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e10 <= 1'b0;
      slot_e10  <= 1'b0;
    end else begin
      valid_e10 <= label_valid;
      slot_e10  <= label_slot;
    end
  end

  always_ff @(posedge clk) begin
    dst_e10   <= label_dst;
    src_e10   <= label_src;
    dport_e10 <= label_dport;
    sport_e10 <= label_sport;
    proto_e10 <= label_proto;
  end

endmodule
