// Tracker state codes, ring entry layout and the stage records of the lane back half
package qle_lane_track_pkg;

  import qle_pkg::*;

  // Frontend message in progress, with the field of it that the next byte is in
  typedef enum logic [3:0] {
    FRONT_IDLE        = 4'd0,
    FRONT_QUERY_TEXT  = 4'd1,
    FRONT_QUERY_REST  = 4'd2,
    FRONT_PARSE_NAME0 = 4'd3,
    FRONT_PARSE_NAME  = 4'd4,
    FRONT_PARSE_TEXT  = 4'd5,
    FRONT_PARSE_REST  = 4'd6,
    FRONT_BIND_PORTAL = 4'd7,
    FRONT_BIND_NAME0  = 4'd8,
    FRONT_BIND_NAME   = 4'd9,
    FRONT_BIND_REST   = 4'd10,
    FRONT_EXECUTE     = 4'd11,
    FRONT_SYNC        = 4'd12,
    FRONT_TERMINATE   = 4'd13,
    FRONT_CANCEL      = 4'd14
  } front_state_t;

  // Backend message in progress, and the event it makes at its last byte
  typedef enum logic [1:0] {
    BACK_NONE  = 2'd0,
    BACK_DONE  = 2'd1,
    BACK_ERROR = 2'd2,
    BACK_READY = 2'd3
  } back_event_t;

  // Ring entry kinds; 0 never appears in a live entry
  typedef enum logic [1:0] {
    KIND_NONE    = 2'd0,
    KIND_QUERY   = 2'd1,
    KIND_EXECUTE = 2'd2,
    KIND_SYNC    = 2'd3
  } entry_kind_t;

  typedef struct packed {
    logic [TS_BITS-1:0] stamp;
    entry_kind_t        kind;
    logic [31:0]        fingerprint;
  } entry_t;

  // Where a fingerprint comes from once W4 has corrected the texts of the beat
  typedef enum logic [2:0] {
    SOURCE_IN       = 3'd0,
    SOURCE_CARRIED  = 3'd1,
    SOURCE_FIRST    = 3'd2,
    SOURCE_SECOND   = 3'd3,
    SOURCE_OPEN     = 3'd4,
    SOURCE_RESERVED = 3'd5
  } hash_source_t;

  // Tracker fields of the context word (track and spare)
  typedef struct packed {
    logic         batch_open;
    logic         unnamed_valid;
    logic         bind_named;
    back_event_t  back;
    front_state_t front;
  } track_t;

  typedef struct packed {
    logic [5:0] free;
    logic       error;
    logic [1:0] answered;
    logic       execute_refused;
    logic [1:0] refused;
  } spare_t;

  localparam int PUSHES = 4;
  localparam int EVENTS = 4;
  localparam int RING_SLOTS = 8;

  // Ring entries of a backend beat in ring order from the tail, as the pop stage
  // needs them: Executes, and from each place the first entry that is not one
  typedef struct packed {
    logic [RING_SLOTS-1:0]        execute;
    logic [RING_SLOTS:0]          found;
    logic [RING_SLOTS:0]          query;
    logic [RING_SLOTS:0][3:0]     found_at;
  } pop_table_t;

endpackage
