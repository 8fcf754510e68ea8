// The table holds 32 fingerprints of a bank in flops, each with a valid bit.
// A lookup compares the incoming fingerprint with every valid row in one
// cycle and, on a miss, writes it into the lowest free row at the same edge,
// so the next lookup already sees it. A miss with every row taken returns
// the overflow flag instead of a row.
module qle_stats_table (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        lookup_valid,
  input  logic [28:0] lookup_fingerprint,
  output logic [4:0]  lookup_row,
  output logic        lookup_overflow,
  input  logic [4:0]  read_row,
  output logic [28:0] read_fingerprint,
  output logic [31:0] valid_mask
);

  localparam int ROWS = qle_pkg::BANK_ROWS;

  logic [28:0] fingerprint [ROWS];
  logic [ROWS-1:0] valid;
  logic [ROWS-1:0] hit;
  logic [ROWS-1:0] free_first;
  logic [ROWS-1:0] load;
  logic [4:0] hit_row;
  logic [4:0] free_row;
  logic any_hit;
  logic full;
  logic allocate;

  // compare
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      hit[row] = valid[row] && fingerprint[row] == lookup_fingerprint;
    end
  end

  assign any_hit = |hit;

  // Hits are one-hot because a fingerprint is only written on a miss, so an
  // OR of the set bit positions gives the row.
  function automatic logic [4:0] encode(input logic [ROWS-1:0] one_hot);
    encode = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (one_hot[row]) begin
        encode = encode | 5'(row);
      end
    end
  endfunction

  assign hit_row = encode(hit);

  // Rows fill in order and only a clear frees them, so the valid bits are a
  // thermometer code and the first free row is where it ends.
  assign free_first = ~valid & {valid[ROWS-2:0], 1'b1};
  assign free_row = encode(free_first);
  assign full = valid[ROWS-1];

  assign allocate = lookup_valid && !any_hit && !full;
  assign lookup_row = any_hit ? hit_row : free_row;
  assign lookup_overflow = !any_hit && full;

  // rows
  for (genvar row = 0; row < ROWS; row++) begin : gen_row
    logic row_clk;
    logic [28:0] row_fingerprint;
    logic row_valid;

    assign load[row] = clear || (allocate && free_first[row]);

    qle_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[row]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_fingerprint <= lookup_fingerprint;
      row_valid <= !clear;
    end

    assign fingerprint[row] = row_fingerprint;
    assign valid[row] = row_valid;
  end

  // register read
  assign read_fingerprint = fingerprint[read_row];
  assign valid_mask = valid;

endmodule
