// Pop decision of one backend beat (R5). The entries are placed in ring order counted
// from tail - 8, so their places and the tables built from their kinds do not depend on
// the head, which arrives late through the head loop. A one-hot pointer starts at the
// head and each event of the beat moves it: CommandComplete over one Execute,
// ErrorResponse over one Execute with the error bit, ReadyForQuery through the first
// Query or Sync marker. The error bit before each event is known from the events alone
// once the incoming bit is, so every step is one AND-OR over the nine places.
module qle_lane_pop
  import qle_lane_pkg::*;
  import qle_lane_track_pkg::*;
(
  input  entry_kind_t [RING_SLOTS-1:0]     kind,
  input  logic [RING_POINTER_BITS-1:0]     tail,
  input  logic [RING_POINTER_BITS-1:0]     head_in,
  input  logic                             error_in,
  input  logic [1:0]                       answered_in,
  input  logic [1:0]                       refused,
  input  back_event_t [EVENTS-1:0]         event_kind,

  output logic [RING_POINTER_BITS-1:0]     head_out,
  output logic                             error_out,
  output logic [1:0]                       answered_out,
  output logic [EVENTS-1:0]                done,
  output logic [EVENTS-1:0][2:0]           done_slot,
  output logic [EVENTS-1:0]                done_error,
  output logic [EVENTS-1:0][3:0]           skipped
);

  localparam int PLACES = RING_SLOTS + 1;

  entry_kind_t [RING_SLOTS-1:0]             ordered;
  logic [RING_SLOTS-1:0]                    execute;
  logic [PLACES-1:0][PLACES-1:0]            after_ready;
  logic [PLACES-1:0]                        ready_done;
  logic [PLACES-1:0]                        ready_empty;
  logic [PLACES-1:0][2:0]                   ready_slot;
  logic [PLACES-1:0][3:0]                   ready_skips;
  logic [PLACES-1:0][RING_POINTER_BITS-1:0] head_at;
  logic [PLACES-1:0][2:0]                   slot_at;
  logic [EVENTS:0]                          error_clear;
  logic [EVENTS:0]                          error_set;

  // places and the kinds at them
  always_comb begin
    for (int d = 0; d < RING_SLOTS; d++) begin
      ordered[d] = kind[3'(tail[2:0] + 3'(d))];
      execute[d] = ordered[d] == KIND_EXECUTE;
    end
    for (int d = 0; d < PLACES; d++) begin
      head_at[d] = tail + 4'(d) + 4'd8;
      slot_at[d] = 3'(tail[2:0] + 3'(d));
    end
  end

  // where ReadyForQuery leads from each place
  always_comb begin
    for (int d = 0; d < PLACES; d++) begin
      logic found;
      found = 1'b0;
      after_ready[d] = '0;
      ready_done[d] = 1'b0;
      ready_empty[d] = 1'b1;
      ready_slot[d] = slot_at[d];
      ready_skips[d] = 4'(RING_SLOTS - d);
      for (int t = d; t < RING_SLOTS; t++) begin
        if (!found && !execute[t]) begin
          found = 1'b1;
          after_ready[d][t + 1] = 1'b1;
          ready_done[d] = ordered[t] == KIND_QUERY;
          ready_empty[d] = 1'b0;
          ready_slot[d] = slot_at[t];
          ready_skips[d] = 4'(t - d);
        end
      end
      if (!found) begin
        after_ready[d][RING_SLOTS] = 1'b1;
      end
    end
  end

  // error bit before each event: the incoming bit if no ReadyForQuery came, or set
  always_comb begin
    logic cleared;
    logic set;
    cleared = 1'b0;
    set = 1'b0;
    for (int e = 0; e <= EVENTS; e++) begin
      error_clear[e] = cleared;
      error_set[e] = set;
      if (e < EVENTS && event_kind[e % EVENTS] == BACK_READY) begin
        cleared = 1'b1;
        set = 1'b0;
      end else if (e < EVENTS && event_kind[e % EVENTS] == BACK_ERROR) begin
        set = 1'b1;
      end
    end
  end

  // the events in order
  always_comb begin
    logic [PLACES-1:0] place;
    logic [1:0]        answered;
    for (int d = 0; d < PLACES; d++) begin
      place[d] = head_in == head_at[d];
    end
    answered = answered_in;
    for (int e = 0; e < EVENTS; e++) begin
      logic error_now;
      logic [PLACES-1:0] moved;
      error_now = error_in && !error_clear[e] || error_set[e];
      done[e] = 1'b0;
      done_error[e] = 1'b0;
      done_slot[e] = '0;
      skipped[e] = '0;
      moved = place;
      case (event_kind[e])
        BACK_DONE, BACK_ERROR: begin
          if (!error_now) begin
            for (int d = 0; d < RING_SLOTS; d++) begin
              if (place[d] && execute[d]) begin
                done[e] = 1'b1;
                done_slot[e] = slot_at[d];
                moved[d] = 1'b0;
                moved[d + 1] = 1'b1;
              end
            end
          end
          done_error[e] = event_kind[e] == BACK_ERROR;
        end
        BACK_READY: begin
          moved = '0;
          for (int d = 0; d < PLACES; d++) begin
            if (place[d]) begin
              moved = moved | after_ready[d];
              done[e] = ready_done[d];
              done_slot[e] = ready_slot[d];
              skipped[e] = ready_skips[d];
              if (ready_empty[d] && refused != answered) begin
                answered = answered + 2'd1;
              end
            end
          end
          done_error[e] = error_now;
        end
        default: begin
        end
      endcase
      place = moved;
    end
    head_out = '0;
    for (int d = 0; d < PLACES; d++) begin
      if (place[d]) begin
        head_out = head_out | head_at[d];
      end
    end
    error_out = error_in && !error_clear[EVENTS] || error_set[EVENTS];
    answered_out = answered;
  end

endmodule
