// Core side of the register path. It takes one access at a time from the
// AXI slave over a four-phase level handshake, answers RECORDS_SENT itself
// and sends every other access to one partition's link master. Each side
// holds its levels until the other has answered, and an axi_clk level lasts
// two clk edges, so each side samples the other's flops directly. A request
// that falls before its link response arrives was abandoned by an AXI reset,
// and that response is dropped.
module qle_reg_bridge
  import qle_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           core_req,
  input  logic                           core_req_write,
  input  logic [AXI_ADDR_BITS-3:0]       core_req_addr,
  input  logic [REG_DATA_BITS-1:0]       core_req_wdata,
  output logic                           core_ack,
  output logic [REG_DATA_BITS-1:0]       core_rdata,
  output logic                           core_ready,
  input  logic [REG_DATA_BITS-1:0]       records_sent,
  output logic [LANES:0]                 link_start,
  output logic                           link_write,
  output logic [STATS_REG_ADDR_BITS-1:0] link_addr,
  output logic [REG_DATA_BITS-1:0]       link_wdata,
  input  logic [LANES:0]                 link_done,
  input  logic [(LANES+1)*REG_DATA_BITS-1:0] link_rdata
);

  // STATUS core ready rises on the 136th edge after the first edge that
  // samples rst_n high, three of which pass in the synchronizer and the
  // distribution flop, so that every lane and bank has finished its clear.
  localparam int READY_DELAY = 134;
  localparam int LANE_SELECT_LSB = 8;
  localparam int STATS_LINK = LANES;

  typedef enum logic [1:0] {
    IDLE,
    LINK,
    ANSWER
  } state_t;

  state_t                   state;
  logic                     armed;
  logic                     abandoned;
  logic                     to_stats;
  logic                     to_lane;
  logic [LANES:0]           target;
  logic                     accept;
  logic                     link_answer;
  logic                     link_drop;
  logic                     local_answer;
  logic [REG_DATA_BITS-1:0] link_result;
  logic [REG_DATA_BITS-1:0] answer_data;
  logic                     answer_load;
  logic                     answer_clk;
  logic [7:0]               ready_count;
  logic                     ready_load;
  logic                     ready_clk;

  // target decode
  assign to_stats = core_req_addr[AXI_ADDR_BITS-3];
  assign to_lane = core_req_addr[AXI_ADDR_BITS-3 -: 4] == 4'h4;

  always_comb begin
    target = '0;
    if (to_stats) begin
      target[STATS_LINK] = 1'b1;
    end else if (to_lane) begin
      target[{1'b0, core_req_addr[LANE_SELECT_LSB +: 2]}] = 1'b1;
    end
  end

  // A request still high from before a core reset is never started, because
  // the slave has already answered it with SLVERR; armed waits for it to fall.
  assign accept = (state == IDLE) & core_req & armed;
  assign link_start = accept ? target : '0;
  assign local_answer = accept & ~to_stats & ~to_lane;
  assign link_write = core_req_write;
  assign link_addr = core_req_addr[STATS_REG_ADDR_BITS-1:0];
  assign link_wdata = core_req_wdata;

  // link response
  always_comb begin
    link_result = '0;
    for (int link = 0; link <= LANES; link++) begin
      link_result = link_result | (link_rdata[link*REG_DATA_BITS +: REG_DATA_BITS] & {REG_DATA_BITS{link_done[link]}});
    end
  end

  assign link_drop = (state == LINK) & (|link_done) & (abandoned | ~core_req);
  assign link_answer = (state == LINK) & (|link_done) & ~abandoned & core_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      abandoned <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      armed <= armed | ~core_req;
      case (state)
        IDLE: begin
          if (local_answer) begin
            state <= ANSWER;
            core_ack <= 1'b1;
          end else if (accept) begin
            state <= LINK;
          end
        end
        LINK: begin
          if (link_answer) begin
            state <= ANSWER;
            core_ack <= 1'b1;
            abandoned <= 1'b0;
          end else if (link_drop) begin
            state <= IDLE;
            abandoned <= 1'b0;
          end else if (!core_req) begin
            abandoned <= 1'b1;
          end
        end
        default: begin
          if (!core_req) begin
            state <= IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // answer word; RECORDS_SENT is the only core-domain top register
  assign answer_load = local_answer | link_answer;
  assign answer_data = local_answer ? (core_req_write ? '0 : records_sent) : link_result;

  qle_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    core_rdata <= answer_data;
  end

  // core ready after the partitions' clear
  assign ready_load = ~core_ready | ~rst_n;

  qle_clock_gate u_ready_gate (
    .clk         (clk),
    .enable      (ready_load),
    .test_enable (scan_en),
    .gated_clk   (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    if (!rst_n) begin
      ready_count <= '0;
      core_ready <= 1'b0;
    end else begin
      ready_count <= ready_count + 1'b1;
      core_ready <= ready_count == 8'(READY_DELAY - 1);
    end
  end

endmodule
