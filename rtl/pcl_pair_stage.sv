// Address-pair lookup in macro 1 with the tag check and the root's key compares.
module pcl_pair_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         valid_e11,
  input  logic         write_claim_e11,
  input  logic [11:0]  dst_e11,
  input  logic [11:0]  src_e11,
  input  logic [11:0]  dport_e11,
  input  logic [11:0]  sport_e11,
  input  logic [3:0]   proto_e11,
  input  logic [2:0]   command_sel,
  input  logic [7:0]   command_addr,
  input  logic [127:0] command_data,
  output logic         clear_last,           // last of the 256 CLEAR claims
  output logic         valid_e13,
  output logic         found_e13,            // pair word valid and tag equal
  output logic         write_claim_e13,
  output logic [6:0]   root_at_or_below_e13, // root key i at or below the search value
  output logic [7:0]   root_child_base_e13,
  output logic         root_cover_valid_e13,
  output logic [13:0]  root_cover_id_e13,
  output logic [11:0]  dport_e13,
  output logic [11:0]  sport_e13,
  output logic [3:0]   proto_e13
);

  localparam logic [2:0] SELECT_MODE  = 3'd0;
  localparam logic [2:0] SELECT_PAIR  = 3'd1;
  localparam logic [2:0] SELECT_CLEAR = 3'd7;

  // WRITES ON EDGE 12
  logic       clear_claim;
  logic       mode_write;
  logic [7:0] clear_count;

  assign clear_claim = write_claim_e11 && command_sel == SELECT_CLEAR;
  assign mode_write  = write_claim_e11 && command_sel == SELECT_MODE;
  assign clear_last  = clear_claim && clear_count == 8'd255;

  always_ff @(posedge clk) begin
    if (reset)
      clear_count <= '0;
    else if (clear_claim)
      clear_count <= clear_count + 8'd1;
  end

  // MODE REGISTER
  logic use_dst;
  logic use_src;

  always_ff @(posedge clk) begin
    if (clear_claim) begin
      use_dst <= 1'b0;
      use_src <= 1'b0;
    end else if (mode_write) begin
      use_dst <= command_data[0];
      use_src <= command_data[1];
    end
  end

  // PAIR INDEX AND MACRO 1
  logic [11:0]  dst_used;
  logic [11:0]  src_used;
  logic [7:0]   pair_index;
  logic         sram1_we;
  logic [7:0]   sram1_addr;
  logic [127:0] sram1_wdata;
  logic [127:0] pair_word;

  assign dst_used   = use_dst ? dst_e11 : 12'd0;
  assign src_used   = use_src ? src_e11 : 12'd0;
  assign pair_index = dst_used[7:0] ^ src_used[7:0];

  assign sram1_we    = clear_claim || (write_claim_e11 && command_sel == SELECT_PAIR);
  assign sram1_wdata = clear_claim ? 128'd0 : command_data;

  always_comb begin
    if (clear_claim)
      sram1_addr = clear_count;
    else if (write_claim_e11)
      sram1_addr = command_addr;
    else
      sram1_addr = pair_index;
  end

  pcl_sram_256x128 u_sram1 (
    .clk   (clk),
    .we    (sram1_we),
    .addr  (sram1_addr),
    .wdata (sram1_wdata),
    .rdata (pair_word)
  );

  // EDGE 12 REGISTERS
  logic        valid_e12;
  logic        write_claim_e12;
  logic [11:0] dst_e12;
  logic [3:0]  src_high_e12;
  logic [11:0] dport_e12;
  logic [11:0] sport_e12;
  logic [3:0]  proto_e12;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e12       <= 1'b0;
      write_claim_e12 <= 1'b0;
    end else begin
      valid_e12       <= valid_e11;
      write_claim_e12 <= write_claim_e11;
    end
  end

  always_ff @(posedge clk) begin
    dst_e12      <= dst_used;
    src_high_e12 <= src_used[11:8];
    dport_e12    <= dport_e11;
    sport_e12    <= sport_e11;
    proto_e12    <= proto_e11;
  end

  // TAG CHECK
  // Labels that the mode leaves out are zero here, so their tag fields must be zero too.
  logic pair_found;

  assign pair_found = pair_word[125] && pair_word[124:113] == dst_e12 && pair_word[112:109] == src_high_e12;

  // ROOT KEY COMPARES
  logic [11:0] root_value;
  logic [6:0]  root_at_or_below;

  always_comb begin
    case (pair_word[108:107])
      2'd0:    root_value = {8'd0, proto_e12};
      2'd1:    root_value = dport_e12;
      2'd2:    root_value = sport_e12;
      default: root_value = 12'd0;
    endcase
  end

  pcl_key_compare u_root_compare (
    .keys        (pair_word[106:23]),
    .value       (root_value),
    .at_or_below (root_at_or_below)
  );

  // EDGE 13 REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e13       <= 1'b0;
      write_claim_e13 <= 1'b0;
    end else begin
      valid_e13       <= valid_e12;
      write_claim_e13 <= write_claim_e12;
    end
  end

  always_ff @(posedge clk) begin
    found_e13            <= pair_found;
    root_at_or_below_e13 <= root_at_or_below;
    root_child_base_e13  <= pair_word[22:15];
    root_cover_valid_e13 <= pair_word[14];
    root_cover_id_e13    <= pair_word[13:0];
    dport_e13            <= dport_e12;
    sport_e13            <= sport_e12;
    proto_e13            <= proto_e12;
  end

endmodule
