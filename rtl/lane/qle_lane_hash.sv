// CRC-32C of the statement texts of one beat, in a 16-byte frame whose last byte is
// the last byte of the beat. Each byte's contribution to the state at the frame end
// is formed once, and each text is the XOR of its bytes' contributions and of its
// start value: the frame start of a text that begins in this beat, or the incoming
// state moved on by the beat's byte count. That move is one AND-XOR plane whose
// matrix is decoded from the byte count ahead of the incoming state, so the loop
// sees a fixed depth. A text that ends e bytes before the end of the beat comes out
// multiplied by e zero bytes, which the correction in W4 takes off again.
module qle_lane_hash
  import qle_lane_crc_pkg::*;
#(
  parameter int TEXTS = 6
) (
  input  logic [127:0]            data,
  input  logic [4:0]              beat_end,
  input  logic [31:0]             state_in,
  input  logic [TEXTS-1:0][15:0]  mask,
  input  logic [TEXTS-1:0][4:0]   begin_at,
  input  logic [TEXTS-1:0]        resume,
  output logic [TEXTS-1:0][31:0]  value
);

  localparam crc_data_matrix_t FRAME = crc_frame_matrix();
  localparam crc_matrix_table_t ADVANCE = crc_advance_table();

  logic [4:0]        frame_shift;
  crc_matrix_t       advance;
  logic [127:0]      framed;
  logic [15:0][31:0] contribution;
  logic [31:0]       resumed;
  logic [16:0][31:0] frame_start;

  // A short beat moves up so that its last byte is frame byte 15.
  assign frame_shift = 5'd16 - beat_end;
  assign framed = data << {frame_shift, 3'b000};

  // per-byte contributions
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      for (int o = 0; o < 32; o++) begin
        contribution[j][o] = ^(FRAME[o][8*j +: 8] & framed[8*j +: 8]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p <= 16; p++) begin
      frame_start[p] = crc_frame_start(p);
    end
  end

  assign advance = ADVANCE[beat_end];
  assign resumed = crc_apply(advance, state_in);

  // masked sums
  always_comb begin
    for (int t = 0; t < TEXTS; t++) begin
      logic [15:0] framed_mask;
      logic [5:0]  framed_begin;
      framed_mask = mask[t] << frame_shift;
      framed_begin = 6'(begin_at[t]) + 6'(frame_shift);
      for (int o = 0; o < 32; o++) begin
        logic [15:0] taken;
        for (int j = 0; j < 16; j++) begin
          taken[j] = framed_mask[j] & contribution[j][o];
        end
        value[t][o] = ^taken;
      end
      if (resume[t]) begin
        value[t] = value[t] ^ resumed;
      end else if (framed_begin >= 6'd16) begin
        value[t] = value[t] ^ frame_start[16];
      end else begin
        value[t] = value[t] ^ frame_start[framed_begin[3:0]];
      end
    end
  end

endmodule
