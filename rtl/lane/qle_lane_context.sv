// Connection context store: four two-port regfiles, post-reset clear and the forwarding of words in flight.
// Connections 0 to 127 use one pair of regfiles and 128 to 255 the other, low and high halves side by side.
// A word read in C1 is merged with every later state of its connection that the read could not see: the
// framer carries of the beats in C3, T3, W4 and R5, the registered write-back, and the word written at the
// edge of the read itself.
module qle_lane_context
  import qle_lane_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 open,
  output logic                 clear_busy,

  // read in I0, data in C1
  input  logic                 read_valid,
  input  logic [CONN_BITS-1:0] read_conn,
  input  logic [CONN_BITS-1:0] c1_conn,
  input  logic                 c1_first,
  input  logic                 c1_dir,

  // capture at the end of C1
  input  logic                 stage_clk,
  input  logic                 c2_live,
  input  logic [CONN_BITS-1:0] c2_conn,
  output context_t             context_word,
  output logic [3:0]           carry_pick,

  // framer carries leaving C2
  input  frame_stage_t         c3_frame,

  // write-back at the end of R5
  input  logic                 write_valid,
  input  logic [CONN_BITS-1:0] write_conn,
  input  context_t             write_word,

  // word written at the last edge
  output logic                 history_valid,
  output logic [CONN_BITS-1:0] history_conn,
  output context_t             history_word
);

  localparam int ROWS = 128;

  frame_stage_t         t3_frame;
  frame_stage_t         w4_frame;
  frame_stage_t         r5_frame;
  logic                 clearing;
  logic [6:0]           clear_row;
  logic                 written_valid;
  logic [CONN_BITS-1:0] written_conn;
  context_t             written_word;
  logic [1:0]           pair_write;
  logic [6:0]           row_write;
  context_t             word_write;
  logic [63:0]          read_data [2][2];
  context_t             read_word;

  // framer carries down to R5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t3_frame.valid <= 1'b0;
      w4_frame.valid <= 1'b0;
      r5_frame.valid <= 1'b0;
    end else begin
      t3_frame.valid <= c3_frame.valid;
      w4_frame.valid <= t3_frame.valid;
      r5_frame.valid <= w4_frame.valid;
    end
  end

  always_ff @(posedge clk) begin
    t3_frame.conn <= c3_frame.conn;
    t3_frame.backend <= c3_frame.backend;
    t3_frame.frontend <= c3_frame.frontend;
    w4_frame.conn <= t3_frame.conn;
    w4_frame.backend <= t3_frame.backend;
    w4_frame.frontend <= t3_frame.frontend;
    r5_frame.conn <= w4_frame.conn;
    r5_frame.backend <= w4_frame.backend;
    r5_frame.frontend <= w4_frame.frontend;
  end

  // post-reset clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else begin
      clearing <= clearing & (clear_row != 7'(ROWS - 1));
      clear_row <= clear_row + 7'd1;
    end
  end

  assign open = ~clearing;

  // Busy ends in the cycle in which the ingress ready rises.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
    end else begin
      clear_busy <= clearing;
    end
  end

  // Write-back is registered here first, so the regfile pins see a flop and
  // the word lands one edge after R5. The registered word is the history that
  // the back half forwards from.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
    end else begin
      history_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    history_conn <= write_conn;
    history_word <= write_word;
    history_word.backend <= r5_frame.backend;
    history_word.frontend <= r5_frame.frontend;
  end

  // write port
  always_comb begin
    if (clearing) begin
      pair_write = 2'b11;
      row_write = clear_row;
      word_write = CONTEXT_CLEAR;
    end else begin
      pair_write = {history_valid & history_conn[7], history_valid & ~history_conn[7]};
      row_write = history_conn[6:0];
      word_write = history_word;
    end
  end

  // regfiles
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    for (genvar half = 0; half < 2; half++) begin : g_half
      qle_sram_2p_128x64 u_regfile (
        .clk        (clk),
        .write_en   (pair_write[pair]),
        .write_addr (row_write),
        .write_data (word_write[64*half +: 64]),
        .write_mask ({64{1'b1}}),
        .read_en    (read_valid & (read_conn[7] == pair[0])),
        .read_addr  (read_conn[6:0]),
        .read_data  (read_data[pair][half])
      );
    end
  end

  // word written at the last edge, which a read at that edge does not see
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= history_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_conn <= history_conn;
    written_word <= history_word;
  end

  // merge at the end of C1
  logic c3_hit;
  logic t3_hit;
  logic w4_hit;
  logic r5_hit;
  logic history_hit;
  logic written_hit;

  assign c3_hit = c3_frame.valid & (c3_frame.conn == c1_conn);
  assign t3_hit = t3_frame.valid & (t3_frame.conn == c1_conn);
  assign w4_hit = w4_frame.valid & (w4_frame.conn == c1_conn);
  assign r5_hit = r5_frame.valid & (r5_frame.conn == c1_conn);
  assign history_hit = history_valid & (history_conn == c1_conn);
  assign written_hit = written_valid & (written_conn == c1_conn);

  always_comb begin
    if (history_hit) begin
      read_word = history_word;
    end else if (written_hit) begin
      read_word = written_word;
    end else if (c1_conn[7]) begin
      read_word = {read_data[1][1], read_data[1][0]};
    end else begin
      read_word = {read_data[0][1], read_data[0][0]};
    end

    if (c3_hit) begin
      read_word.backend = c3_frame.backend;
      read_word.frontend = c3_frame.frontend;
    end else if (t3_hit) begin
      read_word.backend = t3_frame.backend;
      read_word.frontend = t3_frame.frontend;
    end else if (w4_hit) begin
      read_word.backend = w4_frame.backend;
      read_word.frontend = w4_frame.frontend;
    end else if (r5_hit) begin
      read_word.backend = r5_frame.backend;
      read_word.frontend = r5_frame.frontend;
    end

    // a first beat starts from the initial carries
    if (c1_first) begin
      read_word.frontend = FRAME_FRONTEND_START;
      read_word.backend = FRAME_BACKEND_START;
    end
  end

  // The loop in C2 takes its carry through one of four selects prepared
  // here: its own output or this word, frontend or backend.
  logic own;

  assign own = c2_live & (c2_conn == c1_conn) & ~c1_first;

  always_ff @(posedge stage_clk) begin
    context_word <= read_word;
    carry_pick <= {~own & c1_dir, ~own & ~c1_dir, own & c1_dir, own & ~c1_dir};
  end

endmodule
