// Lane registers on the register link: time base, slow-query threshold and event counters.
// One request is taken at a time, and its response word goes out before the next one is
// acknowledged, so every request gets exactly one response in order. The request ports
// and the counter increments are registered before any logic sees them, so the
// acknowledge is raised for single cycles and a transfer is acted on one cycle after it.
module qle_lane_regs
  import qle_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          clear_busy,

  // register link
  input  logic                          reg_req_val,
  output logic                          reg_req_ack,
  input  logic                          reg_req_write,
  input  logic [LANE_REG_ADDR_BITS-1:0] reg_req_addr,
  input  logic [REG_DATA_BITS-1:0]      reg_req_wdata,
  output logic                          reg_rsp_val,
  input  logic                          reg_rsp_ack,
  output logic [REG_DATA_BITS-1:0]      reg_rsp_data,

  // time base and threshold
  output logic [TS_BITS-1:0]            ts_now,
  output logic [TS_BITS-1:0]            slow_threshold,

  // counter increments
  input  logic                          count_beat,
  input  logic [2:0]                    count_messages,
  input  logic [2:0]                    count_pushes,
  input  logic [2:0]                    count_completions,
  input  logic [3:0]                    count_skipped,
  input  logic [2:0]                    count_refused,
  input  logic                          count_lost,
  input  logic [2:0]                    count_dropped_records,
  input  logic [2:0]                    count_dropped_completions
);

  localparam int TIME_BITS = TS_BITS + 15;
  localparam int COUNTERS = 9;

  localparam logic [LANE_REG_ADDR_BITS-1:0] ADDR_TS_SHIFT = 8'h00;
  localparam logic [LANE_REG_ADDR_BITS-1:0] ADDR_TIMESTAMP = 8'h01;
  localparam logic [LANE_REG_ADDR_BITS-1:0] ADDR_THRESHOLD = 8'h02;
  localparam logic [LANE_REG_ADDR_BITS-1:0] ADDR_COUNTERS = 8'h08;

  logic                     request_valid;
  logic                     request_write;
  logic [LANE_REG_ADDR_BITS-1:0] request_addr;
  logic [REG_DATA_BITS-1:0] request_wdata;
  logic                     offered;
  logic                     accept;
  logic                     write_shift;
  logic                     write_time;
  logic                     write_threshold;
  logic [3:0]               ts_shift;
  logic [TIME_BITS-1:0]     cycles;
  logic [TIME_BITS-1:0]     cycles_next;
  logic [31:0]              counter [COUNTERS];
  logic [3:0]               increment [COUNTERS];
  logic [COUNTERS-1:0]      counter_clear;
  logic [REG_DATA_BITS-1:0] read_value;
  logic                     shift_clk;
  logic                     threshold_clk;
  logic                     response_clk;

  // request ports
  always_ff @(posedge clk) begin
    request_valid <= reg_req_val;
    request_write <= reg_req_write;
    request_addr <= reg_req_addr;
    request_wdata <= reg_req_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered <= 1'b0;
    end else begin
      offered <= reg_req_ack;
    end
  end

  assign accept = request_valid && offered;
  assign write_shift = accept && request_write && request_addr == ADDR_TS_SHIFT;
  assign write_time = accept && request_write && request_addr == ADDR_TIMESTAMP;
  assign write_threshold = accept && request_write && request_addr == ADDR_THRESHOLD;

  // Link handshake. The acknowledge falls after every cycle it was high, because the
  // request that it may have taken is only seen a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_busy) begin
      reg_req_ack <= 1'b0;
      reg_rsp_val <= 1'b0;
    end else if (accept) begin
      reg_req_ack <= 1'b0;
      reg_rsp_val <= 1'b1;
    end else if (reg_rsp_val) begin
      reg_req_ack <= 1'b0;
      reg_rsp_val <= !reg_rsp_ack;
    end else begin
      reg_req_ack <= !reg_req_ack;
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    if (!request_write) begin
      if (request_addr == ADDR_TS_SHIFT) begin
        read_value = 32'(ts_shift);
      end else if (request_addr == ADDR_TIMESTAMP) begin
        read_value = 32'(ts_now);
      end else if (request_addr == ADDR_THRESHOLD) begin
        read_value = 32'(slow_threshold);
      end
      for (int c = 0; c < COUNTERS; c++) begin
        if (request_addr == ADDR_COUNTERS + LANE_REG_ADDR_BITS'(c)) begin
          read_value = counter[c];
        end
      end
    end
  end

  qle_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    reg_rsp_data <= read_value;
  end

  // ts_shift and threshold
  qle_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (write_shift || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (!rst_n) begin
      ts_shift <= 4'(TS_SHIFT_RESET);
    end else begin
      ts_shift <= request_wdata[3:0];
    end
  end

  qle_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (write_threshold || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!rst_n) begin
      slow_threshold <= '0;
    end else begin
      slow_threshold <= request_wdata[TS_BITS-1:0];
    end
  end

  // cycle counter, held at zero through reset and the context clear
  always_comb begin
    if (clear_busy) begin
      cycles_next = '0;
    end else if (write_time) begin
      cycles_next = TIME_BITS'(request_wdata[TS_BITS-1:0]) << ts_shift;
    end else begin
      cycles_next = cycles + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles <= '0;
      ts_now <= '0;
    end else begin
      cycles <= cycles_next;
      ts_now <= TS_BITS'(cycles_next >> ts_shift);
    end
  end

  // event counters, one cycle behind their events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < COUNTERS; c++) begin
        increment[c] <= '0;
      end
    end else begin
      increment[0] <= 4'(count_beat);
      increment[1] <= 4'(count_messages);
      increment[2] <= 4'(count_pushes);
      increment[3] <= 4'(count_completions);
      increment[4] <= count_skipped;
      increment[5] <= 4'(count_refused);
      increment[6] <= 4'(count_lost);
      increment[7] <= 4'(count_dropped_records);
      increment[8] <= 4'(count_dropped_completions);
    end
  end

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      counter_clear[c] = accept && request_write && request_addr == ADDR_COUNTERS + LANE_REG_ADDR_BITS'(c);
    end
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        counter_clk;
    logic [31:0] held;

    qle_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || counter_clear[c] || increment[c] != '0),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n || counter_clear[c]) begin
        held <= '0;
      end else begin
        held <= held + 32'(increment[c]);
      end
    end

    assign counter[c] = held;
  end

endmodule
