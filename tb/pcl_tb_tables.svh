  // BENCH TABLES
  // A small rule set with one rule in each class, kept at high table addresses so that a
  // CLEAR cut short by a core reset leaves most of it in place. Probe keys and the toggles below give every
  // command target a visible effect on a lookup.
  //
  //   rule  class  pipeline   match
  //   100   1      u_search0  DA 200/8, SA 210/8, protocol 6 (slot 7; rule 90 in slot 0 when toggled)
  //   200   2      u_search1  DA 200/8, SA 210/8
  //   300   3      u_search2  DA 200/8
  //   400   4      u_search3  SA 210/8
  //   500   5      top tree   any (rule 510 in slot 7 when toggled, cover rule on the root)
  //   490   5      top tree   SP label of fine entry 5, which every probe's source port falls in
  localparam int          NUM_TOGGLES = 8;        // the toggles of the handshake sweeps
  localparam int          TOGGLE_SP_FINE = 8;
  localparam logic [7:0]  DA_BYTE = 8'd200;
  localparam logic [7:0]  SA_BYTE = 8'd210;
  localparam logic [11:0] DA_LABEL = 12'h0f0;
  localparam logic [11:0] SA_LABEL = 12'h18e;
  localparam logic [3:0]  PROTO_LABEL = 4'd5;
  localparam int          PROTO_ENTRY = 3;
  localparam int          NODE_WORD = 200;
  localparam int          LEAF_WORD = 230;
  localparam int          PAIR_BOTH = int'((DA_LABEL ^ SA_LABEL) & 12'hff);
  localparam int          PAIR_DST = int'(DA_LABEL & 12'hff);
  localparam int          PAIR_SRC = int'(SA_LABEL & 12'hff);
  localparam logic [13:0] COVER_BASE = 14'd450;
  localparam logic [7:0]  SP_FINE_BYTE = 8'h4e;
  localparam int          SP_FINE_ENTRY = 5;
  localparam logic [15:0] PROBE_SRC_PORT = 16'h4e21;
  localparam logic [11:0] SP_COARSE_LABEL = 12'h2c1;
  localparam logic [11:0] SP_FINE_LABEL = 12'h2c2;

  logic [13:0] probe_cover_id = COVER_BASE;
  logic [13:0] probe_cover_old = COVER_BASE;

  function automatic key_item_t probe_item(int p);
    key_item_t item;
    item = idle_item();
    item.valid = 1'b1;
    item.probe = p;
    item.tag = next_tag();
    item.src_port = PROBE_SRC_PORT;
    case (p)
      0: begin item.dst_addr = 32'hc801_0203; item.src_addr = 32'hd204_0506; item.protocol = 8'd6;  end
      1: begin item.dst_addr = 32'hc807_0707; item.src_addr = 32'hd208_0808; item.protocol = 8'd17; end
      2: begin item.dst_addr = 32'hc809_0909; item.src_addr = 32'h0909_0909; item.protocol = 8'd17; end
      3: begin item.dst_addr = 32'h0901_0101; item.src_addr = 32'hd200_0002; item.protocol = 8'd1;  end
      4: begin item.dst_addr = 32'h0901_0101; item.src_addr = 32'h0901_0101; item.protocol = 8'd6;  end
      default: begin item.dst_addr = 32'hc803_0303; item.src_addr = 32'hd203_0303; item.protocol = 8'd7; end
    endcase
    return item;
  endfunction

  function automatic void probe_result(int p, bench_state_t s, logic [13:0] cover_id,
                                       output bit hit, output logic [13:0] id);
    bit da;
    bit sa;
    logic [7:0] protocol;
    bit proto_match;
    int best;
    int top;
    hit = 1'b0;
    id = '0;
    if (s.cleared)
      return;
    da = p inside {0, 1, 2, 5};
    sa = (p inside {0, 1, 3, 5}) && !s.sa_off;
    case (p)
      0, 4: protocol = 8'd6;
      1, 2: protocol = 8'd17;
      3: protocol = 8'd1;
      default: protocol = 8'd7;
    endcase
    proto_match = protocol == (s.proto_alt ? 8'd7 : 8'd6);
    best = 1 << 14;
    if (da && sa && proto_match)
      best = s.leaf0_new ? 90 : 100;
    if (da && sa && !s.node1_off && best > 200)
      best = 200;
    if (da && !s.mode2_off && best > 300)
      best = 300;
    if (sa && !s.pair3_off && best > 400)
      best = 400;
    top = s.top_leaf_new ? 510 : 500;
    if (!s.sp_fine_off)
      top = 490;
    if (s.cover_on && int'(cover_id) < top)
      top = int'(cover_id);
    if (top < best)
      best = top;
    hit = 1'b1;
    id = 14'(best);
  endfunction

  function automatic expect_t probe_expect(int p);
    expect_t e;
    e = expect_none();
    e.check = 1'b1;
    if (probe_hold) begin
      probe_result(p, probe_old, probe_cover_old, e.hit, e.id);
      return e;
    end
    probe_result(p, probe_state, probe_cover_id, e.hit, e.id);
    if (probe_window) begin
      e.alt_valid = 1'b1;
      probe_result(p, probe_old, probe_cover_old, e.alt_hit, e.alt_id);
      e.group = probe_group;
    end
    return e;
  endfunction

  task automatic probe_burst();
    for (int p = 0; p < NUM_PROBES; p++)
      push_key(probe_item(p));
  endtask

  // TABLE WRITES
  task automatic issue_command(int level, int select, int address, bit expect_error = 1'b0);
    bus_write(REG_COMMAND, command_word(level, select, address), expect_error);
  endtask

  task automatic clear_tables();
    bus_write(REG_CONTROL, 32'h1);
    wait_idle(1'b1, 1'b1);
  endtask

  function automatic logic [383:0] leaf_with(int slot, logic [47:0] rule);
    logic [383:0] leaf;
    leaf = '0;
    leaf[48 * slot +: 48] = rule;
    return leaf;
  endfunction

  function automatic logic [383:0] class1_leaf(bit toggled);
    if (toggled)
      return leaf_with(0, rule_slot(14'd90, PORT_ANY, PORT_ANY, proto_exact(PROTO_LABEL)));
    return leaf_with(7, rule_slot(14'd100, PORT_ANY, PORT_ANY, proto_exact(PROTO_LABEL)));
  endfunction

  function automatic logic [383:0] top_leaf(bit toggled);
    logic [383:0] leaf;
    if (toggled)
      leaf = leaf_with(7, rule_slot(14'd510));
    else
      leaf = leaf_with(1, rule_slot(14'd500));
    leaf[47:0] = rule_slot(14'd490, PORT_ANY, {SP_FINE_LABEL, 1'b1});
    return leaf;
  endfunction

  function automatic logic [127:0] sp_fine_word(bit off);
    if (off)
      return 128'h0;
    return {64'h0, fine_entry({SP_FINE_BYTE, 8'h00}, {SP_FINE_BYTE, 8'h7f}, SP_FINE_LABEL)};
  endfunction

  function automatic logic [127:0] class4_pair();
    return pair_word(12'h0, SA_LABEL[11:8], pass_node(8'(NODE_WORD)));
  endfunction

  typedef struct {
    int           level;
    int           select;
    int           address;
    logic [127:0] data;
  } table_word_t;

  table_word_t bench_words[$];

  function automatic void add_word(int level, int select, int address, logic [127:0] data);
    table_word_t word;
    word.level = level;
    word.select = select;
    word.address = address;
    word.data = data;
    bench_words.push_back(word);
  endfunction

  function automatic void add_leaf(int level, int address, logic [383:0] leaf);
    int first;
    first = level == LEVEL_TOP ? SEL_TOP_LEAF0 : SEL_LEAF0;
    for (int part = 0; part < 3; part++)
      add_word(level, first + part, address, leaf[128 * part +: 128]);
  endfunction

  function automatic void add_search(int level, logic [1:0] mode, int pair_index, logic [127:0] pair,
                                     logic [383:0] leaf);
    add_word(level, SEL_MODE, 0, {126'h0, mode});
    add_word(level, SEL_PAIR, pair_index, pair);
    add_word(level, SEL_NODE, NODE_WORD, pass_node(8'(LEAF_WORD)));
    add_leaf(level, LEAF_WORD, leaf);
  endfunction

  function automatic void build_bench_words();
    logic [127:0] root;
    root = pass_node(8'(NODE_WORD));
    bench_words.delete();
    add_word(LEVEL_ENCODER, SEL_DA_TRIE, DA_BYTE, {64'h0, trie_word(DA_LABEL)});
    add_word(LEVEL_ENCODER, SEL_SA_TRIE, SA_BYTE, {64'h0, trie_word(SA_LABEL)});
    add_word(LEVEL_ENCODER, SEL_PROTOCOL, PROTO_ENTRY, {96'h0, protocol_entry(8'd6, PROTO_LABEL)});
    add_word(LEVEL_ENCODER, SEL_SP_COARSE, SP_FINE_BYTE, {96'h0, coarse_word(SP_COARSE_LABEL, 1'b1)});
    add_word(LEVEL_ENCODER, SEL_SP_FINE, SP_FINE_ENTRY, sp_fine_word(1'b0));
    add_search(1, 2'b11, PAIR_BOTH, pair_word(DA_LABEL, SA_LABEL[11:8], root), class1_leaf(1'b0));
    add_search(2, 2'b11, PAIR_BOTH, pair_word(DA_LABEL, SA_LABEL[11:8], root), leaf_with(0, rule_slot(14'd200)));
    add_search(3, 2'b01, PAIR_DST, pair_word(DA_LABEL, 4'h0, root), leaf_with(0, rule_slot(14'd300)));
    add_search(4, 2'b10, PAIR_SRC, class4_pair(), leaf_with(0, rule_slot(14'd400)));
    add_word(LEVEL_TOP, SEL_ROOT, 0, pass_node(8'd0));
    add_word(LEVEL_TOP, SEL_TOP_NODE, 0, pass_node(8'd0));
    add_leaf(LEVEL_TOP, 0, top_leaf(1'b0));
  endfunction

  // The probe model shows the bench tables once every word is written.
  task automatic load_bench_tables();
    build_bench_words();
    foreach (bench_words[i])
      write_word(bench_words[i].level, bench_words[i].select, bench_words[i].address, bench_words[i].data);
    probe_state = '{default: 1'b0};
    probe_cover_id = COVER_BASE;
  endtask

  // TOGGLES
  // Each toggle flips one bit of the probe model with one command (three for a leaf, of which
  // only the last changes a lookup).
  function automatic int toggle_parts(int t);
    return (t == 4 || t == 7) ? 3 : 1;
  endfunction

  function automatic bit state_bit(bench_state_t s, int t);
    case (t)
      0: return s.proto_alt;
      1: return s.cover_on;
      2: return s.mode2_off;
      3: return s.pair3_off;
      4: return s.leaf0_new;
      5: return s.node1_off;
      6: return s.sa_off;
      7: return s.top_leaf_new;
      default: return s.sp_fine_off;
    endcase
  endfunction

  function automatic bench_state_t with_bit(bench_state_t s, int t, bit value);
    case (t)
      0: s.proto_alt = value;
      1: s.cover_on = value;
      2: s.mode2_off = value;
      3: s.pair3_off = value;
      4: s.leaf0_new = value;
      5: s.node1_off = value;
      6: s.sa_off = value;
      7: s.top_leaf_new = value;
      default: s.sp_fine_off = value;
    endcase
    return s;
  endfunction

  task automatic toggle_word(int t, bit value, int part, logic [13:0] cover_id, output int level,
                             output int select, output int address, output logic [127:0] data);
    logic [383:0] leaf;
    case (t)
      0: begin
        level = LEVEL_ENCODER; select = SEL_PROTOCOL; address = PROTO_ENTRY;
        data = {96'h0, protocol_entry(value ? 8'd7 : 8'd6, PROTO_LABEL)};
      end
      1: begin
        level = LEVEL_TOP; select = SEL_ROOT; address = 0;
        data = pass_node(8'd0, value, cover_id);
      end
      2: begin
        level = 3; select = SEL_MODE; address = 0;
        data = value ? 128'h0 : 128'h1;
      end
      3: begin
        level = 4; select = SEL_PAIR; address = PAIR_SRC;
        data = value ? 128'h0 : class4_pair();
      end
      4: begin
        leaf = class1_leaf(value);
        level = 1; select = SEL_LEAF0 + part; address = LEAF_WORD;
        data = leaf[128 * part +: 128];
      end
      5: begin
        level = 2; select = SEL_NODE; address = NODE_WORD;
        data = value ? 128'h0 : pass_node(8'(LEAF_WORD));
      end
      6: begin
        level = LEVEL_ENCODER; select = SEL_SA_TRIE; address = SA_BYTE;
        data = value ? 128'h0 : {64'h0, trie_word(SA_LABEL)};
      end
      7: begin
        leaf = top_leaf(value);
        level = LEVEL_TOP; select = SEL_TOP_LEAF0 + part; address = 0;
        data = leaf[128 * part +: 128];
      end
      default: begin
        level = LEVEL_ENCODER; select = SEL_SP_FINE; address = SP_FINE_ENTRY;
        data = sp_fine_word(value);
      end
    endcase
  endtask

  // Writes the leading parts and stages the last one, then issues its COMMAND with the old
  // results allowed until toggle_close.
  task automatic toggle_issue(int t, logic [13:0] cover_id = COVER_BASE);
    int level;
    int select;
    int address;
    logic [127:0] data;
    bit value;
    value = !state_bit(probe_state, t);
    for (int part = 0; part < toggle_parts(t) - 1; part++) begin
      toggle_word(t, value, part, cover_id, level, select, address, data);
      write_word(level, select, address, data);
    end
    toggle_word(t, value, toggle_parts(t) - 1, cover_id, level, select, address, data);
    stage_data(data);
    probe_old = probe_state;
    probe_cover_old = probe_cover_id;
    probe_state = with_bit(probe_state, t, value);
    if (t == 1)
      probe_cover_id = cover_id;
    probe_group++;
    probe_window = 1'b1;
    issue_command(level, select, address);
  endtask

  task automatic toggle_close();
    probe_window = 1'b0;
  endtask

  task automatic toggle(int t);
    toggle_issue(t);
    wait_idle(1'b1, 1'b1);
    toggle_close();
  endtask

  // CLEAR with lookups running: keys sampled before the core captures the command may still
  // see the old tables, so the old results are allowed until 40 core cycles after the write.
  task automatic clear_issue();
    probe_old = probe_state;
    probe_cover_old = probe_cover_id;
    probe_state.cleared = 1'b1;
    probe_group++;
    probe_window = 1'b1;
    bus_write(REG_CONTROL, 32'h1);
    fork
      begin
        repeat (40) @(posedge clk);
        probe_window = 1'b0;
      end
    join_none
  endtask
