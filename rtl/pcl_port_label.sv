// Range label of one port field from a coarse table indexed by the high byte and a table of fine ranges.
module pcl_port_label (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [15:0] port,            // edge 0
  input  logic        coarse_write,
  input  logic        fine_write,
  input  logic        fine_clear,
  input  logic [7:0]  write_address,
  input  logic [44:0] write_data,
  output logic [11:0] label            // edge 8
);

  localparam int ENTRIES = 32;
  localparam int DELAY   = 5;           // edges 4 to 8

  // COARSE TABLE

  logic [7:0]  coarse_address;
  logic [31:0] coarse_word;            // edge 1

  assign coarse_address = coarse_write ? write_address : port[15:8];

  pcl_sram_256x32 u_coarse (
    .clk   (clk),
    .we    (coarse_write),
    .addr  (coarse_address),
    .wdata (write_data[31:0]),
    .rdata (coarse_word)
  );

  // FINE ENTRIES

  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0][15:0] entry_lo;
  logic [ENTRIES-1:0][15:0] entry_hi;
  logic [ENTRIES-1:0][11:0] entry_label;
  logic [ENTRIES-1:0]       entry_load;
  logic [ENTRIES-1:0]       entry_clk;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_load[i] = fine_clear | (fine_write & (write_address == 8'(i)));

    pcl_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic        valid;
    logic [15:0] lo;
    logic [15:0] hi;
    logic [11:0] stored_label;

    always_ff @(posedge entry_clk[i]) begin
      valid        <= write_data[44];
      lo           <= write_data[43:28];
      hi           <= write_data[27:12];
      stored_label <= write_data[11:0];
    end

    assign entry_valid[i] = valid;
    assign entry_lo[i]    = lo;
    assign entry_hi[i]    = hi;
    assign entry_label[i] = stored_label;
  end

  // FINE COMPARE (EDGE 1)

  // Each bound is compared by byte, and the halves are joined on the next cycle
  logic [ENTRIES-1:0] high_above_lo;
  logic [ENTRIES-1:0] high_at_lo;
  logic [ENTRIES-1:0] low_from_lo;
  logic [ENTRIES-1:0] high_below_hi;
  logic [ENTRIES-1:0] high_at_hi;
  logic [ENTRIES-1:0] low_to_hi;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      high_above_lo[i] <= entry_valid[i] & (port[15:8] > entry_lo[i][15:8]);
      high_at_lo[i]    <= entry_valid[i] & (port[15:8] == entry_lo[i][15:8]);
      low_from_lo[i]   <= port[7:0] >= entry_lo[i][7:0];
      high_below_hi[i] <= port[15:8] < entry_hi[i][15:8];
      high_at_hi[i]    <= port[15:8] == entry_hi[i][15:8];
      low_to_hi[i]     <= port[7:0] <= entry_hi[i][7:0];
    end
  end

  // FINE MATCH BY HALVES (EDGE 2)

  logic [ENTRIES-1:0] match;

  assign match = (high_above_lo | (high_at_lo & low_from_lo)) & (high_below_hi | (high_at_hi & low_to_hi));

  // Each half of the table has a priority tree in heap order, leaves in entry order, so the
  // lower-numbered side wins at every node. Each half registers its winner's label on edge 2, not
  // its matches alone: a fine write lands on edge 2 of the key one cycle ahead of its slot, so a
  // label read on edge 3 would give that key the new label with the old bounds.
  localparam int HALF  = ENTRIES / 2;
  localparam int NODES = 2 * HALF - 1;

  logic [1:0][NODES-1:0]       node_found;
  logic [1:0][NODES-1:0][11:0] node_label;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < HALF; i++) begin
        node_found[h][HALF - 1 + i] = match[HALF * h + i];
        node_label[h][HALF - 1 + i] = entry_label[HALF * h + i];
      end
      for (int n = HALF - 2; n >= 0; n--) begin
        node_found[h][n] = node_found[h][2 * n + 1] | node_found[h][2 * n + 2];
        node_label[h][n] = node_found[h][2 * n + 1] ? node_label[h][2 * n + 1] : node_label[h][2 * n + 2];
      end
    end
  end

  logic [1:0]       fine_found_e2;
  logic [1:0][11:0] fine_label_e2;
  logic             coarse_valid_e2;
  logic             coarse_fine_e2;
  logic [11:0]      coarse_label_e2;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      fine_found_e2[h] <= node_found[h][0];
      fine_label_e2[h] <= node_label[h][0];
    end
    coarse_valid_e2 <= coarse_word[31];
    coarse_fine_e2  <= coarse_word[30];
    coarse_label_e2 <= coarse_word[11:0];
  end

  // LABEL SELECT (EDGE 3)

  logic        use_fine;
  logic [11:0] fine_label;
  logic [11:0] selected_label;
  logic [11:0] port_label;

  assign use_fine       = coarse_fine_e2 & (fine_found_e2[0] | fine_found_e2[1]);
  assign fine_label     = fine_found_e2[0] ? fine_label_e2[0] : fine_label_e2[1];
  assign selected_label = use_fine ? fine_label : coarse_label_e2;

  always_ff @(posedge clk) begin
    port_label <= coarse_valid_e2 ? selected_label : '0;
  end

  // DELAY TO EDGE 8

  logic [DELAY-1:0][11:0] label_delay;

  always_ff @(posedge clk) begin
    label_delay <= {label_delay[DELAY-2:0], port_label};
  end

  assign label = label_delay[DELAY-1];

  // Coarse word bits 29:12 are zero
  logic unused_coarse_bits;

  assign unused_coarse_bits = ^coarse_word[29:12];

endmodule
