// Lane-internal types: context word, framer carry and the beat bundle from C2 to T3
package qle_lane_pkg;

  import qle_pkg::*;

  localparam int BEAT_BYTES = 16;
  localparam int CONN_BITS = 8;

  // Framer carry, one per direction
  //
  // FRAME_BODY: value is the count of message bytes still to come before the
  // next message start (0: a message starts at the next byte).
  // FRAME_HEADER1 to FRAME_HEADER4: that many header bytes of a typed message
  // are seen; value holds the length bytes seen so far.
  // FRAME_UNTYPED: frontend, an untyped message (startup, SSLRequest,
  // GSSENCRequest, CancelRequest) begins at the next byte; backend, the next
  // byte is the one-byte answer to an SSLRequest or GSSENCRequest.
  // FRAME_UNTYPED_CODE: the length of an untyped message is known but its
  // code is not complete; value holds the code check and the remaining count.
  // An untyped message whose length is still open is a FRAME_HEADERk with
  // HEADER_UNTYPED set.
  localparam int FRAME_STATE_BITS = 3;
  localparam int FRAME_VALUE_BITS = 30;

  localparam logic [2:0] FRAME_BODY = 3'd0;
  localparam logic [2:0] FRAME_HEADER1 = 3'd1;
  localparam logic [2:0] FRAME_HEADER2 = 3'd2;
  localparam logic [2:0] FRAME_HEADER3 = 3'd3;
  localparam logic [2:0] FRAME_HEADER4 = 3'd4;
  localparam logic [2:0] FRAME_UNTYPED = 3'd5;
  localparam logic [2:0] FRAME_UNTYPED_CODE = 3'd6;

  // Header bytes in value: a length of 2^30 or more is refused as soon as its
  // top byte is seen, so only the low 6 bits of that byte are kept.
  localparam int HEADER_LENGTH3_LSB = 16;
  localparam int HEADER_LENGTH2_LSB = 8;
  localparam int HEADER_LENGTH1_LSB = 0;
  localparam int HEADER_UNTYPED = 29;

  // Code check of an untyped message whose first 8 bytes span beats. Such a
  // message must be shorter than 2^24 bytes, so its remaining count fits.
  localparam int CODE_SEEN_LSB = 28;
  localparam int CODE_CLASS_LSB = 26;
  localparam int CODE_REMAINING_BITS = 26;

  localparam logic [1:0] CLASS_NONE = 2'd0;
  localparam logic [1:0] CLASS_STARTUP = 2'd1;
  localparam logic [1:0] CLASS_CANCEL = 2'd2;

  typedef struct packed {
    logic       fault;
    logic       complete;
    logic [1:0] seen;
    logic [1:0] kind;
  } code_check_t;

  typedef struct packed {
    logic [FRAME_STATE_BITS-1:0] state;
    logic [FRAME_VALUE_BITS-1:0] value;
  } frame_t;

  localparam int FRAME_BITS = $bits(frame_t);

  localparam frame_t FRAME_FRONTEND_START = '{state: FRAME_UNTYPED, value: '0};
  localparam frame_t FRAME_BACKEND_START = '{state: FRAME_BODY, value: '0};

  // Front half: beat as accepted at the ingress port
  typedef struct packed {
    logic                 first;
    logic                 dir;
    logic [CONN_BITS-1:0] conn;
    logic [4:0]           bytes;
    logic [127:0]         data;
    logic [TS_BITS-1:0]   stamp;
  } ingress_t;

  // Front half: framer positions. Position q stands for a message whose type
  // byte is beat byte q-1; position 0 is the untyped message at byte 0, whose
  // missing type byte reads as 0.
  localparam int POSITIONS = BEAT_BYTES + 1;
  localparam int CHAIN_STARTS = 4;

  // Chain of message starts from one first position, as prepared in C1
  typedef struct packed {
    logic [CHAIN_STARTS-1:0]      valid;
    logic [CHAIN_STARTS-1:0][3:0] offset;
    logic [CHAIN_STARTS-1:0]      header_done;
    logic                         error;
    logic                         body_out;
    frame_t                       carry;
  } chain_t;

  // Header that began in an earlier beat with k = 2 to 4 bytes seen
  typedef struct packed {
    logic                 complete;
    logic                 too_short;
    logic                 too_short_untyped;
    code_check_t          code;
    logic                 link;
    logic [POSITIONS-1:0] target;
    logic                 negative;
    logic [23:0]          low;
  } header_t;

  // Framer carries of both directions at one pipeline stage
  typedef struct packed {
    logic                 valid;
    logic [CONN_BITS-1:0] conn;
    frame_t               backend;
    frame_t               frontend;
  } frame_stage_t;

  // Context word, 128 bits a connection
  //
  // The framer carries are written in C2, lost, track, hash and ring_tail in
  // T3, ring_head in R5. The spare bits are free for the back half.
  localparam int HASH_BITS = 32;
  localparam int TRACK_BITS = 9;
  localparam int RING_POINTER_BITS = 4;
  localparam int CONTEXT_BITS = 128;
  localparam int SPARE_BITS = CONTEXT_BITS - 2 * FRAME_BITS - 1 - TRACK_BITS - HASH_BITS
                              - 2 * RING_POINTER_BITS;

  typedef struct packed {
    logic [SPARE_BITS-1:0]        spare;
    logic [RING_POINTER_BITS-1:0] ring_head;
    logic [RING_POINTER_BITS-1:0] ring_tail;
    logic [TRACK_BITS-1:0]        track;
    logic                         lost;
    logic [HASH_BITS-1:0]         hash;
    frame_t                       backend;
    frame_t                       frontend;
  } context_t;

  // After a core reset every word is written to this value.
  localparam context_t CONTEXT_CLEAR = '{lost: 1'b1, default: '0};

  // Result of the carry loop (C2) for the bundle stage (C3)
  typedef struct packed {
    logic                 valid;
    ingress_t                     beat;
    logic [CHAIN_STARTS-1:0]      start_valid;
    logic [CHAIN_STARTS-1:0][3:0] start_offset;
    logic [CHAIN_STARTS-1:0]      start_header_done;
    logic                         chain_body_out;
    logic                 has_source;
    logic                 shift;
    logic                 lead;
    logic                 lead_cancel;
    logic                 untyped_start;
    logic                 untyped_cancel;
    logic                 request_start;
    logic                 split;
    logic [3:0]           split_offset;
    logic [3:0]           pass_begin;
    logic                 error;
    logic                 error_inside;
    logic                 body_in;
    logic [4:0]           body_in_data;
    logic [7:0]           first_code;
    logic [7:0]           shift_code;
    context_t             context_word;
  } framed_t;

  // Message start within a beat
  //
  // code is the type byte of a typed message. Untyped messages take the codes
  // 0 to 2, and a typed message whose type byte is below 3 takes code 3, which
  // no table of the tracker knows, so that it stays a fault. header_done is set
  // when the whole header (type and length, or the length alone when untyped)
  // lies in this beat.
  localparam logic [7:0] CODE_STARTUP = 8'h00;
  localparam logic [7:0] CODE_ENCRYPT_REQUEST = 8'h01;
  localparam logic [7:0] CODE_CANCEL = 8'h02;
  localparam logic [7:0] CODE_TYPED_UNKNOWN = 8'h03;

  function automatic logic [7:0] typed_code(input logic [7:0] type_byte);
    return (type_byte < 8'h03) ? CODE_TYPED_UNKNOWN : type_byte;
  endfunction

  typedef struct packed {
    logic       valid;
    logic [3:0] offset;
    logic [7:0] code;
    logic       header_done;
  } start_t;

  // Beat bundle, registered at the entry of T3
  //
  // A beat with more than SLOTS starts is handed over in two passes, and bytes
  // below pass_begin or at and above pass_end belong to the other pass. After
  // a framing fault pass_end is the first byte of the faulty message.
  typedef struct packed {
    logic                  valid;
    logic [CONN_BITS-1:0]  conn;
    logic                  dir;
    logic                  first;
    logic [4:0]            bytes;
    logic [127:0]          data;
    logic [TS_BITS-1:0]    stamp;
    logic [3:0]            pass_begin;
    logic [4:0]            pass_end;
    logic                  body_in;
    logic [4:0]            body_in_data;
    logic                  body_out;
    logic                  frame_error;
    start_t [SLOTS-1:0]    start;
    context_t              context_word;
  } beat_t;

  // a - b for time stamps, with a prefix carry network in place of the ripple chain
  // that synthesis would otherwise build
  function automatic logic [TS_BITS-1:0] stamp_difference(input logic [TS_BITS-1:0] a,
                                                           input logic [TS_BITS-1:0] b);
    logic [TS_BITS-1:0] generate_bit;
    logic [TS_BITS-1:0] propagate_bit;
    logic [TS_BITS-1:0] carry_generate;
    logic [TS_BITS-1:0] carry_propagate;
    logic [TS_BITS-1:0] half_sum;
    logic [TS_BITS:0]   carry;
    half_sum = a ^ ~b;
    generate_bit = a & ~b;
    propagate_bit = a | ~b;
    carry_generate = generate_bit;
    carry_propagate = propagate_bit;
    for (int span = 1; span < TS_BITS; span = span * 2) begin
      for (int i = TS_BITS - 1; i >= span; i--) begin
        carry_generate[i] = carry_generate[i] | carry_propagate[i] & carry_generate[i - span];
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - span];
      end
    end
    carry[0] = 1'b1;
    for (int i = 0; i < TS_BITS; i++) begin
      carry[i + 1] = carry_generate[i] | carry_propagate[i];
    end
    return half_sum ^ carry[TS_BITS-1:0];
  endfunction

  // a >= b for time stamps and latencies, as a tree of greater and equal flags over
  // bit pairs, because synthesis otherwise takes a ripple chain through all 30 bits
  function automatic logic at_least(input logic [TS_BITS-1:0] a, input logic [TS_BITS-1:0] b);
    localparam int GROUPS = (TS_BITS + 1) / 2;
    logic [2*GROUPS-1:0] left;
    logic [2*GROUPS-1:0] right;
    logic [GROUPS-1:0]   greater;
    logic [GROUPS-1:0]   equal;
    int                  width;
    left = (2*GROUPS)'(a);
    right = (2*GROUPS)'(b);
    for (int g = 0; g < GROUPS; g++) begin
      greater[g] = left[2*g+1] & ~right[2*g+1] | (left[2*g+1] ~^ right[2*g+1]) & left[2*g] & ~right[2*g];
      equal[g] = (left[2*g+1] ~^ right[2*g+1]) & (left[2*g] ~^ right[2*g]);
    end
    width = GROUPS;
    for (int level = 0; level < 5; level++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (2*g + 1 < width) begin
          greater[g] = greater[2*g+1] | equal[2*g+1] & greater[2*g];
          equal[g] = equal[2*g+1] & equal[2*g];
        end else if (2*g < width) begin
          greater[g] = greater[2*g];
          equal[g] = equal[2*g];
        end
      end
      width = (width + 1) / 2;
    end
    return greater[0] | equal[0];
  endfunction

endpackage
