package pcl_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS  = 12'h008;
  localparam logic [11:0] REG_WDATA0  = 12'h010;
  localparam logic [11:0] REG_COMMAND = 12'h020;
  localparam logic [31:0] ID_VALUE    = 32'h5043_4C31;

  localparam int STATUS_BUSY  = 0;
  localparam int STATUS_READY = 1;
  localparam int STATUS_ERROR = 2;

  // File that holds the key-to-result latency of the specification
  localparam string LATENCY_FILE = "tests/cases/latency.txt";

  // COMMAND TARGETS
  localparam int LEVEL_ENCODER = 0;
  localparam int LEVEL_TOP     = 5;

  localparam int SEL_DA_TRIE   = 0;    // plus level 0 to 3
  localparam int SEL_SA_TRIE   = 4;
  localparam int SEL_DP_COARSE = 8;
  localparam int SEL_SP_COARSE = 9;
  localparam int SEL_DP_FINE   = 10;
  localparam int SEL_SP_FINE   = 11;
  localparam int SEL_PROTOCOL  = 12;

  localparam int SEL_MODE      = 0;    // search pipelines, levels 1 to 4
  localparam int SEL_PAIR      = 1;
  localparam int SEL_NODE      = 2;
  localparam int SEL_LEAF0     = 3;

  localparam int SEL_ROOT      = 0;    // top tree, level 5
  localparam int SEL_TOP_NODE  = 1;
  localparam int SEL_TOP_LEAF0 = 2;

  localparam logic [12:0] PORT_ANY  = 13'h1000;
  localparam logic [4:0]  PROTO_ANY = 5'h10;

  // AHB-LITE TRANSFER
  typedef struct {
    bit          write;
    bit          select;        // 0: address phase with ahb_sel low
    logic [11:0] addr;
    logic [31:0] data;          // write data, or expected read data
    logic [31:0] mask;          // read compare mask
    logic [2:0]  size;
    bit          expect_error;
    bit          got_error;
    logic [31:0] rdata;
  } ahb_op_t;

  // KEY AND ITS EXPECTED RESULT
  typedef struct {
    bit          check;         // 0: result_valid and tag only
    bit          hit;
    logic [13:0] id;
    bit          alt_valid;     // a second result is allowed
    bit          alt_hit;
    logic [13:0] alt_id;
    int          group;         // > 0: results may change from alt to main once
  } expect_t;

  typedef struct {
    bit          valid;
    logic [31:0] dst_addr;
    logic [31:0] src_addr;
    logic [15:0] dst_port;
    logic [15:0] src_port;
    logic [7:0]  protocol;
    logic [15:0] tag;
    int          probe;         // >= 0: expected result taken from the probe model when driven
    expect_t     wanted;
  } key_item_t;

  typedef struct {
    longint      edge_sampled;
    logic [15:0] tag;
    expect_t     wanted;
    int          probe;
  } pending_t;

  function automatic logic [31:0] command_word(int level, int select, int address);
    return {16'h0, level[2:0], select[4:0], address[7:0]};
  endfunction

  // TABLE WORDS
  function automatic logic [63:0] trie_word(logic [11:0] label, bit label_valid = 1'b1,
                                            bit child_valid = 1'b0, logic [7:0] child_base = 8'h0,
                                            logic [7:0] child_lo = 8'h0, logic [7:0] child_hi = 8'h0);
    return {1'b1, label_valid, label, child_valid, child_base, child_lo, child_hi, 25'h0};
  endfunction

  function automatic logic [31:0] coarse_word(logic [11:0] label, bit fine = 1'b0);
    return {1'b1, fine, 18'h0, label};
  endfunction

  function automatic logic [63:0] fine_entry(logic [15:0] lo, logic [15:0] hi, logic [11:0] label);
    return {19'h0, 1'b1, lo, hi, label};
  endfunction

  function automatic logic [31:0] protocol_entry(logic [7:0] value, logic [3:0] label);
    return {19'h0, 1'b1, value, label};
  endfunction

  // Keys are given in ascending order as key[0] to key[6].
  function automatic logic [127:0] node_word(logic [1:0] field, logic [11:0] keys [7],
                                             logic [7:0] child_base, bit cover_valid = 1'b0,
                                             logic [13:0] cover_id = 14'h0);
    logic [127:0] word;
    word = '0;
    word[109] = 1'b1;
    word[108:107] = field;
    for (int i = 0; i < 7; i++)
      word[23 + 12 * i +: 12] = keys[i];
    word[22:15] = child_base;
    word[14] = cover_valid;
    word[13:0] = cover_id;
    return word;
  endfunction

  // A node that sends every value to child_base + 7.
  function automatic logic [127:0] pass_node(logic [7:0] child, bit cover_valid = 1'b0,
                                             logic [13:0] cover_id = 14'h0);
    logic [11:0] keys [7];
    foreach (keys[i])
      keys[i] = 12'h0;
    return node_word(2'd3, keys, child - 8'd7, cover_valid, cover_id);
  endfunction

  function automatic logic [127:0] pair_word(logic [11:0] tag_dst, logic [3:0] tag_src,
                                             logic [127:0] root);
    logic [127:0] word;
    word = '0;
    word[125] = 1'b1;
    word[124:113] = tag_dst;
    word[112:109] = tag_src;
    word[108:0] = root[108:0];
    return word;
  endfunction

  function automatic logic [47:0] rule_slot(logic [13:0] rule_id, logic [12:0] dp_code = PORT_ANY,
                                            logic [12:0] sp_code = PORT_ANY,
                                            logic [4:0] proto_code = PROTO_ANY);
    return {1'b1, rule_id, dp_code, sp_code, proto_code, 2'b00};
  endfunction

  function automatic logic [4:0] proto_exact(logic [3:0] label);
    return {label, 1'b1};
  endfunction

endpackage
