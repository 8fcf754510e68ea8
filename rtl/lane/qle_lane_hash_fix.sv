// Takes the zero-byte padding of a text that ended inside its beat back off the CRC state
module qle_lane_hash_fix
  import qle_lane_crc_pkg::*;
(
  input  logic [31:0] padded,
  input  logic [3:0]  pad,
  output logic [31:0] state
);

  // One AND-XOR plane whose matrix is decoded from the pad count, rather than
  // two planes in series, keeps W4 short.
  localparam crc_matrix_table_t UNPAD = crc_unpad_table();

  assign state = crc_apply(UNPAD[{1'b0, pad}], padded);

endmodule
