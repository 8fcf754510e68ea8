// Reset synchronizers and the one-flop distribution to each partition and block
module qle_reset_dist
  import qle_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             axi_clk,
  input  logic             axi_rst_n,
  output logic [LANES-1:0] lane_rst_n,
  output logic             stats_rst_n,
  output logic             xbar_rst_n,
  output logic             merge_rst_n,
  output logic             link_rst_n,
  output logic             axi_block_rst_n
);

  logic core_rst_sync_n;
  logic axi_rst_sync_n;

  qle_sync u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_rst_sync_n)
  );

  qle_sync u_axi_sync (
    .clk      (axi_clk),
    .data_in  (axi_rst_n),
    .data_out (axi_rst_sync_n)
  );

  // One flop per destination, placed near it, so the reset nets stay short.
  // They are equal by design and must be kept apart in synthesis.
  always_ff @(posedge clk) begin
    lane_rst_n <= {LANES{core_rst_sync_n}};
    stats_rst_n <= core_rst_sync_n;
    xbar_rst_n <= core_rst_sync_n;
    merge_rst_n <= core_rst_sync_n;
    link_rst_n <= core_rst_sync_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_block_rst_n <= axi_rst_sync_n;
  end

endmodule
