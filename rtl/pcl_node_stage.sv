// Level-2 node lookup in macro 2 at the root's child, with the node's key compares.
module pcl_node_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         valid_e13,
  input  logic         found_e13,
  input  logic         write_claim_e13,
  input  logic [6:0]   root_at_or_below_e13,
  input  logic [7:0]   root_child_base_e13,
  input  logic         root_cover_valid_e13,
  input  logic [13:0]  root_cover_id_e13,
  input  logic [11:0]  dport_e13,
  input  logic [11:0]  sport_e13,
  input  logic [3:0]   proto_e13,
  input  logic [2:0]   command_sel,
  input  logic [7:0]   command_addr,
  input  logic [127:0] command_data,
  output logic         valid_e15,
  output logic         found_e15,
  output logic         write_claim_e15,
  output logic [6:0]   node_at_or_below_e15, // node key i at or below the search value
  output logic [7:0]   node_child_base_e15,
  output logic         root_cover_valid_e15,
  output logic [13:0]  root_cover_id_e15,
  output logic         node_cover_valid_e15,
  output logic [13:0]  node_cover_id_e15,
  output logic [11:0]  dport_e15,
  output logic [11:0]  sport_e15,
  output logic [3:0]   proto_e15
);

  localparam logic [2:0] SELECT_NODE  = 3'd2;
  localparam logic [2:0] SELECT_CLEAR = 3'd7;

  // WRITES ON EDGE 14
  logic       clear_claim;
  logic [7:0] clear_count;

  assign clear_claim = write_claim_e13 && command_sel == SELECT_CLEAR;

  always_ff @(posedge clk) begin
    if (reset)
      clear_count <= '0;
    else if (clear_claim)
      clear_count <= clear_count + 8'd1;
  end

  // ROOT CHILD
  logic [7:0] root_child;

  pcl_child_address u_root_child (
    .child_base  (root_child_base_e13),
    .at_or_below (root_at_or_below_e13),
    .child       (root_child)
  );

  // MACRO 2
  logic         sram2_we;
  logic [7:0]   sram2_addr;
  logic [127:0] sram2_wdata;
  logic [127:0] node_word;

  assign sram2_we    = clear_claim || (write_claim_e13 && command_sel == SELECT_NODE);
  assign sram2_wdata = clear_claim ? 128'd0 : command_data;

  always_comb begin
    if (clear_claim)
      sram2_addr = clear_count;
    else if (write_claim_e13)
      sram2_addr = command_addr;
    else
      sram2_addr = root_child;
  end

  pcl_sram_256x128 u_sram2 (
    .clk   (clk),
    .we    (sram2_we),
    .addr  (sram2_addr),
    .wdata (sram2_wdata),
    .rdata (node_word)
  );

  // EDGE 14 REGISTERS
  logic        valid_e14;
  logic        write_claim_e14;
  logic        found_e14;
  logic        root_cover_valid_e14;
  logic [13:0] root_cover_id_e14;
  logic [11:0] dport_e14;
  logic [11:0] sport_e14;
  logic [3:0]  proto_e14;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e14       <= 1'b0;
      write_claim_e14 <= 1'b0;
    end else begin
      valid_e14       <= valid_e13;
      write_claim_e14 <= write_claim_e13;
    end
  end

  always_ff @(posedge clk) begin
    found_e14            <= found_e13;
    root_cover_valid_e14 <= root_cover_valid_e13;
    root_cover_id_e14    <= root_cover_id_e13;
    dport_e14            <= dport_e13;
    sport_e14            <= sport_e13;
    proto_e14            <= proto_e13;
  end

  // NODE KEY COMPARES
  logic [11:0] node_value;
  logic [6:0]  node_at_or_below;

  always_comb begin
    case (node_word[108:107])
      2'd0:    node_value = {8'd0, proto_e14};
      2'd1:    node_value = dport_e14;
      2'd2:    node_value = sport_e14;
      default: node_value = 12'd0;
    endcase
  end

  pcl_key_compare u_node_compare (
    .keys        (node_word[106:23]),
    .value       (node_value),
    .at_or_below (node_at_or_below)
  );

  // EDGE 15 REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e15       <= 1'b0;
      write_claim_e15 <= 1'b0;
    end else begin
      valid_e15       <= valid_e14;
      write_claim_e15 <= write_claim_e14;
    end
  end

  always_ff @(posedge clk) begin
    found_e15            <= found_e14 && node_word[109];
    node_at_or_below_e15 <= node_at_or_below;
    node_child_base_e15  <= node_word[22:15];
    root_cover_valid_e15 <= root_cover_valid_e14;
    root_cover_id_e15    <= root_cover_id_e14;
    node_cover_valid_e15 <= node_word[14];
    node_cover_id_e15    <= node_word[13:0];
    dport_e15            <= dport_e14;
    sport_e15            <= sport_e14;
    proto_e15            <= proto_e14;
  end

endmodule
