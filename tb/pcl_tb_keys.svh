  // KEY DRIVER
  key_item_t key_queue[$];
  expect_t   drive_expect;
  int        drive_probe = -1;
  logic [15:0] tag_counter = 16'h0;

  // background traffic: 0 none, 1 probe keys, 2 keys from traffic_list, 3 unchecked keys
  int        traffic_mode = 0;
  int        traffic_percent = 50;
  key_item_t traffic_list[$];
  int        traffic_index = 0;

  // probe model state, see pcl_tb_tables.svh
  localparam int NUM_PROBES = 6;

  typedef struct {
    bit cleared;
    bit proto_alt;
    bit cover_on;
    bit mode2_off;
    bit pair3_off;
    bit leaf0_new;
    bit node1_off;
    bit sa_off;
    bit top_leaf_new;
    bit sp_fine_off;
  } bench_state_t;

  bench_state_t probe_state;
  bench_state_t probe_old;
  bit           probe_window = 1'b0;   // old results allowed
  bit           probe_hold = 1'b0;     // old results only, while no write slot can have passed
  int           probe_group = 0;

  function automatic expect_t expect_none();
    expect_t e;
    e.check = 1'b0;
    e.hit = 1'b0;
    e.id = '0;
    e.alt_valid = 1'b0;
    e.alt_hit = 1'b0;
    e.alt_id = '0;
    e.group = 0;
    return e;
  endfunction

  function automatic key_item_t idle_item();
    key_item_t item;
    item.valid = 1'b0;
    item.dst_addr = random_word();
    item.src_addr = random_word();
    item.dst_port = 16'(random_word());
    item.src_port = 16'(random_word());
    item.protocol = 8'(random_word());
    item.tag = 16'(random_word());
    item.probe = -1;
    item.wanted = expect_none();
    return item;
  endfunction

  function automatic logic [15:0] next_tag();
    tag_counter = tag_counter + 16'd1;
    return tag_counter;
  endfunction

  function automatic key_item_t traffic_next();
    key_item_t item;
    item = idle_item();
    if (traffic_mode == 0)
      return item;
    if (!force_keys && random_below(100) >= traffic_percent)
      return item;
    if (traffic_mode == 1) begin
      item = probe_item(random_below(NUM_PROBES));
    end else if (traffic_mode == 2 && traffic_list.size() > 0) begin
      item = traffic_list[traffic_index];
      item.tag = next_tag();
      traffic_index = (traffic_index + 1) % traffic_list.size();
    end else if (traffic_mode == 3) begin
      item.valid = 1'b1;
      item.tag = next_tag();
    end
    return item;
  endfunction

  // Keys change half a cycle before the edge that samples them. The expected result of a
  // probe key is taken from the probe model in the same cycle.
  always @(negedge clk) begin
    key_item_t item;
    if (key_queue.size() > 0)
      item = key_queue.pop_front();
    else
      item = traffic_next();
    if (item.valid && item.probe >= 0)
      item.wanted = probe_expect(item.probe);
    key_valid = item.valid;
    key_dst_addr = item.dst_addr;
    key_src_addr = item.src_addr;
    key_dst_port = item.dst_port;
    key_src_port = item.src_port;
    key_protocol = item.protocol;
    key_tag = item.tag;
    drive_expect = item.wanted;
    drive_probe = item.probe;
  end

  task automatic push_key(key_item_t item);
    while (key_queue.size() >= 8)
      @(posedge clk);
    key_queue.push_back(item);
  endtask

  task automatic drain_keys();
    while (key_queue.size() > 0)
      @(posedge clk);
    @(posedge clk);
  endtask

  // RESULT MONITOR
  // The core reset passes three flops, so the reset seen by the pipeline on edge e is rst_n as
  // sampled on edge e - 3.
  pending_t pending[$];
  logic [2:0] rst_history = 3'b000;   // rst_n sampled on edges e-1, e-2, e-3
  bit      reset_previous = 1'b1;
  longint  monitor_edge = 0;
  longint  result_count = 0;
  longint  keys_accepted = 0;
  longint  keys_flushed = 0;
  longint  segment_first_result = -1;
  longint  segment_last_result = -1;
  longint  segment_first_result_ns = 0;
  longint  segment_last_result_ns = 0;
  int      latency_seen = 0;
  bit      group_new_seen [int];

  function automatic bit result_matches(logic hit, logic [13:0] id, bit want_hit, logic [13:0] want_id);
    return (hit === want_hit) && (id === (want_hit ? want_id : 14'h0));
  endfunction

  function automatic void check_result(longint result_edge);
    pending_t p;
    expect_t e;
    longint latency;
    bit main_ok;
    bit alt_ok;
    if (reset_previous) begin
      if (result_valid !== 1'b0)
        fail($sformatf("result_valid is %b on edge %0d while the core is in reset", result_valid, result_edge));
      return;
    end
    if (result_valid !== 1'b0 && result_valid !== 1'b1) begin
      fail($sformatf("result_valid is %b on edge %0d", result_valid, result_edge));
      return;
    end
    if (!result_valid && (result_hit !== 1'b0 || result_rule_id !== 14'h0))
      fail($sformatf("result_hit %b result_rule_id %0d with result_valid low on edge %0d", result_hit,
                     result_rule_id, result_edge));
    if (result_valid) begin
      if (pending.size() == 0) begin
        fail($sformatf("result_valid on edge %0d (tag %h) with no key outstanding", result_edge, result_tag));
        return;
      end
      p = pending.pop_front();
      latency = result_edge - p.edge_sampled;
      latency_seen = int'(latency);
      result_count++;
      if (segment_first_result < 0) begin
        segment_first_result = result_edge;
        segment_first_result_ns = longint'($realtime);
      end
      segment_last_result = result_edge;
      segment_last_result_ns = longint'($realtime);
      if (latency != latency_cycles)
        fail($sformatf("key tag %h sampled on edge %0d: result after %0d cycles, expected %0d",
                       p.tag, p.edge_sampled, latency, latency_cycles));
      if (result_tag !== p.tag)
        fail($sformatf("result on edge %0d: tag %h, expected %h (key sampled on edge %0d)",
                       result_edge, result_tag, p.tag, p.edge_sampled));
      if (result_hit === 1'b0 && result_rule_id !== 14'h0)
        fail($sformatf("result tag %h: result_rule_id %0d with result_hit low", result_tag, result_rule_id));
      e = p.wanted;
      if (e.check) begin
        main_ok = result_matches(result_hit, result_rule_id, e.hit, e.id);
        alt_ok = e.alt_valid && result_matches(result_hit, result_rule_id, e.alt_hit, e.alt_id);
        if (!main_ok && !alt_ok)
          fail($sformatf("key tag %h (probe %0d) sampled on edge %0d: %s, expected %s%s", p.tag, p.probe,
                         p.edge_sampled, result_text(result_hit, result_rule_id), result_text(e.hit, e.id),
                         e.alt_valid ? {" or ", result_text(e.alt_hit, e.alt_id)} : ""));
        if (e.group > 0 && e.alt_valid) begin
          if (main_ok && !alt_ok)
            group_new_seen[e.group] = 1'b1;
          if (alt_ok && !main_ok && group_new_seen.exists(e.group))
            fail($sformatf("key tag %h sampled on edge %0d: old result %s after the new one was seen",
                           p.tag, p.edge_sampled, result_text(result_hit, result_rule_id)));
        end
      end
    end else if (pending.size() > 0 && pending[0].edge_sampled + latency_cycles == result_edge) begin
      p = pending.pop_front();
      fail($sformatf("key tag %h sampled on edge %0d: no result after %0d cycles, expected one", p.tag,
                     p.edge_sampled, latency_cycles));
    end
  endfunction

  always @(posedge clk) begin
    bit reset_now;
    monitor_edge++;
    if (monitor_edge > 5)
      check_result(monitor_edge - 1);
    reset_now = !rst_history[2];
    if (reset_now) begin
      keys_flushed += pending.size();
      pending.delete();
    end else if (key_valid) begin
      pending_t p;
      p.edge_sampled = monitor_edge;
      p.tag = key_tag;
      p.wanted = drive_expect;
      p.probe = drive_probe;
      pending.push_back(p);
      keys_accepted++;
    end
    rst_history = {rst_history[1:0], rst_n};
    reset_previous = reset_now;
  end

  // Every result is due a latency after its key, so a longer wait means a lost one.
  task automatic wait_results();
    int cycles;
    int limit;
    cycles = 0;
    limit = latency_cycles + 16;
    drain_keys();
    while (pending.size() > 0 && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (pending.size() > 0)
      fail($sformatf("%0d results missing after %0d cycles", pending.size(), limit));
    repeat (2) @(posedge clk);
  endtask
