// All-wildcard rule tree: register root and nodes, leaves in two macros.
module pcl_top_tree (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         label_valid,
  input  logic         label_slot,
  input  logic [11:0]  label_dport,
  input  logic [11:0]  label_sport,
  input  logic [3:0]   label_proto,
  output logic         claim,

  input  logic         wr_valid,
  input  logic [2:0]   wr_sel,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,

  output logic         match_valid,
  output logic         match_hit,
  output logic [13:0]  match_rule_id
);

  localparam logic [2:0] SELECT_ROOT  = 3'd0;
  localparam logic [2:0] SELECT_NODE  = 3'd1;
  localparam logic [2:0] SELECT_PART0 = 3'd2;
  localparam logic [2:0] SELECT_PART1 = 3'd3;
  localparam logic [2:0] SELECT_LEAF  = 3'd4;
  localparam logic [2:0] SELECT_CLEAR = 3'd7;

  logic         unused;

  // RESET
  // Third flop of the core reset pipeline, kept in the tree as in the
  // partitions, so that its valid bits see a short reset net.
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // COMMAND REGISTER
  logic         command_clk;
  logic [2:0]   command_select;
  logic [5:0]   command_address;
  logic [127:0] command_data;
  logic         command_pending;
  logic         command_clear;
  logic [7:0]   clear_count;
  logic         claim_taken;
  logic         slot_e11;

  pcl_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (wr_valid),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_select  <= wr_sel;
    command_address <= wr_addr[5:0];
    command_data    <= wr_data;
  end

  assign command_clear = command_select == SELECT_CLEAR;
  assign claim_taken   = slot_e11 & command_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_pending <= 1'b0;
      clear_count     <= 8'd0;
    end else if (wr_valid) begin
      command_pending <= 1'b1;
      clear_count     <= 8'd0;
    end else if (claim_taken) begin
      if (!command_clear || (clear_count == 8'd255))
        command_pending <= 1'b0;
      clear_count <= clear_count + 8'd1;
    end
  end

  // TABLE REGISTERS
  // CLEAR arrives with zero data, so the write path itself zeroes the root,
  // the nodes and the leaf parts as each CLEAR claim passes. Each table is
  // written on the edge that ends the cycle in which a key reads it, so a
  // key sees the tables either before or after a claim.
  logic         root_enable;
  logic         root_clk;
  logic [109:0] root;
  logic         write_node_e12;
  logic [7:0]   node_enable;
  logic [7:0]   node_clk;
  logic [109:0] node [8];
  logic         part0_enable;
  logic         part1_enable;
  logic         part0_clk;
  logic         part1_clk;
  logic [127:0] part0;
  logic [127:0] part1;

  assign root_enable  = claim_taken & (command_clear | (command_select == SELECT_ROOT));
  assign part0_enable = claim_taken & (command_clear | (command_select == SELECT_PART0));
  assign part1_enable = claim_taken & (command_clear | (command_select == SELECT_PART1));

  pcl_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (root_enable),
    .scan_en   (scan_en),
    .gated_clk (root_clk)
  );

  always_ff @(posedge root_clk)
    root <= command_data[109:0];

  pcl_clock_gate u_part0_gate (
    .clk       (clk),
    .enable    (part0_enable),
    .scan_en   (scan_en),
    .gated_clk (part0_clk)
  );

  always_ff @(posedge part0_clk)
    part0 <= command_data;

  pcl_clock_gate u_part1_gate (
    .clk       (clk),
    .enable    (part1_enable),
    .scan_en   (scan_en),
    .gated_clk (part1_clk)
  );

  always_ff @(posedge part1_clk)
    part1 <= command_data;

  for (genvar index = 0; index < 8; index++) begin : g_node
    logic [109:0] value;

    assign node_enable[index] = write_node_e12 & (command_clear | (command_address[2:0] == index[2:0]));

    pcl_clock_gate u_gate (
      .clk       (clk),
      .enable    (node_enable[index]),
      .scan_en   (scan_en),
      .gated_clk (node_clk[index])
    );

    always_ff @(posedge node_clk[index])
      value <= command_data[109:0];

    assign node[index] = value;
  end

  // INPUT REGISTER
  logic         valid_e11;
  logic [11:0]  dport_e11;
  logic [11:0]  sport_e11;
  logic [3:0]   proto_e11;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e11 <= 1'b0;
      slot_e11  <= 1'b0;
    end else begin
      valid_e11 <= label_valid;
      slot_e11  <= label_slot;
    end
  end

  always_ff @(posedge clk) begin
    dport_e11 <= label_dport;
    sport_e11 <= label_sport;
    proto_e11 <= label_proto;
  end

  assign claim = slot_e11;

  // ROOT
  logic [11:0]  root_value;
  logic [6:0]   root_at_or_below;
  logic [2:0]   root_count;
  logic [7:0]   root_child;

  always_comb begin
    case (root[108:107])
      2'd0:    root_value = {8'd0, proto_e11};
      2'd1:    root_value = dport_e11;
      2'd2:    root_value = sport_e11;
      default: root_value = 12'd0;
    endcase
  end

  for (genvar i = 0; i < 7; i++) begin : g_root_key
    assign root_at_or_below[i] = root[23 + 12*i +: 12] <= root_value;
  end

  always_comb begin
    root_count = '0;
    for (int i = 0; i < 7; i++)
      root_count = root_count + {2'd0, root_at_or_below[i]};
  end

  // Each node index less the root's child base is a table value, so the
  // count meets only a 3-bit compare. A one-hot child keeps the node fetch
  // to one AND-OR.
  always_comb begin
    for (int index = 0; index < 8; index++)
      root_child[index] = root_count == 3'(3'(index) - root[17:15]);
  end

  // EDGE 12 REGISTERS
  logic         valid_e12;
  logic         write_leaf_e12;
  logic [7:0]   node_select_e12;
  logic         live_e12;
  logic         cover_valid_e12;
  logic [13:0]  cover_id_e12;
  logic [11:0]  dport_e12;
  logic [11:0]  sport_e12;
  logic [3:0]   proto_e12;
  logic [7:0]   write_address_e12;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e12      <= 1'b0;
      write_node_e12 <= 1'b0;
      write_leaf_e12 <= 1'b0;
    end else begin
      valid_e12      <= valid_e11;
      write_node_e12 <= claim_taken & (command_clear | (command_select == SELECT_NODE));
      write_leaf_e12 <= claim_taken & (command_clear | (command_select == SELECT_LEAF));
    end
  end

  always_ff @(posedge clk) begin
    node_select_e12   <= root_child;
    live_e12          <= root[109];
    cover_valid_e12   <= root[14];
    cover_id_e12      <= root[13:0];
    dport_e12         <= dport_e11;
    sport_e12         <= sport_e11;
    proto_e12         <= proto_e11;
    write_address_e12 <= command_clear ? clear_count : {2'd0, command_address};
  end

  // NODE FETCH
  logic [109:0] node_fetch;

  always_comb begin
    node_fetch = '0;
    for (int index = 0; index < 8; index++)
      node_fetch = node_fetch | (node[index] & {110{node_select_e12[index]}});
  end

  // EDGE 13 REGISTERS
  // A leaf index is taken mod 64, so the top two bits of the child base are
  // not kept.
  logic         valid_e13;
  logic         write_leaf_e13;
  logic         live_e13;
  logic [1:0]   node_field_e13;
  logic [83:0]  node_keys_e13;
  logic [5:0]   node_base_e13;
  logic         node_cover_valid_e13;
  logic [13:0]  node_cover_id_e13;
  logic         cover_valid_e13;
  logic [13:0]  cover_id_e13;
  logic [11:0]  dport_e13;
  logic [11:0]  sport_e13;
  logic [3:0]   proto_e13;
  logic [7:0]   write_address_e13;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e13      <= 1'b0;
      write_leaf_e13 <= 1'b0;
    end else begin
      valid_e13      <= valid_e12;
      write_leaf_e13 <= write_leaf_e12;
    end
  end

  always_ff @(posedge clk) begin
    live_e13             <= live_e12 & node_fetch[109];
    node_field_e13       <= node_fetch[108:107];
    node_keys_e13        <= node_fetch[106:23];
    node_base_e13        <= node_fetch[20:15];
    node_cover_valid_e13 <= node_fetch[14];
    node_cover_id_e13    <= node_fetch[13:0];
    cover_valid_e13      <= cover_valid_e12;
    cover_id_e13         <= cover_id_e12;
    dport_e13            <= dport_e12;
    sport_e13            <= sport_e12;
    proto_e13            <= proto_e12;
    write_address_e13    <= write_address_e12;
  end

  // NODE COMPARE
  logic [11:0]  node_value;
  logic [6:0]   node_at_or_below;

  always_comb begin
    case (node_field_e13)
      2'd0:    node_value = {8'd0, proto_e13};
      2'd1:    node_value = dport_e13;
      2'd2:    node_value = sport_e13;
      default: node_value = 12'd0;
    endcase
  end

  for (genvar i = 0; i < 7; i++) begin : g_node_key
    assign node_at_or_below[i] = node_keys_e13[12*i +: 12] <= node_value;
  end

  // EDGE 14 REGISTERS
  // A leaf write claim loads its address as the child base with no key
  // counted, so the leaf address below serves reads and writes alike.
  logic         valid_e14;
  logic         leaf_write_e14;
  logic [6:0]   at_or_below_e14;
  logic [7:0]   child_base_e14;
  logic         live_e14;
  logic         cover_valid_e14;
  logic [13:0]  cover_id_e14;
  logic [11:0]  dport_e14;
  logic [11:0]  sport_e14;
  logic [3:0]   proto_e14;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e14      <= 1'b0;
      leaf_write_e14 <= 1'b0;
    end else begin
      valid_e14      <= valid_e13;
      leaf_write_e14 <= write_leaf_e13;
    end
  end

  always_ff @(posedge clk) begin
    at_or_below_e14 <= write_leaf_e13 ? 7'd0 : node_at_or_below;
    child_base_e14  <= write_leaf_e13 ? write_address_e13 : {2'd0, node_base_e13};
    live_e14        <= live_e13;
    if (cover_valid_e13 && (!node_cover_valid_e13 || (cover_id_e13 <= node_cover_id_e13))) begin
      cover_valid_e14 <= 1'b1;
      cover_id_e14    <= cover_id_e13;
    end else begin
      cover_valid_e14 <= node_cover_valid_e13;
      cover_id_e14    <= node_cover_id_e13;
    end
    dport_e14 <= dport_e13;
    sport_e14 <= sport_e13;
    proto_e14 <= proto_e13;
  end

  // LEAF READ
  // The keys are counted rather than decoded as a thermometer, so that any
  // node word gives the child that the table format defines. A claim carries
  // no key, so the macros take the write in its read cycle.
  logic [2:0]   leaf_count;
  logic [7:0]   leaf_address;
  logic [255:0] leaf_low;
  logic [127:0] leaf_high;
  logic [383:0] leaf;

  always_comb begin
    leaf_count = '0;
    for (int i = 0; i < 7; i++)
      leaf_count = leaf_count + {2'd0, at_or_below_e14[i]};
  end

  assign leaf_address = {child_base_e14[7:6], child_base_e14[5:0] + {3'd0, leaf_count}};

  pcl_sram_64x256 u_leaf_low (
    .clk   (clk),
    .we    (leaf_write_e14),
    .addr  (leaf_address[5:0]),
    .wdata ({part1, part0}),
    .rdata (leaf_low)
  );

  pcl_sram_256x128 u_leaf_high (
    .clk   (clk),
    .we    (leaf_write_e14),
    .addr  (leaf_address),
    .wdata (command_data),
    .rdata (leaf_high)
  );

  assign leaf = {leaf_high, leaf_low};

  assign unused = ^{wr_addr[7:6], root[22:18], node_fetch[22:21]};

  // EDGE 15 REGISTERS
  logic         valid_e15;
  logic         live_e15;
  logic         cover_valid_e15;
  logic [13:0]  cover_id_e15;
  logic [11:0]  dport_e15;
  logic [11:0]  sport_e15;
  logic [3:0]   proto_e15;

  always_ff @(posedge clk) begin
    if (reset)
      valid_e15 <= 1'b0;
    else
      valid_e15 <= valid_e14;
  end

  always_ff @(posedge clk) begin
    live_e15        <= live_e14;
    cover_valid_e15 <= cover_valid_e14;
    cover_id_e15    <= cover_id_e14;
    dport_e15       <= dport_e14;
    sport_e15       <= sport_e14;
    proto_e15       <= proto_e14;
  end

  // SLOT COMPARES
  // Nothing but the slot itself and the labels enters the compare, so the
  // macros' outputs meet a shallow cone. Validity and liveness of the walk
  // are merged two edges later.
  logic [7:0]   slot_hit;
  logic [13:0]  slot_id_e16 [8];

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic [47:0] entry;
    logic        dport_match;
    logic        sport_match;
    logic        proto_match;
    logic        unused_low;

    assign entry      = leaf[48*slot +: 48];
    assign unused_low = ^entry[1:0];

    pcl_prefix_match #(.WIDTH(12)) u_dport (
      .code  (entry[32:20]),
      .label (dport_e15),
      .match (dport_match)
    );

    pcl_prefix_match #(.WIDTH(12)) u_sport (
      .code  (entry[19:7]),
      .label (sport_e15),
      .match (sport_match)
    );

    pcl_prefix_match #(.WIDTH(4)) u_proto (
      .code  (entry[6:2]),
      .label (proto_e15),
      .match (proto_match)
    );

    assign slot_hit[slot] = entry[47] & dport_match & sport_match & proto_match;

    always_ff @(posedge clk)
      slot_id_e16[slot] <= entry[46:33];
  end

  // EDGE 16 REGISTERS
  logic         valid_e16;
  logic [7:0]   slot_hit_e16;
  logic         live_e16;
  logic         cover_valid_e16;
  logic [13:0]  cover_id_e16;

  always_ff @(posedge clk) begin
    if (reset)
      valid_e16 <= 1'b0;
    else
      valid_e16 <= valid_e15;
  end

  always_ff @(posedge clk) begin
    slot_hit_e16    <= slot_hit;
    live_e16        <= live_e15;
    cover_valid_e16 <= cover_valid_e15;
    cover_id_e16    <= cover_id_e15;
  end

  // PRIORITY SELECT
  // Slots are stored in ascending ID order, so the lowest hitting slot wins
  logic         leaf_hit;
  logic [13:0]  leaf_id;

  always_comb begin
    leaf_hit = 1'b0;
    leaf_id  = 14'd0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (slot_hit_e16[slot]) begin
        leaf_hit = 1'b1;
        leaf_id  = slot_id_e16[slot];
      end
    end
  end

  // EDGE 17 REGISTERS
  logic         valid_e17;
  logic         live_e17;
  logic         leaf_hit_e17;
  logic [13:0]  leaf_id_e17;
  logic         cover_valid_e17;
  logic [13:0]  cover_id_e17;

  always_ff @(posedge clk) begin
    if (reset)
      valid_e17 <= 1'b0;
    else
      valid_e17 <= valid_e16;
  end

  always_ff @(posedge clk) begin
    live_e17        <= live_e16;
    leaf_hit_e17    <= leaf_hit;
    leaf_id_e17     <= leaf_id;
    cover_valid_e17 <= cover_valid_e16;
    cover_id_e17    <= cover_id_e16;
  end

  // COVER MERGE
  logic         merge_hit;
  logic [13:0]  merge_id;

  always_comb begin
    merge_hit = 1'b0;
    merge_id  = 14'd0;
    if (valid_e17 && live_e17) begin
      if (leaf_hit_e17 && (!cover_valid_e17 || (leaf_id_e17 <= cover_id_e17))) begin
        merge_hit = 1'b1;
        merge_id  = leaf_id_e17;
      end else if (cover_valid_e17) begin
        merge_hit = 1'b1;
        merge_id  = cover_id_e17;
      end
    end
  end

  // EDGE 18 REGISTERS
  logic         valid_e18;
  logic         hit_e18;
  logic [13:0]  id_e18;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e18 <= 1'b0;
      hit_e18   <= 1'b0;
      id_e18    <= 14'd0;
    end else begin
      valid_e18 <= valid_e17;
      hit_e18   <= merge_hit;
      id_e18    <= merge_id;
    end
  end

  // OUTPUT REGISTER
  // One register more than the walk needs, so the answer meets the search
  // pipelines on edge 19
  always_ff @(posedge clk) begin
    if (reset) begin
      match_valid   <= 1'b0;
      match_hit     <= 1'b0;
      match_rule_id <= 14'd0;
    end else begin
      match_valid   <= valid_e18;
      match_hit     <= hit_e18;
      match_rule_id <= id_e18;
    end
  end

endmodule
