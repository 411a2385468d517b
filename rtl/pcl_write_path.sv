// Core side of the command handshake and the write bus to every level.
module pcl_write_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req,
  input  logic [127:0] staged_data,
  input  logic [15:0]  staged_command,
  input  logic         staged_clear,
  output logic         ack,
  output logic         core_busy,
  output logic         core_ready,

  input  logic         claim,              // label_slot at the top-tree input register
  output logic         clear_window,

  output logic         encoder_wr_valid,
  output logic [4:0]   encoder_wr_sel,
  output logic [7:0]   encoder_wr_addr,
  output logic [63:0]  encoder_wr_data,
  output logic         encoder_wr_pending,
  output logic         encoder_wr_clear,

  output logic [3:0]   search_wr_valid,
  output logic [11:0]  search_wr_sel,      // 3 bits per pipeline
  output logic [31:0]  search_wr_addr,     // 8 bits per pipeline
  output logic [511:0] search_wr_data,     // 128 bits per pipeline

  output logic         top_wr_valid,
  output logic [2:0]   top_wr_sel,
  output logic [7:0]   top_wr_addr,
  output logic [127:0] top_wr_data
);

  // The last claim reaches the second return register on edge 13, so the
  // acknowledge rises on edge 17, after the search leaf write on edge 16.
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  localparam logic [4:0] SELECT_CLEAR = 5'd7;

  logic         req_sync;
  logic         capture;
  logic         command_active;
  logic         launch;
  logic         pending_launch;
  logic         done;

  logic         command_clk;
  logic [2:0]   command_level;
  logic [4:0]   command_select;
  logic [7:0]   command_address;
  logic         command_clear;
  logic [127:0] command_data;
  logic [5:0]   level_valid;

  logic         return_stage1_claim;
  logic         return_stage2_claim;
  logic         counted_claim;
  logic         last_claim;
  logic [7:0]   claim_count;
  logic [1:0]   drain_count;
  logic [4:0]   ready_count;
  logic         window;

  logic         stage1_clk;
  logic [5:0]   bus_stage1_valid;
  logic         bus_stage1_pending;
  logic         bus_stage1_clear;
  logic         bus_stage1_window;
  logic [4:0]   bus_stage1_select;
  logic [7:0]   bus_stage1_address;
  logic [127:0] bus_stage1_data;

  logic         stage2_clk;
  logic [5:0]   bus_stage2_valid;
  logic         bus_stage2_pending;
  logic         bus_stage2_clear;
  logic         bus_stage2_window;
  logic [4:0]   bus_stage2_select;
  logic [7:0]   bus_stage2_address;
  logic [127:0] bus_stage2_data;

  logic         encoder_clk;
  logic [3:0]   search_clk;
  logic         top_clk;
  logic         bus_stage3_window;
  logic         bus_stage3_encoder_valid;
  logic         bus_stage3_encoder_pending;
  logic         bus_stage3_encoder_clear;
  logic [4:0]   bus_stage3_encoder_select;
  logic [7:0]   bus_stage3_encoder_address;
  logic [63:0]  bus_stage3_encoder_data;
  logic [3:0]   bus_stage3_search_valid;
  logic [3:0]   search_stage4_clk;
  logic [3:0]   bus_stage4_search_valid;
  logic         bus_stage3_top_valid;
  logic [2:0]   bus_stage3_top_select;
  logic [7:0]   bus_stage3_top_address;
  logic [127:0] bus_stage3_top_data;

  // REQUEST SYNCHRONIZER
  // No reset, so a request held through a core reset is seen again and replayed
  pcl_sync u_req_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (req),
    .sync_out (req_sync)
  );

  // HANDSHAKE
  assign capture = req_sync & ~command_active & ~ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_active <= 1'b0;
      ack            <= 1'b0;
      core_busy      <= 1'b0;
      launch         <= 1'b0;
      pending_launch <= 1'b0;
    end else begin
      launch         <= capture;
      pending_launch <= launch;

      if (capture)
        command_active <= 1'b1;
      else if (done)
        command_active <= 1'b0;

      if (done)
        ack <= 1'b1;
      else if (!req_sync)
        ack <= 1'b0;

      if (capture)
        core_busy <= 1'b1;
      else if (ack && !req_sync)
        core_busy <= 1'b0;
    end
  end

  // Ready stays low for 16 cycles after any core reset, long enough for the fabric to see it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count <= 5'd0;
      core_ready  <= 1'b0;
    end else begin
      if (!ready_count[4])
        ready_count <= ready_count + 5'd1;
      core_ready <= ready_count[4];
    end
  end

  // COMMAND REGISTER
  pcl_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  // CLEAR carries zero data, which every level writes as it clears
  always_ff @(posedge command_clk) begin
    command_level   <= staged_command[15:13];
    command_select  <= staged_command[12:8];
    command_address <= staged_command[7:0];
    command_clear   <= staged_clear;
    command_data    <= staged_clear ? 128'd0 : staged_data;
  end

  always_comb begin
    level_valid = 6'd0;
    if (command_clear)
      level_valid = 6'b111110;
    else if (command_level <= 3'd5)
      level_valid[command_level] = 1'b1;
  end

  // CLEAR WINDOW
  // Under core reset the window follows a held CLEAR request, so it is open
  // from the first accepted key until the replayed CLEAR completes.
  always_ff @(posedge clk) begin
    if (!rst_n)
      window <= req_sync & staged_clear;
    else if (capture)
      window <= staged_clear;
    else if (done)
      window <= 1'b0;
    else if (!command_active && !req_sync)
      window <= 1'b0;
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_stage1_claim <= 1'b0;
      return_stage2_claim <= 1'b0;
    end else begin
      return_stage1_claim <= claim;
      return_stage2_claim <= return_stage1_claim;
    end
  end

  assign counted_claim = return_stage2_claim & command_active;
  assign last_claim    = counted_claim & (~command_clear | (claim_count == 8'd255));

  always_ff @(posedge clk) begin
    if (!rst_n)
      claim_count <= 8'd0;
    else if (capture)
      claim_count <= 8'd0;
    else if (counted_claim)
      claim_count <= claim_count + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_count <= 2'd0;
    else if (last_claim)
      drain_count <= DRAIN_CYCLES;
    else if (drain_count != 2'd0)
      drain_count <= drain_count - 2'd1;
  end

  assign done = drain_count == 2'd1;

  // WRITE BUS STAGE 1
  // wr_pending trails wr_valid by one cycle at every stage, so the encoder
  // makes the first claim after the command registers of every level are
  // loaded (the search pipelines' one cycle after the encoder's).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_stage1_valid   <= 6'd0;
      bus_stage1_pending <= 1'b0;
    end else begin
      bus_stage1_valid   <= launch ? level_valid : 6'd0;
      bus_stage1_pending <= pending_launch;
    end
  end

  always_ff @(posedge clk) begin
    bus_stage1_clear  <= command_clear;
    bus_stage1_window <= window;
  end

  pcl_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    bus_stage1_select  <= command_clear ? SELECT_CLEAR : command_select;
    bus_stage1_address <= command_address;
    bus_stage1_data    <= command_data;
  end

  // WRITE BUS STAGE 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_stage2_valid   <= 6'd0;
      bus_stage2_pending <= 1'b0;
    end else begin
      bus_stage2_valid   <= bus_stage1_valid;
      bus_stage2_pending <= bus_stage1_pending;
    end
  end

  always_ff @(posedge clk) begin
    bus_stage2_clear  <= bus_stage1_clear;
    bus_stage2_window <= bus_stage1_window;
  end

  pcl_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (|bus_stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    bus_stage2_select  <= bus_stage1_select;
    bus_stage2_address <= bus_stage1_address;
    bus_stage2_data    <= bus_stage1_data;
  end

  // WRITE BUS STAGE 3
  // One register bank per level. The encoder's and the top tree's stand beside
  // their level, the search pipelines' on the way to theirs.
  always_ff @(posedge clk) begin
    bus_stage3_window <= bus_stage2_window;
  end

  assign clear_window = bus_stage3_window;

  // Encoder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_stage3_encoder_valid   <= 1'b0;
      bus_stage3_encoder_pending <= 1'b0;
    end else begin
      bus_stage3_encoder_valid   <= bus_stage2_valid[0];
      bus_stage3_encoder_pending <= bus_stage2_pending;
    end
  end

  always_ff @(posedge clk) begin
    bus_stage3_encoder_clear <= bus_stage2_clear;
  end

  pcl_clock_gate u_encoder_gate (
    .clk       (clk),
    .enable    (bus_stage2_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (encoder_clk)
  );

  always_ff @(posedge encoder_clk) begin
    bus_stage3_encoder_select  <= bus_stage2_select;
    bus_stage3_encoder_address <= bus_stage2_address;
    bus_stage3_encoder_data    <= bus_stage2_data[63:0];
  end

  assign encoder_wr_valid   = bus_stage3_encoder_valid;
  assign encoder_wr_sel     = bus_stage3_encoder_select;
  assign encoder_wr_addr    = bus_stage3_encoder_address;
  assign encoder_wr_data    = bus_stage3_encoder_data;
  assign encoder_wr_pending = bus_stage3_encoder_pending;
  assign encoder_wr_clear   = bus_stage3_encoder_clear;

  // Search pipelines
  // Their bus takes a fourth stage, since they lie farther east and west than
  // the other levels and no hop may run more than 250 um of band.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_stage3_search_valid <= 4'd0;
      bus_stage4_search_valid <= 4'd0;
    end else begin
      bus_stage3_search_valid <= bus_stage2_valid[4:1];
      bus_stage4_search_valid <= bus_stage3_search_valid;
    end
  end

  assign search_wr_valid = bus_stage4_search_valid;

  for (genvar level = 0; level < 4; level++) begin : g_search
    logic [2:0]   bus_stage3_search_select;
    logic [7:0]   bus_stage3_search_address;
    logic [127:0] bus_stage3_search_data;
    logic [2:0]   bus_stage4_search_select;
    logic [7:0]   bus_stage4_search_address;
    logic [127:0] bus_stage4_search_data;

    // Stage 3
    pcl_clock_gate u_search_gate (
      .clk       (clk),
      .enable    (bus_stage2_valid[level+1]),
      .scan_en   (scan_en),
      .gated_clk (search_clk[level])
    );

    always_ff @(posedge search_clk[level]) begin
      bus_stage3_search_select  <= bus_stage2_select[2:0];
      bus_stage3_search_address <= bus_stage2_address;
      bus_stage3_search_data    <= bus_stage2_data;
    end

    // Stage 4
    pcl_clock_gate u_stage4_gate (
      .clk       (clk),
      .enable    (bus_stage3_search_valid[level]),
      .scan_en   (scan_en),
      .gated_clk (search_stage4_clk[level])
    );

    always_ff @(posedge search_stage4_clk[level]) begin
      bus_stage4_search_select  <= bus_stage3_search_select;
      bus_stage4_search_address <= bus_stage3_search_address;
      bus_stage4_search_data    <= bus_stage3_search_data;
    end

    assign search_wr_sel[3*level +: 3]      = bus_stage4_search_select;
    assign search_wr_addr[8*level +: 8]     = bus_stage4_search_address;
    assign search_wr_data[128*level +: 128] = bus_stage4_search_data;
  end

  // Top tree
  always_ff @(posedge clk) begin
    if (!rst_n)
      bus_stage3_top_valid <= 1'b0;
    else
      bus_stage3_top_valid <= bus_stage2_valid[5];
  end

  pcl_clock_gate u_top_gate (
    .clk       (clk),
    .enable    (bus_stage2_valid[5]),
    .scan_en   (scan_en),
    .gated_clk (top_clk)
  );

  always_ff @(posedge top_clk) begin
    bus_stage3_top_select  <= bus_stage2_select[2:0];
    bus_stage3_top_address <= bus_stage2_address;
    bus_stage3_top_data    <= bus_stage2_data;
  end

  assign top_wr_valid = bus_stage3_top_valid;
  assign top_wr_sel   = bus_stage3_top_select;
  assign top_wr_addr  = bus_stage3_top_address;
  assign top_wr_data  = bus_stage3_top_data;

endmodule
