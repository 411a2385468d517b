`timescale 1ns/1ps

// Bench of the label encoder alone, through its own ports. It is written from
// the specification (Labels, Table writes) and the interface document (ports
// of the partitions), and drives the write-slot inputs in ways that the top's
// write path never does but the interface allows: wr_clear read only with
// the wr_pending pulse, and wr_clear high on other cycles, where it must be
// ignored. No check assumes a pipeline depth: a label is taken when
// label_valid returns, a slot when label_slot does, and the quiet time that
// shows no further slot is a multiple of the slot delay seen in the run.
module pcl_encoder_tb;

  // RUN SETTINGS
  string test_name = "tables";
  real   period_ns = 0.943;
  int    error_count = 0;

  // CLOCK AND PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  logic        key_valid = 1'b0;
  logic [31:0] key_dst_addr = '0;
  logic [31:0] key_src_addr = '0;
  logic [15:0] key_dst_port = '0;
  logic [15:0] key_src_port = '0;
  logic [7:0]  key_protocol = '0;

  logic        wr_valid = 1'b0;
  logic [4:0]  wr_sel = '0;
  logic [7:0]  wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic        wr_pending = 1'b0;
  logic        wr_clear = 1'b0;

  logic        label_valid;
  logic        label_slot;
  logic [11:0] label_dst;
  logic [11:0] label_src;
  logic [11:0] label_dport;
  logic [11:0] label_sport;
  logic [3:0]  label_proto;

  pcl_encoder dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .key_valid    (key_valid),
    .key_dst_addr (key_dst_addr),
    .key_src_addr (key_src_addr),
    .key_dst_port (key_dst_port),
    .key_src_port (key_src_port),
    .key_protocol (key_protocol),
    .wr_valid     (wr_valid),
    .wr_sel       (wr_sel),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_pending   (wr_pending),
    .wr_clear     (wr_clear),
    .label_valid  (label_valid),
    .label_slot   (label_slot),
    .label_dst    (label_dst),
    .label_src    (label_src),
    .label_dport  (label_dport),
    .label_sport  (label_sport),
    .label_proto  (label_proto)
  );

  // Write selects and table words (specification, Table writes and Labels)
  localparam logic [4:0] SEL_DA_LEVEL1 = 5'd0;
  localparam logic [4:0] SEL_SA_LEVEL1 = 5'd4;
  localparam logic [4:0] SEL_DP_COARSE = 5'd8;
  localparam logic [4:0] SEL_SP_COARSE = 5'd9;
  localparam logic [4:0] SEL_SP_FINE   = 5'd11;
  localparam logic [4:0] SEL_PROTOCOL  = 5'd12;

  function automatic logic [63:0] trie_word(logic [11:0] label);
    return {1'b1, 1'b1, label, 1'b0, 8'd0, 8'd0, 8'd0, 25'd0};
  endfunction

  function automatic logic [63:0] coarse_word(bit fine, logic [11:0] label);
    return {32'd0, 1'b1, fine, 18'd0, label};
  endfunction

  function automatic logic [63:0] fine_entry(logic [15:0] lo, logic [15:0] hi, logic [11:0] label);
    return {19'd0, 1'b1, lo, hi, label};
  endfunction

  function automatic logic [63:0] protocol_entry(logic [7:0] value, logic [3:0] label);
    return {51'd0, 1'b1, value, label};
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // The high and low times are rounded to 1 ps separately so that the period stays exact.
  initial begin
    realtime high_time;
    realtime low_time;
    #0;
    high_time = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_time = period_ns - high_time;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  // ERRORS
  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL %s", message);
    $error("%s", message);
    $finish(0);
  endfunction

  // MONITOR
  // Counts slots and labels as they leave the encoder; a slot never comes with a label.
  longint clk_edge = 0;
  int     slots_seen = 0;
  int     labels_seen = 0;
  longint last_slot_edge = -1;
  logic [51:0] seen_labels = '0;   // the labels that came with the last label_valid

  always @(posedge clk) begin
    clk_edge <= clk_edge + 1;
    if (rst_n) begin
      if (label_valid === 1'b1 && label_slot !== 1'b0)
        fail("label_slot high with label_valid");
      if (label_slot === 1'b1) begin
        slots_seen <= slots_seen + 1;
        last_slot_edge <= clk_edge;
      end
      if (label_valid === 1'b1) begin
        labels_seen <= labels_seen + 1;
        seen_labels <= {label_dst, label_src, label_dport, label_sport, label_proto};
      end
      if (label_valid !== 1'b0 && label_valid !== 1'b1)
        fail("label_valid unknown after reset");
      if (label_slot !== 1'b0 && label_slot !== 1'b1)
        fail("label_slot unknown after reset");
    end
  end

  // Delay from a wr_pending pulse to its first slot at the outputs, measured by the first
  // write of the run with no keys; the wait for stray slots is four times it.
  int slot_delay = 0;

  // WRITE REQUESTS
  // wr_valid loads the command register; wr_pending comes later as a one-cycle pulse.
  task automatic load_command(logic [4:0] sel, logic [7:0] address, logic [63:0] data);
    @(negedge clk);
    wr_valid = 1'b1;
    wr_sel = sel;
    wr_addr = address;
    wr_data = data;
    @(negedge clk);
    wr_valid = 1'b0;
    wr_sel = 5'($urandom);
    wr_addr = 8'($urandom);
    wr_data = {$urandom, $urandom};
    repeat (2) @(negedge clk);
  endtask

  // clear_style: 0 wr_clear high only with the pulse, 1 high from a cycle before the
  // pulse to a cycle after it, 2 high the cycle before and after but low with the pulse
  // (a one-slot request, wr_clear to be ignored).
  task automatic pending_pulse(bit clear, int clear_style);
    if (clear_style != 0) begin
      @(negedge clk);
      wr_clear = (clear_style == 1) ? clear : 1'b1;
    end
    @(negedge clk);
    wr_pending = 1'b1;
    wr_clear = clear;
    @(negedge clk);
    wr_pending = 1'b0;
    wr_clear = (clear_style != 0) ? ((clear_style == 1) ? clear : 1'b1) : 1'b0;
    if (clear_style != 0) begin
      @(negedge clk);
      wr_clear = 1'b0;
    end
  endtask

  // Waits for the request's slots at the outputs, then for a quiet time with none more.
  task automatic expect_slots(int start, int count, string what);
    int waited = 0;
    int limit = (slot_delay > 0 ? 4 * slot_delay : 256) + 4 * count;
    while (slots_seen < start + count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (slots_seen < start + count)
      fail($sformatf("%s: %0d of %0d slots came out", what, slots_seen - start, count));
    repeat ((slot_delay > 0 ? 4 * slot_delay : 64)) @(negedge clk);
    if (slots_seen != start + count)
      fail($sformatf("%s: %0d slots came out for a request of %0d", what, slots_seen - start, count));
  endtask

  task automatic write_table(logic [4:0] sel, logic [7:0] address, logic [63:0] data,
                             int clear_style, string what);
    int start;
    longint pulse_edge;
    load_command(sel, address, data);
    start = slots_seen;
    pending_pulse(1'b0, clear_style);
    pulse_edge = clk_edge;
    expect_slots(start, 1, what);
    if (slot_delay == 0)
      slot_delay = int'(last_slot_edge - pulse_edge) + 2;
  endtask

  // CLEAR asks for 256 slots with no command loaded by wr_valid.
  task automatic clear_tables(int clear_style, string what);
    int start = slots_seen;
    pending_pulse(1'b1, clear_style);
    expect_slots(start, 256, what);
  endtask

  // LOOKUPS
  // One key, then its labels when label_valid returns.
  task automatic lookup(logic [31:0] dst, logic [31:0] src, logic [15:0] dport, logic [15:0] sport,
                        logic [7:0] proto, logic [11:0] want_dst, logic [11:0] want_src,
                        logic [11:0] want_dport, logic [11:0] want_sport, logic [3:0] want_proto,
                        string what);
    int start = labels_seen;
    int waited = 0;
    @(negedge clk);
    key_valid = 1'b1;
    key_dst_addr = dst;
    key_src_addr = src;
    key_dst_port = dport;
    key_src_port = sport;
    key_protocol = proto;
    @(negedge clk);
    key_valid = 1'b0;
    key_dst_addr = $urandom;
    key_src_addr = $urandom;
    key_dst_port = 16'($urandom);
    key_src_port = 16'($urandom);
    key_protocol = 8'($urandom);
    while (labels_seen == start) begin
      @(negedge clk);
      waited++;
      if (waited > 1024)
        fail({what, ": no label_valid for the key"});
    end
    if (labels_seen != start + 1)
      fail({what, ": more than one label_valid for one key"});
    if (seen_labels !== {want_dst, want_src, want_dport, want_sport, want_proto})
      fail($sformatf("%s: labels %h %h %h %h %h, expected %h %h %h %h %h", what, seen_labels[51:40],
                     seen_labels[39:28], seen_labels[27:16], seen_labels[15:4], seen_labels[3:0],
                     want_dst, want_src, want_dport, want_sport, want_proto));
  endtask

  // The keys of the run and their labels with the written tables, or all 0 when cleared.
  task automatic lookup_set(bit written, string what);
    lookup(32'h0a01_0203, 32'hc0a8_0001, 16'h0050, 16'h0155, 8'h11,
           written ? 12'h123 : 12'h0, written ? 12'h456 : 12'h0, written ? 12'h045 : 12'h0,
           written ? 12'h077 : 12'h0, written ? 4'd5 : 4'd0, {what, ", first key"});
    lookup(32'h0b00_0000, 32'hc1a8_0001, 16'h0150, 16'h0170, 8'h22,
           12'h0, 12'h0, 12'h0, written ? 12'h010 : 12'h0, 4'd0, {what, ", second key"});
  endtask

  // TESTS
  task automatic run_tables();
    int start;
    // Power-up CLEAR, as the top makes it: wr_clear around the pulse.
    clear_tables(1, "CLEAR after reset, wr_clear held");
    lookup_set(1'b0, "after the first CLEAR");

    // One table of each kind. The first write also measures the slot delay.
    write_table(SEL_PROTOCOL, 8'd3, protocol_entry(8'h11, 4'd5), 0, "protocol entry 3");
    write_table(SEL_DA_LEVEL1, 8'h0a, trie_word(12'h123), 0, "DA level 1");
    write_table(SEL_SA_LEVEL1, 8'hc0, trie_word(12'h456), 0, "SA level 1");
    write_table(SEL_DP_COARSE, 8'h00, coarse_word(1'b0, 12'h045), 0, "DP coarse");
    write_table(SEL_SP_COARSE, 8'h01, coarse_word(1'b1, 12'h010), 0, "SP coarse");
    write_table(SEL_SP_FINE, 8'd2, fine_entry(16'h0150, 16'h0160, 12'h077), 0, "SP fine entry 2");
    // A later entry with the same value must lose to entry 3. wr_clear is high on the
    // cycles around this one-slot request and must be ignored.
    write_table(SEL_PROTOCOL, 8'd7, protocol_entry(8'h11, 4'd9), 2, "protocol entry 7, wr_clear beside the pulse");
    // Protocol entry 15 is past the table: accepted, writes nothing.
    write_table(SEL_PROTOCOL, 8'd15, protocol_entry(8'h22, 4'd7), 0, "protocol entry 15");
    lookup_set(1'b1, "after the writes");

    // A request waits while keys arrive on every edge, and takes the first idle cycle.
    load_command(SEL_DA_LEVEL1, 8'h0b, trie_word(12'h0));
    start = slots_seen;
    @(negedge clk);
    key_valid = 1'b1;
    pending_pulse(1'b0, 0);
    repeat (4 * slot_delay) @(negedge clk);
    if (slots_seen != start)
      fail("a slot came out while keys arrived on every edge");
    key_valid = 1'b0;
    expect_slots(start, 1, "DA level 1 word 0x0b after keys");
    lookup_set(1'b1, "after a write behind keys");

    // CLEAR with wr_clear high only with the pulse, as the interface reads it.
    clear_tables(0, "CLEAR, wr_clear with the pulse only");
    lookup_set(1'b0, "after the second CLEAR");

    // A command after CLEAR writes again.
    write_table(SEL_PROTOCOL, 8'd0, protocol_entry(8'h11, 4'd5), 0, "protocol entry 0 after CLEAR");
    lookup(32'h0a01_0203, 32'hc0a8_0001, 16'h0050, 16'h0155, 8'h11,
           12'h0, 12'h0, 12'h0, 12'h0, 4'd5, "write after CLEAR");
  endtask

  initial begin : main
    #0;
    fork
      begin
        #(200000.0 * period_ns);
        fail("watchdog: the run did not end in 200,000 cycles");
      end
    join_none
    $display("run %s, clk %0.3f ns", test_name, period_ns);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    case (test_name)
      "tables": run_tables();
      default: fail({"unknown test ", test_name});
    endcase
    $display("FIGURE cycles %0d", clk_edge);
    if (error_count == 0)
      $display("BENCH PASS");
    $finish(0);
  end

endmodule
