// Record merge from the four lanes' slow-query links to the record stream.
// A round-robin pointer acknowledges one lane a cycle, and only when the
// two-entry output buffer will have a free entry after this edge, so a
// stalled stream stops the acknowledges and the lanes' own FIFOs drop.
// The lane number goes into bits 107:106 on the way in, and every record
// taken by the stream adds one to the records-sent count.
module qle_rec_merge
  import qle_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [LANES-1:0]            slow_req_val,
  output logic [LANES-1:0]            slow_req_ack,
  input  logic [LANES*REC_BITS-1:0]   slow_req_data,
  output logic                        rec_valid,
  input  logic                        rec_ready,
  output logic [REC_BITS-1:0]         rec_data,
  output logic [REG_DATA_BITS-1:0]    records_sent
);

  localparam int LANE_LSB = 106;
  localparam int LANE_BITS = $clog2(LANES);

  logic [LANES-1:0]         pick;
  logic [LANES-1:0]         taken;
  logic [REC_BITS-1:0]      merged;
  logic                     room;
  logic                     sent;
  logic                     count_load;
  logic                     count_clk;

  // lane choice for the next cycle
  qle_round_robin #(
    .WIDTH (LANES)
  ) u_pointer (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (room),
    .request (slow_req_val),
    .grant   (pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slow_req_ack <= '0;
    end else begin
      slow_req_ack <= pick;
    end
  end

  // At most one lane is acknowledged, so at most one record moves.
  assign taken = slow_req_val & slow_req_ack;

  always_comb begin
    merged = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (taken[lane]) begin
        merged = slow_req_data[lane*REC_BITS +: REC_BITS];
        merged[LANE_LSB +: LANE_BITS] = LANE_BITS'(lane);
      end
    end
  end

  // output stage
  assign sent = rec_valid & rec_ready;

  qle_two_entry_buffer #(
    .WIDTH (REC_BITS)
  ) u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (|taken),
    .push_data  (merged),
    .pop        (sent),
    .head_valid (rec_valid),
    .head_data  (rec_data),
    .room_next  (room)
  );

  // records sent, wrapping
  assign count_load = sent | ~rst_n;

  qle_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      records_sent <= '0;
    end else begin
      records_sent <= records_sent + 1'b1;
    end
  end

endmodule
