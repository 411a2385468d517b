`timescale 1ns/1ps

// Bench of the top level through its ports, for table contents that the
// locked testbench does not reach. It is written from the specification
// (Labels, Prefix codes, Search pipeline tables, Top tree, Table writes) and
// the interface document. No check assumes the pipeline's depth: results are
// taken in key order as result_valid returns.
module pcl_table_tb;

  // RUN SETTINGS
  string test_name = "slot_codes";
  real   period_ns = 0.943;
  real   hclk_period_ns = 2.0;
  int    error_count = 0;

  // CLOCKS AND PORTS
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;

  logic        key_valid = 1'b0;
  logic [15:0] key_tag = '0;
  logic [31:0] key_dst_addr = '0;
  logic [31:0] key_src_addr = '0;
  logic [15:0] key_dst_port = '0;
  logic [15:0] key_src_port = '0;
  logic [7:0]  key_protocol = '0;

  logic        result_valid;
  logic        result_hit;
  logic [13:0] result_rule_id;
  logic [15:0] result_tag;

  logic        ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = 3'd2;
  logic [2:0]  ahb_burst = 3'd0;
  logic [3:0]  ahb_prot = 4'b0011;
  logic        ahb_mastlock = 1'b0;
  logic [31:0] ahb_wdata = '0;
  logic        ahb_ready;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;

  logic        scan_en = 1'b0;
  logic [4:0]  scan_in = '0;
  logic [4:0]  scan_out;

  // One slave on the bus, so its own HREADYOUT is the bus HREADY.
  assign ahb_ready = ahb_readyout;

  pcl dut (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .key_valid      (key_valid),
    .key_tag        (key_tag),
    .key_dst_addr   (key_dst_addr),
    .key_src_addr   (key_src_addr),
    .key_dst_port   (key_dst_port),
    .key_src_port   (key_src_port),
    .key_protocol   (key_protocol),
    .result_valid   (result_valid),
    .result_hit     (result_hit),
    .result_rule_id (result_rule_id),
    .result_tag     (result_tag),
    .ahb_sel        (ahb_sel),
    .ahb_addr       (ahb_addr),
    .ahb_trans      (ahb_trans),
    .ahb_write      (ahb_write),
    .ahb_size       (ahb_size),
    .ahb_burst      (ahb_burst),
    .ahb_prot       (ahb_prot),
    .ahb_mastlock   (ahb_mastlock),
    .ahb_wdata      (ahb_wdata),
    .ahb_ready      (ahb_ready),
    .ahb_rdata      (ahb_rdata),
    .ahb_readyout   (ahb_readyout),
    .ahb_resp       (ahb_resp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // REGISTERS AND COMMAND TARGETS (interface, Registers; specification, Table writes)
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS  = 12'h008;
  localparam logic [11:0] REG_WDATA0  = 12'h010;
  localparam logic [11:0] REG_COMMAND = 12'h020;

  localparam int LEVEL_ENCODER = 0;
  localparam int LEVEL_TOP     = 5;

  localparam int SEL_DA_LEVEL1 = 0;
  localparam int SEL_DP_COARSE = 8;
  localparam int SEL_SP_COARSE = 9;
  localparam int SEL_PROTOCOL  = 12;
  localparam int SEL_MODE      = 0;
  localparam int SEL_PAIR      = 1;
  localparam int SEL_NODE      = 2;
  localparam int SEL_LEAF0     = 3;
  localparam int SEL_ROOT      = 0;
  localparam int SEL_TOP_NODE  = 1;
  localparam int SEL_TOP_LEAF0 = 2;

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

  initial begin
    #0.317;
    forever begin
      #(hclk_period_ns / 2.0) hclk = 1'b1;
      #(hclk_period_ns / 2.0) hclk = 1'b0;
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

  // RESULT MONITOR
  // Each key pushes its expected result, and each result_valid takes the oldest.
  typedef struct {
    logic [15:0] tag;
    bit          hit;
    logic [13:0] rule_id;
    string       what;
  } expect_t;

  expect_t expected [$];
  expect_t want;
  longint  clk_edge = 0;
  bit      check_every_cycle = 1'b0;    // the core reset run has its own monitor

  always @(posedge clk) begin
    clk_edge <= clk_edge + 1;
    if (rst_n === 1'b1 && clk_edge > 64 && !check_every_cycle) begin
      if (result_valid !== 1'b0 && result_valid !== 1'b1)
        fail("result_valid unknown after reset");
      if (result_valid === 1'b1) begin
        if (expected.size() == 0)
          fail("result_valid with no key in flight");
        else begin
          want = expected.pop_front();
          if (result_tag !== want.tag || result_hit !== want.hit || result_rule_id !== (want.hit ? want.rule_id : 14'd0))
            fail($sformatf("%s: tag %h hit %b rule %0d, expected tag %h hit %b rule %0d", want.what,
                           result_tag, result_hit, result_rule_id, want.tag, want.hit, want.rule_id));
        end
      end else if (result_valid === 1'b0 && (result_hit !== 1'b0 || result_rule_id !== '0 || result_tag !== '0))
        fail("result outputs not 0 while result_valid is low");
    end
  end

  // AHB-LITE MASTER
  // One transfer at a time, driven on the falling edge of hclk.
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data,
                              output logic [31:0] rdata, output bit error);
    int waits = 0;
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = write;
    ahb_addr = address;
    ahb_size = 3'd2;
    @(posedge hclk);
    while (ahb_readyout !== 1'b1)
      @(posedge hclk);
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = write ? data : 32'($urandom);
    @(posedge hclk);
    while (ahb_readyout !== 1'b1) begin
      waits++;
      if (waits > 16)
        fail($sformatf("AHB transfer at %h: no end after %0d wait cycles", address, waits));
      @(posedge hclk);
    end
    error = ahb_resp;
    rdata = ahb_rdata;
  endtask

  task automatic ahb_write_ok(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    ahb_transfer(1'b1, address, data, rdata, error);
    if (error)
      fail($sformatf("AHB write of %h to %h: ERROR", data, address));
  endtask

  task automatic read_status(output logic [31:0] status);
    bit error;
    ahb_transfer(1'b0, REG_STATUS, '0, status, error);
    if (error)
      fail("STATUS read: ERROR");
  endtask

  // Polls STATUS until it shows core ready and not busy.
  task automatic wait_idle(string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 2000)
        fail({what, ": STATUS still busy or not ready"});
    end while (status[0] !== 1'b0 || status[1] !== 1'b1);
  endtask

  task automatic write_command(int level, int select, int address, logic [127:0] data);
    for (int i = 0; i < 4; i++)
      ahb_write_ok(REG_WDATA0 + 12'(4 * i), data[32 * i +: 32]);
    ahb_write_ok(REG_COMMAND, {16'h0, level[2:0], select[4:0], address[7:0]});
    wait_idle($sformatf("command level %0d select %0d address %0d", level, select, address));
  endtask

  // WDATA0 to WDATA3 and COMMAND read back as last written
  task automatic read_back(int level, int select, int address, logic [127:0] data);
    logic [31:0] rdata;
    bit          error;
    for (int i = 0; i < 4; i++) begin
      ahb_transfer(1'b0, REG_WDATA0 + 12'(4 * i), '0, rdata, error);
      if (error || rdata !== data[32 * i +: 32])
        fail($sformatf("WDATA%0d reads %h, error %b, expected %h", i, rdata, error, data[32 * i +: 32]));
    end
    ahb_transfer(1'b0, REG_COMMAND, '0, rdata, error);
    if (error || rdata !== {16'h0, level[2:0], select[4:0], address[7:0]})
      fail($sformatf("COMMAND reads %h, error %b", rdata, error));
  endtask

  task automatic clear_tables();
    ahb_write_ok(REG_CONTROL, 32'h1);
    wait_idle("CLEAR");
  endtask

  task automatic write_leaf(int level, int address, logic [383:0] leaf);
    int first = level == LEVEL_TOP ? SEL_TOP_LEAF0 : SEL_LEAF0;
    write_command(level, first, address, leaf[127:0]);
    write_command(level, first + 1, address, leaf[255:128]);
    write_command(level, first + 2, address, leaf[383:256]);
  endtask

  // TABLE WORDS
  function automatic logic [63:0] trie_word(logic [11:0] label);
    return {1'b1, 1'b1, label, 1'b0, 8'd0, 8'd0, 8'd0, 25'd0};
  endfunction

  function automatic logic [31:0] coarse_word(logic [11:0] label);
    return {1'b1, 1'b0, 18'd0, label};
  endfunction

  function automatic logic [31:0] protocol_entry(logic [7:0] value, logic [3:0] label);
    return {19'd0, 1'b1, value, label};
  endfunction

  // A node of field 3 (the value zero) with all keys 0 sends every key to child_base + 7.
  function automatic logic [127:0] pass_node(logic [7:0] child);
    logic [127:0] word = '0;
    word[109] = 1'b1;
    word[108:107] = 2'd3;
    word[22:15] = child - 8'd7;
    return word;
  endfunction

  function automatic logic [127:0] pair_word(logic [11:0] tag_dst, logic [127:0] root);
    logic [127:0] word = '0;
    word[125] = 1'b1;
    word[124:113] = tag_dst;
    word[108:0] = root[108:0];
    return word;
  endfunction

  function automatic logic [47:0] rule_slot(logic [13:0] rule_id, logic [12:0] dp_code,
                                            logic [12:0] sp_code, logic [4:0] proto_code);
    return {1'b1, rule_id, dp_code, sp_code, proto_code, 2'b00};
  endfunction

  // Prefix code of the specification: label bit i is compared with code bit
  // i + 1 when code bits i to 0 hold a 1, and a code of 0 matches nothing.
  function automatic bit code_match(logic [12:0] code, logic [11:0] label, int width);
    bit care = 1'b0;
    bit match = 1'b1;
    for (int i = 0; i < width; i++) begin
      care = care | code[i];
      if (care && label[i] != code[i + 1])
        match = 1'b0;
    end
    return match && (care || code[width]);
  endfunction

  // KEYS
  // Results are checked by the monitor; the task waits for every key in flight.
  logic [15:0] next_tag = 16'h1;

  task automatic send_key(logic [31:0] dst, logic [15:0] dport, logic [15:0] sport, logic [7:0] proto,
                          bit hit, logic [13:0] rule_id, string what);
    @(negedge clk);
    key_valid = 1'b1;
    key_tag = next_tag;
    key_dst_addr = dst;
    key_src_addr = $urandom;
    key_dst_port = dport;
    key_src_port = sport;
    key_protocol = proto;
    expected.push_back('{next_tag, hit, rule_id, what});
    next_tag++;
    @(negedge clk);
    key_valid = 1'b0;
    key_tag = 16'($urandom);
  endtask

  task automatic wait_results(string what);
    int waited = 0;
    while (expected.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > 1024)
        fail({what, ": results missing"});
    end
  endtask

  // START-UP
  task automatic start_up();
    repeat (16) @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_idle("start-up");
    clear_tables();
  endtask

  // SLOT CODES
  // Labels of the run: a port's high byte p (0 to 12) gives DP and SP label
  // 1 << (p - 1), and 0 for p = 0; protocol value v (0 to 4) gives label
  // 1 << (v - 1), and 0 for v = 0. Every DA address gives DA label 0x0a5.
  localparam logic [11:0] DA_LABEL = 12'h0a5;
  localparam logic [31:0] DA_ADDR  = 32'h0a00_0000;

  function automatic logic [11:0] one_hot_label(int index);
    return index == 0 ? 12'd0 : 12'(1 << (index - 1));
  endfunction

  task automatic load_labels();
    write_command(LEVEL_ENCODER, SEL_DA_LEVEL1, DA_ADDR[31:24], {64'd0, trie_word(DA_LABEL)});
    read_back(LEVEL_ENCODER, SEL_DA_LEVEL1, DA_ADDR[31:24], {64'd0, trie_word(DA_LABEL)});
    for (int p = 1; p <= 12; p++) begin
      write_command(LEVEL_ENCODER, SEL_DP_COARSE, p, {96'd0, coarse_word(one_hot_label(p))});
      write_command(LEVEL_ENCODER, SEL_SP_COARSE, p, {96'd0, coarse_word(one_hot_label(p))});
    end
    for (int v = 1; v <= 4; v++)
      write_command(LEVEL_ENCODER, SEL_PROTOCOL, v - 1, {96'd0, protocol_entry(8'(v), 4'(1 << (v - 1)))});
  endtask

  // Each leaf holds in slot s the code that ends in bit s + offset (its
  // prefix bits all 0) for DP, SP and the protocol, or a wildcard where that
  // bit is past the field; slots whose bit is below 0 or past the DP code
  // are invalid. Slot IDs ascend, so the lowest hitting slot shows.
  function automatic logic [383:0] code_leaf(int unit, int offset);
    logic [383:0] leaf = '0;
    for (int s = 0; s < 8; s++) begin
      int bit_index = s + offset;
      if (bit_index >= 0 && bit_index <= 12)
        leaf[48 * s +: 48] = rule_slot(14'(100 * unit + 8 * (offset + 8) + s),
                                       13'(1 << bit_index), 13'(1 << bit_index),
                                       bit_index <= 4 ? 5'(1 << bit_index) : 5'h10);
    end
    return leaf;
  endfunction

  task automatic probe_leaf(int unit, logic [383:0] leaf, string what);
    // key index: 0 to 12 DP, 13 to 25 SP, 26 to 30 protocol, all others at label 0
    for (int k = 0; k < 31; k++) begin
      logic [11:0] dport_label = k < 13 ? one_hot_label(k) : 12'd0;
      logic [11:0] sport_label = (k >= 13 && k < 26) ? one_hot_label(k - 13) : 12'd0;
      logic [3:0]  proto_label = k >= 26 ? 4'(one_hot_label(k - 26)) : 4'd0;
      bit          hit = 1'b0;
      logic [13:0] rule_id = '0;
      for (int s = 7; s >= 0; s--) begin
        logic [47:0] slot = leaf[48 * s +: 48];
        if (slot[47] && code_match(slot[32:20], dport_label, 12) && code_match(slot[19:7], sport_label, 12)
            && code_match({8'd0, slot[6:2]}, {8'd0, proto_label}, 4)) begin
          hit = 1'b1;
          rule_id = slot[46:33];
        end
      end
      send_key(DA_ADDR | 32'($urandom_range(0, 24'hffffff)),
               {k < 13 ? 8'(k) : 8'd0, 8'($urandom)},
               {(k >= 13 && k < 26) ? 8'(k - 13) : 8'd0, 8'($urandom)},
               k >= 26 ? 8'(k - 26) : 8'd0, hit, rule_id,
               $sformatf("%s, labels %h %h %h", what, dport_label, sport_label, proto_label));
    end
    wait_results(what);
  endtask

  // A unit is one search pipeline (levels 1 to 4) or the top tree (level 5).
  // It alone holds a walk to leaf 0x10, every other unit missing.
  task automatic open_unit(int level);
    if (level == LEVEL_TOP) begin
      write_command(LEVEL_TOP, SEL_TOP_NODE, 3, pass_node(8'h10));
      write_command(LEVEL_TOP, SEL_ROOT, 0, pass_node(8'h3));
    end else begin
      write_command(level, SEL_NODE, 8'h40, pass_node(8'h10));
      write_command(level, SEL_PAIR, DA_LABEL[7:0], pair_word(DA_LABEL, pass_node(8'h40)));
      write_command(level, SEL_MODE, 0, 128'h1);
    end
  endtask

  task automatic close_unit(int level);
    if (level == LEVEL_TOP)
      write_command(LEVEL_TOP, SEL_ROOT, 0, 128'd0);
    else
      write_command(level, SEL_PAIR, DA_LABEL[7:0], 128'd0);
  endtask

  task automatic run_slot_codes();
    start_up();
    load_labels();
    for (int level = 1; level <= 5; level++) begin
      open_unit(level);
      for (int offset = -7; offset <= 12; offset++) begin
        logic [383:0] leaf = code_leaf(level, offset);
        write_leaf(level, 8'h10, leaf);
        probe_leaf(level, leaf, $sformatf("level %0d, codes from bit %0d", level, offset));
      end
      close_unit(level);
    end
  endtask

  // PROTOCOL VALUES
  // Entry i holds a value of its own and label i + 1, in two passes, the
  // second with every value inverted, so that every value bit of every entry
  // is met at 0 and at 1. Each value and each value with one bit inverted is
  // looked up, and the label is told by leaves of exact protocol codes:
  // labels 0 to 7 in u_search0 (rules 100 to 107) and 8 to 15 in u_search1
  // (rules 200 to 207).
  function automatic logic [7:0] protocol_value(int entry, int pass);
    logic [7:0] value = 8'(37 * entry + 11);
    return pass == 0 ? value : ~value;
  endfunction

  function automatic logic [13:0] label_rule(logic [3:0] label);
    return label < 8 ? 14'(100 + label) : 14'(200 + label - 8);
  endfunction

  task automatic run_protocol_values();
    start_up();
    write_command(LEVEL_ENCODER, SEL_DA_LEVEL1, DA_ADDR[31:24], {64'd0, trie_word(DA_LABEL)});
    for (int level = 1; level <= 2; level++) begin
      logic [383:0] leaf = '0;
      for (int s = 0; s < 8; s++)
        leaf[48 * s +: 48] = rule_slot(label_rule(4'(8 * (level - 1) + s)), 13'h1000, 13'h1000,
                                       {4'(8 * (level - 1) + s), 1'b1});
      write_leaf(level, 8'h10, leaf);
      open_unit(level);
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 15; i++)
        write_command(LEVEL_ENCODER, SEL_PROTOCOL, i, {96'd0, protocol_entry(protocol_value(i, pass), 4'(i + 1))});
      for (int i = 0; i < 15; i++) begin
        for (int flip = -1; flip < 8; flip++) begin
          logic [7:0] value = protocol_value(i, pass) ^ (flip < 0 ? 8'd0 : 8'(1 << flip));
          logic [3:0] label = 4'd0;
          for (int e = 14; e >= 0; e--)
            if (protocol_value(e, pass) == value)
              label = 4'(e + 1);
          send_key(DA_ADDR | 32'($urandom_range(0, 24'hffffff)), 16'($urandom), 16'($urandom), value,
                   1'b1, label_rule(label), $sformatf("protocol %h (pass %0d), label %0d", value, pass, label));
        end
        wait_results("protocol values");
      end
    end
  endtask

  // CORE RESET
  // A key on every clk edge, each with its own tag, through core resets in
  // mid-traffic with hresetn high. If rst_n is first sampled low on edge m,
  // every stage is in reset from edge m + 3 and keys sampled on edges m - 18
  // to m + 2 give no result. If it is first sampled high on edge n, the first
  // key accepted is the one sampled on edge n + 3.
  localparam int          RESET_REACH = 3;
  localparam int          DROPPED_BEFORE_RESET = 18;
  localparam int          DROPPED_AFTER_RELEASE = 2;
  localparam logic [13:0] CATCH_ALL_RULE = 14'd321;

  typedef struct {
    logic [15:0] tag;
    bit          hit;
    int          sampled;    // core edge
    bit          dropped;
  } key_record_t;

  key_record_t keys_sent [$];
  int          next_result = 0;
  int          core_edge = 0;
  int          first_reset_edge = -1;
  int          reset_edge = -1;
  int          release_edge = -1;
  logic        last_rst_n = 1'b1;
  int          reset_count = 0;
  int          result_count = 0;

  function automatic string tag_origin(logic [15:0] tag);
    foreach (keys_sent[i])
      if (keys_sent[i].tag === tag)
        return $sformatf("the key sampled on edge %0d", keys_sent[i].sampled);
    return "no key";
  endfunction

  function automatic string reset_context();
    if (reset_edge < 0)
      return $sformatf("edge %0d", core_edge);
    return $sformatf("edge %0d, rst_n first sampled low on edge %0d", core_edge, reset_edge);
  endfunction

  // Keys inside a reset window
  function automatic void drop_keys_from(int first);
    for (int i = keys_sent.size() - 1; i >= 0 && keys_sent[i].sampled >= first; i--) begin
      if (i < next_result && !keys_sent[i].dropped)
        fail($sformatf("key of tag %h sampled on edge %0d gave a result, but rst_n was first sampled low on edge %0d",
                       keys_sent[i].tag, keys_sent[i].sampled, core_edge));
      keys_sent[i].dropped = 1'b1;
    end
  endfunction

  // Keys still owed a result
  function automatic int keys_pending();
    int pending = 0;
    for (int i = next_result; i < keys_sent.size(); i++)
      if (!keys_sent[i].dropped)
        pending++;
    return pending;
  endfunction

  // The outputs seen on edge e were loaded on edge e - 1.
  function automatic void check_result_port();
    key_record_t want_key;
    if (first_reset_edge < 0 || core_edge <= first_reset_edge + RESET_REACH)
      return;

    if (result_valid === 1'b0) begin
      if (result_tag !== 16'd0)
        fail($sformatf("result_tag %h (%s) while result_valid is low, %s",
                       result_tag, tag_origin(result_tag), reset_context()));
      else if (result_hit !== 1'b0)
        fail($sformatf("result_hit %b while result_valid is low, %s", result_hit, reset_context()));
      else if (result_rule_id !== 14'd0)
        fail($sformatf("result_rule_id %0d while result_valid is low, %s", result_rule_id, reset_context()));
      return;
    end

    if (result_valid !== 1'b1) begin
      fail($sformatf("result_valid unknown, %s", reset_context()));
      return;
    end

    while (next_result < keys_sent.size() && keys_sent[next_result].dropped)
      next_result++;
    if (next_result == keys_sent.size()) begin
      fail($sformatf("result_valid with result_tag %h (%s) and no key outside the reset windows in flight, %s",
                     result_tag, tag_origin(result_tag), reset_context()));
      return;
    end

    want_key = keys_sent[next_result];
    if (result_tag !== want_key.tag)
      fail($sformatf("result_tag %h (%s), expected %h of the key sampled on edge %0d, %s",
                     result_tag, tag_origin(result_tag), want_key.tag, want_key.sampled, reset_context()));
    else if (result_hit !== want_key.hit || result_rule_id !== (want_key.hit ? CATCH_ALL_RULE : 14'd0))
      fail($sformatf("tag %h: result_hit %b result_rule_id %0d, expected hit %b, %s",
                     result_tag, result_hit, result_rule_id, want_key.hit, reset_context()));
    next_result++;
    result_count++;
  endfunction

  // Key port and rst_n
  function automatic void sample_key_port();
    bit dropped;
    if (rst_n === 1'b0 && last_rst_n !== 1'b0) begin
      reset_edge = core_edge;
      reset_count++;
      if (first_reset_edge < 0)
        first_reset_edge = core_edge;
      drop_keys_from(core_edge - DROPPED_BEFORE_RESET);
    end
    if (rst_n === 1'b1 && last_rst_n === 1'b0)
      release_edge = core_edge;
    last_rst_n = rst_n;

    if (key_valid !== 1'b1)
      return;
    dropped = rst_n !== 1'b1 || (release_edge >= 0 && core_edge <= release_edge + DROPPED_AFTER_RELEASE);
    keys_sent.push_back('{key_tag, key_dst_addr[31:24] == DA_ADDR[31:24], core_edge, dropped});
  endfunction

  // Every clk edge of the run
  always @(posedge clk) begin
    if (check_every_cycle) begin
      core_edge++;
      sample_key_port();
      check_result_port();
    end
  end

  // One key on the next clk edge, with rst_n at the given level on that edge
  task automatic key_with_reset(logic reset_level);
    @(negedge clk);
    rst_n = reset_level;
    key_valid = 1'b1;
    key_tag = next_tag;
    if ($urandom_range(0, 1) == 1)
      key_dst_addr = DA_ADDR | 32'($urandom_range(0, 24'hffffff));
    else
      key_dst_addr = {DA_ADDR[31:24] + 8'd1, 24'($urandom)};
    key_src_addr = $urandom;
    key_dst_port = 16'($urandom);
    key_src_port = 16'($urandom);
    key_protocol = 8'($urandom);
    next_tag++;
  endtask

  // Edges with rst_n high before each reset, and edges held low. The second
  // reset drops the first key accepted after the first, and the third leaves
  // that key as the only result between two resets.
  task automatic run_core_reset();
    int edges_high [5] = '{60, 4, 22, 41, 25};
    int edges_low [5] = '{8, 11, 9, 30, 8};
    int waited = 0;

    check_every_cycle = 1'b1;
    start_up();

    // Catch-all rule for DA_ADDR's /8
    write_command(LEVEL_ENCODER, SEL_DA_LEVEL1, DA_ADDR[31:24], {64'd0, trie_word(DA_LABEL)});
    write_leaf(1, 8'h10, {336'd0, rule_slot(CATCH_ALL_RULE, 13'h1000, 13'h1000, 5'h10)});
    open_unit(1);

    // Traffic through the resets
    for (int r = 0; r < $size(edges_high); r++) begin
      repeat (edges_high[r])
        key_with_reset(1'b1);
      repeat (edges_low[r])
        key_with_reset(1'b0);
    end
    repeat (60)
      key_with_reset(1'b1);
    @(negedge clk);
    key_valid = 1'b0;
    key_tag = '0;

    // Drain
    while (keys_pending() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > 1024)
        fail($sformatf("core reset: %0d results missing", keys_pending()));
    end
    repeat (32)
      @(negedge clk);

    $display("core resets %0d after power-up, %0d keys, %0d results", reset_count - 1, keys_sent.size(), result_count);
    if (reset_count != $size(edges_high) + 1)
      fail($sformatf("core reset: %0d resets seen, expected %0d", reset_count, $size(edges_high) + 1));
  endtask

  initial begin : main
    #0;
    fork
      begin
        #(400000.0 * period_ns);
        fail("watchdog: the run did not end in 400,000 cycles");
      end
    join_none
    $display("run %s, clk %0.3f ns", test_name, period_ns);
    case (test_name)
      "slot_codes":      run_slot_codes();
      "protocol_values": run_protocol_values();
      "core_reset":      run_core_reset();
      default: fail({"unknown test ", test_name});
    endcase
    $display("FIGURE cycles %0d", clk_edge);
    if (error_count == 0)
      $display("BENCH PASS");
    $finish(0);
  end

endmodule
