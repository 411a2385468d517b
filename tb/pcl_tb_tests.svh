  // RUNS
  // The watchdog allows each run its stimulus and up to 4,096 passes through the pipeline, each
  // a latency long. No run makes more than about 2,100 (a command or a wait for results each).
  localparam int PIPELINE_PASSES = 4096;

  function automatic int default_timeout_us(string name, int latency, real period);
    int stimulus_us;
    case (name)
      "workload": stimulus_us = 400;
      "core_reset", "fabric_reset", "clear", "first_access": stimulus_us = 300;
      default: stimulus_us = 200;
    endcase
    return stimulus_us + int'($ceil(PIPELINE_PASSES * latency * period / 1000.0));
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "clear": test_clear();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "first_access": test_first_access();
      "case": test_case(case_name);
      "ports": test_ports();
      "full": test_full();
      "writes": test_writes();
      "wildcard": test_wildcard();
      "hosts": test_hosts();
      "random", "base", "update": test_case(name);
      default: fail({"unknown test ", name});
    endcase
  endtask

  function automatic string pick_case(string name);
    return case_name != "" ? case_name : name;
  endfunction

  // START-UP
  // Unchecked keys run every cycle across the core reset release, so the first accepted key
  // and the one before it are checked on every run.
  task automatic start_up(bit keep_core_reset = 1'b0);
    traffic_mode = 3;
    traffic_percent = 100;
    power_up(keep_core_reset);
    if (!keep_core_reset)
      settle_after_power_up();
  endtask

  task automatic settle_after_power_up();
    repeat (30) @(posedge clk);
    traffic_mode = 0;
    wait_results();
    wait_idle(1'b1, 1'b0);
  endtask

  task automatic traffic_stop();
    traffic_mode = 0;
    wait_results();
  endtask

  task automatic probe_traffic(int percent);
    traffic_percent = percent;
    traffic_mode = 1;
  endtask

  // The first transfer after a fabric reset reads STATUS, which still holds its reset value.
  task automatic first_cycle_status();
    ahb_op_t ops[$];
    ops.push_back(ahb_read_op(REG_STATUS, 32'h1, 32'h3));
    bus_sequence(ops, 1'b0, 1'b1);
  endtask

  // CASE RUNS
  task automatic test_case(string name);
    start_up();
    run_case(name);
  endtask

  task automatic test_ports();
    test_case(pick_case("ports"));
    slot_codes(1'b1);
  endtask

  task automatic test_hosts();
    test_case(pick_case("hosts"));
    stale_encoder_words();
  endtask

  task automatic test_full();
    test_case(pick_case("full"));
    top_nodes_both_orders();
  endtask

  task automatic test_writes();
    test_case(pick_case("writes"));
    clear_tables();
    load_bench_tables();
    held_behind_keys();
    traffic_stop();
  endtask

  task automatic test_wildcard();
    test_case(pick_case("wildcard"));
    node_keys_and_covers();
    invalid_encoder_words();
  endtask

  task automatic test_workload();
    real rate;
    longint start_ns;
    start_up();
    run_case(pick_case("workload"));
    if (window_cycles <= 0) begin
      fail("workload: no window of results");
      return;
    end
    rate = window_results * 1000.0 / (window_cycles * period_ns);
    start_ns = window_start_ns - longint'(latency_cycles * period_ns);
    $display("workload window: %0d results in %0d cycles", window_results, window_cycles);
    $display("FIGURE lookups_per_us %0.1f", rate);
    $display("FIGURE latency_cycles %0d", window_latency);
    $display("FIGURE window_start_ns %0d", start_ns);
    $display("FIGURE window_end_ns %0d", window_end_ns);
  endtask

  // CLEAR
  int clear_reset_offsets [5] = '{0, 3, 40, 150, 300};

  task automatic test_clear();
    start_up();
    run_case(pick_case("clear"));
    clear_tables();
    load_bench_tables();
    probe_traffic(50);

    // a CONTROL write of 0 starts nothing
    bus_write(REG_CONTROL, 32'h0);
    bus_read_check(REG_STATUS, 32'h2, 32'h3);
    bus_read_check(REG_CONTROL, 32'h0);
    repeat (40) @(posedge clk);

    // CLEAR while a command is in flight
    toggle_issue(1, 14'd451);
    bus_write(REG_CONTROL, 32'h1, 1'b1);
    wait_idle();
    toggle_close();
    repeat (40) @(posedge clk);

    // CLEAR with lookups running
    clear_issue();
    wait_idle(1'b1, 1'b1);
    repeat (60) @(posedge clk);

    // fabric reset during CLEAR, from the first cycle to past its end
    foreach (clear_reset_offsets[i]) begin
      traffic_stop();
      load_bench_tables();
      probe_traffic(50);
      repeat (30) @(posedge clk);
      clear_issue();
      repeat (clear_reset_offsets[i]) @(negedge hclk);
      fabric_reset_pulse(8 + i % 4);
      first_cycle_status();
      wait_idle();
      repeat (30) @(posedge clk);
    end

    // CLEAR while the core is not ready
    traffic_stop();
    load_bench_tables();
    probe_traffic(50);
    refused_while_not_ready();
    probe_burst();
    traffic_stop();

    stale_words_every_pipeline();
    mode_cleared();
  endtask

  // COMMAND and CLEAR get ERROR while core ready is low, and change nothing.
  task automatic refused_while_not_ready();
    stage_data(pass_node(8'd0, 1'b1, 14'd7));
    fork
      core_reset_pulse(30);
    join_none
    wait (rst_n === 1'b0);
    repeat (8) @(negedge hclk);
    issue_command(LEVEL_TOP, SEL_ROOT, 0, 1'b1);
    bus_write(REG_CONTROL, 32'h1, 1'b1);
    bus_read_check(REG_STATUS, 32'h4, 32'h6);
    wait_idle();
    repeat (30) @(posedge clk);
  endtask

  // CORE RESET
  task automatic test_core_reset();
    start_up();
    run_case(pick_case("base"));

    // reset in mid-traffic, keys of the case replayed before and after
    collect_case_keys(traffic_list);
    if (traffic_list.size() == 0)
      fail("core_reset: the case has no keys to replay");
    traffic_index = 0;
    traffic_percent = 100;
    traffic_mode = 2;
    repeat (100) @(posedge clk);
    core_reset_pulse(8);
    repeat (150) @(posedge clk);
    core_reset_pulse(13);
    repeat (100) @(posedge clk);
    traffic_stop();
    wait_idle();

    // the same on the bench tables, with protocol and top-tree rules
    clear_tables();
    load_bench_tables();
    probe_traffic(100);
    repeat (60) @(posedge clk);
    core_reset_pulse(9);
    repeat (60) @(posedge clk);
    probe_traffic(50);
    wait_idle();

    refused_while_not_ready();
    handshake_sweep(1'b1);
    clear_cut_by_core_reset();
    for (int offset = 0; offset < 24; offset += 3)
      clear_cut_early(offset);
    traffic_stop();
    load_bench_tables();
    replay_behind_keys();
    traffic_stop();
  endtask

  // A core reset within the first cycles of a CLEAR, around its first claim, while the tables
  // are still whole. Keys sampled after the reset must miss all the same. Keys in flight at
  // the reset are flushed, so no old result is allowed from the reset on.
  task automatic clear_cut_early(int offset);
    traffic_stop();
    load_bench_tables();
    probe_traffic(50);
    repeat (20) @(posedge clk);
    clear_issue();
    repeat (offset) @(negedge clk);
    probe_window = 1'b0;
    core_reset_pulse(8 + offset % 4);
    wait_idle();
    repeat (30) @(posedge clk);
  endtask

  // A core reset after about 100 of the 256 CLEAR claims. The held CLEAR replays, and every
  // key accepted after the reset misses although the upper table words still hold the rules.
  task automatic clear_cut_by_core_reset();
    longint start;
    longint span;
    probe_traffic(50);
    clear_issue();
    start = clk_edge;
    wait_idle(1'b1, 1'b1);
    span = clk_edge - start;
    traffic_stop();
    load_bench_tables();
    probe_traffic(50);
    repeat (30) @(posedge clk);
    clear_issue();
    start = clk_edge;
    wait (clk_edge >= start + span * 100 / 256);
    $display("core reset %0d cycles into a CLEAR of %0d", clk_edge - start, span);
    probe_window = 1'b0;
    core_reset_pulse(10);
    wait_idle();
    repeat (40) @(posedge clk);
    traffic_stop();
    load_bench_tables();
    probe_traffic(50);
    probe_burst();
    repeat (40) @(posedge clk);
  endtask

  // HANDSHAKE PHASES
  // A reset pulse lands every hclk cycle from the end of the COMMAND write to past the end of
  // the handshake, so every phase is met. The command must be done and a new one must work.
  task automatic handshake_sweep(bit core);
    longint start;
    int span;
    probe_traffic(50);
    toggle_issue(1, 14'd449);
    start = hclk_edge;
    wait_idle(1'b1, 1'b1);
    span = int'(hclk_edge - start);
    toggle_close();
    $display("%0s reset sweep over %0d hclk cycles", core ? "core" : "fabric", span + 3);
    for (int delay = 0; delay <= span + 2; delay++) begin
      int t;
      t = delay % NUM_TOGGLES;
      if (verbose)
        $display("%0.3f ns: toggle %0d, reset %0d hclk cycles after the COMMAND", $realtime, t, delay);
      toggle_issue(t, 14'(COVER_BASE + delay));
      repeat (delay) @(negedge hclk);
      if (core) begin
        core_reset_pulse(8 + delay % 5);
      end else begin
        fabric_reset_pulse(8 + delay % 5);
        first_cycle_status();
      end
      wait_idle();
      toggle_close();
      probe_burst();
      toggle((t + 3) % NUM_TOGGLES);
      probe_burst();
    end
  endtask

  // FABRIC RESET
  task automatic test_fabric_reset();
    start_up();
    clear_tables();
    load_bench_tables();
    handshake_sweep(1'b0);
    traffic_stop();
    load_bench_tables();
    for (int level = 1; level <= 5; level++)
      leaf_dropped_by_both_resets(level);
    traffic_stop();
  endtask

  // BOTH RESETS
  // The last command of a leaf waits behind keys on every edge until a core reset, and a
  // fabric reset falls inside that core reset. The command is dropped, so the new leaf, whose
  // slot 0 would beat every bench rule, must never show.
  task automatic leaf_dropped_by_both_resets(int level);
    logic [383:0] leaf;
    int first;
    int address;
    first = level == LEVEL_TOP ? SEL_TOP_LEAF0 : SEL_LEAF0;
    address = level == LEVEL_TOP ? 0 : LEAF_WORD;
    leaf = leaf_with(0, rule_slot(14'(10 + level)));
    probe_traffic(50);
    write_word(level, first, address, leaf[127:0]);
    write_word(level, first + 1, address, leaf[255:128]);
    stage_data(leaf[383:256]);
    probe_traffic(100);
    repeat (4) @(posedge clk);
    issue_command(level, first + 2, address);
    repeat (20) @(posedge clk);
    fork
      core_reset_pulse(40);
    join_none
    wait (rst_n === 1'b0);
    repeat (6) @(negedge hclk);
    fabric_reset_pulse(8);
    wait (rst_n === 1'b1);
    probe_traffic(50);
    wait_idle();
    repeat (40) @(posedge clk);
    probe_burst();
    repeat (30) @(posedge clk);

    // the next command's write slot must not carry the dropped one
    toggle(0);
    probe_burst();
    repeat (30) @(posedge clk);
  endtask

  // HELD BEHIND KEYS
  // Keys fill every edge while a command is written, so it waits for its write slot and every
  // key before the first edge without one sees the old tables. That edge moves across the
  // COMMAND transfer from one command to the next. Whenever STATUS shows not busy the
  // command is done, so the new result is then the only one allowed.
  // The SP fine entry comes first, since the root's cover rule hides it once on.
  int held_toggles [7] = '{TOGGLE_SP_FINE, 0, 2, 3, 5, 6, 1};

  task automatic held_behind_keys();
    probe_traffic(100);

    // held until the command has reached every level
    foreach (held_toggles[i]) begin
      int level;
      int select;
      int address;
      held_issue(held_toggles[i], 14'(COVER_BASE + i), level, select, address);
      issue_command(level, select, address);
      repeat (64) @(posedge clk);
      release_keys();
      settle_held();
    end

    // released across the COMMAND transfer
    for (int offset = 0; offset < 16; offset++) begin
      int level;
      int select;
      int address;
      held_issue(held_toggles[offset % 7], 14'(COVER_BASE + offset), level, select, address);
      fork
        issue_command(level, select, address);
        begin
          repeat (offset) @(negedge clk);
          release_keys();
        end
      join
      settle_held();
    end
  endtask

  // The leading parts of the toggle are written already, so its last command is one write slot.
  task automatic held_issue(int t, logic [13:0] cover_id, output int level, output int select,
                            output int address);
    logic [127:0] data;
    bit value;
    value = !state_bit(probe_state, t);
    toggle_word(t, value, toggle_parts(t) - 1, cover_id, level, select, address, data);
    stage_data(data);
    repeat (latency_cycles) @(posedge clk);
    probe_old = probe_state;
    probe_cover_old = probe_cover_id;
    probe_state = with_bit(probe_state, t, value);
    if (t == 1)
      probe_cover_id = cover_id;
    probe_group++;
    probe_window = 1'b1;
    probe_hold = 1'b1;
  endtask

  // One edge without a key; keys from then on may see either table.
  task automatic release_keys();
    key_item_t idle;
    idle = idle_item();
    probe_hold = 1'b0;
    key_queue.push_back(idle);
  endtask

  task automatic settle_held();
    ahb_op_t ops[$];
    repeat (64) @(posedge clk);
    ops.push_back(ahb_read_op(REG_STATUS));
    bus_sequence(ops);
    if (ops[0].rdata[STATUS_BUSY] === 1'b1) begin
      release_keys();
      wait_idle();
    end
    toggle_close();
    repeat (2 * latency_cycles) @(posedge clk);
  endtask

  // REPLAY BEHIND KEYS
  // A command held through a core reset replays once the reset ends and then waits behind keys
  // on every edge. One edge without a key lands around the start of the reset, where the write
  // slot it gives is flushed, and the reset lasts 8 or 9 cycles. The targets are in the search
  // pipelines and the top tree, which the flushed slot never reaches.
  int replay_toggles [4] = '{1, 2, 3, 5};

  task automatic replay_behind_keys();
    probe_traffic(100);
    for (int idle_edge = 0; idle_edge < 5; idle_edge++)
      for (int length = 8; length <= 9; length++) begin
        int level;
        int select;
        int address;
        held_issue(replay_toggles[(2 * idle_edge + length) % 4], 14'(COVER_BASE + 2 * idle_edge + length),
                   level, select, address);
        issue_command(level, select, address);
        repeat (32) @(posedge clk);
        fork
          core_reset_pulse(length);
        join_none
        wait (rst_n === 1'b0);
        repeat (idle_edge) @(negedge clk);
        release_keys();
        wait (rst_n === 1'b1);
        settle_held();
      end
  endtask

  // FIRST ACCESS AFTER RESET
  task automatic test_first_access();
    ahb_op_t ops[$];

    // first transfers after power-up, with the core still in reset
    traffic_percent = 100;
    traffic_mode = 3;
    repeat (10) @(negedge hclk);
    hresetn = 1'b1;
    ops.push_back(ahb_write_op(REG_WDATA0, 32'h1234_5678));
    ops.push_back(ahb_read_op(REG_WDATA0, 32'h1234_5678, '1));
    ops.push_back(ahb_read_op(REG_STATUS, 32'h0, 32'h2));
    ops.push_back(ahb_read_op(REG_ID, ID_VALUE, '1));
    bus_sequence(ops, 1'b1, 1'b1);
    issue_command(LEVEL_TOP, SEL_ROOT, 0, 1'b1);
    bus_write(REG_CONTROL, 32'h1, 1'b1);
    bus_read_check(REG_STATUS, 32'h4, 32'h6);
    core_release();
    settle_after_power_up();

    // first transfers after a fabric reset alone, WDATA kept
    bus_write(REG_WDATA0 + 12'h4, 32'hcafe_0001);
    fabric_reset_pulse(9);
    ops.delete();
    ops.push_back(ahb_read_op(REG_WDATA0 + 12'h4, 32'hcafe_0001, '1));
    ops.push_back(ahb_write_op(REG_WDATA0, 32'h0bad_f00d));
    ops.push_back(ahb_read_op(REG_WDATA0, 32'h0bad_f00d, '1));
    bus_sequence(ops, 1'b1, 1'b1);
    wait_idle();
    fabric_reset_pulse(8);
    ops.delete();
    ops.push_back(ahb_read_op(REG_ID, ID_VALUE, '1));
    bus_sequence(ops, 1'b0, 1'b1);
    fabric_reset_pulse(10);
    ops.delete();
    ops.push_back(ahb_write_op(REG_WDATA0 + 12'h8, 32'h5a5a_0f0f));
    bus_sequence(ops, 1'b0, 1'b1);
    bus_read_check(REG_WDATA0 + 12'h8, 32'h5a5a_0f0f);
    fabric_reset_pulse(11);
    first_cycle_status();
    wait_idle();

    illegal_transfers();

    clear_tables();
    load_bench_tables();
    probe_traffic(50);
    for (int i = 0; i < 8; i++)
      wdata_after_command(i);
    unlisted_targets();
    traffic_stop();
  endtask

  task automatic illegal_transfers();
    ahb_op_t ops[$];
    ahb_op_t op;
    ops.push_back(ahb_read_op(12'h00c, '0, '0, 1'b1));
    ops.push_back(ahb_read_op(12'h024, '0, '0, 1'b1));
    ops.push_back(ahb_read_op(12'h800, '0, '0, 1'b1));
    ops.push_back(ahb_write_op(12'hffc, 32'h1, 1'b1));
    ops.push_back(ahb_write_op(REG_ID, 32'h0, 1'b1));
    ops.push_back(ahb_write_op(REG_STATUS, 32'h0, 1'b1));
    op = ahb_write_op(REG_WDATA0, 32'hdead_beef, 1'b1);
    op.size = 3'd1;
    ops.push_back(op);
    op = ahb_read_op(REG_STATUS, '0, '0, 1'b1);
    op.size = 3'd0;
    ops.push_back(op);
    op = ahb_write_op(REG_WDATA0, 32'hfeed_0000);
    op.select = 1'b0;
    ops.push_back(op);
    ops.push_back(ahb_read_op(REG_WDATA0, 32'h0bad_f00d, '1));
    ops.push_back(ahb_read_op(REG_STATUS, 32'h4, 32'h4));
    ops.push_back(ahb_read_op(REG_STATUS, 32'h0, 32'h4));
    ops.push_back(ahb_read_op(REG_CONTROL, 32'h0, '1));
    bus_sequence(ops, 1'b1);
    bus_write(REG_CONTROL, 32'h0);
    bus_read_check(REG_STATUS, 32'h2, 32'h7);
  endtask

  // WDATA0 written in the transfer after COMMAND gets ERROR, and the command uses the data
  // present when COMMAND was written. Other transfers queued behind it are refused as busy.
  task automatic wdata_after_command(int round);
    logic [127:0] data;
    logic [127:0] other;
    ahb_op_t ops[$];
    realtime phase;
    repeat (random_below(4)) @(negedge hclk);
    data = pass_node(8'd0, 1'b1, 14'(440 + round));
    other = pass_node(8'd0, 1'b1, 14'(300 + round));
    stage_data(data);
    probe_old = probe_state;
    probe_cover_old = probe_cover_id;
    probe_state.cover_on = 1'b1;
    probe_cover_id = 14'(440 + round);
    probe_group++;
    probe_window = 1'b1;
    ops.push_back(ahb_write_op(REG_COMMAND, command_word(LEVEL_TOP, SEL_ROOT, 0)));
    ops.push_back(ahb_write_op(REG_WDATA0, other[31:0], 1'b1));
    ops.push_back(ahb_write_op(REG_WDATA0 + 12'hc, ~data[127:96], 1'b1));
    ops.push_back(ahb_write_op(REG_COMMAND, command_word(LEVEL_TOP, SEL_TOP_NODE, 0), 1'b1));
    ops.push_back(ahb_write_op(REG_CONTROL, 32'h1, 1'b1));
    ops.push_back(ahb_read_op(REG_WDATA0, data[31:0], '1));
    bus_sequence(ops, 1'b1);
    phase = $realtime - period_ns * $floor($realtime / period_ns);
    $display("WDATA after COMMAND, round %0d, clk phase %0.3f ns", round, phase);
    wait_idle();
    toggle_close();
    probe_burst();
    repeat (30) @(posedge clk);
  endtask

  // COMMAND with a level or select that the specification does not list.
  task automatic unlisted_targets();
    int targets [9][2] = '{'{6, 0}, '{7, 0}, '{0, 13}, '{0, 31}, '{1, 6}, '{1, 7}, '{4, 7},
                           '{5, 5}, '{5, 7}};
    stage_data('1);
    foreach (targets[i]) begin
      issue_command(targets[i][0], targets[i][1], 0, 1'b1);
      bus_read_check(REG_STATUS, 32'h2, 32'h3);
    end
    probe_burst();
    repeat (40) @(posedge clk);
  endtask
