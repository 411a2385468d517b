`timescale 1ns/1ps

module pcl_tb;

  import pcl_tb_pkg::*;

  // RUN SETTINGS
  string test_name = "workload";
  string case_name = "";
  real   period_ns = 0.943;
  real   hclk_period_ns = 2.0;
  int    hclk_phase_ps = 317;
  int    seed = 1;
  int    timeout_us = 0;
  int    max_errors = 1;
  bit    verbose = 1'b0;
  int    latency_cycles = 0;

  int    error_count = 0;
  string first_error = "";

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

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("hclk_phase_ps=%d", hclk_phase_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("max_errors=%d", max_errors));
    verbose = $test$plusargs("verbose");
    read_latency();
  end

  // KEY-TO-RESULT LATENCY
  // Read from a file outside the bench, so that a change of pipeline depth leaves the bench as
  // it is. The plusarg replaces the figure, for the self-test of a wrong one.
  function automatic void read_latency();
    int    file;
    int    count;
    string name;
    file = $fopen(LATENCY_FILE, "r");
    if (file == 0) begin
      fail({"latency file ", LATENCY_FILE, " could not be read"});
      return;
    end
    count = $fscanf(file, "%s %d", name, latency_cycles);
    $fclose(file);
    if (count != 2 || name != "latency_cycles" || latency_cycles <= 0) begin
      fail({"latency file ", LATENCY_FILE, " does not hold a line 'latency_cycles N' with N above 0"});
      return;
    end
    void'($value$plusargs("latency_cycles=%d", latency_cycles));
  endfunction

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
    #0;
    #(hclk_phase_ps / 1000.0);
    forever begin
      #(hclk_period_ns / 2.0) hclk = 1'b1;
      #(hclk_period_ns / 2.0) hclk = 1'b0;
    end
  end

  // ERRORS
  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (first_error == "")
      first_error = message;
    if (error_count >= max_errors) begin
      $display("BENCH FAIL %0d error(s), first: %s", error_count, first_error);
      $error("%s", message);
      $finish(0);
    end else begin
      $error("%s", message);
    end
  endfunction

  // RANDOM STIMULUS
  // One xorshift generator for the whole bench, so that a seed gives the same stimulus in
  // every simulator.
  logic [31:0] random_state = 32'h9e37_79b9;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic string result_text(logic hit, logic [13:0] id);
    return $sformatf("hit %b id %0d", hit, id);
  endfunction

  // CLOCK EDGE COUNTS
  longint clk_edge = 0;
  longint hclk_edge = 0;

  always @(posedge clk)
    clk_edge <= clk_edge + 1;

  always @(posedge hclk)
    hclk_edge <= hclk_edge + 1;

  // RESET CONTROL
  // Both resets change half a cycle away from their own clock's rising edge.
  realtime core_reset_fall_time = 0.0;
  realtime core_reset_rise_time = -1.0;
  bit      force_keys = 1'b0;

  task automatic core_reset_pulse(int cycles);
    force_keys = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_fall_time = $realtime;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    core_reset_rise_time = $realtime;
    repeat (6) @(negedge clk);
    force_keys = 1'b0;
  endtask

  task automatic fabric_reset_assert();
    @(negedge hclk);
    hresetn = 1'b0;
  endtask

  task automatic fabric_reset_pulse(int cycles);
    fabric_reset_assert();
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  `include "pcl_tb_keys.svh"
  `include "pcl_tb_ahb.svh"
  `include "pcl_tb_case.svh"
  `include "pcl_tb_tables.svh"
  `include "pcl_tb_sets.svh"
  `include "pcl_tb_tests.svh"

  // POWER-UP
  // Both resets start asserted and overlap for 10 hclk cycles.
  task automatic power_up(bit keep_core_reset = 1'b0);
    repeat (10) @(negedge hclk);
    hresetn = 1'b1;
    if (!keep_core_reset)
      core_release();
  endtask

  task automatic core_release();
    wait (clk_edge >= 24);
    force_keys = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    core_reset_rise_time = $realtime;
    repeat (6) @(negedge clk);
    force_keys = 1'b0;
  endtask

  // RUN SELECTION
  initial begin : main
    int limit_us;
    #0;
    random_state = 32'h9e37_79b9 ^ seed;
    limit_us = timeout_us > 0 ? timeout_us : default_timeout_us(test_name, latency_cycles, period_ns);
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s did not end in %0d us", test_name, limit_us));
        $display("BENCH FAIL watchdog");
        $finish(0);
      end
    join_none
    $display("run %s, clk %0.3f ns, hclk phase %0d ps, seed %0d, latency %0d cycles", test_name,
             period_ns, hclk_phase_ps, seed, latency_cycles);
    run_test(test_name);
    finish_run();
  end

  task automatic finish_run();
    traffic_mode = 0;
    wait_results();
    $display("FIGURE cycles %0d", clk_edge);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d error(s), first: %s", error_count, first_error);
    $finish(0);
  endtask

endmodule
