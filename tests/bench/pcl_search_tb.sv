`timescale 1ns/1ps

// Bench of one search pipeline alone, through its own ports. It is written
// from the specification (Search pipeline tables, Table writes) and the
// partition ports of the interface document. No check assumes the pipeline's
// depth: results are taken in key order as match_valid returns.
module pcl_search_tb;

  // RUN SETTINGS
  string test_name = "dropped_part";
  real   period_ns = 0.943;
  int    error_count = 0;

  // CLOCK AND PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  logic         label_valid = 1'b0;
  logic         label_slot = 1'b0;
  logic [11:0]  label_dst = '0;
  logic [11:0]  label_src = '0;
  logic [11:0]  label_dport = '0;
  logic [11:0]  label_sport = '0;
  logic [3:0]   label_proto = '0;

  logic         wr_valid = 1'b0;
  logic [2:0]   wr_sel = '0;
  logic [7:0]   wr_addr = '0;
  logic [127:0] wr_data = '0;

  logic         match_valid;
  logic         match_hit;
  logic [13:0]  match_rule_id;

  pcl_search dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .label_valid   (label_valid),
    .label_slot    (label_slot),
    .label_dst     (label_dst),
    .label_src     (label_src),
    .label_dport   (label_dport),
    .label_sport   (label_sport),
    .label_proto   (label_proto),
    .wr_valid      (wr_valid),
    .wr_sel        (wr_sel),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .match_valid   (match_valid),
    .match_hit     (match_hit),
    .match_rule_id (match_rule_id)
  );

  // Write selects (specification, Table writes)
  localparam logic [2:0] SEL_MODE  = 3'd0;
  localparam logic [2:0] SEL_PAIR  = 3'd1;
  localparam logic [2:0] SEL_NODE  = 3'd2;
  localparam logic [2:0] SEL_PART0 = 3'd3;
  localparam logic [2:0] SEL_PART1 = 3'd4;
  localparam logic [2:0] SEL_LEAF  = 3'd5;
  localparam logic [2:0] SEL_CLEAR = 3'd7;

  // Cycles from wr_valid to its claim, and from a claim to the next wr_valid.
  // The top keeps at least these (Write slot timing), and the interface needs
  // the second to cover every stage of the pipeline.
  localparam int CLAIM_GAP  = 11;
  localparam int SETTLE_GAP = 32;

  // TABLE WORDS
  localparam logic [12:0] PORT_ANY  = 13'h1000;
  localparam logic [4:0]  PROTO_ANY = 5'h10;

  function automatic logic [47:0] rule_slot(logic [13:0] rule_id);
    return {1'b1, rule_id, PORT_ANY, PORT_ANY, PROTO_ANY, 2'b00};
  endfunction

  // A node of field 3 (the value zero) with all keys 0 sends every key to child_base + 7.
  function automatic logic [127:0] pass_node(logic [7:0] child);
    logic [127:0] word = '0;
    word[109] = 1'b1;
    word[108:107] = 2'd3;
    word[22:15] = child - 8'd7;
    return word;
  endfunction

  // A node with one real key: values below it go to child_base + 6, others to child_base + 7.
  function automatic logic [127:0] split_node(logic [1:0] field, logic [11:0] key, logic [7:0] below);
    logic [127:0] word = '0;
    word[109] = 1'b1;
    word[108:107] = field;
    word[23 + 12 * 6 +: 12] = key;
    word[22:15] = below - 8'd6;
    return word;
  endfunction

  function automatic logic [127:0] pair_word(logic [11:0] tag_dst, logic [3:0] tag_src,
                                             logic [127:0] root);
    logic [127:0] word = '0;
    word[125] = 1'b1;
    word[124:113] = tag_dst;
    word[112:109] = tag_src;
    word[108:0] = root[108:0];
    return word;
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

  // RESULT MONITOR
  // Each key pushes its expected result, and each match_valid takes the oldest.
  typedef struct {
    bit          hit;
    logic [13:0] rule_id;
    string       what;
  } expect_t;

  expect_t expected [$];
  longint  clk_edge = 0;
  bit      flushed = 1'b0;   // keys in flight across a reset give no result

  expect_t want;

  always @(posedge clk) begin
    clk_edge <= clk_edge + 1;
    if (rst_n === 1'b1 && !flushed) begin
      if (match_valid !== 1'b0 && match_valid !== 1'b1)
        fail("match_valid unknown after reset");
      if (match_valid === 1'b1) begin
        if (expected.size() == 0)
          fail("match_valid with no key in flight");
        else begin
          want = expected.pop_front();
          if (match_hit !== want.hit || (want.hit && match_rule_id !== want.rule_id))
            fail($sformatf("%s: hit %b rule %0d, expected hit %b rule %0d", want.what,
                           match_hit, match_rule_id, want.hit, want.rule_id));
        end
      end
    end
  end

  // COMMANDS
  // wr_valid loads the command register; the claim is a label_slot with label_valid low.
  task automatic load_command(logic [2:0] sel, logic [7:0] address, logic [127:0] data);
    @(negedge clk);
    wr_valid = 1'b1;
    wr_sel = sel;
    wr_addr = address;
    wr_data = data;
    @(negedge clk);
    wr_valid = 1'b0;
    wr_sel = 3'($urandom);
    wr_addr = 8'($urandom);
    wr_data = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic claim_slots(int count);
    repeat (CLAIM_GAP) @(negedge clk);
    repeat (count) begin
      label_slot = 1'b1;
      @(negedge clk);
    end
    label_slot = 1'b0;
    repeat (SETTLE_GAP) @(negedge clk);
  endtask

  task automatic write_word(logic [2:0] sel, logic [7:0] address, logic [127:0] data);
    load_command(sel, address, data);
    claim_slots(1);
  endtask

  task automatic clear_tables();
    load_command(SEL_CLEAR, 8'($urandom), {$urandom, $urandom, $urandom, $urandom});
    claim_slots(256);
  endtask

  task automatic write_leaf(logic [7:0] address, logic [383:0] leaf);
    write_word(SEL_PART0, 8'($urandom), leaf[127:0]);
    write_word(SEL_PART1, 8'($urandom), leaf[255:128]);
    write_word(SEL_LEAF, address, leaf[383:256]);
  endtask

  // The partition's reset input, for at least 8 cycles as the top drives it.
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    flushed = 1'b1;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    expected.delete();
    repeat (4) @(negedge clk);
    flushed = 1'b0;
  endtask

  // LOOKUPS
  task automatic lookup_labels(logic [11:0] dst, logic [11:0] src, logic [11:0] dport,
                               logic [11:0] sport, logic [3:0] proto, bit hit,
                               logic [13:0] rule_id, string what);
    int waited = 0;
    @(negedge clk);
    label_valid = 1'b1;
    label_dst = dst;
    label_src = src;
    label_dport = dport;
    label_sport = sport;
    label_proto = proto;
    expected.push_back('{hit, rule_id, what});
    @(negedge clk);
    label_valid = 1'b0;
    while (expected.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > 256)
        fail({what, ": no match_valid for the key"});
    end
  endtask

  task automatic lookup(logic [11:0] dst, logic [11:0] src, bit hit, logic [13:0] rule_id,
                        string what);
    lookup_labels(dst, src, 12'($urandom), 12'($urandom), 4'($urandom), hit, rule_id, what);
  endtask

  // TESTS
  // A class-3 table of one pair: DA label 0x135 reaches leaf 0x21 through node 0x40.
  localparam logic [11:0] PAIR_DST = 12'h135;
  localparam logic [7:0]  NODE     = 8'h40;
  localparam logic [7:0]  LEAF     = 8'h21;

  task automatic load_pair();
    write_word(SEL_MODE, 8'($urandom), 128'h1);
    write_word(SEL_NODE, NODE, pass_node(LEAF));
    write_word(SEL_PAIR, PAIR_DST[7:0], pair_word(PAIR_DST, 4'h0, pass_node(NODE)));
  endtask

  // Leaf parts 0 and 1 fill holding registers at their own claims, and a
  // core reset keeps them. A part-0 command that reaches the pipeline but is
  // dropped by a reset before its claim (both resets at the top) must leave
  // holding register 0 as the last part 0 carried out, so a leaf written
  // afterwards with parts 1 and 2 alone takes the old bits 127:0.
  task automatic run_dropped_part();
    logic [383:0] leaf;
    logic [383:0] dropped;
    clear_tables();
    load_pair();
    lookup(PAIR_DST, 12'($urandom), 1'b0, 14'd0, "empty leaf");

    leaf = '0;
    leaf[47:0] = rule_slot(14'd100);
    write_leaf(LEAF, leaf);
    lookup(PAIR_DST, 12'($urandom), 1'b1, 14'd100, "leaf with rule 100 in slot 0");
    lookup(PAIR_DST + 12'd1, 12'($urandom), 1'b0, 14'd0, "DA label with no pair");

    dropped = '0;
    dropped[47:0] = rule_slot(14'd50);
    load_command(SEL_PART0, 8'($urandom), dropped[127:0]);
    repeat (CLAIM_GAP) @(negedge clk);
    core_reset(10);
    lookup(PAIR_DST, 12'($urandom), 1'b1, 14'd100, "after a part 0 dropped by reset");

    write_word(SEL_PART1, 8'($urandom), leaf[255:128]);
    write_word(SEL_LEAF, LEAF, leaf[383:256]);
    lookup(PAIR_DST, 12'($urandom), 1'b1, 14'd100, "leaf rewritten by parts 1 and 2 alone");
  endtask

  // A root and a level-2 node of each field (0 protocol, 1 DP, 2 SP, 3 the
  // value zero), each with one real key. Every key is looked up with the
  // selected label on one side of the key and the other labels on the other
  // side, so a node that compares the wrong label takes the other child.
  localparam logic [11:0] SPLIT_KEY [4] = '{12'h008, 12'h800, 12'h800, 12'h001};

  function automatic logic [13:0] field_rule(int level, int field, bit above);
    return 14'(1000 + 100 * level + 10 * field + int'(above));
  endfunction

  task automatic field_lookups(logic [11:0] dst, int level, int field);
    for (int above = 0; above < 2; above++) begin
      logic [11:0] low  = 12'h000;
      logic [11:0] high = 12'hfff;
      logic [11:0] dport = ((field == 1) == (above == 1)) ? high : low;
      logic [11:0] sport = ((field == 2) == (above == 1)) ? high : low;
      logic [3:0]  proto = ((field == 0) == (above == 1)) ? 4'hf : 4'h0;
      // the value zero is below the key whatever the labels
      bit          went_above = (field == 3) ? 1'b0 : above[0];
      if (field == 3 && above == 0) begin
        dport = high;
        sport = high;
        proto = 4'hf;
      end
      lookup_labels(dst, 12'($urandom), dport, sport, proto, 1'b1, field_rule(level, field, went_above),
                    $sformatf("%s of field %0d, labels %h %h %h", level == 1 ? "root" : "level-2 node",
                              field, dport, sport, proto));
    end
  endtask

  task automatic run_node_fields();
    logic [383:0] leaf;
    clear_tables();
    write_word(SEL_MODE, 8'($urandom), 128'h1);
    for (int level = 1; level <= 2; level++) begin
      for (int field = 0; field < 4; field++) begin
        logic [7:0]  node  = 8'(16 * level + 4 * field);
        logic [7:0]  first = 8'(64 * level + 4 * field);
        logic [11:0] dst   = 12'(12'h200 + 16 * level + field);
        for (int above = 0; above < 2; above++) begin
          leaf = '0;
          leaf[47:0] = rule_slot(field_rule(level, field, above[0]));
          write_leaf(first + 8'(above), leaf);
        end
        if (level == 1) begin
          write_word(SEL_NODE, node, pass_node(first));
          write_word(SEL_NODE, node + 8'd1, pass_node(first + 8'd1));
          write_word(SEL_PAIR, dst[7:0], pair_word(dst, 4'h0, split_node(2'(field), SPLIT_KEY[field], node)));
        end else begin
          write_word(SEL_NODE, node, split_node(2'(field), SPLIT_KEY[field], first));
          write_word(SEL_PAIR, dst[7:0], pair_word(dst, 4'h0, pass_node(node)));
        end
        field_lookups(dst, level, field);
      end
    end
  endtask

  initial begin : main
    #0;
    fork
      begin
        #(20000.0 * period_ns);
        fail("watchdog: the run did not end in 20,000 cycles");
      end
    join_none
    $display("run %s, clk %0.3f ns", test_name, period_ns);
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    case (test_name)
      "dropped_part": run_dropped_part();
      "node_fields":  run_node_fields();
      default: fail({"unknown test ", test_name});
    endcase
    $display("FIGURE cycles %0d", clk_edge);
    if (error_count == 0)
      $display("BENCH PASS");
    $finish(0);
  end

endmodule
