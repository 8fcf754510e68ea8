// Lane partition: one mirror port's beats framed, tracked, paired and binned
module qle_lane
  import qle_pkg::*;
  import qle_lane_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out,

  // ingress, west edge
  input  logic                          ing_valid,
  output logic                          ing_ready,
  input  logic                          ing_first,
  input  logic                          ing_dir,
  input  logic [CONN_BITS-1:0]          ing_conn,
  input  logic [4:0]                    ing_bytes,
  input  logic [127:0]                  ing_data,

  // completion slots, east edge
  output logic [SLOTS-1:0]              cmp_req_val,
  input  logic [SLOTS-1:0]              cmp_req_ack,
  output logic [SLOTS*CMP_BITS-1:0]     cmp_req_data,

  // slow-query records
  output logic                          slow_req_val,
  input  logic                          slow_req_ack,
  output logic [REC_BITS-1:0]           slow_req_data,

  // register link
  input  logic                          reg_req_val,
  output logic                          reg_req_ack,
  input  logic                          reg_req_write,
  input  logic [LANE_REG_ADDR_BITS-1:0] reg_req_addr,
  input  logic [REG_DATA_BITS-1:0]      reg_req_wdata,
  output logic                          reg_rsp_val,
  input  logic                          reg_rsp_ack,
  output logic [REG_DATA_BITS-1:0]      reg_rsp_data
);

  logic                 lane_rst_n;
  beat_t                beat;
  logic                 next_valid;
  logic [CONN_BITS-1:0] next_conn;
  logic                 clear_busy;
  logic                 issue_hold;
  logic [TS_BITS-1:0]   ts_now;
  logic                 write_valid;
  logic [CONN_BITS-1:0] write_conn;
  context_t             write_word;
  logic                 history_valid;
  logic [CONN_BITS-1:0] history_conn;
  context_t             history_word;

  // The reset arrives synchronized; this flop is its last distribution stage.
  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // The scan chains are stitched in the layout, so the ports only pass
  // through one flop each here.
  always_ff @(posedge clk) begin
    scan_out <= scan_in;
  end

  qle_lane_front u_front (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .scan_en       (scan_en),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_first     (ing_first),
    .ing_dir       (ing_dir),
    .ing_conn      (ing_conn),
    .ing_bytes     (ing_bytes),
    .ing_data      (ing_data),
    .ts_now        (ts_now),
    .clear_busy    (clear_busy),
    .issue_hold    (issue_hold),
    .next_valid    (next_valid),
    .next_conn     (next_conn),
    .bundle        (beat),
    .write_valid   (write_valid),
    .write_conn    (write_conn),
    .write_word    (write_word),
    .history_valid (history_valid),
    .history_conn  (history_conn),
    .history_word  (history_word)
  );

  qle_lane_back u_back (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .scan_en         (scan_en),
    .next_valid      (next_valid),
    .next_conn       (next_conn),
    .beat            (beat),
    .clear_busy      (clear_busy),
    .history_valid   (history_valid),
    .history_conn    (history_conn),
    .history_word    (history_word),
    .ctx_write_valid (write_valid),
    .ctx_write_conn  (write_conn),
    .ctx_write_word  (write_word),
    .ts_now          (ts_now),
    .issue_hold      (issue_hold),
    .cmp_req_val     (cmp_req_val),
    .cmp_req_ack     (cmp_req_ack),
    .cmp_req_data    (cmp_req_data),
    .slow_req_val    (slow_req_val),
    .slow_req_ack    (slow_req_ack),
    .slow_req_data   (slow_req_data),
    .reg_req_val     (reg_req_val),
    .reg_req_ack     (reg_req_ack),
    .reg_req_write   (reg_req_write),
    .reg_req_addr    (reg_req_addr),
    .reg_req_wdata   (reg_req_wdata),
    .reg_rsp_val     (reg_rsp_val),
    .reg_rsp_ack     (reg_rsp_ack),
    .reg_rsp_data    (reg_rsp_data)
  );

endmodule
