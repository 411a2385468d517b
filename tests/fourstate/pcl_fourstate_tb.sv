// Four-state start of the top level: both resets from an unknown state, idle cycles and AHB-Lite reads.
module pcl_fourstate_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_HALF   = 471;     // 942 ps, the nearest whole picoseconds to 943
  localparam int FABRIC_HALF = 1000;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CORE_RESET_CYCLES   = 17;    // overlaps the fabric reset by 8 hclk cycles
  localparam int READ_HCLK_CYCLES    = 16;    // the two reads at the end
  localparam string LATENCY_FILE     = "tests/cases/latency.txt";

  int          latency_cycles = 0;
  int          idle_cycles = 0;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;
  logic        hresetn;

  logic        key_valid;
  logic [15:0] key_tag;
  logic [31:0] key_dst_addr;
  logic [31:0] key_src_addr;
  logic [15:0] key_dst_port;
  logic [15:0] key_src_port;
  logic [7:0]  key_protocol;

  logic        result_valid;
  logic        result_hit;
  logic [13:0] result_rule_id;
  logic [15:0] result_tag;

  logic        ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0]  ahb_trans;
  logic        ahb_write;
  logic [2:0]  ahb_size;
  logic [2:0]  ahb_burst;
  logic [3:0]  ahb_prot;
  logic        ahb_mastlock;
  logic [31:0] ahb_wdata;
  wire         ahb_ready;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;

  logic [4:0]  scan_out;

  int          faults = 0;
  bit          core_checked = 0;
  bit          fabric_checked = 0;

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
    .scan_en        (1'b0),
    .scan_in        (5'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // Unrelated clocks, with hclk started a third of its period late
  always #CORE_HALF clk = ~clk;

  initial begin
    #(FABRIC_HALF * 2 / 3);
    forever #FABRIC_HALF hclk = ~hclk;
  end

  // CONTROL OUTPUTS
  // Once a reset is released, its domain's control outputs must be known on
  // every edge.
  always @(posedge clk) begin
    if (core_checked && $isunknown({result_valid, result_hit})) begin
      $error("result_valid %b, result_hit %b unknown at %0t ps after the core reset", result_valid, result_hit, $time);
      faults++;
    end
    if (core_checked && result_valid === 1'b1) begin
      $error("result_valid high at %0t ps with no key sent", $time);
      faults++;
    end
  end

  always @(posedge hclk) begin
    if (fabric_checked && $isunknown({ahb_readyout, ahb_resp})) begin
      $error("ahb_readyout %b, ahb_resp %b unknown at %0t ps after the fabric reset", ahb_readyout, ahb_resp, $time);
      faults++;
    end
  end

  // AHB-LITE
  task automatic fabric_idle;
    ahb_sel      <= 1'b0;
    ahb_addr     <= 12'd0;
    ahb_trans    <= 2'b00;
    ahb_write    <= 1'b0;
    ahb_size     <= 3'b010;
    ahb_burst    <= 3'b000;
    ahb_prot     <= 4'b0011;
    ahb_mastlock <= 1'b0;
    ahb_wdata    <= 32'd0;
  endtask

  // With one slave on the fabric, ahb_ready is its own ahb_readyout
  assign ahb_ready = fabric_checked ? ahb_readyout : 1'bx;

  // One single read, address phase then data phase. Values are taken as
  // they stand just before each rising edge.
  task automatic fabric_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    @(posedge hclk);
    ahb_sel   <= 1'b1;
    ahb_addr  <= address;
    ahb_trans <= 2'b10;
    ahb_write <= 1'b0;
    ahb_size  <= 3'b010;
    do @(posedge hclk); while (ahb_readyout !== 1'b1);
    fabric_idle();
    do @(posedge hclk); while (ahb_readyout !== 1'b1);
    if ($isunknown(ahb_rdata) || $isunknown(ahb_resp) || ahb_resp !== 1'b0 || ((ahb_rdata ^ expected) & mask) != 0) begin
      $error("read of 0x%03h gave %h with response %b, expected %h under mask %h", address, ahb_rdata, ahb_resp, expected, mask);
      faults++;
    end else begin
      $display("read 0x%03h: %h", address, ahb_rdata);
    end
  endtask

  // SEQUENCE
  // Inputs are unknown while their domain is in reset, since no port may
  // accept a transfer then. Both resets start together at power-up.
  initial begin
    rst_n   = 1'b0;
    hresetn = 1'b0;
    {key_valid, key_tag, key_dst_addr, key_src_addr, key_dst_port, key_src_port, key_protocol} = 'x;
    {ahb_sel, ahb_addr, ahb_trans, ahb_write, ahb_size, ahb_burst, ahb_prot, ahb_mastlock, ahb_wdata} = 'x;

    fork
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        hresetn <= 1'b1;
        fabric_idle();
        fabric_checked = 1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        rst_n        <= 1'b1;
        key_valid    <= 1'b0;
        key_tag      <= 16'd0;
        key_dst_addr <= 32'd0;
        key_src_addr <= 32'd0;
        key_dst_port <= 16'd0;
        key_src_port <= 16'd0;
        key_protocol <= 8'd0;
        @(posedge clk);
        core_checked = 1;
      end
    join

    repeat (idle_cycles) @(posedge clk);

    // ID, then STATUS, which shows core ready, not busy and no error
    fabric_read(12'h000, 32'h50434C31, 32'hFFFF_FFFF);
    fabric_read(12'h008, 32'h0000_0002, 32'h0000_0007);

    repeat (8) @(posedge clk);
    if (faults) begin
      $error("four-state check: %0d faults", faults);
      $fatal(1);
    end
    $display("four-state check: control outputs known from each reset's release, reads served");
    $finish;
  end

  // LATENCY AND WATCHDOG
  // The idle stretch lasts two key-to-result latencies, so whatever the pipeline held at the
  // release has reached the result port. The watchdog allows twice the whole sequence.
  initial begin
    int    file;
    int    count;
    string name;
    longint limit_ps;
    count = 0;
    file = $fopen(LATENCY_FILE, "r");
    if (file != 0) begin
      count = $fscanf(file, "%s %d", name, latency_cycles);
      $fclose(file);
    end
    if (count != 2 || name != "latency_cycles" || latency_cycles <= 0) begin
      $error("four-state check: no line 'latency_cycles N' with N above 0 in %s", LATENCY_FILE);
      $fatal(1);
    end
    idle_cycles = 2 * latency_cycles;
    limit_ps = 2 * (2 * CORE_HALF * longint'(CORE_RESET_CYCLES + idle_cycles + 10) + 2 * FABRIC_HALF * READ_HCLK_CYCLES);
    #(limit_ps);
    $error("four-state check: the sequence did not finish in %0d ps", limit_ps);
    $fatal(1);
  end

endmodule
