// Protocol label from a table of fifteen exact values.
module pcl_proto_label (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [7:0]  protocol,        // edge 0
  input  logic        write,
  input  logic        clear,
  input  logic [7:0]  write_address,
  input  logic [12:0] write_data,
  output logic [3:0]  label            // edge 8
);

  localparam int ENTRIES = 15;
  localparam int DELAY   = 6;           // edges 3 to 8

  // ENTRIES

  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0][7:0] entry_value;
  logic [ENTRIES-1:0][3:0] entry_label;
  logic [ENTRIES-1:0]      entry_load;
  logic [ENTRIES-1:0]      entry_clk;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_load[i] = clear | (write & (write_address == 8'(i)));

    pcl_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic       valid;
    logic [7:0] value;
    logic [3:0] stored_label;

    always_ff @(posedge entry_clk[i]) begin
      valid        <= write_data[12];
      value        <= write_data[11:4];
      stored_label <= write_data[3:0];
    end

    assign entry_valid[i] = valid;
    assign entry_value[i] = value;
    assign entry_label[i] = stored_label;
  end

  // COMPARE (EDGE 1)

  logic [ENTRIES-1:0] match_e1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++)
      match_e1[i] <= entry_valid[i] & (protocol == entry_value[i]);
  end

  // LABEL SELECT (EDGE 2)

  logic [ENTRIES-1:0] lowest_match;
  logic [3:0]         selected_label;
  logic [3:0]         protocol_label;

  assign lowest_match = match_e1 & (~match_e1 + ENTRIES'(1));

  always_comb begin
    selected_label = '0;
    for (int i = 0; i < ENTRIES; i++)
      selected_label = selected_label | (entry_label[i] & {4{lowest_match[i]}});
  end

  always_ff @(posedge clk) begin
    protocol_label <= selected_label;
  end

  // DELAY TO EDGE 8

  logic [DELAY-1:0][3:0] label_delay;

  always_ff @(posedge clk) begin
    label_delay <= {label_delay[DELAY-2:0], protocol_label};
  end

  assign label = label_delay[DELAY-1];

endmodule
