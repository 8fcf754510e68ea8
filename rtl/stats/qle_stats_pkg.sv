// Register map and saturating add of the statistics partition
package qle_stats_pkg;

  // offsets inside a bank, whose number is word address bits 12:10
  localparam logic [9:0] FINGERPRINT_BASE = 10'h200;
  localparam logic [9:0] VALID_MASK = 10'h220;
  localparam logic [9:0] OVERFLOW_BASE = 10'h230;
  localparam logic [9:0] ERROR_COUNT = 10'h240;
  localparam logic [9:0] CONTROL = 10'h241;

  function automatic logic [31:0] saturating_increment(input logic [31:0] value);
    saturating_increment = (&value) ? value : value + 32'd1;
  endfunction

endpackage
