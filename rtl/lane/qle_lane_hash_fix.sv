// Takes the zero-byte padding of a text that ended inside its beat back off the CRC state
module qle_lane_hash_fix
  import qle_lane_crc_pkg::*;
(
  input  logic [31:0] padded,
  input  logic [3:0]  pad,
  output logic [31:0] state
);

  localparam crc_matrix_t BACK1 = crc_state_matrix(-1);
  localparam crc_matrix_t BACK2 = crc_state_matrix(-2);
  localparam crc_matrix_t BACK3 = crc_state_matrix(-3);
  localparam crc_matrix_t BACK4 = crc_state_matrix(-4);
  localparam crc_matrix_t BACK8 = crc_state_matrix(-8);
  localparam crc_matrix_t BACK12 = crc_state_matrix(-12);

  logic [31:0] fine;

  // low two pad bits
  always_comb begin
    case (pad[1:0])
      2'd0: fine = padded;
      2'd1: fine = crc_apply(BACK1, padded);
      2'd2: fine = crc_apply(BACK2, padded);
      default: fine = crc_apply(BACK3, padded);
    endcase
  end

  // high two pad bits
  always_comb begin
    case (pad[3:2])
      2'd0: state = fine;
      2'd1: state = crc_apply(BACK4, fine);
      2'd2: state = crc_apply(BACK8, fine);
      default: state = crc_apply(BACK12, fine);
    endcase
  end

endmodule
