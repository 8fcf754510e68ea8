// Back half of the lane, stages T3 to O7. T3 tracks the protocol and hashes the texts of
// a beat, W4 corrects the hashes and reads or writes the pending ring, R5 pops entries,
// measures their latency and writes the context back, B6 bins the latency and picks the
// completion words, and O7 hands them to the slots and slow-query records to their FIFO.
// Each stage takes the state of its connection from the beats ahead of it where they have
// not yet reached the context store; which of them belong to the same connection is
// worked out a stage ahead.
module qle_lane_back
  import qle_pkg::*;
  import qle_lane_pkg::*;
  import qle_lane_track_pkg::*;
  import qle_lane_crc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // front half
  input  logic                          next_valid,
  input  logic [CONN_BITS-1:0]          next_conn,
  input  beat_t                         beat,
  input  logic                          clear_busy,
  input  logic                          history_valid,
  input  logic [CONN_BITS-1:0]          history_conn,
  input  context_t                      history_word,
  output logic                          ctx_write_valid,
  output logic [CONN_BITS-1:0]          ctx_write_conn,
  output context_t                      ctx_write_word,
  output logic [TS_BITS-1:0]            ts_now,
  output logic                          issue_hold,

  // completion slots
  output logic [SLOTS-1:0]              cmp_req_val,
  input  logic [SLOTS-1:0]              cmp_req_ack,
  output logic [SLOTS*CMP_BITS-1:0]     cmp_req_data,

  // slow-query records
  output logic                          slow_req_val,
  input  logic                          slow_req_ack,
  output logic [REC_BITS-1:0]           slow_req_data,

  // register link
  input  logic                          reg_req_val,
  output logic                          reg_req_ack,
  input  logic                          reg_req_write,
  input  logic [LANE_REG_ADDR_BITS-1:0] reg_req_addr,
  input  logic [REG_DATA_BITS-1:0]      reg_req_wdata,
  output logic                          reg_rsp_val,
  input  logic                          reg_rsp_ack,
  output logic [REG_DATA_BITS-1:0]      reg_rsp_data
);

  localparam int RECORD_BITS = 106;
  localparam int CMP_WRITES = (EVENTS + SLOTS - 1) / SLOTS;

  // Fields owned by R5, seen by T3 as of the cycle before
  typedef struct packed {
    logic [RING_POINTER_BITS-1:0] head;
    logic                         error;
    logic [1:0]                   answered;
  } pop_state_t;

  typedef struct packed {
    logic                         valid;
    logic [CONN_BITS-1:0]         conn;
    logic                         first;
    logic [TS_BITS-1:0]           stamp;
    track_t                       track;
    spare_t                       spare;
    logic                         lost;
    logic [RING_POINTER_BITS-1:0] tail_in;
    logic [RING_POINTER_BITS-1:0] tail;
    pop_state_t                   pop;
    back_event_t [EVENTS-1:0]     event_kind;
  } stage_t;

  // T3 results that W4 needs for the hashes and pushes
  typedef struct packed {
    logic [31:0]                  carried_value;
    logic [3:0]                   carried_pad;
    logic [31:0]                  first_value;
    logic [3:0]                   first_pad;
    logic [31:0]                  second_value;
    logic [3:0]                   second_pad;
    logic [1:0]                   open_text;
    logic [31:0]                  in_value;
    logic [3:0]                   in_pad;
    logic                         in_ahead;
    hash_source_t                 source;
    logic [PUSHES-1:0]            push_valid;
    entry_kind_t [PUSHES-1:0]     push_kind;
    hash_source_t [PUSHES-1:0]    push_source;
  } hash_stage_t;

  typedef struct packed {
    logic                         beat;
    logic [SLOTS:0]               messages;
    logic [PUSHES-1:0]            refused;
    logic                         lost;
  } t3_counts_t;

  // T3 signals
  logic                         t3_live;
  logic                         match_w4;
  logic                         match_r5;
  logic                         match_history;
  track_t                       t3_track_in;
  spare_t                       t3_spare_in;
  logic                         t3_lost_in;
  logic [RING_POINTER_BITS-1:0] t3_tail_in;
  logic [31:0]                  t3_hash_in;
  logic [3:0]                   t3_pad_in;
  pop_state_t                   t3_pop_seen;
  track_t                       t3_track_out;
  spare_t                       t3_spare_out;
  logic                         t3_lost_out;
  logic [RING_POINTER_BITS-1:0] t3_tail_out;
  hash_stage_t                  t3_hash;
  back_event_t [EVENTS-1:0]     t3_events;
  logic [SLOTS:0]               t3_messages;
  logic [PUSHES-1:0]            t3_refused;
  logic                         t3_fault;
  logic                         t3_read;

  // W4 signals
  stage_t                       w4;
  hash_stage_t                  w4_hash;
  logic [31:0]                  w4_open;
  logic [31:0]                  w4_final_raw;
  logic [3:0]                   w4_final_pad;
  t3_counts_t                   w4_counts;
  logic [31:0]                  w4_carried;
  logic [31:0]                  w4_first;
  logic [31:0]                  w4_second;
  logic [31:0]                  w4_in;
  logic [31:0]                  w4_hash_fixed;
  pop_state_t                   w4_pop;
  logic [PUSHES-1:0][31:0]      w4_push_fingerprint;
  logic [RING_SLOTS-1:0][PUSHES-1:0] w4_push_place;
  logic                         w4_follows_history;
  logic                         w4_ahead_in_r5;
  logic [2:0]                   w4_messages;
  logic [2:0]                   w4_pushes;
  logic [2:0]                   w4_refused;
  logic [RING_SLOTS-1:0]        ring_write;
  entry_t [RING_SLOTS-1:0]      ring_entry;

  // R5 signals
  typedef struct packed {
    logic                         valid;
    logic [CONN_BITS-1:0]         conn;
    logic                         first;
    logic [TS_BITS-1:0]           stamp;
    track_t                       track;
    spare_t                       spare;
    logic                         lost;
    logic [RING_POINTER_BITS-1:0] tail;
    pop_state_t                   pop;
    back_event_t [EVENTS-1:0]     event_kind;
  } r5_stage_t;

  r5_stage_t                    r5;
  logic [PUSHES-1:0]            r5_push_valid;
  entry_kind_t [PUSHES-1:0]     r5_push_kind;
  logic [PUSHES-1:0][31:0]      r5_push_fingerprint;
  logic [RING_SLOTS-1:0][PUSHES-1:0] r5_push_place;
  logic                         r5_push_clk;
  logic                         r5_follows_history;
  logic [31:0]                  r5_hash;
  pop_state_t                   r5_pop_in;
  logic [RING_POINTER_BITS-1:0] r5_head_out;
  logic                         r5_error_out;
  logic [1:0]                   r5_answered_out;
  logic [EVENTS-1:0]            r5_done;
  logic [EVENTS-1:0][2:0]       r5_done_slot;
  logic [EVENTS-1:0]            r5_done_error;
  logic [EVENTS-1:0][3:0]       r5_skipped;
  entry_t [RING_SLOTS-1:0]      r5_entry;
  entry_t [RING_SLOTS-1:0]      w4_entry;
  pop_table_t                   w4_table;
  pop_table_t                   r5_table;
  logic [RING_SLOTS-1:0][TS_BITS-1:0] r5_latency;
  logic [TS_BITS-1:0]           slow_threshold;
  logic                         r5_has_events;

  // B6 signals
  logic [CONN_BITS-1:0]         b6_conn;
  logic [EVENTS-1:0]            b6_done;
  logic [EVENTS-1:0][2:0]       b6_done_slot;
  logic [EVENTS-1:0]            b6_done_error;
  logic [EVENTS-1:0][3:0]       b6_skipped;
  logic [RING_SLOTS-1:0][TS_BITS-1:0] b6_latency;
  entry_t [RING_SLOTS-1:0]      b6_entry;
  logic [RING_SLOTS-1:0][3:0]   b6_bin;
  logic [RING_SLOTS-1:0]        b6_slow;
  logic                         b6_clk;

  // O7 signals
  logic [EVENTS-1:0]                  o7_done;
  logic [EVENTS-1:0]                  o7_slow;
  logic [EVENTS-1:0][CMP_BITS-1:0]    o7_word;
  logic [EVENTS-1:0][RECORD_BITS-1:0] o7_record;
  logic [3:0]                         o7_skipped_sum;
  logic                               o7_clk;
  logic [$clog2(SLOTS)-1:0]     slot_next;
  logic [2:0]                   o7_completions;
  logic [2:0]                   dropped_records;
  logic [2:0]                   dropped_completions;
  logic                         slot_crowded;
  logic                         sweep_hold;

  // ---------------------------------------------------------------- T3

  assign t3_live = beat.valid;

  // Which beats ahead belong to the beat entering T3, compared while it is in C3,
  // so that no compare sits in front of the tracker.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_w4 <= 1'b0;
      match_r5 <= 1'b0;
      match_history <= 1'b0;
    end else begin
      match_w4 <= next_valid && beat.valid && beat.conn == next_conn;
      match_r5 <= next_valid && w4.valid && w4.conn == next_conn;
      match_history <= next_valid && r5.valid && r5.conn == next_conn;
    end
  end

  // state of the connection before this beat
  always_comb begin
    t3_track_in = track_t'(beat.context_word.track);
    t3_spare_in = spare_t'(beat.context_word.spare);
    t3_lost_in = beat.context_word.lost;
    t3_tail_in = beat.context_word.ring_tail;
    t3_hash_in = beat.context_word.hash;
    t3_pad_in = '0;
    t3_pop_seen.head = beat.context_word.ring_head;
    t3_pop_seen.error = t3_spare_in.error;
    t3_pop_seen.answered = t3_spare_in.answered;
    if (match_history) begin
      t3_track_in = track_t'(history_word.track);
      t3_spare_in = spare_t'(history_word.spare);
      t3_lost_in = history_word.lost;
      t3_tail_in = history_word.ring_tail;
      t3_hash_in = history_word.hash;
      t3_pop_seen.head = history_word.ring_head;
      t3_pop_seen.error = t3_spare_in.error;
      t3_pop_seen.answered = t3_spare_in.answered;
    end
    // A first beat still in W4 or R5 has cleared the ring, but its head reaches
    // the history only when it leaves R5.
    if (match_r5 && r5.first || match_w4 && w4.first) begin
      t3_pop_seen = '0;
    end
    if (match_r5) begin
      t3_track_in = r5.track;
      t3_spare_in.refused = r5.spare.refused;
      t3_spare_in.execute_refused = r5.spare.execute_refused;
      t3_spare_in.free = r5.spare.free;
      t3_lost_in = r5.lost;
      t3_tail_in = r5.tail;
      t3_hash_in = r5_hash;
    end
    if (match_w4) begin
      t3_track_in = w4.track;
      t3_spare_in.refused = w4.spare.refused;
      t3_spare_in.execute_refused = w4.spare.execute_refused;
      t3_spare_in.free = w4.spare.free;
      t3_lost_in = w4.lost;
      t3_tail_in = w4.tail;
      t3_hash_in = w4_final_raw;
      t3_pad_in = w4_final_pad;
    end
  end

  qle_lane_track u_track (
    .valid         (beat.valid),
    .dir           (beat.dir),
    .first         (beat.first),
    .bytes         (beat.bytes),
    .data          (beat.data),
    .pass_end      (beat.pass_end),
    .body_in       (beat.body_in),
    .body_in_data  (beat.body_in_data),
    .body_out      (beat.body_out),
    .frame_error   (beat.frame_error),
    .start         (beat.start),
    .track_in      (t3_track_in),
    .spare_in      (t3_spare_in),
    .lost_in       (t3_lost_in),
    .tail_in       (t3_tail_in),
    .hash_in       (t3_hash_in),
    .head_seen     (t3_pop_seen.head),
    .answered_seen (t3_pop_seen.answered),
    .track_out     (t3_track_out),
    .spare_out     (t3_spare_out),
    .lost_out      (t3_lost_out),
    .tail_out      (t3_tail_out),
    .carried_value (t3_hash.carried_value),
    .carried_pad   (t3_hash.carried_pad),
    .first_value   (t3_hash.first_value),
    .first_pad     (t3_hash.first_pad),
    .second_value  (t3_hash.second_value),
    .second_pad    (t3_hash.second_pad),
    .open_text     (t3_hash.open_text),
    .hash_source   (t3_hash.source),
    .push_valid    (t3_hash.push_valid),
    .push_kind     (t3_hash.push_kind),
    .push_source   (t3_hash.push_source),
    .event_kind    (t3_events),
    .message_done  (t3_messages),
    .refuse_valid  (t3_refused),
    .fault         (t3_fault)
  );

  assign t3_hash.in_value = t3_hash_in;
  assign t3_hash.in_pad = t3_pad_in;
  assign t3_hash.in_ahead = match_w4;

  assign t3_read = beat.valid && beat.dir;

  // ---------------------------------------------------------------- W4

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w4.valid <= 1'b0;
    end else begin
      w4.valid <= t3_live;
    end
  end

  always_ff @(posedge clk) begin
    w4.conn <= beat.conn;
    w4.first <= beat.first;
    w4.stamp <= beat.stamp;
    w4.track <= t3_track_out;
    w4.spare <= t3_spare_out;
    w4.lost <= t3_lost_out;
    w4.tail_in <= (beat.first ? '0 : t3_tail_in);
    w4.tail <= t3_tail_out;
    w4.pop <= t3_pop_seen;
    w4.event_kind <= t3_events;
    w4_hash <= t3_hash;
    w4_counts.beat <= t3_live && beat.pass_begin == '0;
    w4_counts.messages <= t3_messages;
    w4_counts.refused <= t3_refused;
    w4_counts.lost <= t3_fault;
  end

  // the beat one ahead of the W4 beat: in R5 now, and the history in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w4_follows_history <= 1'b0;
      w4_ahead_in_r5 <= 1'b0;
      r5_follows_history <= 1'b0;
    end else begin
      w4_follows_history <= match_r5;
      w4_ahead_in_r5 <= match_w4;
      r5_follows_history <= w4_ahead_in_r5;
    end
  end

  // The hash register as the next beat of this connection sees it. The tracker settles
  // which text is open and where the hash comes from late in T3, so the 32-bit selects
  // wait for W4, and the next beat takes their result straight from these flops.
  always_comb begin
    case (w4_hash.open_text)
      2'd0: w4_open = w4_hash.carried_value;
      2'd1: w4_open = w4_hash.first_value;
      2'd2: w4_open = w4_hash.second_value;
      default: w4_open = CRC_INIT;
    endcase
  end

  always_comb begin
    case (w4_hash.source)
      SOURCE_CARRIED: begin
        w4_final_raw = w4_hash.carried_value;
        w4_final_pad = w4_hash.carried_pad;
      end
      SOURCE_FIRST: begin
        w4_final_raw = w4_hash.first_value;
        w4_final_pad = w4_hash.first_pad;
      end
      SOURCE_SECOND: begin
        w4_final_raw = w4_hash.second_value;
        w4_final_pad = w4_hash.second_pad;
      end
      SOURCE_OPEN: begin
        w4_final_raw = w4_open;
        w4_final_pad = '0;
      end
      default: begin
        w4_final_raw = w4_hash.in_value;
        w4_final_pad = w4_hash.in_pad;
      end
    endcase
  end

  // counter events of the beat
  always_comb begin
    w4_messages = '0;
    w4_pushes = '0;
    w4_refused = '0;
    for (int m = 0; m <= SLOTS; m++) begin
      w4_messages = w4_messages + 3'(w4_counts.messages[m]);
    end
    for (int p = 0; p < PUSHES; p++) begin
      w4_pushes = w4_pushes + 3'(w4_hash.push_valid[p]);
      w4_refused = w4_refused + 3'(w4_counts.refused[p]);
    end
  end

  qle_lane_hash_fix u_fix_carried (
    .padded (w4_hash.carried_value),
    .pad    (w4_hash.carried_pad),
    .state  (w4_carried)
  );

  qle_lane_hash_fix u_fix_first (
    .padded (w4_hash.first_value),
    .pad    (w4_hash.first_pad),
    .state  (w4_first)
  );

  qle_lane_hash_fix u_fix_second (
    .padded (w4_hash.second_value),
    .pad    (w4_hash.second_pad),
    .state  (w4_second)
  );

  // The beat one ahead corrected its hash last cycle and now holds it in R5.
  assign w4_in = w4_hash.in_ahead ? r5_hash : w4_hash.in_value;

  function automatic logic [31:0] pick_hash(input hash_source_t source, input logic [31:0] in_value,
                                            input logic [31:0] carried, input logic [31:0] first,
                                            input logic [31:0] second, input logic [31:0] open);
    case (source)
      SOURCE_IN: return in_value;
      SOURCE_CARRIED: return carried;
      SOURCE_FIRST: return first;
      SOURCE_SECOND: return second;
      SOURCE_OPEN: return open;
      default: return ~RESERVED_FINGERPRINT;
    endcase
  endfunction

  assign w4_hash_fixed = pick_hash(w4_hash.source, w4_in, w4_carried, w4_first, w4_second, w4_open);

  // fingerprints of the pushes
  always_comb begin
    for (int p = 0; p < PUSHES; p++) begin
      w4_push_fingerprint[p] = ~pick_hash(w4_hash.push_source[p], w4_in, w4_carried, w4_first, w4_second,
                                          w4_open);
    end
  end

  spare_t history_spare;

  assign history_spare = history_word.spare;

  // R5 fields written at the edge that starts W4
  always_comb begin
    w4_pop = w4.pop;
    if (w4_follows_history) begin
      w4_pop.head = history_word.ring_head;
      w4_pop.error = history_spare.error;
      w4_pop.answered = history_spare.answered;
    end
  end

  qle_lane_ring u_ring (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ts_now      (ts_now),
    .read_valid  (t3_read),
    .read_conn   (beat.conn),
    .front_in_t3 (beat.valid && !beat.dir),
    .write_valid (ring_write),
    .write_conn  (r5.conn),
    .write_entry (ring_entry),
    .entry_next  (w4_entry),
    .entry       (r5_entry),
    .sweep_hold  (sweep_hold)
  );

  // Pop tables from the entries as they are read, in ring order from the tail
  always_comb begin
    entry_kind_t [RING_SLOTS-1:0] ordered;
    for (int d = 0; d < RING_SLOTS; d++) begin
      ordered[d] = w4_entry[3'(w4.tail[2:0] + 3'(d))].kind;
      w4_table.execute[d] = ordered[d] == KIND_EXECUTE;
    end
    for (int d = 0; d <= RING_SLOTS; d++) begin
      logic found;
      found = 1'b0;
      w4_table.found[d] = 1'b0;
      w4_table.query[d] = 1'b0;
      w4_table.found_at[d] = 4'(RING_SLOTS);
      for (int t = 0; t < RING_SLOTS; t++) begin
        if (t >= d && !found && ordered[t] != KIND_EXECUTE) begin
          found = 1'b1;
          w4_table.found[d] = 1'b1;
          w4_table.query[d] = ordered[t] == KIND_QUERY;
          w4_table.found_at[d] = 4'(t);
        end
      end
    end
  end

  // ---------------------------------------------------------------- R5

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r5.valid <= 1'b0;
    end else begin
      r5.valid <= w4.valid;
    end
  end

  always_ff @(posedge clk) begin
    r5.conn <= w4.conn;
    r5.first <= w4.first;
    r5.stamp <= w4.stamp;
    r5.track <= w4.track;
    r5.spare <= w4.spare;
    r5.lost <= w4.lost;
    r5.tail <= w4.tail;
    r5.pop <= w4_pop;
    r5.event_kind <= w4.event_kind;
    r5_hash <= w4_hash_fixed;
    r5_table <= w4_table;
  end

  // Pushes are written to the ring from these flops at the end of R5. The SRAM of
  // each push is picked here from the tail, so the ring pins see one AND-OR.
  always_comb begin
    for (int k = 0; k < RING_SLOTS; k++) begin
      logic [2:0] place;
      place = 3'(k) - w4.tail_in[2:0];
      for (int p = 0; p < PUSHES; p++) begin
        w4_push_place[k][p] = place == 3'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r5_push_valid <= '0;
    end else begin
      r5_push_valid <= w4.valid ? w4_hash.push_valid : '0;
    end
  end

  qle_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (w4.valid && |w4_hash.push_valid),
    .test_enable (scan_en),
    .gated_clk   (r5_push_clk)
  );

  always_ff @(posedge r5_push_clk) begin
    r5_push_kind <= w4_hash.push_kind;
    r5_push_fingerprint <= w4_push_fingerprint;
    r5_push_place <= w4_push_place;
  end

  // pushes to consecutive slots from the tail
  always_comb begin
    for (int k = 0; k < RING_SLOTS; k++) begin
      ring_write[k] = 1'b0;
      ring_entry[k].stamp = r5.stamp;
      ring_entry[k].kind = KIND_NONE;
      ring_entry[k].fingerprint = '0;
      for (int p = 0; p < PUSHES; p++) begin
        if (r5_push_place[k][p]) begin
          ring_write[k] = ring_write[k] | r5_push_valid[p];
          ring_entry[k].kind = entry_kind_t'(ring_entry[k].kind | r5_push_kind[p]);
          ring_entry[k].fingerprint = ring_entry[k].fingerprint | r5_push_fingerprint[p];
        end
      end
    end
  end

  // head loop through the word written at the last edge
  always_comb begin
    r5_pop_in = r5.pop;
    if (r5_follows_history) begin
      r5_pop_in.head = history_word.ring_head;
      r5_pop_in.error = history_spare.error;
      r5_pop_in.answered = history_spare.answered;
    end
    if (r5.first) begin
      r5_pop_in = '0;
    end
  end

  qle_lane_pop u_pop (
    .table_in     (r5_table),
    .tail         (r5.tail),
    .head_in      (r5_pop_in.head),
    .error_in     (r5_pop_in.error),
    .answered_in  (r5_pop_in.answered),
    .refused      (r5.spare.refused),
    .event_kind   (r5.event_kind),
    .head_out     (r5_head_out),
    .error_out    (r5_error_out),
    .answered_out (r5_answered_out),
    .done         (r5_done),
    .done_slot    (r5_done_slot),
    .done_error   (r5_done_error),
    .skipped      (r5_skipped)
  );

  always_comb begin
    for (int k = 0; k < RING_SLOTS; k++) begin
      r5_latency[k] = stamp_difference(r5.stamp, r5_entry[k].stamp);
    end
  end

  // context write-back
  always_comb begin
    spare_t spare;
    spare = r5.spare;
    spare.error = r5_error_out;
    spare.answered = r5_answered_out;
    ctx_write_valid = r5.valid;
    ctx_write_conn = r5.conn;
    ctx_write_word = '0;
    ctx_write_word.hash = r5_hash;
    ctx_write_word.lost = r5.lost;
    ctx_write_word.track = r5.track;
    ctx_write_word.ring_tail = r5.tail;
    ctx_write_word.ring_head = r5_head_out;
    ctx_write_word.spare = spare;
  end

  // Only a backend beat with events can retire entries, and its events sit in flops.
  always_comb begin
    r5_has_events = 1'b0;
    for (int e = 0; e < EVENTS; e++) begin
      if (r5.event_kind[e] != BACK_NONE) begin
        r5_has_events = r5.valid;
      end
    end
  end

  // ---------------------------------------------------------------- B6

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b6_done <= '0;
      b6_skipped <= '0;
    end else begin
      b6_done <= r5.valid ? r5_done : '0;
      b6_skipped <= r5.valid ? r5_skipped : '0;
    end
  end

  qle_clock_gate u_b6_gate (
    .clk         (clk),
    .enable      (r5_has_events),
    .test_enable (scan_en),
    .gated_clk   (b6_clk)
  );

  always_ff @(posedge b6_clk) begin
    b6_conn <= r5.conn;
    b6_done_slot <= r5_done_slot;
    b6_done_error <= r5_done_error;
    b6_entry <= r5_entry;
    b6_latency <= r5_latency;
  end

  for (genvar k = 0; k < RING_SLOTS; k++) begin : g_bin
    qle_lane_bin u_bin (
      .latency   (b6_latency[k]),
      .threshold (slow_threshold),
      .bin       (b6_bin[k]),
      .slow      (b6_slow[k])
    );
  end

  // completion words and records in message order
  logic [EVENTS-1:0][CMP_BITS-1:0]    done_word;
  logic [EVENTS-1:0]                  done_slow;
  logic [EVENTS-1:0][RECORD_BITS-1:0] done_record;

  always_comb begin
    for (int e = 0; e < EVENTS; e++) begin
      entry_t picked;
      logic [TS_BITS-1:0] latency;
      logic [3:0] bin;
      picked = b6_entry[b6_done_slot[e]];
      latency = b6_latency[b6_done_slot[e]];
      bin = b6_bin[b6_done_slot[e]];
      done_word[e] = {b6_done_error[e], bin, picked.fingerprint};
      done_slow[e] = b6_done[e] && b6_slow[b6_done_slot[e]];
      done_record[e] = {picked.kind == KIND_EXECUTE, b6_done_error[e], bin, b6_conn, picked.stamp, latency,
                        picked.fingerprint};
    end
  end

  // ---------------------------------------------------------------- O7

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o7_done <= '0;
      o7_slow <= '0;
      o7_skipped_sum <= '0;
    end else begin
      o7_done <= b6_done;
      o7_slow <= done_slow;
      o7_skipped_sum <= 4'(b6_skipped[0] + b6_skipped[1] + b6_skipped[2] + b6_skipped[3]);
    end
  end

  qle_clock_gate u_o7_gate (
    .clk         (clk),
    .enable      (|b6_done),
    .test_enable (scan_en),
    .gated_clk   (o7_clk)
  );

  always_ff @(posedge o7_clk) begin
    o7_word <= done_word;
    o7_record <= done_record;
  end

  // completions to slots from the round-robin pointer
  logic [EVENTS-1:0][2:0]             done_rank;
  logic [SLOTS-1:0][CMP_WRITES-1:0]              slot_write;
  logic [SLOTS-1:0][CMP_WRITES-1:0][CMP_BITS-1:0] slot_word;
  logic [EVENTS-1:0]                  record_write;
  logic [EVENTS-1:0][RECORD_BITS-1:0] record_word;

  always_comb begin
    int rank;
    rank = 0;
    for (int e = 0; e < EVENTS; e++) begin
      done_rank[e] = 3'(rank);
      if (o7_done[e]) begin
        rank = rank + 1;
      end
    end
    o7_completions = 3'(rank);
  end

  always_comb begin
    int records;
    slot_write = '0;
    slot_word = '0;
    for (int e = 0; e < EVENTS; e++) begin
      int slot;
      int turn;
      slot = (int'(slot_next) + int'(done_rank[e])) % SLOTS;
      turn = int'(done_rank[e]) / SLOTS;
      if (o7_done[e]) begin
        slot_write[slot][turn] = 1'b1;
        slot_word[slot][turn] = o7_word[e];
      end
    end
    records = 0;
    record_write = '0;
    record_word = '0;
    for (int e = 0; e < EVENTS; e++) begin
      if (o7_slow[e]) begin
        record_write[records] = 1'b1;
        record_word[records] = o7_record[e];
        records = records + 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_next <= '0;
    end else begin
      slot_next <= ($clog2(SLOTS))'((int'(slot_next) + int'(o7_completions)) % SLOTS);
    end
  end

  // slot buffers
  logic [SLOTS-1:0][$clog2(CMP_WRITES+1)-1:0] slot_dropped;
  logic [SLOTS-1:0][OCC_BITS-1:0]            slot_occupancy;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    qle_lane_fifo #(
      .WIDTH  (CMP_BITS),
      .DEPTH  (4),
      .WRITES (CMP_WRITES)
    ) u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write_valid (slot_write[s]),
      .write_data  (slot_word[s]),
      .dropped     (slot_dropped[s]),
      .out_valid   (cmp_req_val[s]),
      .out_ack     (cmp_req_ack[s]),
      .out_data    (cmp_req_data[CMP_BITS*s +: CMP_BITS]),
      .occupancy   (slot_occupancy[s])
    );
  end

  always_comb begin
    dropped_completions = '0;
    slot_crowded = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      dropped_completions = dropped_completions + 3'(slot_dropped[s]);
      if (slot_occupancy[s] >= OCC_BITS'(2)) begin
        slot_crowded = 1'b1;
      end
    end
  end

  // slow-query records
  logic [RECORD_BITS-1:0] record_out;

  qle_lane_fifo #(
    .WIDTH  (RECORD_BITS),
    .DEPTH  (4),
    .WRITES (EVENTS)
  ) u_records (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (record_write),
    .write_data  (record_word),
    .dropped     (dropped_records),
    .out_valid   (slow_req_val),
    .out_ack     (slow_req_ack),
    .out_data    (record_out),
    /* verilator lint_off PINCONNECTEMPTY */
    .occupancy   ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign slow_req_data = {{(REC_BITS - RECORD_BITS){1'b0}}, record_out};

  // ingress hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_hold <= 1'b0;
    end else begin
      issue_hold <= sweep_hold || slot_crowded;
    end
  end

  // ---------------------------------------------------------------- registers

  qle_lane_regs u_regs (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scan_en                   (scan_en),
    .clear_busy                (clear_busy),
    .reg_req_val               (reg_req_val),
    .reg_req_ack               (reg_req_ack),
    .reg_req_write             (reg_req_write),
    .reg_req_addr              (reg_req_addr),
    .reg_req_wdata             (reg_req_wdata),
    .reg_rsp_val               (reg_rsp_val),
    .reg_rsp_ack               (reg_rsp_ack),
    .reg_rsp_data              (reg_rsp_data),
    .ts_now                    (ts_now),
    .slow_threshold            (slow_threshold),
    .count_beat                (w4.valid && w4_counts.beat),
    .count_messages            (w4.valid ? w4_messages : 3'd0),
    .count_pushes              (w4.valid ? w4_pushes : 3'd0),
    .count_completions         (o7_completions),
    .count_skipped             (o7_skipped_sum),
    .count_refused             (w4.valid ? w4_refused : 3'd0),
    .count_lost                (w4.valid && w4_counts.lost),
    .count_dropped_records     (dropped_records),
    .count_dropped_completions (dropped_completions)
  );

endmodule
