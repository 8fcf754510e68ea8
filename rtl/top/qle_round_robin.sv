// Round-robin pick of one request, starting after the last grant
module qle_round_robin #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;
  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] after_grant;
  logic             pointer_load;
  logic             pointer_clk;

  assign masked = request & after_last;
  assign candidates = (|masked) ? masked : request;
  assign first = candidates & (-candidates);
  assign grant = enable ? first : '0;
  assign after_grant = ~(grant | (grant - 1'b1));

  // pointer, loaded on every grant
  assign pointer_load = (|grant) | ~rst_n;

  qle_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_load),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else begin
      after_last <= after_grant;
    end
  end

endmodule
