// Round-robin arbiter and output buffer of one statistics bank
module qle_xbar_bank #(
  parameter int SLOT_COUNT = 16,
  parameter int WIDTH = 37
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [SLOT_COUNT-1:0]       request,
  input  logic [SLOT_COUNT*WIDTH-1:0] slot_data,
  output logic [SLOT_COUNT-1:0]       grant,
  output logic                        bank_req_val,
  input  logic                        bank_req_ack,
  output logic [WIDTH-1:0]            bank_req_data
);

  logic [WIDTH-1:0] granted_data;
  logic             output_room;
  logic             output_ready;

  // The arbiter looks only at the buffer's registered ready, never at the
  // bank's ack, so the ack path from the bank ends at this buffer.
  qle_round_robin #(
    .WIDTH (SLOT_COUNT)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (output_ready),
    .request (request),
    .grant   (grant)
  );

  always_comb begin
    granted_data = '0;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      granted_data = granted_data | (slot_data[slot*WIDTH +: WIDTH] & {WIDTH{grant[slot]}});
    end
  end

  qle_two_entry_buffer #(
    .WIDTH (WIDTH)
  ) u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (|grant),
    .push_data  (granted_data),
    .pop        (bank_req_val & bank_req_ack),
    .head_valid (bank_req_val),
    .head_data  (bank_req_data),
    .room_next  (output_room)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_ready <= 1'b0;
    end else begin
      output_ready <= output_room;
    end
  end

endmodule
