`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 5.0;

  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  int expected [CHAINS];
  bit inverted [CHAINS];
  int cycles;
  int longest = 0;
  int seed = 1;
  int failures = 0;
  bit sent [CHAINS][];
  logic seen [CHAINS][];

  // Shift clock on every clock port. The functional inputs float, since in shift mode every flop takes
  // its scan input.
  `SCAN_TOP dut (
    .clk       (clk),
`ifdef SCAN_AXI_CLOCK
    .axi_clk   (clk),
    .axi_rst_n (1'b1),
`endif
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // A chain of L flops gives back its input L cycles later. It inverts when its flops (which have only
  // QN) and the inverters that repair put in are odd in number.
  function automatic bit shifts_as(int chain, int length, bit inverts);
    for (int cycle = length; cycle <= cycles; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - length + 1] ^ inverts)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain]) || expected[chain] < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      inverted[chain] = $test$plusargs($sformatf("invert%0d", chain));
      longest = expected[chain] > longest ? expected[chain] : longest;
    end
    cycles = longest + 200;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles + 1];
      seen[chain] = new[cycles + 1];
    end

    // Each cycle the input changes and the output is read at the falling edge, between rising edges.
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
    end

    // compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shifts_as(chain, expected[chain], inverted[chain])) begin
        $display("chain %0d: %0d flops, pattern of %0d bits matches", chain, expected[chain], cycles - expected[chain]);
        continue;
      end
      failures++;
      for (int length = 1; length < cycles - 64; length++) begin
        if (shifts_as(chain, length, 0) || shifts_as(chain, length, 1)) begin
          $display("chain %0d: shifts as %0d flops, not as %0d", chain, length, expected[chain]);
          break;
        end
        if (length == cycles - 65) begin
          $display("chain %0d: the output follows no chain length up to %0d", chain, length);
        end
      end
    end

    if (failures == 0) begin
      $display("scan shift PASS");
    end else begin
      $error("scan shift FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
