// Pop decision of one backend beat (R5). The entries are placed in ring order counted
// from tail - 8, so their places and the tables built from their kinds do not depend on
// the head, which arrives late through the head loop. The tables come registered from
// W4, where the entries are read. For each of the nine places the
// head can stand at, and for both values of the incoming error bit, the whole beat is
// worked out ahead from the kinds and events alone: CommandComplete over one Execute,
// ErrorResponse over one Execute with the error bit, ReadyForQuery through the first
// Query or Sync marker. The head loop then only subtracts the tail and selects.
module qle_lane_pop
  import qle_lane_pkg::*;
  import qle_lane_track_pkg::*;
(
  input  pop_table_t                       table_in,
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
  localparam int PLACE_CODES = 16;

  // outcome of the beat from one start place
  typedef struct packed {
    logic [3:0]             place;
    logic [2:0]             empty_readies;
    logic [EVENTS-1:0]      done;
    logic [EVENTS-1:0][2:0] slot;
    logic [EVENTS-1:0]      error;
    logic [EVENTS-1:0][3:0] skipped;
  } outcome_t;

  logic [RING_SLOTS-1:0]         execute;
  logic [PLACE_CODES-1:0][3:0]   ready_place;
  logic [PLACE_CODES-1:0]        ready_done;
  logic [PLACE_CODES-1:0]        ready_empty;
  logic [PLACE_CODES-1:0][2:0]   ready_slot;
  logic [PLACE_CODES-1:0][3:0]   ready_skips;
  logic [EVENTS:0]               error_clear;
  logic [EVENTS:0]               error_set;
  outcome_t [1:0][PLACES-1:0]    outcome;
  logic [RING_POINTER_BITS-1:0]  distance;
  logic [PLACES-1:0]             start;
  outcome_t                      chosen;
  logic [1:0]                    outstanding;

  function automatic logic [2:0] slot_at(input logic [RING_POINTER_BITS-1:0] tail_now, input int place);
    return 3'(tail_now[2:0] + 3'(place));
  endfunction

  // Where ReadyForQuery leads from each place. The table has an entry for every
  // code of a place, and those past the ring end act as its end.
  assign execute = table_in.execute;

  always_comb begin
    for (int d = 0; d < PLACE_CODES; d++) begin
      int p;
      p = (d < RING_SLOTS) ? d : RING_SLOTS;
      ready_place[d] = table_in.found[p] ? table_in.found_at[p] + 4'd1 : 4'(RING_SLOTS);
      ready_done[d] = table_in.found[p] && table_in.query[p];
      ready_empty[d] = !table_in.found[p];
      ready_slot[d] = table_in.found[p] ? slot_at(tail, int'(table_in.found_at[p][2:0])) : slot_at(tail, p);
      ready_skips[d] = table_in.found[p] ? table_in.found_at[p] - 4'(p) : 4'(RING_SLOTS - p);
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
      if (e < EVENTS) begin
        if (event_kind[e] == BACK_READY) begin
          cleared = 1'b1;
          set = 1'b0;
        end else if (event_kind[e] == BACK_ERROR) begin
          set = 1'b1;
        end
      end
    end
  end

  // the events in order, from every start place and incoming error bit
  always_comb begin
    for (int error_start = 0; error_start < 2; error_start++) begin
      for (int d = 0; d < PLACES; d++) begin
        logic [3:0] place;
        place = 4'(d);
        outcome[error_start][d] = '0;
        for (int e = 0; e < EVENTS; e++) begin
          logic error_now;
          error_now = error_start == 1 && !error_clear[e] || error_set[e];
          case (event_kind[e])
            BACK_DONE, BACK_ERROR: begin
              if (!error_now && place < 4'(RING_SLOTS) && execute[place[2:0]]) begin
                outcome[error_start][d].done[e] = 1'b1;
                outcome[error_start][d].slot[e] = slot_at(tail, int'(place[2:0]));
                place = place + 4'd1;
              end
              outcome[error_start][d].error[e] = event_kind[e] == BACK_ERROR;
            end
            BACK_READY: begin
              outcome[error_start][d].done[e] = ready_done[place];
              outcome[error_start][d].slot[e] = ready_slot[place];
              outcome[error_start][d].skipped[e] = ready_skips[place];
              outcome[error_start][d].error[e] = error_now;
              if (ready_empty[place]) begin
                outcome[error_start][d].empty_readies = outcome[error_start][d].empty_readies + 3'd1;
              end
              place = ready_place[place];
            end
            default: begin
            end
          endcase
        end
        outcome[error_start][d].place = place;
      end
    end
  end

  // head loop: the start place is head - tail - 8
  assign distance = head_in - tail;

  always_comb begin
    for (int d = 0; d < PLACES; d++) begin
      start[d] = distance == 4'(d + RING_SLOTS);
    end
  end

  always_comb begin
    chosen = '0;
    for (int d = 0; d < PLACES; d++) begin
      if (start[d]) begin
        chosen = chosen | outcome[error_in][d];
      end
    end
  end

  // Each empty ReadyForQuery answers one refused Sync or Query, while any is outstanding.
  assign outstanding = refused - answered_in;

  always_comb begin
    if (|start) begin
      head_out = tail + 4'(RING_SLOTS) + chosen.place;
    end else begin
      head_out = '0;
    end
    if (chosen.empty_readies >= 3'(outstanding)) begin
      answered_out = refused;
    end else begin
      answered_out = answered_in + chosen.empty_readies[1:0];
    end
    error_out = error_in && !error_clear[EVENTS] || error_set[EVENTS];
    done = chosen.done;
    done_slot = chosen.slot;
    done_error = chosen.error;
    skipped = chosen.skipped;
  end

endmodule
