// Beat bundle (stage C3): message starts with their types, message ends and faults of the pass, and the
// context word, registered for T3. It takes the chain that the carry loop picked and packs its starts into the
// slots, behind an untyped message listed late or after the start that continued from an earlier beat.
module qle_lane_frame_bundle
  import qle_pkg::*;
  import qle_lane_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  framed_t              framed,
  input  logic                 history_valid,
  input  logic [CONN_BITS-1:0] history_conn,
  input  context_t             history_word,
  output beat_t                bundle
);

  frame_t             carry;
  start_t [SLOTS-1:0] start;
  logic [3:0]         error_offset;
  logic [4:0]         pass_end;
  logic               body_out;
  context_t           word_out;

  assign carry = framed.beat.dir ? framed.context_word.backend : framed.context_word.frontend;

  // starts of this pass
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      start[s] = '0;
      if (framed.lead && s == 0) begin
        start[s] = '{valid: 1'b1, offset: 4'd0, code: framed.lead_cancel ? CODE_CANCEL : CODE_STARTUP,
                     header_done: 1'b1};
      end else if (framed.has_source) begin
        for (int j = 0; j < CHAIN_STARTS; j++) begin
          if (j == s + 1 && framed.shift || j == s - 1 && framed.lead || j == s && !framed.shift && !framed.lead) begin
            start[s].valid = framed.start_valid[j];
            start[s].offset = framed.start_offset[j];
            start[s].header_done = framed.start_header_done[j];
          end
        end
        if (s == 0 && framed.untyped_start) begin
          start[s].code = framed.untyped_cancel ? CODE_CANCEL : CODE_STARTUP;
        end else if (s == 0 && framed.shift) begin
          start[s].code = typed_code(framed.shift_code);
        end else if (s == 0 || s == 1 && framed.lead) begin
          start[s].code = typed_code(framed.first_code);
        end else begin
          start[s].code = typed_code(framed.beat.data[8*start[s].offset +: 8]);
        end
      end
    end
    if (framed.request_start) begin
      start[0] = '{valid: 1'b1, offset: 4'd0, code: CODE_ENCRYPT_REQUEST, header_done: 1'b1};
    end
  end

  // end of the pass
  always_comb begin
    error_offset = '0;
    if (framed.has_source) begin
      for (int j = CHAIN_STARTS - 1; j >= 0; j--) begin
        if (!framed.start_valid[j]) begin
          error_offset = framed.start_offset[j];
        end
      end
    end

    if (framed.error) begin
      pass_end = {1'b0, error_offset};
    end else if (framed.split) begin
      pass_end = {1'b0, framed.split_offset};
    end else begin
      pass_end = framed.beat.bytes;
    end

    // With no start, the message in hand runs on when a count or a typed
    // header is left; an untyped message still before its code is not listed.
    if (framed.error) begin
      body_out = framed.error_inside;
    end else if (framed.has_source) begin
      body_out = ~framed.split & framed.chain_body_out;
    end else if (carry.state == FRAME_BODY) begin
      body_out = carry.value != '0;
    end else begin
      body_out = (carry.state <= FRAME_HEADER4) & ~carry.value[HEADER_UNTYPED];
    end
  end

  // context word for T3
  always_comb begin
    word_out = framed.context_word;
    if (history_valid & (history_conn == framed.beat.conn) & ~framed.beat.first) begin
      word_out = history_word;
      word_out.frontend = framed.context_word.frontend;
      word_out.backend = framed.context_word.backend;
    end
  end

  // bundle register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bundle.valid <= 1'b0;
    end else begin
      bundle.valid <= framed.valid;
    end
  end

  always_ff @(posedge clk) begin
    bundle.conn <= framed.beat.conn;
    bundle.dir <= framed.beat.dir;
    bundle.first <= framed.beat.first;
    bundle.bytes <= framed.beat.bytes;
    bundle.data <= framed.beat.data;
    bundle.stamp <= framed.beat.stamp;
    bundle.pass_end <= pass_end;
    bundle.body_in <= framed.body_in;
    bundle.body_in_data <= framed.body_in_data;
    bundle.body_out <= body_out;
    bundle.frame_error <= framed.error;
    bundle.start <= start;
    bundle.context_word <= word_out;
  end

  if (SLOTS < CHAIN_STARTS) begin : g_pass
    always_ff @(posedge clk) begin
      bundle.pass_begin <= framed.pass_begin;
    end
  end else begin : g_single_pass
    assign bundle.pass_begin = framed.pass_begin;
  end

endmodule
