// Register link master towards one partition
module qle_reg_link_master #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic                 start_write,
  input  logic [ADDR_BITS-1:0] start_addr,
  input  logic [DATA_BITS-1:0] start_wdata,
  output logic                 done,
  output logic [DATA_BITS-1:0] done_rdata,
  output logic                 reg_req_val,
  input  logic                 reg_req_ack,
  output logic                 reg_req_write,
  output logic [ADDR_BITS-1:0] reg_req_addr,
  output logic [DATA_BITS-1:0] reg_req_wdata,
  input  logic                 reg_rsp_val,
  output logic                 reg_rsp_ack,
  input  logic [DATA_BITS-1:0] reg_rsp_data
);

  logic outstanding;
  logic request_clk;

  // request word
  qle_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    reg_req_write <= start_write;
    reg_req_addr <= start_addr;
    reg_req_wdata <= start_wdata;
  end

  // The response ack stays high outside reset, and a response with no access
  // outstanding is taken and dropped, so a stray word can never block the link.
  assign done = reg_rsp_val & reg_rsp_ack & outstanding;
  assign done_rdata = reg_rsp_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_req_val <= 1'b0;
      reg_rsp_ack <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      reg_req_val <= start | (reg_req_val & ~reg_req_ack);
      reg_rsp_ack <= 1'b1;
      outstanding <= start | (outstanding & ~done);
    end
  end

endmodule
