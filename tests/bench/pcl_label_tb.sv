`timescale 1ns/1ps

// Bench of the label encoder alone, through its own ports, for trie child
// addresses and for the order of keys and register table writes. It is
// written from the specification (Labels, Table writes) and the interface
// document (Where requests meet): a key sampled before the write slot sees
// the old entry and a key after it the new one. No check assumes the
// encoder's depth: labels and slots are taken in the order that label_valid
// and label_slot return.
module pcl_label_tb;

  // RUN SETTINGS
  string test_name = "entries_behind_keys";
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
  localparam logic [4:0] SEL_DP_FINE   = 5'd10;
  localparam logic [4:0] SEL_SP_FINE   = 5'd11;
  localparam logic [4:0] SEL_PROTOCOL  = 5'd12;

  function automatic logic [63:0] trie_word(bit label_valid, logic [11:0] label, bit child_valid,
                                            logic [7:0] child_base, logic [7:0] child_lo,
                                            logic [7:0] child_hi);
    return {1'b1, label_valid, label, child_valid, child_base, child_lo, child_hi, 25'd0};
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
  // Each label_valid and label_slot is queued in the order it leaves the encoder.
  typedef struct {
    bit          slot;
    logic [11:0] dst;
    logic [11:0] src;
    logic [11:0] dport;
    logic [11:0] sport;
    logic [3:0]  proto;
  } output_t;

  output_t seen [$];
  longint  clk_edge = 0;

  always @(posedge clk) begin
    clk_edge <= clk_edge + 1;
    if (rst_n) begin
      if (label_valid !== 1'b0 && label_valid !== 1'b1)
        fail("label_valid unknown after reset");
      if (label_slot !== 1'b0 && label_slot !== 1'b1)
        fail("label_slot unknown after reset");
      if (label_valid === 1'b1 && label_slot === 1'b1)
        fail("label_slot high with label_valid");
      if (label_valid === 1'b1 || label_slot === 1'b1)
        seen.push_back('{label_slot, label_dst, label_src, label_dport, label_sport, label_proto});
    end
  end

  // Waits until the encoder has been quiet for a while, so that every key and slot is out.
  task automatic settle();
    int quiet = 0;
    int size = seen.size();
    while (quiet < 64) begin
      @(negedge clk);
      quiet = (seen.size() == size) ? quiet + 1 : 0;
      size = seen.size();
    end
  endtask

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

  task automatic pending_pulse();
    @(negedge clk);
    wr_pending = 1'b1;
    @(negedge clk);
    wr_pending = 1'b0;
  endtask

  // One write with no keys, checked to give exactly one slot.
  task automatic write_table(logic [4:0] sel, logic [7:0] address, logic [63:0] data);
    seen.delete();
    load_command(sel, address, data);
    pending_pulse();
    settle();
    if (seen.size() != 1 || !seen[0].slot)
      fail($sformatf("write of select %0d address %0d: %0d outputs, expected one slot", sel, address, seen.size()));
  endtask

  task automatic clear_tables();
    seen.delete();
    @(negedge clk);
    wr_pending = 1'b1;
    wr_clear = 1'b1;
    @(negedge clk);
    wr_pending = 1'b0;
    wr_clear = 1'b0;
    settle();
    if (seen.size() != 256)
      fail($sformatf("CLEAR: %0d outputs, expected 256 slots", seen.size()));
  endtask

  // HELD WRITE
  // Keys arrive on every edge from before the request until one idle edge,
  // which the write claims, and go on for a few edges after it. Every key
  // before the slot must give the old label and every key after it the new
  // one.
  task automatic held_write(logic [4:0] sel, logic [7:0] address, logic [63:0] data,
                            logic [15:0] dport, logic [15:0] sport, logic [7:0] proto,
                            logic [11:0] old_label, logic [11:0] new_label, string what);
    int slots = 0;
    int keys_before = 0;
    int keys_after = 0;
    seen.delete();
    load_command(sel, address, data);
    @(negedge clk);
    key_valid = 1'b1;
    key_dst_addr = $urandom;
    key_src_addr = $urandom;
    key_dst_port = dport;
    key_src_port = sport;
    key_protocol = proto;
    repeat (3) @(negedge clk);
    pending_pulse();
    repeat (20) @(negedge clk);
    key_valid = 1'b0;
    @(negedge clk);
    key_valid = 1'b1;
    repeat (4) @(negedge clk);
    key_valid = 1'b0;
    settle();
    foreach (seen[i]) begin
      logic [11:0] label;
      if (seen[i].slot) begin
        slots++;
        continue;
      end
      label = (sel == SEL_DP_FINE) ? seen[i].dport : (sel == SEL_SP_FINE) ? seen[i].sport : {8'd0, seen[i].proto};
      if (slots == 0)
        keys_before++;
      else
        keys_after++;
      if (label !== (slots == 0 ? old_label : new_label))
        fail($sformatf("%s: key %0d %s the slot has label %h, expected %h", what, slots == 0 ? keys_before : keys_after,
                       slots == 0 ? "before" : "after", label, slots == 0 ? old_label : new_label));
    end
    if (slots != 1 || keys_before < 20 || keys_after != 4)
      fail($sformatf("%s: %0d keys, a slot count of %0d, %0d keys after", what, keys_before, slots, keys_after));
  endtask

  // One key, with its DA or SA label checked when label_valid returns.
  task automatic lookup_address(bit source, logic [31:0] address, logic [11:0] want, string what);
    seen.delete();
    @(negedge clk);
    key_valid = 1'b1;
    key_dst_addr = source ? $urandom : address;
    key_src_addr = source ? address : $urandom;
    key_dst_port = 16'($urandom);
    key_src_port = 16'($urandom);
    key_protocol = 8'($urandom);
    @(negedge clk);
    key_valid = 1'b0;
    settle();
    if (seen.size() != 1 || seen[0].slot)
      fail($sformatf("%s: %0d outputs for one key", what, seen.size()));
    else if ((source ? seen[0].src : seen[0].dst) !== want)
      fail($sformatf("%s: label %h, expected %h", what, source ? seen[0].src : seen[0].dst, want));
  endtask

  // TESTS
  // Child addresses of each trie step. A parent word spans next bytes 0x37
  // to 0xff from child base 0xe0, and twelve children stand at
  // (0xe0 + b - 0x37) mod 256 for next bytes b whose difference from
  // child_lo sets each bit alone or borrows from the high nibble. Only the
  // children carry labels, so a walk to any other word gives another label.
  localparam int SPAN_BYTES = 12;
  localparam logic [7:0] SPAN_NEXT [SPAN_BYTES] = '{8'h37, 8'h38, 8'h39, 8'h3b, 8'h3f, 8'h47, 8'h57,
                                                   8'h77, 8'hb7, 8'hff, 8'h40, 8'h50};
  localparam logic [7:0] SPAN_BASE = 8'he0;
  localparam logic [7:0] SPAN_LO   = 8'h37;

  task automatic run_trie_spans();
    clear_tables();
    for (int field = 0; field < 2; field++) begin
      logic [4:0] level1 = field == 0 ? SEL_DA_LEVEL1 : SEL_SA_LEVEL1;
      for (int step = 1; step <= 3; step++) begin
        // first byte 0x11 * step; bytes before the parent's level pass one-word nodes
        logic [7:0] first = 8'(8'h11 * step);
        for (int level = 1; level < step; level++)
          write_table(level1 + 5'(level - 1), level == 1 ? first : 8'(8'h0f + level),
                      trie_word(1'b0, 12'h0, 1'b1, 8'(8'h10 + level), 8'h5a, 8'h5a));
        write_table(level1 + 5'(step - 1), step == 1 ? first : 8'(8'h0f + step),
                    trie_word(1'b0, 12'h0, 1'b1, SPAN_BASE, SPAN_LO, 8'hff));
        for (int k = 0; k < SPAN_BYTES; k++)
          write_table(level1 + 5'(step), SPAN_BASE + SPAN_NEXT[k] - SPAN_LO,
                      trie_word(1'b1, 12'(12'h100 * step + 16 * field + k), 1'b0, 8'h0, 8'h0, 8'h0));
        for (int k = 0; k < SPAN_BYTES; k++) begin
          logic [31:0] address = {first, 8'h5a, 8'h5a, 8'h5a};
          address[31 - 8 * step -: 8] = SPAN_NEXT[k];
          lookup_address(field[0], address, 12'(12'h100 * step + 16 * field + k),
                         $sformatf("%s trie step %0d, next byte %h", field == 0 ? "DA" : "SA", step, SPAN_NEXT[k]));
        end
      end
    end
  endtask

  // Fine entry i of each port field holds ports 0x4000 + 8 i to + 3 under a
  // fine coarse word for high byte 0x40. Protocol entry i holds value 0x80 + i.
  function automatic logic [15:0] entry_port(int i);
    return 16'h4000 + 16'(8 * i);
  endfunction

  task automatic run_entries_behind_keys();
    clear_tables();
    write_table(SEL_DP_COARSE, 8'h40, coarse_word(1'b1, 12'h7ff));
    write_table(SEL_SP_COARSE, 8'h40, coarse_word(1'b1, 12'h7ff));
    for (int i = 0; i < 32; i++) begin
      write_table(SEL_DP_FINE, 8'(i), fine_entry(entry_port(i), entry_port(i) + 16'd3, 12'(12'h100 + i)));
      write_table(SEL_SP_FINE, 8'(i), fine_entry(entry_port(i), entry_port(i) + 16'd3, 12'(12'h300 + i)));
    end
    for (int i = 0; i < 15; i++)
      write_table(SEL_PROTOCOL, 8'(i), protocol_entry(8'(8'h80 + i), 4'(i + 1)));

    for (int i = 0; i < 32; i++) begin
      held_write(SEL_DP_FINE, 8'(i), fine_entry(entry_port(i), entry_port(i) + 16'd3, 12'(12'h200 + i)),
                 entry_port(i) + 16'd1, 16'h0000, 8'h00, 12'(12'h100 + i), 12'(12'h200 + i),
                 $sformatf("DP fine entry %0d", i));
      held_write(SEL_SP_FINE, 8'(i), fine_entry(entry_port(i), entry_port(i) + 16'd3, 12'(12'h400 + i)),
                 16'h0000, entry_port(i) + 16'd2, 8'h00, 12'(12'h300 + i), 12'(12'h400 + i),
                 $sformatf("SP fine entry %0d", i));
    end
    for (int i = 0; i < 15; i++)
      held_write(SEL_PROTOCOL, 8'(i), protocol_entry(8'(8'h80 + i), ~4'(i + 1)),
                 16'h0000, 16'h0000, 8'(8'h80 + i), 12'(i + 1), {8'd0, ~4'(i + 1)},
                 $sformatf("protocol entry %0d", i));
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
      "entries_behind_keys": run_entries_behind_keys();
      "trie_spans":          run_trie_spans();
      default: fail({"unknown test ", test_name});
    endcase
    $display("FIGURE cycles %0d", clk_edge);
    if (error_count == 0)
      $display("BENCH PASS");
    $finish(0);
  end

endmodule
