// Lane front half: ingress (I0), context read and framer (C1, C2, C3), context store
module qle_lane_front
  import qle_pkg::*;
  import qle_lane_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 ing_valid,
  output logic                 ing_ready,
  input  logic                 ing_first,
  input  logic                 ing_dir,
  input  logic [CONN_BITS-1:0] ing_conn,
  input  logic [4:0]           ing_bytes,
  input  logic [127:0]         ing_data,
  input  logic [TS_BITS-1:0]   ts_now,
  output logic                 clear_busy,

  input  logic                 issue_hold,
  output logic                 next_valid,
  output logic [CONN_BITS-1:0] next_conn,
  output beat_t                bundle,

  input  logic                 write_valid,
  input  logic [CONN_BITS-1:0] write_conn,
  input  context_t             write_word,
  output logic                 history_valid,
  output logic [CONN_BITS-1:0] history_conn,
  output context_t             history_word
);

  logic                 open;
  logic                 head_valid;
  ingress_t             head;
  logic                 take;
  logic                 hold;
  logic                 stage_clk;

  logic                 c1_valid;
  ingress_t             c1_beat;
  logic [POSITIONS-1:0] header_done;
  logic [POSITIONS-1:0] bad;
  logic [POSITIONS-1:0] link;
  logic [POSITIONS-1:0] next [POSITIONS];

  logic                 c2_valid;
  ingress_t             c2_beat;
  chain_t               chain [POSITIONS];
  header_t              header [2:4];
  logic                 untyped_fault;
  logic                 untyped_cancel;
  logic                 short_fault;
  frame_t               short_carry;
  code_check_t          code_step [4][3];
  logic                 ssl_request;
  logic                 ssl_answer;
  logic                 split_possible;
  context_t             context_word;
  logic [3:0]           carry_pick;
  logic                 pass_second;
  logic                 live;
  framed_t              framed;
  frame_stage_t         c3_frame;

  // I0
  qle_lane_ingress u_ingress (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .open       (open),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .ing_first  (ing_first),
    .ing_dir    (ing_dir),
    .ing_conn   (ing_conn),
    .ing_bytes  (ing_bytes),
    .ing_data   (ing_data),
    .ts_now     (ts_now),
    .take       (take),
    .head_valid (head_valid),
    .head       (head)
  );

  // Second pass: a beat that may carry more starts than slots stays in C2 for
  // one more cycle while C1 and I0 wait, and C1 reads its context again.
  if (SLOTS < CHAIN_STARTS) begin : g_pass
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass_second <= 1'b0;
      end else begin
        pass_second <= hold;
      end
    end

    qle_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (~hold),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );
  end else begin : g_single_pass
    assign pass_second = 1'b0;
    assign stage_clk = clk;
  end

  assign hold = c2_valid & split_possible & ~pass_second;

  assign take = head_valid & ~hold & ~issue_hold;

  qle_lane_frame_length u_length (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_clk    (stage_clk),
    .advance     (~hold),
    .in_valid    (take),
    .in_beat     (head),
    .beat_valid  (c1_valid),
    .beat        (c1_beat),
    .header_done (header_done),
    .bad         (bad),
    .link        (link),
    .next        (next)
  );

  // C1
  qle_lane_frame_chain u_chain (
    .clk            (clk),
    .rst_n          (rst_n),
    .stage_clk      (stage_clk),
    .advance        (~hold),
    .in_valid       (c1_valid),
    .in_beat        (c1_beat),
    .header_done    (header_done),
    .bad            (bad),
    .link           (link),
    .next           (next),
    .beat_valid     (c2_valid),
    .beat           (c2_beat),
    .chain          (chain),
    .header         (header),
    .untyped_fault  (untyped_fault),
    .untyped_cancel (untyped_cancel),
    .short_fault    (short_fault),
    .short_carry    (short_carry),
    .code_step      (code_step),
    .ssl_request    (ssl_request),
    .ssl_answer     (ssl_answer),
    .split_possible (split_possible)
  );

  qle_lane_context u_context (
    .clk           (clk),
    .rst_n         (rst_n),
    .open          (open),
    .clear_busy    (clear_busy),
    .read_valid    (hold ? c1_valid : take),
    .read_conn     (hold ? c1_beat.conn : head.conn),
    .c1_conn       (c1_beat.conn),
    .c1_first      (c1_beat.first),
    .c1_dir        (c1_beat.dir),
    .stage_clk     (stage_clk),
    .c2_live       (live),
    .c2_conn       (c2_beat.conn),
    .context_word  (context_word),
    .carry_pick    (carry_pick),
    .c3_frame      (c3_frame),
    .write_valid   (write_valid),
    .write_conn    (write_conn),
    .write_word    (write_word),
    .history_valid (history_valid),
    .history_conn  (history_conn),
    .history_word  (history_word)
  );

  // C2
  qle_lane_frame_loop u_loop (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (c2_valid),
    .pass_second    (pass_second),
    .beat           (c2_beat),
    .chain          (chain),
    .header         (header),
    .untyped_fault  (untyped_fault),
    .untyped_cancel (untyped_cancel),
    .short_fault    (short_fault),
    .short_carry    (short_carry),
    .code_step      (code_step),
    .ssl_request    (ssl_request),
    .ssl_answer     (ssl_answer),
    .context_word   (context_word),
    .carry_pick     (carry_pick),
    .history_valid  (history_valid),
    .history_conn   (history_conn),
    .history_word   (history_word),
    .live           (live),
    .framed         (framed),
    .c3_frame       (c3_frame)
  );

  // C3
  assign next_valid = framed.valid;
  assign next_conn = framed.beat.conn;

  qle_lane_frame_bundle u_bundle (
    .clk           (clk),
    .rst_n         (rst_n),
    .framed        (framed),
    .history_valid (history_valid),
    .history_conn  (history_conn),
    .history_word  (history_word),
    .bundle        (bundle)
  );

endmodule
