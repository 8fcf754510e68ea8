// Port rules of qle_top, seen from outside the design
module qle_tb_port_checks (
  input logic         clk,
  input logic         axi_clk,
  input logic         rst_n,
  input logic         axi_rst_n,
  input logic         scan_mode,
  input logic [3:0]   ing_valid,
  input logic [3:0]   ing_ready,
  input logic         s_axi_awvalid,
  input logic         s_axi_awready,
  input logic         s_axi_wvalid,
  input logic         s_axi_wready,
  input logic         s_axi_bvalid,
  input logic         s_axi_bready,
  input logic [1:0]   s_axi_bresp,
  input logic         s_axi_arvalid,
  input logic         s_axi_arready,
  input logic         s_axi_rvalid,
  input logic         s_axi_rready,
  input logic [31:0]  s_axi_rdata,
  input logic [1:0]   s_axi_rresp,
  input logic         rec_valid,
  input logic         rec_ready,
  input logic [127:0] rec_data
);

  // Reset history
  // Each reset passes two synchronizer flops and one distribution flop before it
  // clears an output flop of the top, so such an output is judged in reset four
  // edges after the input was sampled low. A lane registers its reset input
  // like every partition input, so ing_ready follows one edge later. Nothing
  // is judged before a first reset has acted.
  logic [7:0] core_low_history;
  logic [7:0] axi_low_history;
  logic core_judged;
  logic ingress_judged;
  logic axi_judged;
  int unsigned reads_outstanding;
  int unsigned writes_outstanding;

  initial begin
    core_low_history = '0;
    axi_low_history = '0;
    core_judged = 1'b0;
    ingress_judged = 1'b0;
    axi_judged = 1'b0;
    reads_outstanding = 0;
    writes_outstanding = 0;
  end

  always @(posedge clk) begin
    core_low_history <= {core_low_history[6:0], !rst_n};
    if (core_low_history[3]) core_judged <= 1'b1;
    if (core_low_history[4]) ingress_judged <= 1'b1;
  end

  always @(posedge axi_clk) begin
    axi_low_history <= {axi_low_history[6:0], !axi_rst_n};
    if (axi_low_history[3]) axi_judged <= 1'b1;
  end

  wire core_in_reset = core_low_history[3];
  wire ingress_in_reset = core_low_history[4];
  wire axi_in_reset = axi_low_history[3];
  wire core_reset_near = !rst_n || (|core_low_history);
  wire axi_reset_near = !axi_rst_n || (|axi_low_history);

  // Known control outputs
  known_ingress: assert property (@(posedge clk) disable iff (scan_mode || !ingress_judged)
    !$isunknown(ing_ready))
    else $error("ing_ready is unknown after reset");

  known_record: assert property (@(posedge clk) disable iff (scan_mode || !core_judged)
    !$isunknown(rec_valid) && (!rec_valid || !$isunknown(rec_data)))
    else $error("rec_valid or rec_data is unknown after reset");

  known_axi: assert property (@(posedge axi_clk) disable iff (scan_mode || !axi_judged)
    !$isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
    else $error("an AXI ready or valid output is unknown after reset");

  known_axi_response: assert property (@(posedge axi_clk) disable iff (scan_mode || !axi_judged)
    (!s_axi_bvalid || !$isunknown(s_axi_bresp)) &&
    (!s_axi_rvalid || !$isunknown({s_axi_rresp, s_axi_rdata})))
    else $error("an AXI response is unknown while valid");

  // No transfer in reset
  ingress_closed_in_reset: assert property (@(posedge clk) disable iff (scan_mode || !ingress_judged)
    ingress_in_reset |-> ing_ready == 4'b0000)
    else $error("ing_ready high %b while the core is in reset", ing_ready);

  record_closed_in_reset: assert property (@(posedge clk) disable iff (scan_mode || !core_judged)
    core_in_reset |-> !rec_valid)
    else $error("rec_valid high while the core is in reset");

  axi_closed_in_reset: assert property (@(posedge axi_clk) disable iff (scan_mode || !axi_judged)
    axi_in_reset |-> !(s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
    else $error("an AXI ready or valid output is high during an AXI reset");

  // AXI4 section A3.1.2 has a slave drive bvalid and rvalid low during reset,
  // so both are 0 after every axi_clk edge at which axi_rst_n is low, from the
  // first one on, whatever the ready outputs still do.
  responses_closed_in_reset: assert property (@(posedge axi_clk) disable iff (scan_mode)
    axi_low_history[0] |-> !s_axi_bvalid && !s_axi_rvalid)
    else $error("bvalid or rvalid high after an axi_clk edge at which axi_rst_n was low");

  // Record stream holds
  record_holds: assert property (@(posedge clk) disable iff (scan_mode || !core_judged || core_reset_near)
    rec_valid && !rec_ready |=> rec_valid && $stable(rec_data))
    else $error("rec_valid or rec_data changed before rec_ready took the record");

  // AXI responses hold
  write_response_holds: assert property (@(posedge axi_clk) disable iff (scan_mode || !axi_judged || axi_reset_near)
    s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
    else $error("bvalid or bresp changed before bready");

  read_response_holds: assert property (@(posedge axi_clk) disable iff (scan_mode || !axi_judged || axi_reset_near)
    s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable({s_axi_rresp, s_axi_rdata}))
    else $error("rvalid, rresp or rdata changed before rready");

  read_error_data: assert property (@(posedge axi_clk) disable iff (scan_mode || !axi_judged)
    s_axi_rvalid && s_axi_rresp != 2'b00 |-> s_axi_rdata == 32'd0)
    else $error("rdata %h is not 0 with response %0d", s_axi_rdata, s_axi_rresp);

  // AXI acceptance rules
  write_address_with_data: assert property (@(posedge axi_clk) disable iff (scan_mode || !axi_judged || axi_reset_near)
    s_axi_awready == s_axi_wready && (!s_axi_awready || (s_axi_awvalid && s_axi_wvalid)))
    else $error("awready and wready differ, or rose without both valids");

  always @(posedge axi_clk) begin
    if (!axi_rst_n || axi_low_history[2:0] != 0) begin
      reads_outstanding <= 0;
      writes_outstanding <= 0;
    end else if (axi_judged && !scan_mode) begin
      if (s_axi_arvalid && s_axi_arready && reads_outstanding != 0)
        $error("a read was accepted while another was outstanding");
      if (s_axi_awvalid && s_axi_awready && writes_outstanding != 0)
        $error("a write was accepted while another was outstanding");
      if (s_axi_rvalid && s_axi_rready && reads_outstanding == 0 && !(s_axi_arvalid && s_axi_arready))
        $error("a read response came with no read outstanding");
      if (s_axi_bvalid && s_axi_bready && writes_outstanding == 0 && !(s_axi_awvalid && s_axi_awready))
        $error("a write response came with no write outstanding");
      reads_outstanding <= reads_outstanding + (s_axi_arvalid && s_axi_arready) - (s_axi_rvalid && s_axi_rready);
      writes_outstanding <= writes_outstanding + (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready)
                            - (s_axi_bvalid && s_axi_bready);
    end
  end

endmodule
