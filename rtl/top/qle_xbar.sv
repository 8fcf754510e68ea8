// Crossbar from the lanes' completion slots to the statistics banks.
// Each slot lands in a two-entry buffer in the top, and each bank's
// round-robin arbiter picks among the landing heads for its bank into a
// two-entry bank buffer that drives bank_req_*.
// A slot's ack flop is set whenever a landing entry will be free after this
// edge, whatever bank the lane's next word is for, so a slot whose head is
// granted in every cycle moves one completion on every edge.
// A word moves only on an edge where its val and ack are both 1 and leaves
// the landing buffer only on its own grant, so it is counted exactly once.
module qle_xbar
  import qle_pkg::*;
#(
  parameter int SLOT_COUNT = LANES * SLOTS
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [SLOT_COUNT-1:0]          cmp_req_val,
  output logic [SLOT_COUNT-1:0]          cmp_req_ack,
  input  logic [SLOT_COUNT*CMP_BITS-1:0] cmp_req_data,
  output logic [BANKS-1:0]               bank_req_val,
  input  logic [BANKS-1:0]               bank_req_ack,
  output logic [BANKS*CMP_BITS-1:0]      bank_req_data
);

  localparam int BANK_BITS = $clog2(BANKS);

  logic [SLOT_COUNT-1:0]          head_valid;
  logic [SLOT_COUNT*CMP_BITS-1:0] head_data;
  logic [SLOT_COUNT-1:0]          pop;
  logic [BANKS-1:0]               request [SLOT_COUNT];
  logic [SLOT_COUNT-1:0]          bank_request [BANKS];
  logic [SLOT_COUNT-1:0]          bank_grant [BANKS];

  // landing buffers, one per slot
  for (genvar slot = 0; slot < SLOT_COUNT; slot++) begin : g_slot
    logic [CMP_BITS-1:0] head;
    logic                room;

    qle_two_entry_buffer #(
      .WIDTH (CMP_BITS)
    ) u_landing (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (cmp_req_val[slot] & cmp_req_ack[slot]),
      .push_data  (cmp_req_data[slot*CMP_BITS +: CMP_BITS]),
      .pop        (pop[slot]),
      .head_valid (head_valid[slot]),
      .head_data  (head),
      .room_next  (room)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cmp_req_ack[slot] <= 1'b0;
      end else begin
        cmp_req_ack[slot] <= room;
      end
    end

    assign head_data[slot*CMP_BITS +: CMP_BITS] = head;

    // bank select from fingerprint bits 2:0
    always_comb begin
      request[slot] = '0;
      request[slot][head[CMP_FP_LSB +: BANK_BITS]] = head_valid[slot];
    end
  end

  // bank arbiters
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar slot = 0; slot < SLOT_COUNT; slot++) begin : g_request
      assign bank_request[bank][slot] = request[slot][bank];
    end

    qle_xbar_bank #(
      .SLOT_COUNT (SLOT_COUNT),
      .WIDTH      (CMP_BITS)
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .request       (bank_request[bank]),
      .slot_data     (head_data),
      .grant         (bank_grant[bank]),
      .bank_req_val  (bank_req_val[bank]),
      .bank_req_ack  (bank_req_ack[bank]),
      .bank_req_data (bank_req_data[bank*CMP_BITS +: CMP_BITS])
    );
  end

  // A slot's head asks exactly one bank, so at most one grant pops it.
  // Landing head, arbiter and pop close a loop within one cycle, so the
  // landing buffers and the arbiters must be placed together in the column.
  always_comb begin
    pop = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      pop = pop | bank_grant[bank];
    end
  end

endmodule
