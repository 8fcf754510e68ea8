// Framer chains (stage C1): every start and outgoing carry of the beat for each possible first position.
// Positions are followed through the one-hot next-start vectors of the I0 stage, two hops deep, so a chain holds
// up to four starts, the most a 16-byte beat can carry. The stage also prepares the completion of a header
// that began in an earlier beat, checks the code of an untyped message and recognizes the SSL and GSSENC
// request and answer beats.
module qle_lane_frame_chain
  import qle_pkg::*;
  import qle_lane_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 stage_clk,
  input  logic                 advance,
  input  logic                 in_valid,
  input  ingress_t             in_beat,
  input  logic [POSITIONS-1:0] header_done,
  input  logic [POSITIONS-1:0] bad,
  input  logic [POSITIONS-1:0] link,
  input  logic [POSITIONS-1:0] next [POSITIONS],
  output logic                 beat_valid,
  output ingress_t             beat,
  output chain_t               chain [POSITIONS],
  output header_t              header [2:4],
  output logic                 untyped_fault,
  output logic                 untyped_cancel,
  output logic                 short_fault,
  output frame_t               short_carry,
  output code_check_t          code_step [4][3],
  output logic                 ssl_request,
  output logic                 ssl_answer,
  output logic                 split_possible
);

  logic [7:0]           byte_at [POSITIONS + 4];
  logic [4:0]           bytes;
  frame_t               carry_at [POSITIONS];
  logic [POSITIONS-1:0] open_at;

  assign bytes = in_beat.bytes;

  always_comb begin
    for (int m = 0; m < POSITIONS + 4; m++) begin
      if (m >= 1 && m <= BEAT_BYTES) begin
        byte_at[m] = in_beat.data[8*(m-1) +: 8];
      end else begin
        byte_at[m] = 8'h00;
      end
    end
  end

  // Carry out of the beat if position r holds its last start. The remaining
  // length is a carry select: the low five bits take r - bytes, and the upper
  // bits are picked among their value plus -1, 0 and +1, since a plain 30-bit
  // add here set the stage's longest path.
  for (genvar r = 0; r < POSITIONS; r++) begin : g_carry
    logic [29:0] length;
    logic [6:0]  low_sum;
    logic [2:0]  seen;
    logic [29:0] value;
    logic [24:0] high;
    logic [24:0] high_up;
    logic [24:0] high_down;
    logic [29:0] remaining;

    assign length = {byte_at[r+1][5:0], byte_at[r+2], byte_at[r+3], byte_at[r+4]};
    assign low_sum = {2'b00, length[4:0]} + 7'(r) - {2'b00, bytes};
    assign seen = 3'(6'({1'b0, bytes} + 6'd1 - 6'(r)));
    assign high = length[29:5];
    assign high_up = high + 25'd1;
    assign high_down = high - 25'd1;

    always_comb begin
      if (low_sum[6]) begin
        remaining = {high_down, low_sum[4:0]};
      end else if (low_sum[5]) begin
        remaining = {high_up, low_sum[4:0]};
      end else begin
        remaining = {high, low_sum[4:0]};
      end
    end

    always_comb begin
      value = '0;
      if (seen >= 3'd2) begin
        value[HEADER_LENGTH3_LSB +: 6] = byte_at[r+1][5:0];
      end
      if (seen >= 3'd3) begin
        value[HEADER_LENGTH2_LSB +: 8] = byte_at[r+2];
      end
      if (seen >= 3'd4) begin
        value[HEADER_LENGTH1_LSB +: 8] = byte_at[r+3];
      end

      open_at[r] = ~header_done[r] | (high != '0) | (low_sum != '0);
      if (header_done[r]) begin
        carry_at[r].state = FRAME_BODY;
        carry_at[r].value = remaining;
      end else begin
        carry_at[r].state = seen;
        carry_at[r].value = value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (advance) begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    beat <= in_beat;
  end

  // Chains, one per first position
  logic [POSITIONS-1:0] reach [POSITIONS][CHAIN_STARTS];

  always_comb begin
    for (int i = 0; i < POSITIONS; i++) begin
      reach[i][0] = POSITIONS'(1) << i;
      for (int j = 1; j < CHAIN_STARTS; j++) begin
        reach[i][j] = '0;
        for (int q = 0; q < POSITIONS; q++) begin
          if (reach[i][j-1][q]) begin
            reach[i][j] = reach[i][j] | next[q];
          end
        end
      end
    end
  end

  for (genvar i = 0; i < POSITIONS; i++) begin : g_chain
    localparam int LAST_START = (BEAT_BYTES - i) / 5;

    logic [POSITIONS-1:0] reached;
    logic [POSITIONS-1:0] last;
    frame_t               carry;

    always_comb begin
      reached = reach[i][0] | reach[i][1] | reach[i][2] | reach[i][3];
      last = reached & ~link;

      carry = '0;
      for (int r = 0; r < POSITIONS; r++) begin
        if (last[r]) begin
          carry = carry | carry_at[r];
        end
      end
    end

    // Starts. Only bits that can change get a register: a later start lies at or
    // after byte i+5j-1, so the leading ones of that offset are fixed.
    for (genvar j = 0; j < CHAIN_STARTS; j++) begin : g_start
      if (j <= LAST_START) begin : g_possible
        localparam int EARLIEST = i + 5 * j - 1;
        localparam int VARYING = fixed_ones(EARLIEST);

        logic [3:0] offset;

        always_comb begin
          offset = '0;
          for (int r = 1; r < POSITIONS; r++) begin
            if (reach[i][j][r]) begin
              offset = offset | 4'(r - 1);
            end
          end
        end

        // A start on the last byte has no length byte to refuse.
        if (j > 0 || EARLIEST + 1 < BEAT_BYTES) begin : g_valid
          logic valid_reg;

          always_ff @(posedge stage_clk) begin
            valid_reg <= |(reach[i][j] & ~bad);
          end

          assign chain[i].valid[j] = valid_reg;
        end else begin : g_last_byte
          assign chain[i].valid[j] = 1'b1;
        end

        if (i + 5 * j + 4 <= BEAT_BYTES) begin : g_whole
          logic header_done_reg;

          always_ff @(posedge stage_clk) begin
            header_done_reg <= |(reach[i][j] & header_done);
          end

          assign chain[i].header_done[j] = header_done_reg;
        end else begin : g_never_whole
          assign chain[i].header_done[j] = 1'b0;
        end

        if (j == 0) begin : g_first
          assign chain[i].offset[j] = (i == 0) ? 4'd0 : 4'(i - 1);
        end else if (VARYING == 0) begin : g_fixed
          assign chain[i].offset[j] = 4'd15;
        end else begin : g_later
          logic [VARYING-1:0] offset_reg;

          always_ff @(posedge stage_clk) begin
            offset_reg <= offset[VARYING-1:0];
          end

          if (VARYING == 4) begin : g_all
            assign chain[i].offset[j] = offset_reg;
          end else begin : g_low
            assign chain[i].offset[j] = {{(4 - VARYING){1'b1}}, offset_reg};
          end
        end
      end else begin : g_impossible
        assign chain[i].valid[j] = 1'b0;
        assign chain[i].header_done[j] = 1'b0;
        assign chain[i].offset[j] = 4'd15;
      end
    end

    // A chain of one start has its error in that start.
    if (LAST_START == 0) begin : g_single
      assign chain[i].error = ~chain[i].valid[0];
    end else begin : g_error
      logic error_reg;

      always_ff @(posedge stage_clk) begin
        error_reg <= |(reached & bad);
      end

      assign chain[i].error = error_reg;
    end

    // last message runs on past the beat
    logic body_out_reg;

    always_ff @(posedge stage_clk) begin
      body_out_reg <= |(last & open_at);
    end

    assign chain[i].body_out = body_out_reg;

    // Outgoing carry. From the last positions only a header that is still
    // open can leave the beat, with the length bytes that fit after it.
    if (i + 4 <= BEAT_BYTES) begin : g_carry_any
      frame_t carry_reg;

      always_ff @(posedge stage_clk) begin
        carry_reg <= carry;
      end

      assign chain[i].carry = carry_reg;
    end else begin : g_carry_header
      localparam int SEEN = POSITIONS - i;

      logic [FRAME_STATE_BITS-1:0] state_reg;
      logic [29:0]                 value;

      always_ff @(posedge stage_clk) begin
        state_reg <= carry.state;
      end

      if (SEEN >= 2) begin : g_length3
        logic [5:0] length3_reg;

        always_ff @(posedge stage_clk) begin
          length3_reg <= carry.value[HEADER_LENGTH3_LSB +: 6];
        end

        assign value[HEADER_LENGTH3_LSB +: 6] = length3_reg;
      end else begin : g_no_length3
        assign value[HEADER_LENGTH3_LSB +: 6] = '0;
      end

      if (SEEN >= 3) begin : g_length2
        logic [7:0] length2_reg;

        always_ff @(posedge stage_clk) begin
          length2_reg <= carry.value[HEADER_LENGTH2_LSB +: 8];
        end

        assign value[HEADER_LENGTH2_LSB +: 8] = length2_reg;
      end else begin : g_no_length2
        assign value[HEADER_LENGTH2_LSB +: 8] = '0;
      end

      if (SEEN >= 4) begin : g_length1
        logic [7:0] length1_reg;

        always_ff @(posedge stage_clk) begin
          length1_reg <= carry.value[HEADER_LENGTH1_LSB +: 8];
        end

        assign value[HEADER_LENGTH1_LSB +: 8] = length1_reg;
      end else begin : g_no_length1
        assign value[HEADER_LENGTH1_LSB +: 8] = '0;
      end

      assign value[29:22] = '0;
      assign chain[i].carry = '{state: state_reg, value: value};
    end
  end

  // Header completion for k = 2 to 4 header bytes seen in earlier beats
  for (genvar k = 2; k <= 4; k++) begin : g_header
    localparam int MISSING = 5 - k;
    localparam int WIDTH = 8 * MISSING;
    localparam int NEAREST = 6 - k;

    logic [WIDTH-1:0]     low_length;
    logic [5:0]           start;
    logic                 complete;
    logic                 too_short;
    logic                 link_here;
    logic [WIDTH:0]       distance;
    logic [POSITIONS-1:NEAREST] target;

    always_comb begin
      for (int m = 0; m < MISSING; m++) begin
        low_length[WIDTH-1-8*m -: 8] = byte_at[m+1];
      end
    end

    code_check_t          code;

    assign complete = {1'b0, bytes} >= 6'(MISSING);
    assign too_short = complete & (low_length < WIDTH'(4));
    assign code = check_code(0, CLASS_NONE, byte_at[MISSING+1], byte_at[MISSING+2], byte_at[MISSING+3],
                             byte_at[MISSING+4], present(MISSING));
    assign start = 6'(low_length) + 6'd1 - 6'(k);
    assign link_here = complete & ~too_short & (low_length[WIDTH-1:5] == '0)
                       & (start < {1'b0, bytes});
    assign distance = {1'b0, low_length} + (WIDTH+1)'(1) - (WIDTH+1)'(k) - (WIDTH+1)'(bytes);

    always_comb begin
      for (int r = NEAREST; r < POSITIONS; r++) begin
        target[r] = link_here & (start == 6'(r - 1));
      end
    end

    logic                 complete_reg;
    logic                 too_short_reg;
    logic                 too_short_untyped_reg;
    code_check_t          code_reg;
    logic                 link_reg;
    logic [POSITIONS-1:NEAREST] target_reg;
    logic                 negative_reg;
    logic [WIDTH-1:0]     low_reg;

    always_ff @(posedge stage_clk) begin
      complete_reg <= complete;
      too_short_reg <= too_short;
      too_short_untyped_reg <= complete & (low_length < WIDTH'(8));
      code_reg <= code;
      link_reg <= link_here;
      target_reg <= target;
      negative_reg <= distance[WIDTH];
      low_reg <= distance[WIDTH-1:0];
    end

    assign header[k].complete = complete_reg;
    assign header[k].too_short = too_short_reg;
    assign header[k].too_short_untyped = too_short_untyped_reg;
    assign header[k].code = code_reg;
    assign header[k].link = link_reg;
    assign header[k].target = {target_reg, NEAREST'(0)};
    assign header[k].negative = negative_reg;
    assign header[k].low = 24'(low_reg);
  end

  // Untyped message at byte 0: its code must lie in the beat, so its length is at least 8
  logic startup;
  logic cancel;
  logic too_short;

  assign too_short = (in_beat.data[23:0] == 24'd0) & (in_beat.data[31:24] < 8'd8);
  assign startup = in_beat.data[47:32] == 16'h03_00;
  assign cancel = in_beat.data[63:32] == 32'h2E_16_D2_04;

  always_ff @(posedge stage_clk) begin
    untyped_fault <= (bytes < 5'd8) | too_short | ~(startup | cancel);
    untyped_cancel <= cancel;
  end

  // Code check of an untyped message whose code began in an earlier beat, for
  // each count of code bytes seen and class so far
  for (genvar seen = 0; seen < 4; seen++) begin : g_code_seen
    for (genvar kind = 0; kind < 3; kind++) begin : g_code_kind
      if ((seen == 0) == (kind == CLASS_NONE)) begin : g_reachable
        always_ff @(posedge stage_clk) begin
          code_step[seen][kind] <= check_code(seen, 2'(kind), byte_at[1], byte_at[2], byte_at[3], byte_at[4],
                                              present(0));
        end
      end else begin : g_unreachable
        assign code_step[seen][kind] = '{fault: 1'b1, default: '0};
      end
    end
  end

  // Untyped message at byte 0 of a beat of fewer than 8 bytes: its length or
  // code goes on in the next beat. The message is then limited to 2^24 bytes.
  frame_t      short_next;
  logic        short_bad;

  // The code cannot complete in a beat of fewer than 8 bytes.
  /* verilator lint_off UNUSEDSIGNAL */
  code_check_t short_code;
  /* verilator lint_on UNUSEDSIGNAL */

  assign short_code = check_code(0, CLASS_NONE, byte_at[5], byte_at[6], byte_at[7], byte_at[8], present(4));

  always_comb begin
    short_next = '0;
    short_bad = in_beat.data[7:6] != 2'b00;
    if (bytes < 5'd4) begin
      short_next.state = 3'(bytes) + 3'd1;
      short_next.value[HEADER_UNTYPED] = 1'b1;
      short_next.value[HEADER_LENGTH3_LSB +: 6] = in_beat.data[5:0];
      if (bytes >= 5'd2) begin
        short_next.value[HEADER_LENGTH2_LSB +: 8] = in_beat.data[15:8];
      end
      if (bytes >= 5'd3) begin
        short_next.value[HEADER_LENGTH1_LSB +: 8] = in_beat.data[23:16];
      end
    end else begin
      short_bad = (in_beat.data[7:0] != 8'h00) | ((in_beat.data[23:8] == 16'h0000) & (in_beat.data[31:24] < 8'd8))
                  | short_code.fault;
      short_next.state = FRAME_UNTYPED_CODE;
      short_next.value[CODE_SEEN_LSB +: 2] = short_code.seen;
      short_next.value[CODE_CLASS_LSB +: 2] = short_code.kind;
      short_next.value[CODE_REMAINING_BITS-1:0] = CODE_REMAINING_BITS'({in_beat.data[15:8], in_beat.data[23:16],
                                                                       in_beat.data[31:24]})
                                                  - CODE_REMAINING_BITS'(bytes);
    end
  end

  always_ff @(posedge stage_clk) begin
    short_fault <= short_bad;
    short_carry <= short_next;
  end

  // SSLRequest or GSSENCRequest alone in its beat, and the one-byte answer 'N'
  logic request;
  logic answer;

  assign request = (bytes == 5'd8)
                   & (in_beat.data[55:0] == 56'h16_D2_04_08_00_00_00)
                   & ((in_beat.data[63:56] == 8'h2F) | (in_beat.data[63:56] == 8'h30));
  assign answer = (bytes == 5'd1) & (in_beat.data[7:0] == 8'h4E);

  always_ff @(posedge stage_clk) begin
    ssl_request <= request;
    ssl_answer <= answer;
  end

  // A beat that may need a second pass
  if (SLOTS < CHAIN_STARTS) begin : g_split
    logic possible;

    always_comb begin
      possible = 1'b0;
      for (int i = 0; i < POSITIONS; i++) begin
        possible = possible | (|(reach[i][SLOTS] & ~bad));
      end
    end

    always_ff @(posedge stage_clk) begin
      split_possible <= possible;
    end
  end else begin : g_no_split
    assign split_possible = 1'b0;
  end

  // Check of the code bytes of an untyped message: a StartupMessage starts
  // 00 03 and a CancelRequest is 04 D2 16 2E; SSLRequest and GSSENCRequest
  // reach here only when split over beats, which is a fault.
  function automatic code_check_t check_code(int seen, logic [1:0] kind, logic [7:0] byte0, logic [7:0] byte1,
                                             logic [7:0] byte2, logic [7:0] byte3, logic [3:0] available);
    code_check_t result;
    logic [7:0]  code_byte [4];
    int          index;
    code_byte = '{byte0, byte1, byte2, byte3};
    result = '{fault: 1'b0, complete: 1'b0, seen: 2'(seen), kind: kind};
    index = 0;
    for (int position = seen; position < 4; position++) begin
      if (available[index] && !result.fault) begin
        case (position)
          0: begin
            if (code_byte[index] == 8'h00) begin
              result.kind = CLASS_STARTUP;
            end else if (code_byte[index] == 8'h04) begin
              result.kind = CLASS_CANCEL;
            end else begin
              result.fault = 1'b1;
            end
          end
          1: result.fault = code_byte[index] != ((result.kind == CLASS_STARTUP) ? 8'h03 : 8'hD2);
          2: result.fault = (result.kind == CLASS_CANCEL) && (code_byte[index] != 8'h16);
          default: result.fault = (result.kind == CLASS_CANCEL) && (code_byte[index] != 8'h2E);
        endcase
        result.seen = 2'(position + 1);
        result.complete = position == 3;
        index++;
      end
    end
    return result;
  endfunction

  // Which of the four bytes from offset lie in the beat
  function automatic logic [3:0] present(int offset);
    logic [3:0] result;
    for (int index = 0; index < 4; index++) begin
      result[index] = bytes > 5'(offset + index);
    end
    return result;
  endfunction

  // Low bits of a 4-bit offset that can change between first and 15
  function automatic int fixed_ones(int first);
    int bits;
    bits = 4;
    while (bits > 0 && first[bits-1]) begin
      bits--;
    end
    return bits;
  endfunction

endmodule
