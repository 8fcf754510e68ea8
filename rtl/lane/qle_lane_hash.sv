// CRC-32C of the statement texts of one beat, in a 16-byte frame whose last byte is
// the last byte of the beat. Each byte's contribution to the state at the frame end
// is formed once, and each text is the XOR of its bytes' contributions and of its
// start value: the frame start of a text that begins in this beat, or the incoming
// state moved on by the beat's byte count. That move is one AND-XOR plane whose
// matrix is decoded from the byte count ahead of the incoming state, so the loop
// sees a fixed depth. A text that ends e bytes before the end of the beat comes out
// multiplied by e zero bytes, which the correction in W4 takes off again. The masks
// come late from the tracker, so the frame shift is applied to the contributions and
// start values, which depend on the data and byte count alone.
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
  logic [15:0][31:0] placed;
  logic [16:0][31:0] placed_start;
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

  // contribution of beat byte i, which sits at frame byte i + frame_shift
  assign placed = contribution >> {frame_shift, 5'b00000};

  // start value of a text that begins at beat byte b
  always_comb begin
    for (int b = 0; b <= 16; b++) begin
      placed_start[b] = frame_start[16];
      for (int shift = 0; shift <= 16; shift++) begin
        if (5'(shift) == frame_shift && b + shift < 16) begin
          placed_start[b] = frame_start[b + shift];
        end
      end
    end
  end

  assign advance = ADVANCE[beat_end];
  assign resumed = crc_apply(advance, state_in);

  // masked sums
  always_comb begin
    for (int t = 0; t < TEXTS; t++) begin
      for (int o = 0; o < 32; o++) begin
        logic [15:0] taken;
        for (int i = 0; i < 16; i++) begin
          taken[i] = mask[t][i] & placed[i][o];
        end
        value[t][o] = ^taken;
      end
      if (resume[t]) begin
        value[t] = value[t] ^ resumed;
      end else if (begin_at[t] >= 5'd16) begin
        value[t] = value[t] ^ placed_start[16];
      end else begin
        value[t] = value[t] ^ placed_start[begin_at[t][3:0]];
      end
    end
  end

endmodule
