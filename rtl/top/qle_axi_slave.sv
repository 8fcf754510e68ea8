// AXI4-Lite slave on axi_clk with the ID, STATUS and SCRATCH registers.
// It holds one read and one write, starts them one at a time with the write
// first, and answers decode, strobe and read-only errors and its own
// registers at once. Every other access raises the core request level in the
// same edge that accepts it and completes when the core side answers, or with
// SLVERR when the core reset is seen while it waits.
module qle_axi_slave
  import qle_pkg::*;
#(
  parameter int WORD_BITS = AXI_ADDR_BITS - 2
) (
  input  logic                     axi_clk,
  input  logic                     axi_rst_n,
  // The AXI reset at the pin, ahead of its synchronizer. It clears bvalid and
  // rvalid at every edge at which it is low, and axi_rst_n keeps them clear
  // until the synchronized release, so that the pin's rise decides no flop.
  input  logic                     axi_pin_rst_n,
  input  logic                     scan_en,

  // Address bits 1:0 are ignored, as for any word-wide register map.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_ADDR_BITS-1:0] s_axi_awaddr,
  input  logic [AXI_ADDR_BITS-1:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [AXI_DATA_BITS-1:0] s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [AXI_DATA_BITS-1:0] s_axi_rdata,
  output logic [1:0]               s_axi_rresp,

  output logic                     core_req,
  output logic                     core_req_write,
  output logic [WORD_BITS-1:0]     core_req_addr,
  output logic [AXI_DATA_BITS-1:0] core_req_wdata,
  input  logic                     core_ack,
  input  logic [AXI_DATA_BITS-1:0] core_rdata,
  input  logic                     core_rst_n,
  input  logic                     core_ready
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [AXI_DATA_BITS-1:0] ID_VALUE = {24'h514C45, 4'(LANES), 4'(SLOTS)};

  // top register words
  localparam logic [5:0] ID_WORD = 6'h00;
  localparam logic [5:0] STATUS_WORD = 6'h01;
  localparam logic [5:0] SCRATCH_WORD = 6'h02;
  localparam logic [5:0] RECORDS_SENT_WORD = 6'h04;

  logic                     write_take;
  logic                     read_take;
  logic                     write_busy;
  logic                     read_busy;
  logic                     write_busy_next;
  logic                     read_busy_next;
  logic                     write_waiting;
  logic                     read_waiting;
  logic                     write_candidate;
  logic                     read_candidate;
  logic                     sequencer_free;
  logic                     start_write;
  logic                     start_read;
  logic                     start;
  logic [WORD_BITS-1:0]     write_addr;
  logic [AXI_DATA_BITS-1:0] write_data;
  logic                     write_strobe_full;
  logic [WORD_BITS-1:0]     read_addr;
  logic [WORD_BITS-1:0]     next_write_addr;
  logic [AXI_DATA_BITS-1:0] next_write_data;
  logic                     next_write_strobe_full;
  logic [WORD_BITS-1:0]     next_read_addr;
  logic [WORD_BITS-1:0]     access_addr;
  logic                     write_clk;
  logic                     read_clk;

  // address decode
  logic [5:0]  top_word;
  logic [7:0]  lane_word;
  logic [9:0]  stats_offset;
  logic        in_top;
  logic        in_lane;
  logic        in_stats;
  logic        mapped;
  logic        writable;
  logic        local_register;
  logic [AXI_DATA_BITS-1:0] local_value;

  logic                     core_done;
  logic                     core_error;
  logic                     respond_write;
  logic                     respond_read;
  logic [1:0]               response;
  logic [AXI_DATA_BITS-1:0] read_value;
  logic                     scratch_load;
  logic                     scratch_clk;
  logic [AXI_DATA_BITS-1:0] scratch;
  logic                     rdata_clk;

  // handshakes
  assign write_take = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign read_take = s_axi_arready & s_axi_arvalid;
  assign write_busy_next = (write_busy | write_take) & ~(s_axi_bvalid & s_axi_bready);
  assign read_busy_next = (read_busy | read_take) & ~(s_axi_rvalid & s_axi_rready);

  // Accepted accesses are taken straight from the ports in their first cycle.
  // Address bits 1:0 are dropped here.
  assign next_write_addr = write_take ? s_axi_awaddr[AXI_ADDR_BITS-1:2] : write_addr;
  assign next_write_data = write_take ? s_axi_wdata : write_data;
  assign next_write_strobe_full = write_take ? (&s_axi_wstrb) : write_strobe_full;
  assign next_read_addr = read_take ? s_axi_araddr[AXI_ADDR_BITS-1:2] : read_addr;

  qle_clock_gate u_write_gate (
    .clk         (axi_clk),
    .enable      (write_take),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= s_axi_awaddr[AXI_ADDR_BITS-1:2];
    write_data <= s_axi_wdata;
    write_strobe_full <= &s_axi_wstrb;
  end

  qle_clock_gate u_read_gate (
    .clk         (axi_clk),
    .enable      (read_take),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_addr <= s_axi_araddr[AXI_ADDR_BITS-1:2];
  end

  // sequencer, write first
  // A new core access waits for the core's ack to fall, which closes the
  // four-phase handshake of the one before.
  assign sequencer_free = ~core_req & ~core_ack;
  assign write_candidate = write_waiting | write_take;
  assign read_candidate = read_waiting | read_take;
  assign start_write = sequencer_free & write_candidate;
  assign start_read = sequencer_free & ~write_candidate & read_candidate;
  assign start = start_write | start_read;
  assign access_addr = write_candidate ? next_write_addr : next_read_addr;

  assign top_word = access_addr[5:0];
  assign lane_word = access_addr[7:0];
  assign stats_offset = access_addr[9:0];
  assign in_top = access_addr[13:6] == 8'h00;
  assign in_lane = access_addr[13:10] == 4'h4;
  assign in_stats = access_addr[13];

  always_comb begin
    mapped = 1'b0;
    writable = 1'b0;
    local_register = 1'b0;
    local_value = '0;
    if (in_top) begin
      case (top_word)
        ID_WORD: begin
          mapped = 1'b1;
          local_register = 1'b1;
          local_value = ID_VALUE;
        end
        STATUS_WORD: begin
          mapped = 1'b1;
          local_register = 1'b1;
          local_value = {30'd0, ~core_rst_n, core_ready};
        end
        SCRATCH_WORD: begin
          mapped = 1'b1;
          writable = 1'b1;
          local_register = 1'b1;
          local_value = scratch;
        end
        RECORDS_SENT_WORD: begin
          mapped = 1'b1;
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end else if (in_lane) begin
      mapped = (lane_word <= 8'h02) | ((lane_word >= 8'h08) & (lane_word <= 8'h10));
      writable = mapped;
    end else if (in_stats) begin
      mapped = (stats_offset <= 10'h220) | ((stats_offset >= 10'h230) & (stats_offset <= 10'h241));
      writable = (stats_offset <= 10'h1FF) | ((stats_offset >= 10'h230) & (stats_offset <= 10'h241));
    end
  end

  // immediate answers and core accesses
  always_comb begin
    respond_write = 1'b0;
    respond_read = 1'b0;
    response = OKAY;
    read_value = '0;
    if (core_req) begin
      respond_write = core_req_write & (core_done | core_error);
      respond_read = ~core_req_write & (core_done | core_error);
      response = core_error ? SLVERR : OKAY;
      read_value = core_error ? '0 : core_rdata;
    end else if (start) begin
      respond_write = start_write;
      respond_read = start_read;
      if (!mapped) begin
        response = DECERR;
      end else if (start_write & (~next_write_strobe_full | ~writable)) begin
        response = SLVERR;
      end else if (local_register) begin
        read_value = local_value;
      end else if (!core_rst_n) begin
        response = SLVERR;
      end else begin
        respond_write = 1'b0;
        respond_read = 1'b0;
      end
    end
  end

  assign core_done = core_ack & core_rst_n;
  assign core_error = ~core_rst_n;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      write_busy <= 1'b0;
      read_busy <= 1'b0;
      write_waiting <= 1'b0;
      read_waiting <= 1'b0;
      core_req <= 1'b0;
      core_req_write <= 1'b0;
    end else begin
      s_axi_awready <= s_axi_awvalid & s_axi_wvalid & ~write_busy_next;
      s_axi_wready <= s_axi_awvalid & s_axi_wvalid & ~write_busy_next;
      s_axi_arready <= ~read_busy_next;
      write_busy <= write_busy_next;
      read_busy <= read_busy_next;
      write_waiting <= write_candidate & ~start_write;
      read_waiting <= read_candidate & ~start_read;

      if (respond_write) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= response;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (respond_read) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= response;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end

      if (core_req) begin
        core_req <= ~(core_done | core_error);
      end else if (start & ~respond_write & ~respond_read) begin
        core_req <= 1'b1;
        core_req_write <= start_write;
      end
    end
    if (!axi_pin_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end
  end

  // The core reads the accepted address and data from their own registers,
  // which hold for the whole access.
  assign core_req_addr = core_req_write ? write_addr : read_addr;
  assign core_req_wdata = write_data;

  qle_clock_gate u_rdata_gate (
    .clk         (axi_clk),
    .enable      (respond_read),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    s_axi_rdata <= read_value;
  end

  // SCRATCH
  assign scratch_load = (start_write & local_register & writable & next_write_strobe_full) | ~axi_rst_n;

  qle_clock_gate u_scratch_gate (
    .clk         (axi_clk),
    .enable      (scratch_load),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!axi_rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= next_write_data;
    end
  end

endmodule
