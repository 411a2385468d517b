// Search pipeline for one rule class, from the label port to the match port.
module pcl_search #(
  parameter int RULES_PER_LEAF = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         label_valid,
  input  logic         label_slot,
  input  logic [11:0]  label_dst,
  input  logic [11:0]  label_src,
  input  logic [11:0]  label_dport,
  input  logic [11:0]  label_sport,
  input  logic [3:0]   label_proto,
  input  logic         wr_valid,
  input  logic [2:0]   wr_sel,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  output logic         match_valid,
  output logic         match_hit,
  output logic [13:0]  match_rule_id
);

  // Register names end in the number of the pipeline edge that loads them.

  localparam logic [2:0] SELECT_CLEAR = 3'd7;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // RESET
  // Third flop of the core reset pipeline, used as the synchronous reset.
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // INPUT REGISTERS
  logic         valid_e11;
  logic         slot_e11;
  logic         wr_valid_e11;
  logic [11:0]  dst_e11;
  logic [11:0]  src_e11;
  logic [11:0]  dport_e11;
  logic [11:0]  sport_e11;
  logic [3:0]   proto_e11;
  logic [2:0]   wr_sel_e11;
  logic [7:0]   wr_addr_e11;
  logic [127:0] wr_data_e11;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e11    <= 1'b0;
      slot_e11     <= 1'b0;
      wr_valid_e11 <= 1'b0;
    end else begin
      valid_e11    <= label_valid;
      slot_e11     <= label_slot;
      wr_valid_e11 <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    dst_e11     <= label_dst;
    src_e11     <= label_src;
    dport_e11   <= label_dport;
    sport_e11   <= label_sport;
    proto_e11   <= label_proto;
    wr_sel_e11  <= wr_sel;
    wr_addr_e11 <= wr_addr;
    wr_data_e11 <= wr_data;
  end

  // COMMAND REGISTER
  logic         command_clk;
  logic [2:0]   command_sel;
  logic [7:0]   command_addr;
  logic [127:0] command_data;
  logic         command_pending;
  logic         write_claim;
  logic         clear_last;

  pcl_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (wr_valid_e11),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_sel  <= wr_sel_e11;
    command_addr <= wr_addr_e11;
    command_data <= wr_data_e11;
  end

  // A claim belongs to this pipeline only while a command of its own is
  // pending. The command register must then hold until the claim has passed
  // the leaf stage, five edges later.
  assign write_claim = slot_e11 && command_pending;

  always_ff @(posedge clk) begin
    if (reset)
      command_pending <= 1'b0;
    else if (wr_valid_e11)
      command_pending <= 1'b1;
    else if (write_claim && (command_sel != SELECT_CLEAR || clear_last))
      command_pending <= 1'b0;
  end

  // PAIR STAGE
  logic        valid_e13;
  logic        found_e13;
  logic        write_claim_e13;
  logic [6:0]  root_at_or_below_e13;
  logic [7:0]  root_child_base_e13;
  logic        root_cover_valid_e13;
  logic [13:0] root_cover_id_e13;
  logic [11:0] dport_e13;
  logic [11:0] sport_e13;
  logic [3:0]  proto_e13;

  pcl_pair_stage u_pair (
    .clk                  (clk),
    .reset                (reset),
    .valid_e11            (valid_e11),
    .write_claim_e11      (write_claim),
    .dst_e11              (dst_e11),
    .src_e11              (src_e11),
    .dport_e11            (dport_e11),
    .sport_e11            (sport_e11),
    .proto_e11            (proto_e11),
    .command_sel          (command_sel),
    .command_addr         (command_addr),
    .command_data         (command_data),
    .clear_last           (clear_last),
    .valid_e13            (valid_e13),
    .found_e13            (found_e13),
    .write_claim_e13      (write_claim_e13),
    .root_at_or_below_e13 (root_at_or_below_e13),
    .root_child_base_e13  (root_child_base_e13),
    .root_cover_valid_e13 (root_cover_valid_e13),
    .root_cover_id_e13    (root_cover_id_e13),
    .dport_e13            (dport_e13),
    .sport_e13            (sport_e13),
    .proto_e13            (proto_e13)
  );

  // NODE STAGE
  logic        valid_e15;
  logic        found_e15;
  logic        write_claim_e15;
  logic [6:0]  node_at_or_below_e15;
  logic [7:0]  node_child_base_e15;
  logic        root_cover_valid_e15;
  logic [13:0] root_cover_id_e15;
  logic        node_cover_valid_e15;
  logic [13:0] node_cover_id_e15;
  logic [11:0] dport_e15;
  logic [11:0] sport_e15;
  logic [3:0]  proto_e15;

  pcl_node_stage u_node (
    .clk                  (clk),
    .reset                (reset),
    .valid_e13            (valid_e13),
    .found_e13            (found_e13),
    .write_claim_e13      (write_claim_e13),
    .root_at_or_below_e13 (root_at_or_below_e13),
    .root_child_base_e13  (root_child_base_e13),
    .root_cover_valid_e13 (root_cover_valid_e13),
    .root_cover_id_e13    (root_cover_id_e13),
    .dport_e13            (dport_e13),
    .sport_e13            (sport_e13),
    .proto_e13            (proto_e13),
    .command_sel          (command_sel),
    .command_addr         (command_addr),
    .command_data         (command_data),
    .valid_e15            (valid_e15),
    .found_e15            (found_e15),
    .write_claim_e15      (write_claim_e15),
    .node_at_or_below_e15 (node_at_or_below_e15),
    .node_child_base_e15  (node_child_base_e15),
    .root_cover_valid_e15 (root_cover_valid_e15),
    .root_cover_id_e15    (root_cover_id_e15),
    .node_cover_valid_e15 (node_cover_valid_e15),
    .node_cover_id_e15    (node_cover_id_e15),
    .dport_e15            (dport_e15),
    .sport_e15            (sport_e15),
    .proto_e15            (proto_e15)
  );

  // LEAF STAGE
  logic        valid_e18;
  logic        leaf_hit_e18;
  logic [13:0] leaf_id_e18;
  logic        cover_valid_e18;
  logic [13:0] cover_id_e18;

  pcl_leaf_stage #(
    .RULES_PER_LEAF (RULES_PER_LEAF)
  ) u_leaf (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .valid_e15            (valid_e15),
    .found_e15            (found_e15),
    .write_claim_e15      (write_claim_e15),
    .node_at_or_below_e15 (node_at_or_below_e15),
    .node_child_base_e15  (node_child_base_e15),
    .root_cover_valid_e15 (root_cover_valid_e15),
    .root_cover_id_e15    (root_cover_id_e15),
    .node_cover_valid_e15 (node_cover_valid_e15),
    .node_cover_id_e15    (node_cover_id_e15),
    .dport_e15            (dport_e15),
    .sport_e15            (sport_e15),
    .proto_e15            (proto_e15),
    .command_sel          (command_sel),
    .command_addr         (command_addr),
    .command_data         (command_data),
    .valid_e18            (valid_e18),
    .leaf_hit_e18         (leaf_hit_e18),
    .leaf_id_e18          (leaf_id_e18),
    .cover_valid_e18      (cover_valid_e18),
    .cover_id_e18         (cover_id_e18)
  );

  // COVER MERGE AND OUTPUT REGISTERS
  logic leaf_first;
  logic any_hit;

  assign leaf_first = leaf_hit_e18 && (!cover_valid_e18 || leaf_id_e18 < cover_id_e18);
  assign any_hit    = valid_e18 && (leaf_hit_e18 || cover_valid_e18);

  always_ff @(posedge clk) begin
    if (reset)
      match_valid <= 1'b0;
    else
      match_valid <= valid_e18;
  end

  always_ff @(posedge clk) begin
    match_hit <= any_hit;
    if (!any_hit)
      match_rule_id <= '0;
    else if (leaf_first)
      match_rule_id <= leaf_id_e18;
    else
      match_rule_id <= cover_id_e18;
  end

endmodule
