// Framer carry loop (stage C2): turns the incoming carry of the beat's direction into its first message start and
// selects the chain that C1 prepared for that position, so the loop holds one decode and one select. The carry
// comes from the previous beat's own output when it was the same connection, else from the merged context
// word. Everything that does not feed the next beat's carry is left to the bundle stage C3.
module qle_lane_frame_loop
  import qle_pkg::*;
  import qle_lane_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic                 pass_second,
  input  ingress_t             beat,
  input  chain_t               chain [POSITIONS],
  input  header_t              header [2:4],
  input  logic                 untyped_fault,
  input  logic                 untyped_cancel,
  input  logic                 short_fault,
  input  frame_t               short_carry,
  input  code_check_t          code_step [4][3],
  input  logic                 ssl_request,
  input  logic                 ssl_answer,
  input  context_t             context_word,
  input  logic [3:0]           carry_pick,
  input  logic                 history_valid,
  input  logic [CONN_BITS-1:0] history_conn,
  input  context_t             history_word,
  output logic                 live,
  output framed_t              framed,
  output frame_stage_t         c3_frame
);

  logic [4:0]           bytes;
  logic                 empty;
  logic                 first;
  logic                 resume;
  frame_t               frontend_in;
  frame_t               backend_in;
  frame_t               carry;
  logic                 state_body;
  logic                 state_untyped;
  logic                 state_header1;
  logic [4:2]           state_header;
  logic [4:2]           untyped_header;
  logic                 state_code;
  code_check_t          step;
  logic                 short_untyped;
  logic [4:2]           high_zero;
  logic                 body_hit;
  logic                 lead;
  logic                 lead_cancel;
  logic [POSITIONS-1:0] source;
  logic                 has_source;
  logic                 shift;
  chain_t               picked;
  logic [7:0]           first_code;
  logic                 split_here;
  logic [3:0]           split_offset;
  frame_t               carry_out;
  frame_t               frontend_out;
  frame_t               backend_out;
  logic                 error;
  logic                 error_inside;
  logic                 body_in;
  logic [4:0]           body_in_data;
  context_t             word_out;

  assign bytes = beat.bytes;
  assign empty = bytes == 5'd0;
  assign resume = pass_second & framed.split;
  assign first = beat.first & ~pass_second;
  assign live = in_valid & (~pass_second | framed.split);

  // incoming carry
  //
  // The carry of the beat's direction goes through one level of selects
  // prepared in C1; a first beat finds the initial carries in its word.
  logic [3:0] pick;

  assign pick = pass_second ? {2'b00, beat.dir, ~beat.dir} : carry_pick;

  always_comb begin
    carry = ({FRAME_BITS{pick[0]}} & framed.context_word.frontend)
            | ({FRAME_BITS{pick[1]}} & framed.context_word.backend)
            | ({FRAME_BITS{pick[2]}} & context_word.frontend)
            | ({FRAME_BITS{pick[3]}} & context_word.backend);
    if (pick[0] | pick[1]) begin
      frontend_in = framed.context_word.frontend;
      backend_in = framed.context_word.backend;
    end else begin
      frontend_in = context_word.frontend;
      backend_in = context_word.backend;
    end
  end

  // state of the carry
  assign state_body = carry.state == FRAME_BODY;
  assign state_untyped = carry.state == FRAME_UNTYPED;
  assign state_header1 = carry.state == FRAME_HEADER1;
  assign state_header[2] = carry.state == FRAME_HEADER2;
  assign state_header[3] = carry.state == FRAME_HEADER3;
  assign state_header[4] = carry.state == FRAME_HEADER4;
  assign state_code = carry.state == FRAME_UNTYPED_CODE;
  assign high_zero[2] = carry.value[21:16] == '0;
  assign high_zero[3] = carry.value[21:8] == '0;
  assign high_zero[4] = carry.value[21:0] == '0;
  // Class code 3 is never written; it reads as a fault, so every index is in range.
  code_check_t step_row [4];

  always_comb begin
    for (int class_code = 0; class_code < 3; class_code++) begin
      step_row[class_code] = code_step[carry.value[CODE_SEEN_LSB +: 2]][class_code];
    end
    step_row[3] = '{fault: 1'b1, default: '0};
  end

  assign step = step_row[carry.value[CODE_CLASS_LSB +: 2]];
  assign short_untyped = state_untyped & ~beat.dir & ~empty & (bytes < 5'd8);

  for (genvar k = 2; k <= 4; k++) begin : g_untyped_header
    assign untyped_header[k] = state_header[k] & carry.value[HEADER_UNTYPED];
  end

  // The remaining count of a body and of an untyped message past its length
  // share the low bits, so one compare finds the first start of either.
  assign body_hit = (state_body & (carry.value[29:5] == '0) | state_code & (carry.value[25:5] == '0) & ~step.fault)
                    & (carry.value[4:0] < bytes);

  // An untyped message that began in an earlier beat is listed at byte 0 of
  // the beat that completes its code.
  always_comb begin
    lead = state_code & step.complete & ~step.fault;
    lead_cancel = step.kind == CLASS_CANCEL;
    for (int k = 2; k <= 4; k++) begin
      if (untyped_header[k] & header[k].complete & ~(high_zero[k] & header[k].too_short_untyped)
          & header[k].code.complete & ~header[k].code.fault) begin
        lead = 1'b1;
        lead_cancel = header[k].code.kind == CLASS_CANCEL;
      end
    end
  end

  // first start
  always_comb begin
    source = '0;
    for (int r = 1; r < POSITIONS; r++) begin
      source[r] = body_hit & (carry.value[3:0] == 4'(r - 1));
    end
    source[0] = state_header1 | (state_untyped & ~beat.dir & ~ssl_request & ~untyped_fault & ~short_untyped);
    for (int k = 2; k <= 4; k++) begin
      if (state_header[k] & high_zero[k] & header[k].link
          & ~(untyped_header[k] & (header[k].too_short_untyped | header[k].code.fault))) begin
        source = source | header[k].target;
      end
    end
  end

  assign has_source = |source;
  assign shift = state_header1;

  always_comb begin
    picked = '0;
    first_code = '0;
    for (int i = 0; i < POSITIONS; i++) begin
      if (source[i]) begin
        picked = picked | chain[i];
      end
    end
    for (int r = 1; r < POSITIONS; r++) begin
      if (source[r]) begin
        first_code = first_code | beat.data[8*(r-1) +: 8];
      end
    end
  end

  // second pass of a beat with more starts than slots
  always_comb begin
    split_here = 1'b0;
    split_offset = '0;
    if (SLOTS < CHAIN_STARTS) begin
      if (shift) begin
        split_here = (SLOTS + 1 < CHAIN_STARTS) ? picked.valid[(SLOTS + 1) % CHAIN_STARTS] : 1'b0;
        split_offset = picked.offset[(SLOTS + 1) % CHAIN_STARTS];
      end else if (lead) begin
        split_here = picked.valid[SLOTS - 1];
        split_offset = picked.offset[SLOTS - 1];
      end else begin
        split_here = picked.valid[SLOTS % CHAIN_STARTS];
        split_offset = picked.offset[SLOTS % CHAIN_STARTS];
      end
      split_here = split_here & has_source;
    end
  end

  // outgoing carry of the beat's direction
  //
  // A fault stops the beat at the first byte of the faulty message. When that
  // message began in an earlier beat the fault lies inside it and it runs on.
  always_comb begin
    carry_out = '{state: FRAME_BODY, value: '0};
    error = 1'b0;
    error_inside = 1'b0;

    if (has_source) begin
      carry_out = picked.carry;
      error = picked.error & ~split_here;
      error_inside = state_header1 & ~chain[0].valid[0];
      if (split_here) begin
        carry_out = '{state: FRAME_BODY, value: 30'(split_offset)};
      end
    end else if (state_body) begin
      carry_out.value = carry.value - 30'(bytes);
    end else if (state_code) begin
      error = step.fault;
      carry_out.value = 30'(carry.value[CODE_REMAINING_BITS-1:0] - CODE_REMAINING_BITS'(bytes));
      if (!step.complete) begin
        carry_out.state = FRAME_UNTYPED_CODE;
        carry_out.value[CODE_SEEN_LSB +: 2] = step.seen;
        carry_out.value[CODE_CLASS_LSB +: 2] = step.kind;
      end
    end else if (short_untyped) begin
      carry_out = short_carry;
      error = short_fault;
    end else if (state_untyped) begin
      if (beat.dir) begin
        error = ~empty & ~ssl_answer;
        if (empty) begin
          carry_out.state = FRAME_UNTYPED;
        end
      end else begin
        carry_out.state = FRAME_UNTYPED;
        error = ~empty & ~ssl_request;
      end
    end else begin
      for (int k = 2; k <= 4; k++) begin
        if (state_header[k]) begin
          if (!header[k].complete) begin
            carry_out = carry;
            if (!empty) begin
              carry_out.state = 3'(k) + 3'(bytes);
              if (k == 2) begin
                carry_out.value[HEADER_LENGTH2_LSB +: 8] = beat.data[7:0];
                if (bytes == 5'd2) begin
                  carry_out.value[HEADER_LENGTH1_LSB +: 8] = beat.data[15:8];
                end
              end else begin
                carry_out.value[HEADER_LENGTH1_LSB +: 8] = beat.data[7:0];
              end
            end
          end else if (high_zero[k] & header[k].too_short & ~untyped_header[k]) begin
            error = 1'b1;
            error_inside = 1'b1;
          end else if (untyped_header[k] & (high_zero[k] & header[k].too_short_untyped | header[k].code.fault
                                            | ~header[k].code.complete & (carry.value[21:16] != '0))) begin
            error = 1'b1;
          end else if (untyped_header[k] & ~header[k].code.complete) begin
            carry_out.state = FRAME_UNTYPED_CODE;
            carry_out.value[CODE_SEEN_LSB +: 2] = header[k].code.seen;
            carry_out.value[CODE_CLASS_LSB +: 2] = header[k].code.kind;
            if (k == 2) begin
              carry_out.value[23:0] = header[k].low[23:0];
            end else if (k == 3) begin
              carry_out.value[23:0] = {carry.value[15:8], header[k].low[15:0]};
            end else begin
              carry_out.value[23:0] = {carry.value[15:0], header[k].low[7:0]};
            end
          end else if (k == 2) begin
            carry_out.value = {carry.value[21:16] - 6'(header[k].negative), header[k].low[23:0]};
          end else if (k == 3) begin
            carry_out.value = {carry.value[21:8] - 14'(header[k].negative), header[k].low[15:0]};
          end else begin
            carry_out.value = {carry.value[21:0] - 22'(header[k].negative), header[k].low[7:0]};
          end
        end
      end
    end
  end

  // carries of both directions
  always_comb begin
    frontend_out = frontend_in;
    backend_out = backend_in;
    if (beat.dir) begin
      backend_out = carry_out;
    end else begin
      frontend_out = carry_out;
    end
    if (state_untyped & ~beat.dir & ssl_request) begin
      backend_out = '{state: FRAME_UNTYPED, value: '0};
    end
  end

  // continuing message
  always_comb begin
    body_in = ~resume & ((state_body & (carry.value != '0)) | state_header1 | (|(state_header & ~untyped_header)));
    body_in_data = '0;
    if (state_header1) begin
      body_in_data = (bytes < 5'd4) ? bytes : 5'd4;
    end
    for (int k = 2; k <= 4; k++) begin
      if (state_header[k]) begin
        body_in_data = header[k].complete ? 5'(5 - k) : bytes;
      end
    end
  end

  // context word, cleared by a first beat
  always_comb begin
    if (first) begin
      word_out = '0;
    end else if (history_valid & (history_conn == beat.conn)) begin
      word_out = history_word;
    end else begin
      word_out = context_word;
    end
    word_out.frontend = frontend_out;
    word_out.backend = backend_out;
  end

  // loop register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framed.valid <= 1'b0;
    end else begin
      framed.valid <= live;
    end
  end

  always_ff @(posedge clk) begin
    framed.beat <= '{first: first, dir: beat.dir, conn: beat.conn, bytes: bytes, data: beat.data,
                     stamp: beat.stamp};
    framed.start_valid <= picked.valid;
    framed.start_offset <= picked.offset;
    framed.start_header_done <= picked.header_done;
    framed.chain_body_out <= picked.body_out;
    framed.has_source <= has_source;
    framed.shift <= shift;
    framed.lead <= lead;
    framed.lead_cancel <= lead_cancel;
    framed.untyped_start <= has_source & state_untyped;
    framed.untyped_cancel <= untyped_cancel;
    framed.request_start <= state_untyped & ~beat.dir & ssl_request;
    framed.split_offset <= split_offset;
    framed.error <= error;
    framed.error_inside <= error_inside;
    framed.body_in <= body_in;
    framed.body_in_data <= body_in_data;
    framed.first_code <= first_code;
    framed.shift_code <= beat.data[8*chain[0].offset[1] +: 8];
    framed.context_word <= word_out;
  end

  // pass registers only where a beat can take two passes
  if (SLOTS < CHAIN_STARTS) begin : g_pass
    always_ff @(posedge clk) begin
      framed.split <= split_here;
      framed.pass_begin <= resume ? carry.value[3:0] : 4'd0;
    end
  end else begin : g_single_pass
    assign framed.split = 1'b0;
    assign framed.pass_begin = 4'd0;
  end

  assign c3_frame = '{valid: framed.valid, conn: framed.beat.conn, backend: framed.context_word.backend,
                      frontend: framed.context_word.frontend};

endmodule
