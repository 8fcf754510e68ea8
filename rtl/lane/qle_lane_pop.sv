// Pop decision of one backend beat (R5). The entries are placed in ring order counted
// from tail - 8, so their places and the tables built from their kinds do not depend on
// the head, which arrives late through the head loop. Each event of the beat moves the
// place: CommandComplete over one Execute, ErrorResponse over one Execute unless the
// error bit is set, ReadyForQuery through the first Query or Sync marker. We write each
// event as a one-hot place matrix and multiply them as a tree, for both values of the
// incoming error bit, so every start place gets its outcome two products deep. The head
// loop then only compares the head with the nine start places and selects.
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

  // place matrix: entry [to][from], set where the place moves from one to the other
  typedef logic [PLACES-1:0][PLACES-1:0] move_t;

  // outcome of the beat from one start place
  typedef struct packed {
    logic [RING_POINTER_BITS-1:0] head;
    logic [2:0]             empty_readies;
    logic [EVENTS-1:0]      done;
    logic [EVENTS-1:0][2:0] slot;
    logic [EVENTS-1:0]      error;
    logic [EVENTS-1:0][3:0] skipped;
  } outcome_t;

  logic [PLACES-1:0]                 ready_done;
  logic [PLACES-1:0]                 ready_empty;
  logic [PLACES-1:0][2:0]            ready_slot;
  logic [PLACES-1:0][3:0]            ready_skips;
  logic [PLACES-1:0][PLACES-1:0]     ready_to;
  logic [PLACES-1:0][RING_POINTER_BITS-1:0] place_head;
  logic [EVENTS:0]                   error_clear;
  logic [EVENTS:0]                   error_set;
  move_t [1:0][EVENTS-1:0]           step;
  move_t [1:0][EVENTS:0]             reach;
  outcome_t [1:0][PLACES-1:0]        outcome;
  logic [PLACES-1:0]                 start;
  outcome_t                          chosen;
  logic [1:0]                        outstanding;
  logic [1:0][PLACES-1:0][1:0]       answered_from;
  logic [1:0]                        answered_chosen;

  function automatic logic [2:0] slot_at(input logic [RING_POINTER_BITS-1:0] tail_now, input int place);
    return 3'(tail_now[2:0] + 3'(place));
  endfunction

  function automatic move_t product(input move_t later, input move_t earlier);
    move_t result;
    for (int to = 0; to < PLACES; to++) begin
      for (int from = 0; from < PLACES; from++) begin
        result[to][from] = 1'b0;
        for (int mid = from; mid <= to; mid++) begin
          result[to][from] = result[to][from] | later[to][mid] & earlier[mid][from];
        end
      end
    end
    return result;
  endfunction

  // where ReadyForQuery leads from each place; places only move forward
  always_comb begin
    for (int p = 0; p < PLACES; p++) begin
      ready_done[p] = table_in.found[p] && table_in.query[p];
      ready_empty[p] = !table_in.found[p];
      ready_slot[p] = table_in.found[p] ? slot_at(tail, int'(table_in.found_at[p][2:0])) : slot_at(tail, p);
      ready_skips[p] = table_in.found[p] ? table_in.found_at[p] - 4'(p) : 4'(RING_SLOTS - p);
      for (int q = 0; q < PLACES; q++) begin
        ready_to[q][p] = 1'b0;
        if (q > p) begin
          ready_to[q][p] = table_in.found[p] ? table_in.found_at[p] == 4'(q - 1) : q == RING_SLOTS;
        end else if (q == p && p == RING_SLOTS) begin
          ready_to[q][p] = 1'b1;
        end
      end
      place_head[p] = tail + 4'(RING_SLOTS + p);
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

  // one matrix per event and incoming error bit
  always_comb begin
    for (int error_start = 0; error_start < 2; error_start++) begin
      for (int e = 0; e < EVENTS; e++) begin
        logic error_now;
        error_now = error_start == 1 && !error_clear[e] || error_set[e];
        step[error_start][e] = '0;
        for (int p = 0; p < PLACES; p++) begin
          case (event_kind[e])
            BACK_DONE, BACK_ERROR: begin
              if (!error_now && p < RING_SLOTS) begin
                step[error_start][e][p + 1][p] = table_in.execute[p];
                step[error_start][e][p][p] = !table_in.execute[p];
              end else begin
                step[error_start][e][p][p] = 1'b1;
              end
            end
            BACK_READY: begin
              for (int q = p; q < PLACES; q++) begin
                step[error_start][e][q][p] = ready_to[q][p];
              end
            end
            default: begin
              step[error_start][e][p][p] = 1'b1;
            end
          endcase
        end
      end
    end
  end

  // place before each event, as a product tree
  always_comb begin
    for (int error_start = 0; error_start < 2; error_start++) begin
      move_t first_two;
      move_t last_two;
      for (int p = 0; p < PLACES; p++) begin
        for (int q = 0; q < PLACES; q++) begin
          reach[error_start][0][q][p] = q == p;
        end
      end
      first_two = product(step[error_start][1], step[error_start][0]);
      last_two = product(step[error_start][3], step[error_start][2]);
      reach[error_start][1] = step[error_start][0];
      reach[error_start][2] = first_two;
      reach[error_start][3] = product(step[error_start][2], first_two);
      reach[error_start][4] = product(last_two, first_two);
    end
  end

  // the events of the beat from every start place and incoming error bit
  always_comb begin
    for (int error_start = 0; error_start < 2; error_start++) begin
      for (int d = 0; d < PLACES; d++) begin
        logic [EVENTS-1:0] empty;
        outcome[error_start][d] = '0;
        empty = '0;
        for (int e = 0; e < EVENTS; e++) begin
          logic error_now;
          error_now = error_start == 1 && !error_clear[e] || error_set[e];
          for (int p = d; p < PLACES; p++) begin
            if (reach[error_start][e][p][d]) begin
              case (event_kind[e])
                BACK_DONE, BACK_ERROR: begin
                  if (!error_now && p < RING_SLOTS && table_in.execute[p % RING_SLOTS]) begin
                    outcome[error_start][d].done[e] = 1'b1;
                    outcome[error_start][d].slot[e] = slot_at(tail, p);
                  end
                end
                BACK_READY: begin
                  outcome[error_start][d].done[e] = ready_done[p];
                  outcome[error_start][d].slot[e] = ready_slot[p];
                  outcome[error_start][d].skipped[e] = ready_skips[p];
                  empty[e] = ready_empty[p];
                end
                default: begin
                end
              endcase
            end
          end
          case (event_kind[e])
            BACK_DONE, BACK_ERROR: outcome[error_start][d].error[e] = event_kind[e] == BACK_ERROR;
            BACK_READY: outcome[error_start][d].error[e] = error_now;
            default: outcome[error_start][d].error[e] = 1'b0;
          endcase
        end
        outcome[error_start][d].empty_readies = 3'(empty[0]) + 3'(empty[1]) + 3'(empty[2]) + 3'(empty[3]);
        for (int p = d; p < PLACES; p++) begin
          if (reach[error_start][EVENTS][p][d]) begin
            outcome[error_start][d].head = outcome[error_start][d].head | place_head[p];
          end
        end
      end
    end
  end

  // head loop: the start place is head - tail - 8
  always_comb begin
    for (int d = 0; d < PLACES; d++) begin
      start[d] = head_in == place_head[d];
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
  // The count is settled for every start place ahead of the head select.
  assign outstanding = refused - answered_in;

  always_comb begin
    for (int error_start = 0; error_start < 2; error_start++) begin
      for (int d = 0; d < PLACES; d++) begin
        if (outcome[error_start][d].empty_readies >= 3'(outstanding)) begin
          answered_from[error_start][d] = refused;
        end else begin
          answered_from[error_start][d] = answered_in + outcome[error_start][d].empty_readies[1:0];
        end
      end
    end
    answered_chosen = (outstanding == 2'd0) ? refused : answered_in;
    if (|start) begin
      answered_chosen = '0;
      for (int d = 0; d < PLACES; d++) begin
        if (start[d]) begin
          answered_chosen = answered_chosen | answered_from[error_in][d];
        end
      end
    end
  end

  always_comb begin
    head_out = chosen.head;
    answered_out = answered_chosen;
    error_out = error_in && !error_clear[EVENTS] || error_set[EVENTS];
    done = chosen.done;
    done_slot = chosen.slot;
    done_error = chosen.error;
    skipped = chosen.skipped;
  end

endmodule
