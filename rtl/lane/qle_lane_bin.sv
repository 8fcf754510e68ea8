// Latency of a ring entry, its log2 bin and the slow-query compare
module qle_lane_bin
  import qle_pkg::*;
(
  input  logic [TS_BITS-1:0] start_stamp,
  input  logic [TS_BITS-1:0] end_stamp,
  input  logic [TS_BITS-1:0] threshold,
  output logic [TS_BITS-1:0] latency,
  output logic [3:0]         bin,
  output logic               slow
);

  assign latency = end_stamp - start_stamp;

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

  assign slow = threshold != '0 && latency >= threshold;

endmodule
