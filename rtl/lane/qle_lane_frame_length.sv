// Framer positions (end of stage I0): the length field and next start as if a message began at each byte
module qle_lane_frame_length
  import qle_lane_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 beat_clk,
  input  logic                 advance,
  input  logic                 in_valid,
  input  ingress_t             in_beat,
  output logic                 beat_valid,
  output ingress_t             beat,
  output logic [POSITIONS-1:0] header_done,
  output logic [POSITIONS-1:0] bad,
  output logic [POSITIONS-1:0] link,
  output logic [POSITIONS-1:0] next [POSITIONS]
);

  logic [7:0] byte_at [POSITIONS + 4];

  // Byte of position index m is beat byte m-1; the slots around the beat read as 0.
  always_comb begin
    for (int m = 0; m < POSITIONS + 4; m++) begin
      if (m >= 1 && m <= BEAT_BYTES) begin
        byte_at[m] = in_beat.data[8*(m-1) +: 8];
      end else begin
        byte_at[m] = 8'h00;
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

  always_ff @(posedge beat_clk) begin
    beat <= in_beat;
  end

  for (genvar q = 0; q < POSITIONS; q++) begin : g_position
    // Registers only where the position can reach the value, to avoid constant flops
    if (q < BEAT_BYTES) begin : g_inside
      logic [31:0] length;
      logic        whole;
      logic        big;
      logic        too_short;

      assign length = {byte_at[q+1], byte_at[q+2], byte_at[q+3], byte_at[q+4]};
      assign whole = 6'(q + 4) <= {1'b0, in_beat.bytes};
      assign big = (6'(q) < {1'b0, in_beat.bytes}) & (length[31:30] != 2'b00);
      assign too_short = whole & (length < 32'd4);

      always_ff @(posedge beat_clk) begin
        bad[q] <= big | too_short;
      end

      if (q + 4 <= BEAT_BYTES) begin : g_whole
        always_ff @(posedge beat_clk) begin
          header_done[q] <= whole;
        end
      end else begin : g_never_whole
        assign header_done[q] = 1'b0;
      end

      if (q + 5 <= BEAT_BYTES) begin : g_link
        logic [5:0]              target;
        logic                    linked;
        logic [BEAT_BYTES-q-5:0] next_reg;

        assign target = 6'(q + 1) + {1'b0, length[4:0]};
        assign linked = whole & ~big & ~too_short & (length[29:5] == 25'd0)
                        & (target <= {1'b0, in_beat.bytes});

        always_ff @(posedge beat_clk) begin
          link[q] <= linked;
          for (int r = q + 5; r <= BEAT_BYTES; r++) begin
            next_reg[r-q-5] <= linked & (target == 6'(r));
          end
        end

        assign next[q] = {next_reg, (q + 5)'(0)};
      end else begin : g_never_link
        assign link[q] = 1'b0;
        assign next[q] = '0;
      end
    end else begin : g_after_beat
      assign bad[q] = 1'b0;
      assign header_done[q] = 1'b0;
      assign link[q] = 1'b0;
      assign next[q] = '0;
    end
  end

endmodule
