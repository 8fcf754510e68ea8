// A bank counts the completions whose fingerprint ends in its own number:
// the input register, a table lookup that finds or allocates the row, then
// the counter pipeline or, when the table is full, the overflow row in flops.
// A register access becomes a token that takes the place of one completion
// in the lookup stage, and a clear (after reset or by register) zeroes the
// counters in 128 cycles while the input stays closed.
module qle_stats_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        req_val,
  output logic        req_ack,
  input  logic [36:0] req_data,
  input  logic        reg_select,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_data,
  output logic        ready
);

  import qle_stats_pkg::*;

  localparam int BINS = qle_pkg::BINS;

  logic        request_valid;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;

  logic        input_valid;
  logic [28:0] input_fingerprint;
  logic [3:0]  input_bin;
  logic        input_error;

  logic        lookup_valid;
  logic        lookup_token;
  logic [4:0]  lookup_row;
  logic [3:0]  lookup_bin;
  logic        lookup_overflow;
  logic        lookup_error;

  logic        response_read;
  logic        response_add;

  logic        clear_active;
  logic        clear_next;
  logic [6:0]  clear_address;
  logic        clear_owed;
  logic        clear_request;
  logic        clear_start;
  logic        clear_finish;
  logic        kill;

  logic        input_load;
  logic        input_hold;
  logic [4:0]  table_row;
  logic        table_overflow;
  logic [28:0] table_fingerprint;
  logic [31:0] table_valid;

  logic        is_counter;
  logic        is_fingerprint;
  logic        is_valid_mask;
  logic        is_overflow;
  logic        is_error;
  logic        is_control;

  logic        update;
  logic        token;
  logic        overflow_update;
  logic        overflow_write;
  logic        error_update;
  logic        error_write;

  logic [31:0] overflow_count [BINS];
  logic [31:0] overflow_selected;
  logic [31:0] overflow_next;
  logic [31:0] error_count;
  logic [31:0] error_next;
  logic [31:0] read_value;
  logic [31:0] counter_value;

  logic request_clk;
  logic input_clk;
  logic lookup_clk;
  logic error_clk;
  logic response_clk;

  // register request
  qle_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (reg_select),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge clk) begin
    request_valid <= !reset && reg_select;
  end

  always_ff @(posedge request_clk) begin
    request_write <= reg_write;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata;
  end

  assign is_counter = !request_addr[9];
  assign is_fingerprint = request_addr[9:5] == FINGERPRINT_BASE[9:5];
  assign is_valid_mask = request_addr == VALID_MASK;
  assign is_overflow = request_addr[9:4] == OVERFLOW_BASE[9:4];
  assign is_error = request_addr == ERROR_COUNT;
  assign is_control = request_addr == CONTROL;

  // Acknowledge is dropped for the cycle in which a register token takes the
  // lookup stage, and a completion already in the input register waits there.
  // It also waits through a clear, because it comes after the clear in order.
  assign input_load = req_val && req_ack;
  assign input_hold = request_valid || clear_start || clear_active;

  always_ff @(posedge clk) begin
    req_ack <= !clear_next && !reg_select && !(request_valid && clear_request);
  end

  // input register
  qle_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_load),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    input_valid <= !reset && (input_load || (input_valid && input_hold));
  end

  // Fingerprint bits 2:0 equal the bank number, so they are not stored.
  always_ff @(posedge input_clk) begin
    input_fingerprint <= req_data[qle_pkg::CMP_FP_LSB+3 +: 29];
    input_bin <= req_data[qle_pkg::CMP_BIN_LSB +: 4];
    input_error <= req_data[qle_pkg::CMP_ERR_BIT];
  end

  // fingerprint table
  qle_stats_table u_table (
    .clk                (clk),
    .scan_en            (scan_en),
    .clear              (clear_active),
    .lookup_valid       (input_valid && !input_hold),
    .lookup_fingerprint (input_fingerprint),
    .lookup_row         (table_row),
    .lookup_overflow    (table_overflow),
    .read_row           (request_addr[4:0]),
    .read_fingerprint   (table_fingerprint),
    .valid_mask         (table_valid)
  );

  // lookup result or register token
  qle_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (input_valid || request_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge clk) begin
    lookup_valid <= !kill && (input_valid || request_valid);
  end

  always_ff @(posedge lookup_clk) begin
    lookup_token <= request_valid;
    lookup_row <= request_valid ? request_addr[8:4] : table_row;
    lookup_bin <= request_valid ? request_addr[3:0] : input_bin;
    lookup_overflow <= !request_valid && table_overflow;
    lookup_error <= input_error;
  end

  assign update = lookup_valid && !lookup_token;
  assign token = lookup_valid && lookup_token;
  assign overflow_update = update && lookup_overflow;
  assign overflow_write = token && is_overflow && request_write;
  assign error_update = update && lookup_error;
  assign error_write = token && is_error && request_write;
  assign clear_request = is_control && request_write && request_wdata[0];
  assign clear_start = token && clear_request;

  // histogram counters
  qle_stats_counters u_counters (
    .clk           (clk),
    .scan_en       (scan_en),
    .clear_active  (clear_active),
    .clear_address (clear_address),
    .access_valid  ((update && !lookup_overflow) || (token && is_counter)),
    .access_write  (!lookup_token || request_write),
    .access_load   (lookup_token),
    .access_row    (lookup_row),
    .access_bin    (lookup_bin),
    .load_value    (request_wdata),
    .counter_value (counter_value)
  );

  // overflow row
  assign overflow_selected = overflow_count[lookup_bin];
  assign overflow_next = clear_active ? 32'd0 : overflow_write ? request_wdata : saturating_increment(overflow_selected);

  for (genvar bin = 0; bin < BINS; bin++) begin : gen_overflow
    logic overflow_clk;
    logic [31:0] count;

    qle_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear_active || ((overflow_update || overflow_write) && lookup_bin == bin)),
      .test_enable (scan_en),
      .gated_clk   (overflow_clk)
    );

    always_ff @(posedge overflow_clk) begin
      count <= overflow_next;
    end

    assign overflow_count[bin] = count;
  end

  // error counter
  assign error_next = clear_active ? 32'd0 : error_write ? request_wdata : saturating_increment(error_count);

  qle_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (clear_active || error_update || error_write),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_count <= error_next;
  end

  // register read of flops
  always_comb begin
    read_value = '0;
    if (!request_write) begin
      if (is_fingerprint && table_valid[request_addr[4:0]]) begin
        read_value = {table_fingerprint, 3'(BANK)};
      end
      if (is_valid_mask) begin
        read_value = table_valid;
      end
      if (is_overflow) begin
        read_value = overflow_selected;
      end
      if (is_error) begin
        read_value = error_count;
      end
    end
  end

  // A token answers two cycles after the lookup stage, when a counter read
  // has its forwarded value. A clear answers when its last word is written.
  always_ff @(posedge clk) begin
    response_read <= token;
    response_add <= !kill && response_read;
    reg_done <= !reset && (response_add || clear_finish);
  end

  qle_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (token || (response_add && is_counter && !request_write)),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    reg_data <= response_add ? counter_value : read_value;
  end

  // clear after reset or by register
  assign clear_finish = clear_active && clear_owed && &clear_address;
  assign clear_next = reset || clear_start || (clear_active && !(&clear_address));
  assign kill = reset || clear_active;

  always_ff @(posedge clk) begin
    clear_active <= clear_next;
    clear_address <= (clear_active && !reset) ? clear_address + 7'd1 : 7'd0;
    clear_owed <= !reset && (clear_start || (clear_owed && clear_active && !(&clear_address)));
  end

  assign ready = !clear_active;

endmodule
