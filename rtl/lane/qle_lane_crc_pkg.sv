// CRC-32C byte steps as constant matrices for the lane hasher
package qle_lane_crc_pkg;

  // reflected Castagnoli polynomial
  localparam logic [31:0] CRC_POLY = 32'h82F6_3B78;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;
  localparam logic [31:0] RESERVED_FINGERPRINT = 32'hFFFF_FFFF;

  typedef logic [31:0][31:0] crc_matrix_t;
  typedef logic [31:0][127:0] crc_data_matrix_t;
  typedef crc_matrix_t [31:0] crc_matrix_table_t;

  function automatic logic [31:0] crc_bit_step(input logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? CRC_POLY : 32'h0);
  endfunction

  function automatic logic [31:0] crc_bit_unstep(input logic [31:0] state);
    logic [30:0] shifted;
    shifted = state[30:0] ^ (state[31] ? CRC_POLY[30:0] : 31'h0);
    return {shifted, state[31]};
  endfunction

  // State after `steps` zero bytes (negative: steps undone)
  function automatic logic [31:0] crc_zero_bytes(input logic [31:0] state, input int steps);
    logic [31:0] value;
    value = state;
    if (steps >= 0) begin
      for (int i = 0; i < 8 * steps; i++) begin
        value = crc_bit_step(value);
      end
    end else begin
      for (int i = 0; i < -8 * steps; i++) begin
        value = crc_bit_unstep(value);
      end
    end
    return value;
  endfunction

  // Row o of the matrix holds the state bits that feed output bit o.
  function automatic crc_matrix_t crc_state_matrix(input int steps);
    crc_matrix_t matrix;
    logic [31:0] column;
    matrix = '0;
    for (int i = 0; i < 32; i++) begin
      column = crc_zero_bytes(32'h1 << i, steps);
      for (int o = 0; o < 32; o++) begin
        matrix[o][i] = column[o];
      end
    end
    return matrix;
  endfunction

  // Moves of the state over 0 to 16 bytes, indexed by a 5-bit byte count; counts
  // above 16 move it by 16, as a beat of more than 16 bytes counts 16.
  function automatic crc_matrix_table_t crc_advance_table();
    crc_matrix_table_t matrices;
    for (int n = 0; n < 32; n++) begin
      matrices[n] = crc_state_matrix((n < 16) ? n : 16);
    end
    return matrices;
  endfunction

  // Steps back over 0 to 15 zero bytes, indexed by the pad count
  function automatic crc_matrix_table_t crc_unpad_table();
    crc_matrix_table_t matrices;
    for (int n = 0; n < 32; n++) begin
      matrices[n] = crc_state_matrix(-(n % 16));
    end
    return matrices;
  endfunction

  // Contribution of beat byte j to the state at the end of the 16-byte frame
  function automatic crc_data_matrix_t crc_frame_matrix();
    crc_data_matrix_t matrix;
    logic [31:0] column;
    matrix = '0;
    for (int j = 0; j < 16; j++) begin
      for (int b = 0; b < 8; b++) begin
        column = crc_zero_bytes(32'h1 << b, 16 - j);
        for (int o = 0; o < 32; o++) begin
          matrix[o][8 * j + b] = column[o];
        end
      end
    end
    return matrix;
  endfunction

  // Start value of a text that begins at byte `position` of the frame
  function automatic logic [31:0] crc_frame_start(input int position);
    return crc_zero_bytes(CRC_INIT, 16 - position);
  endfunction

  function automatic logic [31:0] crc_apply(input crc_matrix_t matrix, input logic [31:0] state);
    logic [31:0] result;
    for (int o = 0; o < 32; o++) begin
      result[o] = ^(matrix[o] & state);
    end
    return result;
  endfunction

endpackage
