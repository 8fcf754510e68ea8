`timescale 1ns/100fs
module reset_tb;

  // minimum lengths, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 5;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int CLEAR_CYCLES = 200;

  logic clk;
  logic axi_clk;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;

  logic         axi_awvalid = 1'b0;
  logic         axi_wvalid = 1'b0;
  logic         axi_arvalid = 1'b0;
  logic [15:0]  axi_address = '0;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire  [1:0]   axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire  [1:0]   axi_rresp;
  wire  [31:0]  axi_rdata;
  wire  [3:0]   ing_ready;
  wire          rec_valid;
  wire  [127:0] rec_data;
  wire  [7:0]   scan_out;

  int unknown_cycles = 0;
  int failures = 0;
  bit armed = 1'b0;
  string phase = "power-up";

  qle_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .ing0_valid    (1'b0),
    .ing0_ready    (ing_ready[0]),
    .ing0_first    (1'b0),
    .ing0_dir      (1'b0),
    .ing0_conn     (8'd0),
    .ing0_bytes    (5'd0),
    .ing0_data     (128'd0),
    .ing1_valid    (1'b0),
    .ing1_ready    (ing_ready[1]),
    .ing1_first    (1'b0),
    .ing1_dir      (1'b0),
    .ing1_conn     (8'd0),
    .ing1_bytes    (5'd0),
    .ing1_data     (128'd0),
    .ing2_valid    (1'b0),
    .ing2_ready    (ing_ready[2]),
    .ing2_first    (1'b0),
    .ing2_dir      (1'b0),
    .ing2_conn     (8'd0),
    .ing2_bytes    (5'd0),
    .ing2_data     (128'd0),
    .ing3_valid    (1'b0),
    .ing3_ready    (ing_ready[3]),
    .ing3_first    (1'b0),
    .ing3_dir      (1'b0),
    .ing3_conn     (8'd0),
    .ing3_bytes    (5'd0),
    .ing3_data     (128'd0),
    .s_axi_awvalid (axi_awvalid),
    .s_axi_awready (axi_awready),
    .s_axi_awaddr  (axi_address),
    .s_axi_wvalid  (axi_wvalid),
    .s_axi_wready  (axi_wready),
    .s_axi_wdata   (32'h5a5a_0f0f),
    .s_axi_wstrb   (4'hf),
    .s_axi_bvalid  (axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (axi_bresp),
    .s_axi_arvalid (axi_arvalid),
    .s_axi_arready (axi_arready),
    .s_axi_araddr  (axi_address),
    .s_axi_rvalid  (axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (axi_rdata),
    .s_axi_rresp   (axi_rresp),
    .rec_valid     (rec_valid),
    .rec_ready     (1'b1),
    .rec_data      (rec_data),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // clocks
  // Each rising edge of axi_clk falls on a rising edge of clk, as the clock controller gives them.
  initial begin
    clk = 1'b0;
    forever begin
      #0.3545 clk = ~clk;
    end
  end

  initial begin
    axi_clk = 1'b0;
    #0.3545 axi_clk = 1'b1;
    forever begin
      #0.709 axi_clk = ~axi_clk;
    end
  end

  // control outputs, read between clock edges
  wire [14:0] control = {ing_ready, rec_valid, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready,
                         axi_rvalid, axi_rresp, ^scan_out};

  always @(negedge clk) begin
    if (armed && $isunknown(control)) begin
      unknown_cycles++;
      if (unknown_cycles <= 5) begin
        $display("%t %s: unknown control output: ing_ready %b rec_valid %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b scan_out %b",
                 $realtime, phase, ing_ready, rec_valid, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready,
                 axi_rvalid, axi_rresp, scan_out);
      end
    end
  end

  // At the minimum length the reset has reached the ports when it ends, so none is ready in the first
  // cycle after it.
  task automatic core_reset();
    @(negedge clk) rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    if (ing_ready !== 4'b0000) begin
      $display("%s: ing_ready %b in the first cycle after the core reset", phase, ing_ready);
      failures++;
    end
  endtask

  task automatic axi_reset();
    @(negedge clk) axi_rst_n = 1'b0;
    repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
    @(negedge clk) axi_rst_n = 1'b1;
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) begin
      $display("%s: AXI ready %b%b%b in the first cycle after the AXI reset", phase, axi_awready, axi_wready,
               axi_arready);
      failures++;
    end
  endtask

  // One write, then one read of SCRATCH, offered at once; each must be answered. Outputs are read
  // between edges, so a ready seen there takes the transfer at the next rising edge.
  task automatic access(string what);
    int waited = 0;
    @(negedge axi_clk);
    axi_address = 16'h0008;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && waited < 400) begin
      @(negedge axi_clk);
      waited++;
    end
    @(negedge axi_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (axi_bvalid !== 1'b1 && waited < 400) begin
      @(negedge axi_clk);
      waited++;
    end
    if (waited >= 400) begin
      $display("%s: write to SCRATCH not answered", what);
      failures++;
    end else if (axi_bresp !== 2'b00) begin
      $display("%s: write to SCRATCH answered %b", what, axi_bresp);
      failures++;
    end

    waited = 0;
    @(negedge axi_clk);
    axi_arvalid = 1'b1;
    while (axi_arready !== 1'b1 && waited < 400) begin
      @(negedge axi_clk);
      waited++;
    end
    @(negedge axi_clk);
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1 && waited < 400) begin
      @(negedge axi_clk);
      waited++;
    end
    if (waited >= 400) begin
      $display("%s: read of SCRATCH not answered", what);
      failures++;
    end else if (axi_rresp !== 2'b00 || axi_rdata !== 32'h5a5a_0f0f) begin
      $display("%s: read of SCRATCH answered %b with %h", what, axi_rresp, axi_rdata);
      failures++;
    end
  endtask

  // The lanes must have left reset and cleared their contexts by now.
  task automatic ready_check(string what);
    @(negedge clk);
    if (ing_ready !== 4'b1111) begin
      $display("%s: ing_ready %b after %0d cycles", what, ing_ready, CLEAR_CYCLES);
      failures++;
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);

    // Every flop starts unknown. Each reset is held for exactly its minimum length, and from the end of
    // the first one on no control output may be unknown in any cycle.
    fork
      core_reset();
      axi_reset();
    join
    armed = 1'b1;
    phase = "after both resets";
    access(phase);
    repeat (CLEAR_CYCLES) @(posedge clk);
    ready_check(phase);

    phase = "core reset alone";
    core_reset();
    access(phase);
    repeat (CLEAR_CYCLES) @(posedge clk);
    ready_check(phase);

    phase = "AXI reset alone";
    axi_reset();
    access(phase);
    repeat (CLEAR_CYCLES) @(posedge clk);
    ready_check(phase);

    phase = "both resets again";
    fork
      core_reset();
      axi_reset();
    join
    access(phase);
    repeat (CLEAR_CYCLES) @(posedge clk);
    ready_check(phase);

    if (unknown_cycles == 0 && failures == 0) begin
      $display("reset check PASS");
    end else begin
      $error("reset check FAIL: %0d cycles with an unknown control output, %0d accesses or lanes not as expected",
             unknown_cycles, failures);
    end
    $finish;
  end

endmodule
