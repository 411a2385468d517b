  // TABLE SETS
  // Small table sets written after a CLEAR, each with keys whose results the bench works out
  // from the table formats itself.

  function automatic key_item_t set_key(logic [31:0] dst_addr, logic [31:0] src_addr,
                                        logic [15:0] dst_port, logic [15:0] src_port,
                                        logic [7:0] protocol, bit hit, logic [13:0] id);
    key_item_t item;
    item = idle_item();
    item.valid = 1'b1;
    item.dst_addr = dst_addr;
    item.src_addr = src_addr;
    item.dst_port = dst_port;
    item.src_port = src_port;
    item.protocol = protocol;
    item.tag = next_tag();
    item.wanted.check = 1'b1;
    item.wanted.hit = hit;
    item.wanted.id = hit ? id : 14'h0;
    return item;
  endfunction

  task automatic write_leaf(int level, int address, logic [383:0] leaf);
    int first;
    first = level == LEVEL_TOP ? SEL_TOP_LEAF0 : SEL_LEAF0;
    for (int part = 0; part < 3; part++)
      write_word(level, first + part, address, leaf[128 * part +: 128]);
  endtask

  // Parts 0 and 1 are held, so leaves that differ only in slots 6 and 7 need one command each.
  task automatic write_leaf_last_part(int level, int address, logic [383:0] leaf);
    write_word(level, (level == LEVEL_TOP ? SEL_TOP_LEAF0 : SEL_LEAF0) + 2, address, leaf[383:256]);
  endtask

  task automatic write_trie(bit source, int trie_level, int address, logic [63:0] word);
    write_word(LEVEL_ENCODER, (source ? SEL_SA_TRIE : SEL_DA_TRIE) + trie_level, address, {64'h0, word});
  endtask

  function automatic logic [63:0] invalid_trie_word(logic [63:0] word);
    word[63] = 1'b0;
    return word;
  endfunction

  function automatic logic [31:0] address_with(logic [7:0] first_byte);
    return {first_byte, 24'(random_word())};
  endfunction

  // PORT AND PROTOCOL LABELS
  // A coarse word per label, the same high byte for DP and SP.
  logic [7:0] port_byte [4096];
  logic [7:0] protocol_value [16];

  task automatic write_port_labels(logic [11:0] labels [$], logic [7:0] first_byte);
    foreach (labels[i]) begin
      port_byte[labels[i]] = first_byte + 8'(i);
      write_word(LEVEL_ENCODER, SEL_DP_COARSE, first_byte + 8'(i), {96'h0, coarse_word(labels[i])});
      write_word(LEVEL_ENCODER, SEL_SP_COARSE, first_byte + 8'(i), {96'h0, coarse_word(labels[i])});
    end
  endtask

  function automatic logic [15:0] port_for(logic [11:0] label);
    return {port_byte[label], 8'(random_word())};
  endfunction

  task automatic write_protocol_labels(logic [3:0] labels [$], logic [7:0] first_value);
    foreach (labels[i]) begin
      protocol_value[labels[i]] = first_value + 8'(7 * i);
      write_word(LEVEL_ENCODER, SEL_PROTOCOL, i, {96'h0, protocol_entry(first_value + 8'(7 * i), labels[i])});
    end
  endtask

  function automatic void flipped_labels(logic [11:0] base, int width, ref logic [11:0] labels [$]);
    labels.push_back(base);
    for (int bit_index = 0; bit_index < width; bit_index++)
      labels.push_back(base ^ (12'd1 << bit_index));
  endfunction

  // PREFIX CODES
  // The code of the top length bits of a width-bit value: those bits, a 1, then zeros.
  function automatic logic [12:0] prefix_code(logic [11:0] value, int length, int width);
    logic [12:0] code;
    code = 13'(value >> (width - length)) << (width - length + 1);
    return code | (13'd1 << (width - length));
  endfunction

  // Label bit i is compared with code bit i + 1 when code bits i to 0 hold a 1.
  function automatic bit code_matches(logic [12:0] code, logic [11:0] label, int width);
    if (code == '0)
      return 1'b0;
    for (int i = 0; i < width; i++)
      if ((code & ((13'd2 << i) - 13'd1)) != '0 && label[i] != code[i + 1])
        return 1'b0;
    return 1'b1;
  endfunction

  typedef struct {
    bit          valid;
    logic [13:0] id;
    logic [12:0] dport;
    logic [12:0] sport;
    logic [4:0]  protocol;
  } slot_t;

  function automatic logic [383:0] leaf_of(slot_t slots [8]);
    logic [383:0] leaf;
    leaf = '0;
    foreach (slots[j]) begin
      leaf[48 * j +: 48] = rule_slot(slots[j].id, slots[j].dport, slots[j].sport, slots[j].protocol);
      leaf[48 * j + 47] = slots[j].valid;
    end
    return leaf;
  endfunction

  // The lowest valid slot whose three codes match.
  function automatic void leaf_answer(slot_t slots [8], logic [11:0] dport, logic [11:0] sport,
                                      logic [3:0] protocol, output bit hit, output logic [13:0] id);
    hit = 1'b0;
    id = '0;
    for (int j = 0; j < 8; j++)
      if (slots[j].valid && code_matches(slots[j].dport, dport, 12) && code_matches(slots[j].sport, sport, 12)
          && code_matches({8'h0, slots[j].protocol}, {8'h0, protocol}, 4)) begin
        hit = 1'b1;
        id = slots[j].id;
        return;
      end
  endfunction

  function automatic logic [127:0] catch_all_leaf_part(logic [13:0] first_id);
    logic [127:0] part;
    part = '0;
    part[47:0] = rule_slot(first_id);
    part[95:48] = rule_slot(first_id + 14'd1);
    return part;
  endfunction

  // A leaf whose every slot matches every key, rule IDs from first_id up.
  function automatic logic [383:0] catch_all_leaf(logic [13:0] first_id);
    logic [383:0] leaf;
    for (int j = 0; j < 8; j++)
      leaf[48 * j +: 48] = rule_slot(first_id + 14'(j));
    return leaf;
  endfunction

  // A node with all seven keys at one value: a search value below it goes to the first child,
  // any other to the last.
  function automatic logic [127:0] flat_node(logic [1:0] field, logic [11:0] key, logic [7:0] child_base,
                                             bit cover_valid = 1'b0, logic [13:0] cover_id = 14'h0);
    logic [11:0] keys [7];
    foreach (keys[i])
      keys[i] = key;
    return node_word(field, keys, child_base, cover_valid, cover_id);
  endfunction

  // SLOT CODES
  // Every slot of one leaf holds a DP, an SP or a protocol code of each length in turn, and
  // the other two fields an exact label of that slot alone, so a key reaches one slot only.
  // The labels met are a base and the base with each bit inverted. Then every slot holds a
  // code of 0 in one field, which matches nothing, and last every slot is left invalid.
  localparam logic [11:0] CODE_BASE = 12'h5a6;
  localparam logic [3:0]  CODE_PROTO_BASE = 4'h6;
  localparam logic [7:0]  CODE_DA_BYTE = 8'd77;
  localparam logic [11:0] CODE_DA_LABEL = 12'h4d3;
  localparam logic [7:0]  CODE_NODE = 8'h3a;
  localparam logic [7:0]  CODE_LEAF = 8'hb6;
  localparam int          CODE_TOP_LEAF = 45;

  logic [13:0] code_next_id = 14'd4000;

  function automatic logic [11:0] slot_label(int j);
    return 12'h0c3 + 12'h13b * 12'(j);
  endfunction

  task automatic slot_codes(bit lengths_too);
    logic [11:0] port_labels [$];
    logic [3:0]  protocol_labels [$];
    logic [11:0] flips [$];
    clear_tables();
    flipped_labels(CODE_BASE, 12, port_labels);
    for (int j = 0; j < 8; j++)
      port_labels.push_back(slot_label(j));
    protocol_labels.push_back(CODE_PROTO_BASE);
    for (int bit_index = 0; bit_index < 4; bit_index++)
      protocol_labels.push_back(CODE_PROTO_BASE ^ (4'd1 << bit_index));
    write_port_labels(port_labels, 8'h10);
    write_protocol_labels(protocol_labels, 8'd44);
    write_trie(1'b0, 0, CODE_DA_BYTE, trie_word(CODE_DA_LABEL));
    write_word(LEVEL_TOP, SEL_TOP_NODE, 0, pass_node(8'(CODE_TOP_LEAF)));
    for (int level = 1; level <= 5; level++) begin
      if (level != LEVEL_TOP) begin
        write_word(level, SEL_NODE, CODE_NODE, pass_node(CODE_LEAF));
        write_word(level, SEL_PAIR, CODE_DA_LABEL & 12'hff, pair_word(CODE_DA_LABEL, 4'h0, pass_node(CODE_NODE)));
        write_word(level, SEL_MODE, 0, 128'h1);
      end else begin
        write_word(LEVEL_TOP, SEL_ROOT, 0, pass_node(8'd0));
      end
      // u_search2 meets every code length in the ports case
      if (lengths_too && level != 3) begin
        for (int length_shift = 0; length_shift <= 12; length_shift++) begin
          slot_code_round(level, 0, length_shift);
          slot_code_round(level, 1, length_shift);
        end
        for (int length_shift = 0; length_shift <= 4; length_shift++)
          slot_code_round(level, 2, length_shift);
      end
      for (int field = 0; field < 4; field++)
        slot_code_round(level, field, -1);
      if (level != LEVEL_TOP)
        write_word(level, SEL_PAIR, CODE_DA_LABEL & 12'hff, 128'h0);
    end
  endtask

  // field 0 DP, 1 SP, 2 protocol, 3 invalid slots; a shift below 0 puts a code of 0 in every slot
  task automatic slot_code_round(int level, int field, int length_shift);
    slot_t       slots [8];
    logic [11:0] labels [$];
    int          width;
    width = field == 2 ? 4 : 12;
    if (field == 2)
      flipped_labels(12'(CODE_PROTO_BASE), 4, labels);
    else
      flipped_labels(CODE_BASE, 12, labels);
    for (int j = 0; j < 8; j++) begin
      logic [12:0] code;
      code = length_shift < 0 ? 13'h0 : prefix_code(field == 2 ? 12'(CODE_PROTO_BASE) : CODE_BASE,
                                                    (j + length_shift) % (width + 1), width);
      slots[j].valid = 1'b1;
      slots[j].id = code_next_id + 14'(j);
      slots[j].dport = field == 0 ? code : prefix_code(slot_label(j), 12, 12);
      slots[j].sport = field == 1 ? code : (field == 0 ? prefix_code(slot_label(j), 12, 12) : PORT_ANY);
      slots[j].protocol = field == 2 ? 5'(code) : PROTO_ANY;
      if (field == 3) begin
        slots[j].valid = 1'b0;
        slots[j].protocol = PROTO_ANY;
      end
    end
    code_next_id += 14'd8;
    write_leaf(level, level == LEVEL_TOP ? CODE_TOP_LEAF : CODE_LEAF, leaf_of(slots));
    for (int j = 0; j < 8; j++) begin
      foreach (labels[n]) begin
        logic [11:0] dport;
        logic [11:0] sport;
        logic [3:0]  protocol;
        bit          hit;
        logic [13:0] id;
        if (field == 3 && n > 0)
          break;
        dport = field == 0 ? labels[n] : slot_label(j);
        sport = field == 1 ? labels[n] : slot_label(j);
        protocol = field == 2 ? 4'(labels[n]) : CODE_PROTO_BASE;
        leaf_answer(slots, dport, sport, protocol, hit, id);
        push_key(set_key(address_with(CODE_DA_BYTE), random_word(), port_for(dport), port_for(sport),
                         protocol_value[protocol], hit, id));
      end
    end
    wait_results();
  endtask

  // STALE WORDS AFTER CLEAR
  // In every search pipeline, pair words, level-2 nodes and leaves are written at addresses that
  // set and clear every address bit. After a CLEAR only the words that lead to them are written
  // again, so a key hits only through a word that CLEAR should have zeroed.
  localparam logic [7:0] STALE_PAIR_NODE = 8'h9a;
  localparam logic [7:0] STALE_PAIR_LEAF = 8'h33;
  localparam logic [7:0] STALE_NODE_LEAF = 8'h44;

  function automatic logic [7:0] stale_address(int n);
    return n < 8 ? 8'(1 << n) : 8'hff ^ 8'(1 << (n - 8));
  endfunction

  // group 0 reaches a stale pair word, group 1 a stale node, group 2 a stale leaf
  function automatic logic [11:0] stale_label(int group, int n);
    return {4'(group + 1), group == 0 ? stale_address(n) : 8'(8'h30 + 8'h20 * (group - 1) + n)};
  endfunction

  function automatic logic [13:0] marker_id(int level);
    return 14'(16000 + 16 * level);
  endfunction

  // The CLEAR runs with keys on about half the edges, so its claims come with gaps between
  // them, as they do in service.
  task automatic clear_with_traffic();
    traffic_percent = 50;
    traffic_mode = 3;
    clear_tables();
    traffic_stop();
  endtask

  task automatic stale_words_every_pipeline();
    clear_tables();
    for (int level = 1; level <= 4; level++) begin
      logic [383:0] marker;
      marker = catch_all_leaf(marker_id(level));
      write_word(level, SEL_LEAF0, 0, marker[127:0]);
      write_word(level, SEL_LEAF0 + 1, 0, marker[255:128]);
      for (int n = 0; n < 16; n++) begin
        write_word(level, SEL_PAIR, stale_address(n),
                   pair_word(stale_label(0, n), 4'h0, pass_node(STALE_PAIR_NODE)));
        write_word(level, SEL_NODE, stale_address(n), pass_node(STALE_NODE_LEAF));
        write_word(level, SEL_LEAF0 + 2, stale_address(n), marker[383:256]);
      end
    end
    clear_with_traffic();

    for (int group = 0; group < 3; group++)
      for (int n = 0; n < 16; n++)
        write_trie(1'b0, 0, 8'h40 + 8'(16 * group + n), trie_word(stale_label(group, n)));
    for (int level = 1; level <= 4; level++) begin
      logic [383:0] marker;
      marker = catch_all_leaf(marker_id(level));
      write_leaf(level, STALE_PAIR_LEAF, marker);
      write_leaf_last_part(level, STALE_NODE_LEAF, marker);
      write_word(level, SEL_NODE, STALE_PAIR_NODE, pass_node(STALE_PAIR_LEAF));
      for (int n = 0; n < 16; n++) begin
        write_word(level, SEL_NODE, 8'h60 + 8'(n), pass_node(stale_address(n)));
        write_word(level, SEL_PAIR, stale_label(1, n) & 12'hff,
                   pair_word(stale_label(1, n), 4'h0, pass_node(stale_address(n))));
        write_word(level, SEL_PAIR, stale_label(2, n) & 12'hff,
                   pair_word(stale_label(2, n), 4'h0, pass_node(8'h60 + 8'(n))));
      end
      write_word(level, SEL_MODE, 0, 128'h1);
    end
    for (int group = 0; group < 3; group++)
      for (int n = 0; n < 16; n++)
        push_key(set_key(address_with(8'h40 + 8'(16 * group + n)), random_word(), 16'(random_word()),
                         16'(random_word()), 8'(random_word()), 1'b0, 14'h0));
    wait_results();
  endtask

  // STALE ENCODER WORDS
  // Trie words at every level of both address fields and coarse port words are written at
  // addresses that set and clear every address bit, each with a label that leads to a hit.
  // After a CLEAR with keys on about half the edges, only unlabelled words on the way to them
  // are written again, so a key gets a label only from a word that CLEAR should have zeroed.
  localparam logic [11:0] STALE_TRIE_LABEL = 12'h9d4;
  localparam logic [11:0] STALE_PORT_LABEL = 12'h6e1;
  localparam logic [7:0]  STALE_FIRST_BYTE = 8'h31;      // levels 2 to 4 from here on
  localparam logic [7:0]  STALE_WAY_WORD = 8'h35;        // words on the way, at levels 2 and 3

  function automatic logic [63:0] way_word();
    return trie_word(12'h0, 1'b0, 1'b1, 8'h00, 8'h00, 8'hff);
  endfunction

  // The key that meets the stale word n of a trie level, its later bytes random.
  function automatic logic [31:0] stale_trie_address(int trie_level, int n);
    logic [31:0] address;
    address = random_word();
    if (trie_level == 0)
      address[31:24] = stale_address(n);
    else
      address[31:24] = STALE_FIRST_BYTE + 8'(trie_level - 1);
    for (int step = 1; step <= trie_level; step++)
      address[31 - 8 * step -: 8] = step == trie_level ? stale_address(n) : STALE_WAY_WORD + 8'(step - 1);
    return address;
  endfunction

  task automatic stale_encoder_words();
    clear_tables();
    for (int n = 0; n < 16; n++) begin
      for (int source = 0; source < 2; source++)
        for (int trie_level = 0; trie_level < 4; trie_level++)
          write_trie(1'(source), trie_level, stale_address(n), trie_word(STALE_TRIE_LABEL));
      write_word(LEVEL_ENCODER, SEL_DP_COARSE, stale_address(n), {96'h0, coarse_word(STALE_PORT_LABEL)});
      write_word(LEVEL_ENCODER, SEL_SP_COARSE, stale_address(n), {96'h0, coarse_word(STALE_PORT_LABEL)});
    end
    clear_with_traffic();

    for (int source = 0; source < 2; source++) begin
      int level;
      level = source ? 4 : 3;
      for (int trie_level = 1; trie_level < 4; trie_level++) begin
        write_trie(1'(source), 0, STALE_FIRST_BYTE + 8'(trie_level - 1), way_word());
        for (int step = 1; step < trie_level; step++)
          write_trie(1'(source), step, STALE_WAY_WORD + 8'(step - 1), way_word());
      end
      write_leaf(level, 8'h5a, catch_all_leaf(marker_id(level)));
      write_word(level, SEL_NODE, 8'h5a, pass_node(8'h5a));
      if (source)
        write_word(level, SEL_PAIR, STALE_TRIE_LABEL & 12'hff,
                   pair_word(12'h0, STALE_TRIE_LABEL[11:8], pass_node(8'h5a)));
      else
        write_word(level, SEL_PAIR, STALE_TRIE_LABEL & 12'hff, pair_word(STALE_TRIE_LABEL, 4'h0, pass_node(8'h5a)));
      write_word(level, SEL_MODE, 0, source ? 128'h2 : 128'h1);
    end
    write_leaf(LEVEL_TOP, 9, leaf_with(0, rule_slot(marker_id(5), prefix_code(STALE_PORT_LABEL, 12, 12)))
                             | leaf_with(1, rule_slot(marker_id(5) + 14'd1, PORT_ANY, prefix_code(STALE_PORT_LABEL, 12, 12))));
    write_word(LEVEL_TOP, SEL_TOP_NODE, 4, pass_node(8'd9));
    write_word(LEVEL_TOP, SEL_ROOT, 0, pass_node(8'd4));

    for (int n = 0; n < 16; n++) begin
      for (int trie_level = 0; trie_level < 4; trie_level++) begin
        push_key(set_key(stale_trie_address(trie_level, n), random_word(), 16'(random_word()), 16'(random_word()),
                         8'(random_word()), 1'b0, 14'h0));
        push_key(set_key(random_word(), stale_trie_address(trie_level, n), 16'(random_word()), 16'(random_word()),
                         8'(random_word()), 1'b0, 14'h0));
      end
      push_key(set_key(random_word(), random_word(), {stale_address(n), 8'(random_word())},
                       {stale_address(15 - n), 8'(random_word())}, 8'(random_word()), 1'b0, 14'h0));
    end
    wait_results();
  endtask

  // MODE AFTER CLEAR
  // CLEAR zeroes the mode registers, so with no mode written a pipeline indexes its pair words
  // by neither label: a pair word at index 0 with zero tags takes every key. Each pipeline's
  // leaf asks for a DP label of its own.
  task automatic mode_cleared();
    logic [11:0] labels [$];
    clear_tables();
    for (int level = 1; level <= 4; level++)
      labels.push_back(12'h700 + 12'(level));
    write_port_labels(labels, 8'h30);
    write_trie(1'b0, 0, 8'h21, trie_word(12'h5c7));
    write_trie(1'b1, 0, 8'h22, trie_word(12'h3b9));
    for (int level = 1; level <= 4; level++) begin
      write_leaf(level, 8'h71, leaf_with(2, rule_slot(14'(600 + level), prefix_code(labels[level - 1], 12, 12))));
      write_word(level, SEL_NODE, 8'h72, pass_node(8'h71));
      write_word(level, SEL_PAIR, 0, pair_word(12'h0, 4'h0, pass_node(8'h72)));
    end
    for (int level = 1; level <= 4; level++)
      repeat (2)
        push_key(set_key(address_with(8'h21), address_with(8'h22), port_for(labels[level - 1]),
                         16'(random_word()), 8'(random_word()), 1'b1, 14'(600 + level)));
    wait_results();
  endtask

  // NODE KEYS AND COVER RULES
  // A root and a level-2 node each with all seven keys at 0xfff send a label of 0xfff to their
  // last child and that label with any one bit inverted to their first, so every bit of the
  // search value and of each key is met. Pass nodes meet key bits the other way round. Cover
  // rules of 0x1555 and 0x2aaa on roots and level-2 nodes meet each other and a leaf rule.
  localparam logic [13:0] COVER_LOW = 14'h1555;
  localparam logic [13:0] COVER_HIGH = 14'h2aaa;
  localparam logic [13:0] LEAF_LAST = 14'h3fff;

  function automatic logic [7:0] node_da_byte(int level, int test);
    return 8'h50 + 8'(4 * level + test);
  endfunction

  function automatic logic [11:0] node_da_label(int level, int test);
    return {4'h8, 8'h50 + 8'(4 * level + test)};
  endfunction

  function automatic logic [13:0] child_id(int level, int test, int child);
    return 14'(5000 + 100 * level + 10 * test + child);
  endfunction

  task automatic node_keys_and_covers();
    logic [11:0] labels [$];
    clear_tables();
    flipped_labels(12'hfff, 12, labels);
    write_port_labels(labels, 8'h60);
    for (int level = 1; level <= 4; level++) begin
      for (int test = 0; test < 3; test++)
        write_trie(1'b0, 0, node_da_byte(level, test), trie_word(node_da_label(level, test)));
      write_word(level, SEL_LEAF0, 0, 128'h0);
      write_word(level, SEL_LEAF0 + 1, 0, 128'h0);
      // root on every bit: children 0x10 to 0x17 lead to leaves 0x10 to 0x17
      // level-2 node on every bit: node 0x20 leads to leaves 0x20 to 0x27
      for (int child = 0; child < 8; child++) begin
        write_leaf_last_part(level, 8'h10 + 8'(child), leaf_with(7, rule_slot(child_id(level, 0, child))));
        write_leaf_last_part(level, 8'h20 + 8'(child), leaf_with(7, rule_slot(child_id(level, 1, child))));
        write_word(level, SEL_NODE, 8'h10 + 8'(child), pass_node(8'h10 + 8'(child)));
      end
      write_word(level, SEL_NODE, 8'h20, flat_node(2'd2, 12'hfff, 8'h20));
      write_word(level, SEL_PAIR, node_da_label(level, 0) & 12'hff,
                 pair_word(node_da_label(level, 0), 4'h0, flat_node(2'd1, 12'hfff, 8'h10)));
      write_word(level, SEL_PAIR, node_da_label(level, 1) & 12'hff,
                 pair_word(node_da_label(level, 1), 4'h0, pass_node(8'h20)));
      write_word(level, SEL_MODE, 0, 128'h1);
    end
    for (int level = 1; level <= 4; level++)
      foreach (labels[n]) begin
        int child;
        child = n == 0 ? 7 : 0;
        push_key(set_key(address_with(node_da_byte(level, 0)), random_word(), port_for(labels[n]),
                         port_for(labels[(n + 5) % 13]), 8'(random_word()), 1'b1, child_id(level, 0, child)));
        push_key(set_key(address_with(node_da_byte(level, 1)), random_word(), port_for(labels[(n + 3) % 13]),
                         port_for(labels[n]), 8'(random_word()), 1'b1, child_id(level, 1, child)));
      end
    wait_results();

    // covers: root cover, level-2 node cover and the expected answer over a leaf rule of 0x3fff
    for (int level = 1; level <= 4; level++)
      write_leaf_last_part(level, 8'h30, leaf_with(7, rule_slot(LEAF_LAST)));
    cover_round(1'b0, 14'h0, 1'b0, 14'h0);
    cover_round(1'b0, 14'h0, 1'b1, COVER_LOW);
    cover_round(1'b1, COVER_HIGH, 1'b1, COVER_LOW);
    cover_round(1'b1, COVER_LOW, 1'b1, COVER_HIGH);
    cover_round(1'b1, COVER_HIGH, 1'b0, 14'h0);
    cover_round(1'b0, 14'h0, 1'b1, COVER_HIGH);
    cover_round(1'b1, COVER_LOW, 1'b0, 14'h0);

    top_node_keys_and_covers();
  endtask

  function automatic logic [13:0] cover_answer(bit root_valid, logic [13:0] root_id, bit node_valid,
                                               logic [13:0] node_id);
    logic [13:0] best;
    best = LEAF_LAST;
    if (root_valid && root_id < best)
      best = root_id;
    if (node_valid && node_id < best)
      best = node_id;
    return best;
  endfunction

  task automatic cover_round(bit root_valid, logic [13:0] root_id, bit node_valid, logic [13:0] node_id);
    for (int level = 1; level <= 4; level++) begin
      write_word(level, SEL_NODE, 8'h30, pass_node(8'h30, node_valid, node_id));
      write_word(level, SEL_PAIR, node_da_label(level, 2) & 12'hff,
                 pair_word(node_da_label(level, 2), 4'h0, pass_node(8'h30, root_valid, root_id)));
    end
    for (int level = 1; level <= 4; level++)
      repeat (2)
        push_key(set_key(address_with(node_da_byte(level, 2)), random_word(), 16'(random_word()),
                         16'(random_word()), 8'(random_word()), 1'b1,
                         cover_answer(root_valid, root_id, node_valid, node_id)));
    wait_results();
  endtask

  // The same in the top tree, which every key reaches. The search pipelines hold nothing that a
  // DA address of first byte 0 leads to.
  task automatic top_node_keys_and_covers();
    logic [11:0] labels [$];
    flipped_labels(12'hfff, 12, labels);
    write_word(LEVEL_TOP, SEL_TOP_LEAF0, 0, 128'h0);
    write_word(LEVEL_TOP, SEL_TOP_LEAF0 + 1, 0, 128'h0);
    for (int child = 0; child < 8; child++) begin
      write_leaf_last_part(LEVEL_TOP, child, leaf_with(7, rule_slot(child_id(5, 0, child))));
      write_leaf_last_part(LEVEL_TOP, 8 + child, leaf_with(7, rule_slot(child_id(5, 1, child))));
      write_word(LEVEL_TOP, SEL_TOP_NODE, child, pass_node(8'(child)));
    end
    write_word(LEVEL_TOP, SEL_ROOT, 0, flat_node(2'd1, 12'hfff, 8'h0));
    foreach (labels[n])
      push_key(set_key(address_with(8'h0), random_word(), port_for(labels[n]), port_for(labels[(n + 5) % 13]),
                       8'(random_word()), 1'b1, child_id(5, 0, n == 0 ? 7 : 0)));
    wait_results();

    write_word(LEVEL_TOP, SEL_TOP_NODE, 1, flat_node(2'd2, 12'hfff, 8'h8));
    write_word(LEVEL_TOP, SEL_ROOT, 0, pass_node(8'd1));
    foreach (labels[n])
      push_key(set_key(address_with(8'h0), random_word(), port_for(labels[(n + 3) % 13]), port_for(labels[n]),
                       8'(random_word()), 1'b1, child_id(5, 1, n == 0 ? 7 : 0)));
    wait_results();

    write_leaf_last_part(LEVEL_TOP, 16, leaf_with(7, rule_slot(LEAF_LAST)));
    top_cover_round(1'b0, 14'h0, 1'b1, COVER_LOW);
    top_cover_round(1'b1, COVER_HIGH, 1'b1, COVER_LOW);
    top_cover_round(1'b1, COVER_LOW, 1'b1, COVER_HIGH);
    top_cover_round(1'b1, COVER_HIGH, 1'b0, 14'h0);
    top_cover_round(1'b0, 14'h0, 1'b1, COVER_HIGH);
    top_cover_round(1'b1, COVER_LOW, 1'b0, 14'h0);
  endtask

  task automatic top_cover_round(bit root_valid, logic [13:0] root_id, bit node_valid, logic [13:0] node_id);
    write_word(LEVEL_TOP, SEL_TOP_NODE, 2, pass_node(8'd16, node_valid, node_id));
    write_word(LEVEL_TOP, SEL_ROOT, 0, pass_node(8'd2, root_valid, root_id));
    repeat (3)
      push_key(set_key(address_with(8'h0), random_word(), 16'(random_word()), 16'(random_word()),
                       8'(random_word()), 1'b1, cover_answer(root_valid, root_id, node_valid, node_id)));
    wait_results();
  endtask

  // INVALID ENCODER WORDS
  // A trie word with its valid bit clear ends the walk whatever its label and child fields
  // hold, at each of levels 1 to 3 of both address fields. Protocol entries with their valid
  // bit clear match nothing, whatever value and label they hold.
  localparam logic [11:0] NEUTRAL_LABEL = 12'h777;
  localparam logic [7:0]  NEUTRAL_BYTE = 8'h0e;
  localparam logic [7:0]  INVALID_PROTOCOL = 8'd99;

  function automatic logic [11:0] chain_label(bit source, int chain, int step);
    return {source ? 4'hb : 4'ha, 4'(chain), 4'(step)};
  endfunction

  function automatic logic [13:0] chain_id(bit source, int chain);
    return chain == 0 ? 14'(7900 + 10 * source) : 14'(7000 + 10 * source + chain);
  endfunction

  // Chain c has valid words at levels 1 to c and an invalid one at level c + 1, whose child
  // is valid and labelled. The walk ends with the label of level c, or 0 for chain 0.
  task automatic invalid_trie_chain(bit source, int chain);
    logic [7:0] first_byte;
    first_byte = 8'h90 + 8'(16 * source + chain);
    for (int trie_level = 0; trie_level <= chain + 1; trie_level++) begin
      logic [63:0] word;
      logic [7:0]  address;
      address = trie_level == 0 ? first_byte : 8'(8'h40 * chain + trie_level);
      // every later byte of the key is 0, so each child is the first word of its node
      word = trie_word(chain_label(source, chain, trie_level), 1'b1, trie_level < 3, 8'(8'h40 * chain + trie_level + 1),
                       8'h00, 8'hff);
      if (trie_level == chain)
        word = invalid_trie_word(word);
      write_trie(source, trie_level, address, word);
    end
  endtask

  task automatic invalid_encoder_words();
    clear_tables();
    write_trie(1'b0, 0, NEUTRAL_BYTE, trie_word(NEUTRAL_LABEL));
    write_trie(1'b1, 0, NEUTRAL_BYTE, trie_word(NEUTRAL_LABEL));
    for (int source = 0; source < 2; source++) begin
      int level;
      level = source ? 4 : 3;
      for (int chain = 0; chain < 3; chain++) begin
        logic [11:0] label;
        invalid_trie_chain(1'(source), chain);
        write_leaf(level, 8'h50 + 8'(chain), leaf_with(3, rule_slot(chain_id(1'(source), chain))));
        write_word(level, SEL_NODE, 8'h50 + 8'(chain), pass_node(8'h50 + 8'(chain)));
        label = chain == 0 ? 12'h0 : chain_label(1'(source), chain, chain - 1);
        if (source)
          write_word(level, SEL_PAIR, label & 12'hff, pair_word(12'h0, label[11:8], pass_node(8'h50 + 8'(chain))));
        else
          write_word(level, SEL_PAIR, label & 12'hff, pair_word(label, 4'h0, pass_node(8'h50 + 8'(chain))));
      end
      write_word(level, SEL_MODE, 0, source ? 128'h2 : 128'h1);
    end

    // every protocol entry invalid, with one value and a label of its own
    for (int entry = 0; entry < 15; entry++)
      write_word(LEVEL_ENCODER, SEL_PROTOCOL, entry, {96'h0, protocol_entry(INVALID_PROTOCOL, 4'(entry + 1))} & ~(128'h1 << 12));
    write_leaf(LEVEL_TOP, 5, leaf_with(7, rule_slot(14'd7950, PORT_ANY, PORT_ANY, proto_exact(4'h0))));
    write_word(LEVEL_TOP, SEL_TOP_NODE, 3, pass_node(8'd5));
    write_word(LEVEL_TOP, SEL_ROOT, 0, pass_node(8'd3));

    for (int source = 0; source < 2; source++)
      for (int chain = 0; chain < 3; chain++)
        repeat (2) begin
          logic [7:0] first_byte;
          first_byte = 8'h90 + 8'(16 * source + chain);
          push_key(set_key(source ? address_with(NEUTRAL_BYTE) : {first_byte, 24'h0},
                           source ? {first_byte, 24'h0} : address_with(NEUTRAL_BYTE),
                           16'(random_word()), 16'(random_word()), INVALID_PROTOCOL, 1'b1,
                           chain_id(1'(source), chain)));
        end
    repeat (4)
      push_key(set_key(address_with(NEUTRAL_BYTE), address_with(NEUTRAL_BYTE), 16'(random_word()),
                       16'(random_word()), INVALID_PROTOCOL, 1'b1, 14'd7950));
    wait_results();
  endtask

  // TOP-TREE NODES
  // The root sends DP labels 0 to 7 to nodes 0 to 7, each leading to a leaf of its own. The
  // nodes are written in ascending order and then, for other leaves, in descending order, so
  // each node is met after a write to every other one.
  task automatic top_nodes_both_orders();
    logic [11:0] labels [$];
    logic [11:0] keys [7];
    clear_tables();
    for (int n = 0; n < 8; n++)
      labels.push_back(12'(n));
    write_port_labels(labels, 8'h20);
    for (int i = 0; i < 7; i++)
      keys[i] = 12'(i + 1);
    write_word(LEVEL_TOP, SEL_TOP_LEAF0, 0, 128'h0);
    write_word(LEVEL_TOP, SEL_TOP_LEAF0 + 1, 0, 128'h0);
    for (int leaf = 0; leaf < 16; leaf++)
      write_leaf_last_part(LEVEL_TOP, 20 + leaf, leaf_with(6, rule_slot(14'(900 + leaf))));
    write_word(LEVEL_TOP, SEL_ROOT, 0, node_word(2'd1, keys, 8'h0));
    for (int order = 0; order < 2; order++) begin
      for (int step = 0; step < 8; step++) begin
        int node;
        node = order == 0 ? step : 7 - step;
        write_word(LEVEL_TOP, SEL_TOP_NODE, node, pass_node(8'(20 + 8 * order + node)));
      end
      for (int node = 0; node < 8; node++)
        repeat (2)
          push_key(set_key(random_word(), random_word(), port_for(12'(node)), 16'(random_word()),
                           8'(random_word()), 1'b1, 14'(900 + 8 * order + node)));
      wait_results();
    end
  endtask
