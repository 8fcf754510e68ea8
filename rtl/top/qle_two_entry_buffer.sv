// Two-entry first-in first-out buffer whose head comes straight from flops
module qle_two_entry_buffer #(
  parameter int WIDTH = 37
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             room_next
);

  logic             second_valid;
  logic [WIDTH-1:0] second_data;
  logic             keep_head;
  logic             shift;
  logic             one_left;
  logic             head_valid_next;
  logic             second_valid_next;
  logic             head_load;
  logic             second_load;
  logic [WIDTH-1:0] head_data_next;
  logic             head_clk;
  logic             second_clk;

  // occupancy after this edge's pop
  assign keep_head = head_valid & ~pop;
  assign shift = pop & second_valid;
  assign one_left = (keep_head & ~second_valid) | shift;

  // Callers push only where they registered room_next in the cycle before,
  // so a push never meets two occupied entries.
  assign head_valid_next = keep_head | shift | push;
  assign second_valid_next = (keep_head & second_valid) | (one_left & push);
  assign room_next = ~second_valid_next;

  assign head_load = shift | (push & ~keep_head);
  assign second_load = push & one_left;
  assign head_data_next = shift ? second_data : push_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
    end
  end

  // entry registers
  qle_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  qle_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_data_next;
  end

  always_ff @(posedge second_clk) begin
    second_data <= push_data;
  end

endmodule
