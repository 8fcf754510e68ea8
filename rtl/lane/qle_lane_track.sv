// Protocol tracker of one beat (T3): walks the messages of the beat in order, carried
// message first, and works out the text fields to hash, the pushes with their fingerprint
// sources, the backend events for the pop stage and the outgoing tracker state.
// Everything that does not depend on the incoming state is formed per message from the
// bundle alone; the incoming state only selects among those results, so the loop through
// the W4 register stays short.
module qle_lane_track
  import qle_pkg::*;
  import qle_lane_pkg::*;
  import qle_lane_track_pkg::*;
  import qle_lane_crc_pkg::*;
(
  input  logic                           valid,
  input  logic                           dir,
  input  logic                           first,
  input  logic [4:0]                     bytes,
  input  logic [127:0]                   data,
  input  logic [4:0]                     pass_end,
  input  logic                           body_in,
  input  logic [4:0]                     body_in_data,
  input  logic                           body_out,
  input  logic                           frame_error,
  input  start_t [SLOTS-1:0]             start,

  // state before the beat
  input  track_t                         track_in,
  input  spare_t                         spare_in,
  input  logic                           lost_in,
  input  logic [RING_POINTER_BITS-1:0]   tail_in,
  input  logic [31:0]                    hash_in,
  input  logic [RING_POINTER_BITS-1:0]   head_seen,
  input  logic [1:0]                     answered_seen,

  // state after the beat
  output track_t                         track_out,
  output spare_t                         spare_out,
  output logic                           lost_out,
  output logic [RING_POINTER_BITS-1:0]   tail_out,

  // texts of the beat, padded to the beat end; the open text is picked in W4 (3: empty)
  output logic [31:0]                    carried_value,
  output logic [3:0]                     carried_pad,
  output logic [31:0]                    first_value,
  output logic [3:0]                     first_pad,
  output logic [31:0]                    second_value,
  output logic [3:0]                     second_pad,
  output logic [1:0]                     open_text,
  output hash_source_t                   hash_source,

  // ring pushes in slot order from the incoming tail
  output logic [PUSHES-1:0]              push_valid,
  output entry_kind_t [PUSHES-1:0]       push_kind,
  output hash_source_t [PUSHES-1:0]      push_source,

  // backend events in message order
  output back_event_t [EVENTS-1:0]       event_kind,

  // counter events, summed a stage later
  output logic [SLOTS:0]                 message_done,
  output logic [PUSHES-1:0]              refuse_valid,
  output logic                           fault
);

  localparam int MESSAGES = SLOTS + 1;
  // The carried message's text and at most two texts of messages that start in
  // the beat have bytes in it: two texts that end take six bytes each, so a third
  // can only begin after the last byte.
  localparam int TEXTS = 3;
  // value of a text with no bytes in the beat
  localparam logic [31:0] NO_TEXT = crc_frame_start(16);

  // per-message view of the beat
  logic [MESSAGES-1:0]        present;
  logic [MESSAGES-1:0]        ends;
  logic [MESSAGES-1:0][4:0]   body_at;
  logic [MESSAGES-1:0][4:0]   end_at;
  logic [MESSAGES-1:0][15:0]  body_mask;
  logic [MESSAGES-1:0][15:0]  nul_mask;
  logic [MESSAGES-1:0][15:0]  before_first;
  logic [MESSAGES-1:0][15:0]  between;
  logic [MESSAGES-1:0]        has_body;
  logic [MESSAGES-1:0]        has_first;
  logic [MESSAGES-1:0]        has_second;
  logic [MESSAGES-1:0][3:0]   first_at;
  logic [MESSAGES-1:0][3:0]   second_at;
  logic [MESSAGES-1:0]        body_starts_nul;
  logic [MESSAGES-1:0]        name_in_pass;
  logic [MESSAGES-1:0]        name_empty;
  logic [MESSAGES-1:0][3:0]   first_pad_at;
  logic [MESSAGES-1:0][3:0]   second_pad_at;
  logic [15:0]                nul;
  logic [4:0]                 beat_end;

  // texts handed to the hasher
  logic [MESSAGES-1:0][15:0]  candidate_mask;
  logic [MESSAGES-1:0][4:0]   candidate_begin;
  logic [MESSAGES-1:0]        candidate_resume;
  logic [MESSAGES-1:0][31:0]  candidate_value;
  logic [TEXTS-1:0][31:0]     text_value;
  logic [SLOTS-1:0]           has_text;
  logic [SLOTS-1:0][1:0]      text_rank;
  logic                       carried_between;

  // start codes
  front_state_t [SLOTS-1:0]   front_start;
  back_event_t  [SLOTS-1:0]   back_start;
  logic [SLOTS-1:0]           front_known;
  logic [SLOTS-1:0]           back_known;
  logic [SLOTS-1:0]           opens_batch;
  logic [SLOTS-1:0]           closes_batch;
  logic [SLOTS-1:0]           needs_closed;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      nul[j] = data[8*j +: 8] == 8'h00;
    end
  end

  assign beat_end = (bytes > 5'd16) ? 5'd16 : bytes;

  // message extents
  always_comb begin
    present[0] = body_in;
    body_at[0] = body_in_data;
    end_at[0] = start[0].valid ? {1'b0, start[0].offset} : pass_end;
    ends[0] = body_in && (start[0].valid || !body_out);
    for (int i = 0; i < SLOTS; i++) begin
      logic next_valid;
      next_valid = (i + 1 < SLOTS) ? start[(i + 1) % SLOTS].valid : 1'b0;
      present[i + 1] = start[i].valid;
      if (!start[i].header_done) begin
        body_at[i + 1] = 5'd16;
      end else if (start[i].code == 8'h00) begin
        body_at[i + 1] = {1'b0, start[i].offset} + 5'd4;
      end else begin
        body_at[i + 1] = {1'b0, start[i].offset} + 5'd5;
      end
      end_at[i + 1] = next_valid ? {1'b0, start[(i + 1) % SLOTS].offset} : pass_end;
      ends[i + 1] = start[i].valid && (next_valid || !body_out);
    end
  end

  // NUL positions inside each message body
  always_comb begin
    for (int m = 0; m < MESSAGES; m++) begin
      logic seen_one;
      logic seen_two;
      has_first[m] = 1'b0;
      has_second[m] = 1'b0;
      first_at[m] = '0;
      second_at[m] = '0;
      seen_one = 1'b0;
      seen_two = 1'b0;
      for (int j = 0; j < 16; j++) begin
        body_mask[m][j] = present[m] && 5'(j) >= body_at[m] && 5'(j) < end_at[m];
        nul_mask[m][j] = body_mask[m][j] && nul[j];
        before_first[m][j] = body_mask[m][j] && !seen_one && !nul[j];
        between[m][j] = body_mask[m][j] && seen_one && !seen_two && !nul[j];
        if (nul_mask[m][j] && seen_one && !seen_two) begin
          has_second[m] = 1'b1;
          second_at[m] = 4'(j);
          seen_two = 1'b1;
        end
        if (nul_mask[m][j] && !seen_one) begin
          has_first[m] = 1'b1;
          first_at[m] = 4'(j);
          seen_one = 1'b1;
        end
      end
      has_body[m] = |body_mask[m];
      body_starts_nul[m] = has_body[m] && nul[body_at[m][3:0]];
      name_in_pass[m] = has_first[m] && (5'(first_at[m]) + 5'd1 < end_at[m]);
      name_empty[m] = has_second[m] && second_at[m] == first_at[m] + 4'd1;
    end
  end

  // Padding of a text that ends at the first or second NUL, formed before the walk
  // settles which one it is
  always_comb begin
    for (int m = 0; m < MESSAGES; m++) begin
      first_pad_at[m] = 4'(beat_end - 5'(first_at[m]));
      second_pad_at[m] = 4'(beat_end - 5'(second_at[m]));
    end
  end

  // message codes
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      front_known[i] = 1'b1;
      opens_batch[i] = 1'b0;
      closes_batch[i] = 1'b0;
      needs_closed[i] = 1'b0;
      case (start[i].code)
        "Q": begin
          front_start[i] = FRONT_QUERY_TEXT;
          needs_closed[i] = 1'b1;
        end
        "P": begin
          front_start[i] = FRONT_PARSE_NAME0;
          opens_batch[i] = 1'b1;
        end
        "B": begin
          front_start[i] = FRONT_BIND_PORTAL;
          opens_batch[i] = 1'b1;
        end
        "E": begin
          front_start[i] = FRONT_EXECUTE;
          opens_batch[i] = 1'b1;
        end
        "S": begin
          front_start[i] = FRONT_SYNC;
          closes_batch[i] = 1'b1;
        end
        "F": begin
          front_start[i] = FRONT_SYNC;
          needs_closed[i] = 1'b1;
        end
        "X": front_start[i] = FRONT_TERMINATE;
        "D", "C", "H", "d", "c", "f", "p": front_start[i] = FRONT_IDLE;
        CODE_STARTUP, CODE_ENCRYPT_REQUEST: front_start[i] = FRONT_IDLE;
        CODE_CANCEL: front_start[i] = FRONT_CANCEL;
        default: begin
          front_start[i] = FRONT_IDLE;
          front_known[i] = 1'b0;
        end
      endcase
      back_known[i] = 1'b1;
      case (start[i].code)
        "C", "I", "s": back_start[i] = BACK_DONE;
        "E": back_start[i] = BACK_ERROR;
        "Z": back_start[i] = BACK_READY;
        "R", "S", "K", "N", "A", "v", "1", "2", "3", "n", "t", "T", "D", "G", "H", "W", "d", "c", "V":
          back_start[i] = BACK_NONE;
        default: begin
          back_start[i] = BACK_NONE;
          back_known[i] = 1'b0;
        end
      endcase
    end
  end

  // texts: 0 for the carried message, 1 and 2 for the first two that start here
  always_comb begin
    int rank;
    rank = 0;
    for (int i = 0; i < SLOTS; i++) begin
      has_text[i] = front_start[i] == FRONT_QUERY_TEXT
                    || front_start[i] == FRONT_PARSE_NAME0 && body_starts_nul[i + 1]
                    || front_start[i] == FRONT_BIND_PORTAL && name_in_pass[i + 1] && !name_empty[i + 1];
      text_rank[i] = (rank < 2) ? 2'(rank + 1) : 2'd3;
      if (present[i + 1] && has_text[i]) begin
        rank = rank + 1;
      end
    end
  end

  assign carried_between = track_in.front == FRONT_PARSE_NAME0 || track_in.front == FRONT_BIND_PORTAL;

  // Each message that starts here is hashed as if its text were ranked, and the ranks
  // then pick two of the values, so the late rank select sits behind the XOR trees.
  always_comb begin
    candidate_mask[0] = carried_between ? between[0] : before_first[0];
    candidate_begin[0] = carried_between ? 5'(first_at[0]) + 5'd1 : body_at[0];
    candidate_resume[0] = !carried_between && body_at[0] == 5'd0 && track_in.front != FRONT_BIND_NAME0;
    for (int i = 0; i < SLOTS; i++) begin
      candidate_resume[i + 1] = 1'b0;
      if (front_start[i] == FRONT_QUERY_TEXT) begin
        candidate_mask[i + 1] = before_first[i + 1];
        candidate_begin[i + 1] = body_at[i + 1];
      end else begin
        candidate_mask[i + 1] = between[i + 1];
        candidate_begin[i + 1] = 5'(first_at[i + 1]) + 5'd1;
      end
    end
  end

  qle_lane_hash #(
    .TEXTS (MESSAGES)
  ) u_hash (
    .data        (data),
    .beat_end    (beat_end),
    .state_in    (hash_in),
    .mask        (candidate_mask),
    .begin_at    (candidate_begin),
    .resume      (candidate_resume),
    .value       (candidate_value)
  );

  always_comb begin
    text_value[0] = candidate_value[0];
    for (int t = 1; t < TEXTS; t++) begin
      text_value[t] = NO_TEXT;
      for (int i = 0; i < SLOTS; i++) begin
        if (present[i + 1] && has_text[i] && text_rank[i] == 2'(t)) begin
          text_value[t] = candidate_value[i + 1];
        end
      end
    end
  end

  assign carried_value = text_value[0];
  assign first_value = text_value[1];
  assign second_value = text_value[2];

  // walk the messages in order
  always_comb begin
    front_state_t front;
    back_event_t  back;
    logic         bind_named;
    logic         unnamed_valid;
    logic         batch_open;
    logic [1:0]   refused;
    logic         execute_refused;
    logic         stopped;
    logic         counted_fault;
    logic [RING_POINTER_BITS-1:0] tail;
    logic [RING_POINTER_BITS-1:0] head;
    logic [1:0]   answered;
    hash_source_t source;
    int           pushes;
    int           events;
    logic         text_here;
    logic         text_ends;
    logic [3:0]   text_end_at;
    logic [3:0]   text_pad;
    logic [1:0]   text_index;
    entry_kind_t  kind;
    logic         blocked;
    logic         full;
    logic         room_closed;
    logic         refusing;
    logic [3:0]   occupancy;
    logic [2:0]   accepted;

    front = track_in.front;
    back = track_in.back;
    bind_named = track_in.bind_named;
    unnamed_valid = track_in.unnamed_valid;
    batch_open = track_in.batch_open;
    refused = spare_in.refused;
    execute_refused = spare_in.execute_refused;
    tail = tail_in;
    head = head_seen;
    answered = answered_seen;
    stopped = lost_in;
    counted_fault = 1'b0;
    source = SOURCE_IN;
    pushes = 0;
    events = 0;

    carried_pad = '0;
    first_pad = '0;
    second_pad = '0;
    open_text = 2'd0;
    push_valid = '0;
    push_kind = '{default: KIND_NONE};
    push_source = '{default: SOURCE_RESERVED};
    event_kind = '{default: BACK_NONE};
    refuse_valid = '0;
    message_done = '0;

    // a first beat opens a new connection
    if (valid && first) begin
      front = FRONT_IDLE;
      back = BACK_NONE;
      bind_named = 1'b0;
      unnamed_valid = 1'b0;
      batch_open = 1'b0;
      refused = '0;
      execute_refused = 1'b0;
      tail = '0;
      head = '0;
      answered = '0;
      stopped = 1'b0;
      if (dir) begin
        stopped = 1'b1;
        counted_fault = 1'b1;
      end
    end

    if (!valid) begin
      stopped = 1'b1;
      counted_fault = 1'b0;
    end

    // Once one push of the beat is refused, every later one is too, so a push only
    // checks the state before the beat and the number of pushes ahead of it.
    room_closed = execute_refused || refused != answered;
    refusing = 1'b0;
    occupancy = tail - head;
    accepted = '0;

    for (int m = 0; m < MESSAGES; m++) begin
      kind = KIND_NONE;
      blocked = 1'b0;
      full = 1'b0;
      text_here = 1'b0;
      text_ends = 1'b0;
      text_end_at = '0;
      text_pad = '0;
      text_index = (m == 0) ? 2'd0 : text_rank[(m + SLOTS - 1) % SLOTS];

      // state at the first byte of this message in the pass
      if (m > 0 && present[m] && !stopped) begin
        if (dir) begin
          back = back_start[m - 1];
          if (!back_known[m - 1]) begin
            stopped = 1'b1;
            counted_fault = 1'b1;
          end
        end else begin
          front = front_start[m - 1];
          if (!front_known[m - 1] || (needs_closed[m - 1] && batch_open)) begin
            stopped = 1'b1;
            counted_fault = 1'b1;
          end
          if (opens_batch[m - 1]) begin
            batch_open = 1'b1;
          end
          if (closes_batch[m - 1]) begin
            batch_open = 1'b0;
          end
        end
      end

      // fields inside the body
      if (present[m] && !stopped && !dir) begin
        case (front)
          FRONT_QUERY_TEXT: begin
            if (m > 0) begin
              unnamed_valid = 1'b0;
            end
            text_here = 1'b1;
            text_ends = has_first[m];
            text_end_at = first_at[m];
            text_pad = first_pad_at[m];
            if (has_first[m]) begin
              front = FRONT_QUERY_REST;
            end
          end
          FRONT_PARSE_NAME0: begin
            if (has_body[m]) begin
              if (body_starts_nul[m]) begin
                unnamed_valid = 1'b1;
                text_here = 1'b1;
                text_ends = has_second[m];
                text_end_at = second_at[m];
                text_pad = second_pad_at[m];
                front = has_second[m] ? FRONT_PARSE_REST : FRONT_PARSE_TEXT;
              end else begin
                front = has_first[m] ? FRONT_PARSE_REST : FRONT_PARSE_NAME;
              end
            end
          end
          FRONT_PARSE_NAME: begin
            if (has_first[m]) begin
              front = FRONT_PARSE_REST;
            end
          end
          FRONT_PARSE_TEXT: begin
            text_here = 1'b1;
            text_ends = has_first[m];
            text_end_at = first_at[m];
            text_pad = first_pad_at[m];
            if (has_first[m]) begin
              front = FRONT_PARSE_REST;
            end
          end
          FRONT_BIND_PORTAL: begin
            if (has_first[m]) begin
              if (!name_in_pass[m]) begin
                front = FRONT_BIND_NAME0;
              end else if (name_empty[m]) begin
                bind_named = 1'b0;
                front = FRONT_BIND_REST;
              end else begin
                bind_named = 1'b1;
                unnamed_valid = 1'b0;
                text_here = 1'b1;
                text_ends = has_second[m];
                text_end_at = second_at[m];
                text_pad = second_pad_at[m];
                front = has_second[m] ? FRONT_BIND_REST : FRONT_BIND_NAME;
              end
            end
          end
          FRONT_BIND_NAME0: begin
            if (has_body[m]) begin
              if (body_starts_nul[m]) begin
                bind_named = 1'b0;
                front = FRONT_BIND_REST;
              end else begin
                bind_named = 1'b1;
                unnamed_valid = 1'b0;
                text_here = 1'b1;
                text_ends = has_first[m];
                text_end_at = first_at[m];
                text_pad = first_pad_at[m];
                front = has_first[m] ? FRONT_BIND_REST : FRONT_BIND_NAME;
              end
            end
          end
          FRONT_BIND_NAME: begin
            text_here = 1'b1;
            text_ends = has_first[m];
            text_end_at = first_at[m];
            text_pad = first_pad_at[m];
            if (has_first[m]) begin
              front = FRONT_BIND_REST;
            end
          end
          default: begin
          end
        endcase
      end

      // the text becomes the hash
      if (text_here) begin
        if (!text_ends) begin
          open_text = text_index;
          source = SOURCE_OPEN;
        end else if (m == 0 && text_end_at == '0) begin
          // The carried text ended with the last byte of the beat before, so the
          // incoming hash is already complete.
          source = SOURCE_IN;
        end else if (text_index == 2'd0) begin
          carried_pad = text_pad;
          source = SOURCE_CARRIED;
        end else if (text_index == 2'd1) begin
          first_pad = text_pad;
          source = SOURCE_FIRST;
        end else begin
          second_pad = text_pad;
          source = SOURCE_SECOND;
        end
      end

      // effect at the last byte
      if (ends[m] && !stopped) begin
        message_done[m] = 1'b1;
        if (dir) begin
          if (back != BACK_NONE && events < EVENTS) begin
            event_kind[events] = back;
            events = events + 1;
          end
          back = BACK_NONE;
        end else begin
          case (front)
            FRONT_QUERY_TEXT, FRONT_QUERY_REST: kind = KIND_QUERY;
            FRONT_EXECUTE: kind = KIND_EXECUTE;
            FRONT_SYNC: kind = KIND_SYNC;
            FRONT_TERMINATE, FRONT_CANCEL: stopped = 1'b1;
            default: begin
            end
          endcase
          front = FRONT_IDLE;
        end

        // push or refuse
        if (kind != KIND_NONE && pushes < PUSHES) begin
          blocked = room_closed || refusing;
          full = 5'(occupancy) + 5'(pushes) >= 5'd8;
          if (!blocked && !full) begin
            push_valid[pushes] = 1'b1;
            push_kind[pushes] = kind;
            if (kind == KIND_EXECUTE && !bind_named && !unnamed_valid) begin
              push_source[pushes] = SOURCE_RESERVED;
            end else begin
              push_source[pushes] = source;
            end
            accepted = accepted + 3'd1;
          end else begin
            refusing = 1'b1;
            refuse_valid[pushes] = 1'b1;
            if (kind == KIND_EXECUTE) begin
              execute_refused = 1'b1;
            end else if (refused - answered == 2'd3) begin
              stopped = 1'b1;
              counted_fault = 1'b1;
            end else begin
              refused = refused + 2'd1;
              execute_refused = 1'b0;
            end
          end
          pushes = pushes + 1;
        end
      end
    end

    // a framing fault ends the connection after the listed messages
    if (valid && frame_error && !stopped) begin
      stopped = 1'b1;
      counted_fault = 1'b1;
    end

    track_out.front = front;
    track_out.back = back;
    track_out.bind_named = bind_named;
    track_out.unnamed_valid = unnamed_valid;
    track_out.batch_open = batch_open;
    spare_out.free = spare_in.free;
    spare_out.error = spare_in.error;
    spare_out.answered = spare_in.answered;
    spare_out.refused = refused;
    spare_out.execute_refused = execute_refused;
    lost_out = valid ? stopped : lost_in;
    tail_out = tail + 4'(accepted);
    hash_source = source;
    fault = counted_fault;
  end

endmodule
