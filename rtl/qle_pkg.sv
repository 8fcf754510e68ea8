// Shared sizes and field layouts of the query latency engine
package qle_pkg;

  // sizing
  localparam int SLOTS = 4;
  localparam int LANES = 4;
  localparam int CONNS = 256;
  localparam int RING_DEPTH = 8;
  localparam int BANKS = 8;
  localparam int BANK_ROWS = 32;
  localparam int BINS = 16;

  // time stamps
  localparam int TS_BITS = 30;
  localparam int TS_SHIFT_RESET = 11;

  // completion word on a lane slot and a bank request
  localparam int CMP_BITS = 37;
  localparam int CMP_FP_LSB = 0;
  localparam int CMP_BIN_LSB = 32;
  localparam int CMP_ERR_BIT = 36;
  localparam int OCC_BITS = 3;

  // slow-query record
  localparam int REC_BITS = 128;

  // register links, word addresses
  localparam int LANE_REG_ADDR_BITS = 8;
  localparam int STATS_REG_ADDR_BITS = 13;
  localparam int REG_DATA_BITS = 32;

  // AXI4-Lite
  localparam int AXI_ADDR_BITS = 16;
  localparam int AXI_DATA_BITS = 32;

  // scan
  localparam int SCAN_CHAINS = 8;

endpackage
