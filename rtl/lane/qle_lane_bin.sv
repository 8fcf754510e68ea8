// Log2 bin of a ring entry's latency and the slow-query compare
module qle_lane_bin
  import qle_pkg::*;
  import qle_lane_pkg::*;
(
  input  logic [TS_BITS-1:0] latency,
  input  logic [TS_BITS-1:0] threshold,
  output logic [3:0]         bin,
  output logic               slow
);

  always_comb begin
    bin = 4'd15;
    if (latency[TS_BITS-1:15] == '0) begin
      bin = 4'd0;
      for (int k = 1; k < 15; k++) begin
        if (latency[k]) begin
          bin = 4'(k);
        end
      end
    end
  end

  assign slow = threshold != '0 && at_least(latency, threshold);

endmodule
