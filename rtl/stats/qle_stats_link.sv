// The register link takes one request at a time: it passes the request to
// the bank named by address bits 12:10, waits for that bank's answer and
// holds it on the response channel until it is taken. Only then does it
// acknowledge the next request, so responses keep request order. No request
// is acknowledged while any bank is in reset or clearing after it.
module qle_stats_link (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         reg_req_val,
  output logic         reg_req_ack,
  input  logic         reg_req_write,
  input  logic [12:0]  reg_req_addr,
  input  logic [31:0]  reg_req_wdata,
  output logic         reg_rsp_val,
  input  logic         reg_rsp_ack,
  output logic [31:0]  reg_rsp_data,
  input  logic [7:0]   bank_ready,
  output logic [7:0]   bank_select,
  output logic         bank_write,
  output logic [9:0]   bank_addr,
  output logic [31:0]  bank_wdata,
  input  logic [7:0]   bank_done,
  input  logic [255:0] bank_data
);

  localparam int BANKS = qle_pkg::BANKS;

  logic        accept;
  logic        dispatch;
  logic        busy;
  logic        busy_next;
  logic        response_load;
  logic [2:0]  request_bank;
  logic [31:0] response_data;

  logic request_clk;
  logic response_clk;

  // request
  assign accept = reg_req_val && reg_req_ack;

  qle_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    bank_write <= reg_req_write;
    request_bank <= reg_req_addr[12:10];
    bank_addr <= reg_req_addr[9:0];
    bank_wdata <= reg_req_wdata;
  end

  // dispatch to one bank
  always_ff @(posedge clk) begin
    dispatch <= !reset && accept;
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_select[bank] <= !reset && dispatch && request_bank == 3'(bank);
    end
  end

  // one request outstanding
  assign response_load = |bank_done;
  assign busy_next = (busy && !(reg_rsp_val && reg_rsp_ack)) || accept;

  always_ff @(posedge clk) begin
    busy <= !reset && busy_next;
    reg_req_ack <= !reset && !busy_next && &bank_ready;
  end

  // response
  assign response_data = bank_data[32*request_bank +: 32];

  qle_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge clk) begin
    reg_rsp_val <= !reset && (response_load || (reg_rsp_val && !reg_rsp_ack));
  end

  always_ff @(posedge response_clk) begin
    reg_rsp_data <= response_data;
  end

endmodule
