// Murrelet-PCL five-tuple packet classifier, top level.
module pcl (
  input  logic        clk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,

  input  logic        key_valid,
  input  logic [15:0] key_tag,
  input  logic [31:0] key_dst_addr,
  input  logic [31:0] key_src_addr,
  input  logic [15:0] key_dst_port,
  input  logic [15:0] key_src_port,
  input  logic [7:0]  key_protocol,

  output logic        result_valid,
  output logic        result_hit,
  output logic [13:0] result_rule_id,
  output logic [15:0] result_tag,

  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [2:0]  ahb_burst,
  input  logic [3:0]  ahb_prot,
  input  logic        ahb_mastlock,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,

  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // Resets
  logic         partition_rst_n;
  logic         core_rst_n;

  // Command handshake
  logic         req;
  logic [127:0] staged_data;
  logic [15:0]  staged_command;
  logic         staged_clear;
  logic         ack;
  logic         core_busy;
  logic         core_ready;

  // Write bus
  logic         encoder_wr_valid;
  logic [4:0]   encoder_wr_sel;
  logic [7:0]   encoder_wr_addr;
  logic [63:0]  encoder_wr_data;
  logic         encoder_wr_pending;
  logic         encoder_wr_clear;
  logic [3:0]   search_wr_valid;
  logic [11:0]  search_wr_sel;
  logic [31:0]  search_wr_addr;
  logic [511:0] search_wr_data;
  logic         top_wr_valid;
  logic [2:0]   top_wr_sel;
  logic [7:0]   top_wr_addr;
  logic [127:0] top_wr_data;
  logic         claim;
  logic         clear_window;

  // Label bus
  logic         label_valid;
  logic         label_slot;
  logic [11:0]  label_dst;
  logic [11:0]  label_src;
  logic [11:0]  label_dport;
  logic [11:0]  label_sport;
  logic [3:0]   label_proto;

  // Band label registers, one bank west and one east of the encoder
  logic         west_valid;
  logic         west_slot;
  logic [11:0]  west_dst;
  logic [11:0]  west_src;
  logic [11:0]  west_dport;
  logic [11:0]  west_sport;
  logic [3:0]   west_proto;
  logic         east_valid;
  logic         east_slot;
  logic [11:0]  east_dst;
  logic [11:0]  east_src;
  logic [11:0]  east_dport;
  logic [11:0]  east_sport;
  logic [3:0]   east_proto;

  // Match buses, search pipelines 0 to 3 then the top tree
  logic [4:0]   match_valid;
  logic [4:0]   match_hit;
  logic [69:0]  match_rule_id;

  // Tag delay
  logic         delayed_valid;
  logic [15:0]  delayed_tag;
  logic         delayed_window;

  // Scan chains between partitions
  logic [3:0]   scan_search0;
  logic [3:0]   scan_search1;
  logic [3:0]   scan_encoder;
  logic [3:0]   scan_search2;
  logic [3:0]   scan_search3;

  logic         unused;

  assign unused = scan_in[4];

  // RESET PIPELINE
  pcl_reset_pipe u_reset_pipe (
    .clk             (clk),
    .rst_n           (rst_n),
    .partition_rst_n (partition_rst_n),
    .core_rst_n      (core_rst_n)
  );

  // AHB-LITE REGISTERS
  pcl_ahb_regs u_ahb_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (scan_en),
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
    .req            (req),
    .staged_data    (staged_data),
    .staged_command (staged_command),
    .staged_clear   (staged_clear),
    .ack            (ack),
    .core_busy      (core_busy),
    .core_ready     (core_ready),
    .core_rst_n     (core_rst_n)
  );

  // WRITE PATH
  pcl_write_path u_write_path (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .req                (req),
    .staged_data        (staged_data),
    .staged_command     (staged_command),
    .staged_clear       (staged_clear),
    .ack                (ack),
    .core_busy          (core_busy),
    .core_ready         (core_ready),
    .claim              (claim),
    .clear_window       (clear_window),
    .encoder_wr_valid   (encoder_wr_valid),
    .encoder_wr_sel     (encoder_wr_sel),
    .encoder_wr_addr    (encoder_wr_addr),
    .encoder_wr_data    (encoder_wr_data),
    .encoder_wr_pending (encoder_wr_pending),
    .encoder_wr_clear   (encoder_wr_clear),
    .search_wr_valid    (search_wr_valid),
    .search_wr_sel      (search_wr_sel),
    .search_wr_addr     (search_wr_addr),
    .search_wr_data     (search_wr_data),
    .top_wr_valid       (top_wr_valid),
    .top_wr_sel         (top_wr_sel),
    .top_wr_addr        (top_wr_addr),
    .top_wr_data        (top_wr_data)
  );

  // ENCODER
  pcl_encoder u_encoder (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_search1),
    .scan_out     (scan_encoder),
    .key_valid    (key_valid),
    .key_dst_addr (key_dst_addr),
    .key_src_addr (key_src_addr),
    .key_dst_port (key_dst_port),
    .key_src_port (key_src_port),
    .key_protocol (key_protocol),
    .label_valid  (label_valid),
    .label_slot   (label_slot),
    .label_dst    (label_dst),
    .label_src    (label_src),
    .label_dport  (label_dport),
    .label_sport  (label_sport),
    .label_proto  (label_proto),
    .wr_valid     (encoder_wr_valid),
    .wr_sel       (encoder_wr_sel),
    .wr_addr      (encoder_wr_addr),
    .wr_data      (encoder_wr_data),
    .wr_pending   (encoder_wr_pending),
    .wr_clear     (encoder_wr_clear)
  );

  // BAND LABEL REGISTERS
  // The far search pipelines lie up to 300 um of band from the encoder, so
  // the labels take one register stage on the way. Each bank stands midway
  // between the encoder and the loads on its side.
  pcl_label_stage u_label_west (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .label_valid (label_valid),
    .label_slot  (label_slot),
    .label_dst   (label_dst),
    .label_src   (label_src),
    .label_dport (label_dport),
    .label_sport (label_sport),
    .label_proto (label_proto),
    .valid_e10   (west_valid),
    .slot_e10    (west_slot),
    .dst_e10     (west_dst),
    .src_e10     (west_src),
    .dport_e10   (west_dport),
    .sport_e10   (west_sport),
    .proto_e10   (west_proto)
  );

  pcl_label_stage u_label_east (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .label_valid (label_valid),
    .label_slot  (label_slot),
    .label_dst   (label_dst),
    .label_src   (label_src),
    .label_dport (label_dport),
    .label_sport (label_sport),
    .label_proto (label_proto),
    .valid_e10   (east_valid),
    .slot_e10    (east_slot),
    .dst_e10     (east_dst),
    .src_e10     (east_src),
    .dport_e10   (east_dport),
    .sport_e10   (east_sport),
    .proto_e10   (east_proto)
  );

  // SEARCH PIPELINES
  pcl_search u_search0 (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_search0),
    .label_valid   (west_valid),
    .label_slot    (west_slot),
    .label_dst     (west_dst),
    .label_src     (west_src),
    .label_dport   (west_dport),
    .label_sport   (west_sport),
    .label_proto   (west_proto),
    .wr_valid      (search_wr_valid[0]),
    .wr_sel        (search_wr_sel[2:0]),
    .wr_addr       (search_wr_addr[7:0]),
    .wr_data       (search_wr_data[127:0]),
    .match_valid   (match_valid[0]),
    .match_hit     (match_hit[0]),
    .match_rule_id (match_rule_id[13:0])
  );

  pcl_search u_search1 (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_search0),
    .scan_out      (scan_search1),
    .label_valid   (west_valid),
    .label_slot    (west_slot),
    .label_dst     (west_dst),
    .label_src     (west_src),
    .label_dport   (west_dport),
    .label_sport   (west_sport),
    .label_proto   (west_proto),
    .wr_valid      (search_wr_valid[1]),
    .wr_sel        (search_wr_sel[5:3]),
    .wr_addr       (search_wr_addr[15:8]),
    .wr_data       (search_wr_data[255:128]),
    .match_valid   (match_valid[1]),
    .match_hit     (match_hit[1]),
    .match_rule_id (match_rule_id[27:14])
  );

  pcl_search u_search2 (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_encoder),
    .scan_out      (scan_search2),
    .label_valid   (east_valid),
    .label_slot    (east_slot),
    .label_dst     (east_dst),
    .label_src     (east_src),
    .label_dport   (east_dport),
    .label_sport   (east_sport),
    .label_proto   (east_proto),
    .wr_valid      (search_wr_valid[2]),
    .wr_sel        (search_wr_sel[8:6]),
    .wr_addr       (search_wr_addr[23:16]),
    .wr_data       (search_wr_data[383:256]),
    .match_valid   (match_valid[2]),
    .match_hit     (match_hit[2]),
    .match_rule_id (match_rule_id[41:28])
  );

  pcl_search u_search3 (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_search2),
    .scan_out      (scan_search3),
    .label_valid   (east_valid),
    .label_slot    (east_slot),
    .label_dst     (east_dst),
    .label_src     (east_src),
    .label_dport   (east_dport),
    .label_sport   (east_sport),
    .label_proto   (east_proto),
    .wr_valid      (search_wr_valid[3]),
    .wr_sel        (search_wr_sel[11:9]),
    .wr_addr       (search_wr_addr[31:24]),
    .wr_data       (search_wr_data[511:384]),
    .match_valid   (match_valid[3]),
    .match_hit     (match_hit[3]),
    .match_rule_id (match_rule_id[55:42])
  );

  // TOP TREE
  pcl_top_tree u_top_tree (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .scan_en       (scan_en),
    .label_valid   (east_valid),
    .label_slot    (east_slot),
    .label_dport   (east_dport),
    .label_sport   (east_sport),
    .label_proto   (east_proto),
    .claim         (claim),
    .wr_valid      (top_wr_valid),
    .wr_sel        (top_wr_sel),
    .wr_addr       (top_wr_addr),
    .wr_data       (top_wr_data),
    .match_valid   (match_valid[4]),
    .match_hit     (match_hit[4]),
    .match_rule_id (match_rule_id[69:56])
  );

  // TAG DELAY AND RESOLVER
  pcl_tag_delay u_tag_delay (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .key_valid      (key_valid),
    .key_tag        (key_tag),
    .clear_window   (clear_window),
    .delayed_valid  (delayed_valid),
    .delayed_tag    (delayed_tag),
    .delayed_window (delayed_window)
  );

  pcl_resolver u_resolver (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .match_valid    (match_valid),
    .match_hit      (match_hit),
    .match_rule_id  (match_rule_id),
    .delayed_valid  (delayed_valid),
    .delayed_tag    (delayed_tag),
    .delayed_window (delayed_window),
    .result_valid   (result_valid),
    .result_hit     (result_hit),
    .result_rule_id (result_rule_id),
    .result_tag     (result_tag)
  );

  // SCAN
  // The top's own chains are stitched after placement; the hclk chain is added then too
  assign scan_out[3:0] = scan_search3;
  assign scan_out[4]   = 1'b0;

endmodule
