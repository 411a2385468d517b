// Leaf read from macros 3 to 5, slot compares, priority select and the cover pick.
module pcl_leaf_stage #(
  parameter int RULES_PER_LEAF = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         valid_e15,
  input  logic         found_e15,
  input  logic         write_claim_e15,
  input  logic [6:0]   node_at_or_below_e15,
  input  logic [7:0]   node_child_base_e15,
  input  logic         root_cover_valid_e15,
  input  logic [13:0]  root_cover_id_e15,
  input  logic         node_cover_valid_e15,
  input  logic [13:0]  node_cover_id_e15,
  input  logic [11:0]  dport_e15,
  input  logic [11:0]  sport_e15,
  input  logic [3:0]   proto_e15,
  input  logic [2:0]   command_sel,
  input  logic [7:0]   command_addr,
  input  logic [127:0] command_data,
  output logic         valid_e18,
  output logic         leaf_hit_e18,
  output logic [13:0]  leaf_id_e18,
  output logic         cover_valid_e18,
  output logic [13:0]  cover_id_e18
);

  localparam int SLOT_BITS = 48;

  localparam logic [2:0] SELECT_PART0 = 3'd3;
  localparam logic [2:0] SELECT_PART1 = 3'd4;
  localparam logic [2:0] SELECT_LEAF  = 3'd5;
  localparam logic [2:0] SELECT_CLEAR = 3'd7;

  // WRITES ON EDGE 16
  logic       clear_claim;
  logic       part0_load;
  logic       part1_load;
  logic       leaf_write;
  logic [7:0] clear_count;

  assign clear_claim = write_claim_e15 && command_sel == SELECT_CLEAR;
  assign part0_load  = clear_claim || (write_claim_e15 && command_sel == SELECT_PART0);
  assign part1_load  = clear_claim || (write_claim_e15 && command_sel == SELECT_PART1);
  assign leaf_write  = clear_claim || (write_claim_e15 && command_sel == SELECT_LEAF);

  always_ff @(posedge clk) begin
    if (reset)
      clear_count <= '0;
    else if (clear_claim)
      clear_count <= clear_count + 8'd1;
  end

  // LEAF HOLDING REGISTERS
  logic         part0_clk;
  logic         part1_clk;
  logic [127:0] part0;
  logic [127:0] part1;

  pcl_clock_gate u_part0_gate (
    .clk       (clk),
    .enable    (part0_load),
    .scan_en   (scan_en),
    .gated_clk (part0_clk)
  );

  pcl_clock_gate u_part1_gate (
    .clk       (clk),
    .enable    (part1_load),
    .scan_en   (scan_en),
    .gated_clk (part1_clk)
  );

  always_ff @(posedge part0_clk) begin
    part0 <= clear_claim ? 128'd0 : command_data;
  end

  always_ff @(posedge part1_clk) begin
    part1 <= clear_claim ? 128'd0 : command_data;
  end

  // NODE CHILD
  logic [7:0] node_child;

  pcl_child_address u_node_child (
    .child_base  (node_child_base_e15),
    .at_or_below (node_at_or_below_e15),
    .child       (node_child)
  );

  // LEAF MACROS
  // The three macros are written in one slot, so a lookup sees either the
  // old leaf or the new one.
  logic [7:0]   leaf_addr;
  logic [127:0] sram3_wdata;
  logic [127:0] sram4_wdata;
  logic [127:0] sram5_wdata;
  logic [383:0] leaf_word;

  assign sram3_wdata = clear_claim ? 128'd0 : part0;
  assign sram4_wdata = clear_claim ? 128'd0 : part1;
  assign sram5_wdata = clear_claim ? 128'd0 : command_data;

  always_comb begin
    if (clear_claim)
      leaf_addr = clear_count;
    else if (write_claim_e15)
      leaf_addr = command_addr;
    else
      leaf_addr = node_child;
  end

  pcl_sram_256x128 u_sram3 (
    .clk   (clk),
    .we    (leaf_write),
    .addr  (leaf_addr),
    .wdata (sram3_wdata),
    .rdata (leaf_word[127:0])
  );

  pcl_sram_256x128 u_sram4 (
    .clk   (clk),
    .we    (leaf_write),
    .addr  (leaf_addr),
    .wdata (sram4_wdata),
    .rdata (leaf_word[255:128])
  );

  pcl_sram_256x128 u_sram5 (
    .clk   (clk),
    .we    (leaf_write),
    .addr  (leaf_addr),
    .wdata (sram5_wdata),
    .rdata (leaf_word[383:256])
  );

  // EDGE 16 REGISTERS
  logic        valid_e16;
  logic        found_e16;
  logic        cover_valid_e16;
  logic [13:0] cover_id_e16;
  logic [11:0] dport_e16;
  logic [11:0] sport_e16;
  logic [3:0]  proto_e16;
  logic        root_first;

  assign root_first = root_cover_valid_e15 && (!node_cover_valid_e15 || root_cover_id_e15 < node_cover_id_e15);

  always_ff @(posedge clk) begin
    if (reset)
      valid_e16 <= 1'b0;
    else
      valid_e16 <= valid_e15;
  end

  always_ff @(posedge clk) begin
    found_e16       <= found_e15;
    cover_valid_e16 <= root_cover_valid_e15 || node_cover_valid_e15;
    cover_id_e16    <= root_first ? root_cover_id_e15 : node_cover_id_e15;
    dport_e16       <= dport_e15;
    sport_e16       <= sport_e15;
    proto_e16       <= proto_e15;
  end

  // SLOT COMPARES
  logic [RULES_PER_LEAF-1:0] slot_match;
  logic [13:0]               slot_id [RULES_PER_LEAF];

  for (genvar j = 0; j < RULES_PER_LEAF; j++) begin : g_slot
    logic [SLOT_BITS-1:0] slot;
    logic                 dport_match;
    logic                 sport_match;
    logic                 proto_match;

    assign slot = leaf_word[SLOT_BITS*j +: SLOT_BITS];

    pcl_prefix_match #(
      .WIDTH (12)
    ) u_dport_match (
      .code  (slot[32:20]),
      .label (dport_e16),
      .match (dport_match)
    );

    pcl_prefix_match #(
      .WIDTH (12)
    ) u_sport_match (
      .code  (slot[19:7]),
      .label (sport_e16),
      .match (sport_match)
    );

    pcl_prefix_match #(
      .WIDTH (4)
    ) u_proto_match (
      .code  (slot[6:2]),
      .label (proto_e16),
      .match (proto_match)
    );

    assign slot_match[j] = slot[47] && dport_match && sport_match && proto_match;
    assign slot_id[j]    = slot[46:33];
  end

  // EDGE 17 REGISTERS
  logic                      valid_e17;
  logic                      found_e17;
  logic [RULES_PER_LEAF-1:0] slot_hit_e17;
  logic [13:0]               slot_id_e17 [RULES_PER_LEAF];
  logic                      cover_valid_e17;
  logic [13:0]               cover_id_e17;

  always_ff @(posedge clk) begin
    if (reset)
      valid_e17 <= 1'b0;
    else
      valid_e17 <= valid_e16;
  end

  always_ff @(posedge clk) begin
    found_e17       <= found_e16;
    slot_hit_e17    <= slot_match;
    slot_id_e17     <= slot_id;
    cover_valid_e17 <= found_e16 && cover_valid_e16;
    cover_id_e17    <= cover_id_e16;
  end

  // PRIORITY SELECT
  // Slots are stored in ascending ID order, so the lowest hitting slot wins.
  // A miss on the walk is applied here rather than to the slot hits, to keep
  // it out of the compares that follow the leaf read.
  logic        leaf_hit;
  logic [13:0] leaf_id;

  always_comb begin
    leaf_hit = 1'b0;
    leaf_id  = '0;
    for (int j = RULES_PER_LEAF - 1; j >= 0; j--) begin
      if (slot_hit_e17[j]) begin
        leaf_hit = 1'b1;
        leaf_id  = slot_id_e17[j];
      end
    end
  end

  // EDGE 18 REGISTERS
  always_ff @(posedge clk) begin
    if (reset)
      valid_e18 <= 1'b0;
    else
      valid_e18 <= valid_e17;
  end

  always_ff @(posedge clk) begin
    leaf_hit_e18    <= found_e17 && leaf_hit;
    leaf_id_e18     <= leaf_id;
    cover_valid_e18 <= cover_valid_e17;
    cover_id_e18    <= cover_id_e17;
  end

endmodule
