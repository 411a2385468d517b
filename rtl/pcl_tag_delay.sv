// Carries key_valid, key_tag and the CLEAR-window bit from the key port to the result register.
module pcl_tag_delay #(
  parameter int DEPTH = 21              // edges 0 to 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        key_valid,
  input  logic [15:0] key_tag,
  input  logic        clear_window,
  output logic        delayed_valid,
  output logic [15:0] delayed_tag,
  output logic        delayed_window
);

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] stage_enable;
  logic [DEPTH-1:0] stage_clk;
  logic [15:0]      tag    [DEPTH+1];   // entry 0 is the key port
  logic             window [DEPTH+1];

  // VALID
  // A core reset flushes the keys in flight, so no result leaves for them
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[DEPTH-2:0], key_valid};
  end

  // TAG AND WINDOW
  assign stage_enable = {valid[DEPTH-2:0], key_valid};
  assign tag[0]       = key_tag;
  assign window[0]    = clear_window;

  for (genvar stage = 0; stage < DEPTH; stage++) begin : g_stage
    logic [15:0] tag_value;
    logic        window_value;

    pcl_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );

    always_ff @(posedge stage_clk[stage]) begin
      tag_value    <= tag[stage];
      window_value <= window[stage];
    end

    assign tag[stage+1]    = tag_value;
    assign window[stage+1] = window_value;
  end

  assign delayed_valid  = valid[DEPTH-1];
  assign delayed_tag    = tag[DEPTH];
  assign delayed_window = window[DEPTH];

endmodule
