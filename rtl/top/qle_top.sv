// Query latency engine top level
module qle_top
  import qle_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     axi_clk,
  input  logic                     axi_rst_n,

  input  logic                     ing0_valid,
  output logic                     ing0_ready,
  input  logic                     ing0_first,
  input  logic                     ing0_dir,
  input  logic [7:0]               ing0_conn,
  input  logic [4:0]               ing0_bytes,
  input  logic [127:0]             ing0_data,

  input  logic                     ing1_valid,
  output logic                     ing1_ready,
  input  logic                     ing1_first,
  input  logic                     ing1_dir,
  input  logic [7:0]               ing1_conn,
  input  logic [4:0]               ing1_bytes,
  input  logic [127:0]             ing1_data,

  input  logic                     ing2_valid,
  output logic                     ing2_ready,
  input  logic                     ing2_first,
  input  logic                     ing2_dir,
  input  logic [7:0]               ing2_conn,
  input  logic [4:0]               ing2_bytes,
  input  logic [127:0]             ing2_data,

  input  logic                     ing3_valid,
  output logic                     ing3_ready,
  input  logic                     ing3_first,
  input  logic                     ing3_dir,
  input  logic [7:0]               ing3_conn,
  input  logic [4:0]               ing3_bytes,
  input  logic [127:0]             ing3_data,

  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:0] s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [AXI_DATA_BITS-1:0] s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0] s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [AXI_DATA_BITS-1:0] s_axi_rdata,
  output logic [1:0]               s_axi_rresp,

  output logic                     rec_valid,
  input  logic                     rec_ready,
  output logic [REC_BITS-1:0]      rec_data,

  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int SLOT_COUNT = LANES * SLOTS;
  localparam int WORD_BITS = AXI_ADDR_BITS - 2;

  // resets
  logic [LANES-1:0] lane_rst_n;
  logic             stats_rst_n;
  logic             xbar_rst_n;
  logic             merge_rst_n;
  logic             link_rst_n;
  logic             axi_block_rst_n;

  // lane links
  logic [SLOT_COUNT-1:0]              cmp_req_val;
  logic [SLOT_COUNT-1:0]              cmp_req_ack;
  logic [SLOT_COUNT*CMP_BITS-1:0]     cmp_req_data;
  logic [LANES-1:0]                   slow_req_val;
  logic [LANES-1:0]                   slow_req_ack;
  logic [LANES*REC_BITS-1:0]          slow_req_data;
  logic [LANES-1:0]                   lane_req_val;
  logic [LANES-1:0]                   lane_req_ack;
  logic [LANES-1:0]                   lane_req_write;
  logic [LANES*LANE_REG_ADDR_BITS-1:0] lane_req_addr;
  logic [LANES*REG_DATA_BITS-1:0]     lane_req_wdata;
  logic [LANES-1:0]                   lane_rsp_val;
  logic [LANES-1:0]                   lane_rsp_ack;
  logic [LANES*REG_DATA_BITS-1:0]     lane_rsp_data;

  // statistics links
  logic [BANKS-1:0]                   bank_req_val;
  logic [BANKS-1:0]                   bank_req_ack;
  logic [BANKS*CMP_BITS-1:0]          bank_req_data;
  logic                               stats_req_val;
  logic                               stats_req_ack;
  logic                               stats_req_write;
  logic [STATS_REG_ADDR_BITS-1:0]     stats_req_addr;
  logic [REG_DATA_BITS-1:0]           stats_req_wdata;
  logic                               stats_rsp_val;
  logic                               stats_rsp_ack;
  logic [REG_DATA_BITS-1:0]           stats_rsp_data;

  // register path
  logic                               core_req;
  logic                               core_req_write;
  logic [WORD_BITS-1:0]               core_req_addr;
  logic [REG_DATA_BITS-1:0]           core_req_wdata;
  logic                               core_ack;
  logic [REG_DATA_BITS-1:0]           core_rdata;
  logic                               core_ready;
  logic [REG_DATA_BITS-1:0]           records_sent;
  logic [LANES:0]                     link_start;
  logic                               link_write;
  logic [STATS_REG_ADDR_BITS-1:0]     link_addr;
  logic [REG_DATA_BITS-1:0]           link_wdata;
  logic [LANES:0]                     link_done;
  logic [(LANES+1)*REG_DATA_BITS-1:0] link_rdata;

  // Scan chains run through the partitions here. The top's own flops join
  // them when the chains are stitched in layout.
  logic [SCAN_CHAINS-1:0]             scan_chain [LANES+1];

  qle_reset_dist u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .lane_rst_n      (lane_rst_n),
    .stats_rst_n     (stats_rst_n),
    .xbar_rst_n      (xbar_rst_n),
    .merge_rst_n     (merge_rst_n),
    .link_rst_n      (link_rst_n),
    .axi_block_rst_n (axi_block_rst_n)
  );

  qle_lane u_lane0 (
    .clk           (clk),
    .rst_n         (lane_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_chain[0]),
    .ing_valid     (ing0_valid),
    .ing_ready     (ing0_ready),
    .ing_first     (ing0_first),
    .ing_dir       (ing0_dir),
    .ing_conn      (ing0_conn),
    .ing_bytes     (ing0_bytes),
    .ing_data      (ing0_data),
    .cmp_req_val   (cmp_req_val[0*SLOTS +: SLOTS]),
    .cmp_req_ack   (cmp_req_ack[0*SLOTS +: SLOTS]),
    .cmp_req_data  (cmp_req_data[0*SLOTS*CMP_BITS +: SLOTS*CMP_BITS]),
    .slow_req_val  (slow_req_val[0]),
    .slow_req_ack  (slow_req_ack[0]),
    .slow_req_data (slow_req_data[0*REC_BITS +: REC_BITS]),
    .reg_req_val   (lane_req_val[0]),
    .reg_req_ack   (lane_req_ack[0]),
    .reg_req_write (lane_req_write[0]),
    .reg_req_addr  (lane_req_addr[0*LANE_REG_ADDR_BITS +: LANE_REG_ADDR_BITS]),
    .reg_req_wdata (lane_req_wdata[0*REG_DATA_BITS +: REG_DATA_BITS]),
    .reg_rsp_val   (lane_rsp_val[0]),
    .reg_rsp_ack   (lane_rsp_ack[0]),
    .reg_rsp_data  (lane_rsp_data[0*REG_DATA_BITS +: REG_DATA_BITS])
  );

  qle_lane u_lane1 (
    .clk           (clk),
    .rst_n         (lane_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[0]),
    .scan_out      (scan_chain[1]),
    .ing_valid     (ing1_valid),
    .ing_ready     (ing1_ready),
    .ing_first     (ing1_first),
    .ing_dir       (ing1_dir),
    .ing_conn      (ing1_conn),
    .ing_bytes     (ing1_bytes),
    .ing_data      (ing1_data),
    .cmp_req_val   (cmp_req_val[1*SLOTS +: SLOTS]),
    .cmp_req_ack   (cmp_req_ack[1*SLOTS +: SLOTS]),
    .cmp_req_data  (cmp_req_data[1*SLOTS*CMP_BITS +: SLOTS*CMP_BITS]),
    .slow_req_val  (slow_req_val[1]),
    .slow_req_ack  (slow_req_ack[1]),
    .slow_req_data (slow_req_data[1*REC_BITS +: REC_BITS]),
    .reg_req_val   (lane_req_val[1]),
    .reg_req_ack   (lane_req_ack[1]),
    .reg_req_write (lane_req_write[1]),
    .reg_req_addr  (lane_req_addr[1*LANE_REG_ADDR_BITS +: LANE_REG_ADDR_BITS]),
    .reg_req_wdata (lane_req_wdata[1*REG_DATA_BITS +: REG_DATA_BITS]),
    .reg_rsp_val   (lane_rsp_val[1]),
    .reg_rsp_ack   (lane_rsp_ack[1]),
    .reg_rsp_data  (lane_rsp_data[1*REG_DATA_BITS +: REG_DATA_BITS])
  );

  qle_lane u_lane2 (
    .clk           (clk),
    .rst_n         (lane_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[1]),
    .scan_out      (scan_chain[2]),
    .ing_valid     (ing2_valid),
    .ing_ready     (ing2_ready),
    .ing_first     (ing2_first),
    .ing_dir       (ing2_dir),
    .ing_conn      (ing2_conn),
    .ing_bytes     (ing2_bytes),
    .ing_data      (ing2_data),
    .cmp_req_val   (cmp_req_val[2*SLOTS +: SLOTS]),
    .cmp_req_ack   (cmp_req_ack[2*SLOTS +: SLOTS]),
    .cmp_req_data  (cmp_req_data[2*SLOTS*CMP_BITS +: SLOTS*CMP_BITS]),
    .slow_req_val  (slow_req_val[2]),
    .slow_req_ack  (slow_req_ack[2]),
    .slow_req_data (slow_req_data[2*REC_BITS +: REC_BITS]),
    .reg_req_val   (lane_req_val[2]),
    .reg_req_ack   (lane_req_ack[2]),
    .reg_req_write (lane_req_write[2]),
    .reg_req_addr  (lane_req_addr[2*LANE_REG_ADDR_BITS +: LANE_REG_ADDR_BITS]),
    .reg_req_wdata (lane_req_wdata[2*REG_DATA_BITS +: REG_DATA_BITS]),
    .reg_rsp_val   (lane_rsp_val[2]),
    .reg_rsp_ack   (lane_rsp_ack[2]),
    .reg_rsp_data  (lane_rsp_data[2*REG_DATA_BITS +: REG_DATA_BITS])
  );

  qle_lane u_lane3 (
    .clk           (clk),
    .rst_n         (lane_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[2]),
    .scan_out      (scan_chain[3]),
    .ing_valid     (ing3_valid),
    .ing_ready     (ing3_ready),
    .ing_first     (ing3_first),
    .ing_dir       (ing3_dir),
    .ing_conn      (ing3_conn),
    .ing_bytes     (ing3_bytes),
    .ing_data      (ing3_data),
    .cmp_req_val   (cmp_req_val[3*SLOTS +: SLOTS]),
    .cmp_req_ack   (cmp_req_ack[3*SLOTS +: SLOTS]),
    .cmp_req_data  (cmp_req_data[3*SLOTS*CMP_BITS +: SLOTS*CMP_BITS]),
    .slow_req_val  (slow_req_val[3]),
    .slow_req_ack  (slow_req_ack[3]),
    .slow_req_data (slow_req_data[3*REC_BITS +: REC_BITS]),
    .reg_req_val   (lane_req_val[3]),
    .reg_req_ack   (lane_req_ack[3]),
    .reg_req_write (lane_req_write[3]),
    .reg_req_addr  (lane_req_addr[3*LANE_REG_ADDR_BITS +: LANE_REG_ADDR_BITS]),
    .reg_req_wdata (lane_req_wdata[3*REG_DATA_BITS +: REG_DATA_BITS]),
    .reg_rsp_val   (lane_rsp_val[3]),
    .reg_rsp_ack   (lane_rsp_ack[3]),
    .reg_rsp_data  (lane_rsp_data[3*REG_DATA_BITS +: REG_DATA_BITS])
  );

  qle_stats u_stats (
    .clk           (clk),
    .rst_n         (stats_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[LANES-1]),
    .scan_out      (scan_chain[LANES]),
    .bank_req_val  (bank_req_val),
    .bank_req_ack  (bank_req_ack),
    .bank_req_data (bank_req_data),
    .reg_req_val   (stats_req_val),
    .reg_req_ack   (stats_req_ack),
    .reg_req_write (stats_req_write),
    .reg_req_addr  (stats_req_addr),
    .reg_req_wdata (stats_req_wdata),
    .reg_rsp_val   (stats_rsp_val),
    .reg_rsp_ack   (stats_rsp_ack),
    .reg_rsp_data  (stats_rsp_data)
  );

  assign scan_out = scan_chain[LANES];

  // completions
  qle_xbar u_xbar (
    .clk           (clk),
    .rst_n         (xbar_rst_n),
    .scan_en       (scan_en),
    .cmp_req_val   (cmp_req_val),
    .cmp_req_ack   (cmp_req_ack),
    .cmp_req_data  (cmp_req_data),
    .bank_req_val  (bank_req_val),
    .bank_req_ack  (bank_req_ack),
    .bank_req_data (bank_req_data)
  );

  // slow-query records
  qle_rec_merge u_merge (
    .clk           (clk),
    .rst_n         (merge_rst_n),
    .scan_en       (scan_en),
    .slow_req_val  (slow_req_val),
    .slow_req_ack  (slow_req_ack),
    .slow_req_data (slow_req_data),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .records_sent  (records_sent)
  );

  // register path
  qle_axi_slave u_axi (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_block_rst_n),
    .axi_pin_rst_n  (axi_rst_n),
    .scan_en        (scan_en),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .core_req       (core_req),
    .core_req_write (core_req_write),
    .core_req_addr  (core_req_addr),
    .core_req_wdata (core_req_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .core_rst_n     (link_rst_n),
    .core_ready     (core_ready)
  );

  qle_reg_bridge u_bridge (
    .clk            (clk),
    .rst_n          (link_rst_n),
    .scan_en        (scan_en),
    .core_req       (core_req),
    .core_req_write (core_req_write),
    .core_req_addr  (core_req_addr),
    .core_req_wdata (core_req_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .core_ready     (core_ready),
    .records_sent   (records_sent),
    .link_start     (link_start),
    .link_write     (link_write),
    .link_addr      (link_addr),
    .link_wdata     (link_wdata),
    .link_done      (link_done),
    .link_rdata     (link_rdata)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_link
    qle_reg_link_master #(
      .ADDR_BITS (LANE_REG_ADDR_BITS),
      .DATA_BITS (REG_DATA_BITS)
    ) u_link (
      .clk           (clk),
      .rst_n         (link_rst_n),
      .scan_en       (scan_en),
      .start         (link_start[lane]),
      .start_write   (link_write),
      .start_addr    (link_addr[LANE_REG_ADDR_BITS-1:0]),
      .start_wdata   (link_wdata),
      .done          (link_done[lane]),
      .done_rdata    (link_rdata[lane*REG_DATA_BITS +: REG_DATA_BITS]),
      .reg_req_val   (lane_req_val[lane]),
      .reg_req_ack   (lane_req_ack[lane]),
      .reg_req_write (lane_req_write[lane]),
      .reg_req_addr  (lane_req_addr[lane*LANE_REG_ADDR_BITS +: LANE_REG_ADDR_BITS]),
      .reg_req_wdata (lane_req_wdata[lane*REG_DATA_BITS +: REG_DATA_BITS]),
      .reg_rsp_val   (lane_rsp_val[lane]),
      .reg_rsp_ack   (lane_rsp_ack[lane]),
      .reg_rsp_data  (lane_rsp_data[lane*REG_DATA_BITS +: REG_DATA_BITS])
    );
  end

  qle_reg_link_master #(
    .ADDR_BITS (STATS_REG_ADDR_BITS),
    .DATA_BITS (REG_DATA_BITS)
  ) u_stats_link (
    .clk           (clk),
    .rst_n         (link_rst_n),
    .scan_en       (scan_en),
    .start         (link_start[LANES]),
    .start_write   (link_write),
    .start_addr    (link_addr),
    .start_wdata   (link_wdata),
    .done          (link_done[LANES]),
    .done_rdata    (link_rdata[LANES*REG_DATA_BITS +: REG_DATA_BITS]),
    .reg_req_val   (stats_req_val),
    .reg_req_ack   (stats_req_ack),
    .reg_req_write (stats_req_write),
    .reg_req_addr  (stats_req_addr),
    .reg_req_wdata (stats_req_wdata),
    .reg_rsp_val   (stats_rsp_val),
    .reg_rsp_ack   (stats_rsp_ack),
    .reg_rsp_data  (stats_rsp_data)
  );

endmodule
