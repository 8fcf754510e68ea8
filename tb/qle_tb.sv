// Self-checking testbench of the query latency engine
module qle_tb;
  import qle_pkg::*;
  import qle_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Run settings
  string test_name;
  string case_dir;
  string revision;
  logic final_revision;
  real period_ns;
  int axi_phase;
  int unsigned seed;
  longint unsigned watchdog_cycles = 0;

  // Outcome
  int errors;
  string first_mismatch;
  longint unsigned cycle;
  realtime last_axi_edge;
  realtime last_clk_edge;

  // Clocks
  logic clk;
  logic axi_clk;

  // Resets
  localparam int CORE_RESET_MINIMUM = 5;
  localparam int AXI_RESET_MINIMUM = 4;
  logic rst_n;
  logic axi_rst_n;

  // Ingress
  logic [3:0] ing_valid;
  logic [3:0] ing_ready;
  logic [3:0] ing_first;
  logic [3:0] ing_dir;
  logic [7:0] ing_conn [4];
  logic [4:0] ing_bytes [4];
  logic [127:0] ing_data [4];

  // AXI4-Lite
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  // Records and scan
  logic         rec_valid;
  logic         rec_ready;
  logic [127:0] rec_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         scan_mode = 1'b0;

  qle_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .ing0_valid    (ing_valid[0]),
    .ing0_ready    (ing_ready[0]),
    .ing0_first    (ing_first[0]),
    .ing0_dir      (ing_dir[0]),
    .ing0_conn     (ing_conn[0]),
    .ing0_bytes    (ing_bytes[0]),
    .ing0_data     (ing_data[0]),
    .ing1_valid    (ing_valid[1]),
    .ing1_ready    (ing_ready[1]),
    .ing1_first    (ing_first[1]),
    .ing1_dir      (ing_dir[1]),
    .ing1_conn     (ing_conn[1]),
    .ing1_bytes    (ing_bytes[1]),
    .ing1_data     (ing_data[1]),
    .ing2_valid    (ing_valid[2]),
    .ing2_ready    (ing_ready[2]),
    .ing2_first    (ing_first[2]),
    .ing2_dir      (ing_dir[2]),
    .ing2_conn     (ing_conn[2]),
    .ing2_bytes    (ing_bytes[2]),
    .ing2_data     (ing_data[2]),
    .ing3_valid    (ing_valid[3]),
    .ing3_ready    (ing_ready[3]),
    .ing3_first    (ing_first[3]),
    .ing3_dir      (ing_dir[3]),
    .ing3_conn     (ing_conn[3]),
    .ing3_bytes    (ing_bytes[3]),
    .ing3_data     (ing_data[3]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  qle_tb_port_checks u_port_checks (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_mode     (scan_mode),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data)
  );

  // Clock generation
  // axi_clk toggles on every rising edge of clk, so it is clk divided by two
  // with its rising edges on clk's. The cycle count moves before the edge, so
  // a process woken by the edge reads the number of that edge. In scan shift
  // axi_clk follows clk, since both carry the shift clock.
  initial begin : clock_generator
    int high_ps;
    int low_ps;
    clk = 1'b0;
    axi_clk = 1'b0;
    cycle = 0;
    last_axi_edge = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    if (!$value$plusargs("axi_phase=%d", axi_phase)) axi_phase = 0;
    high_ps = $rtoi(period_ns * 500.0);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(low_ps * 1ps);
      cycle = cycle + 1;
      last_clk_edge = $realtime;
      if (((cycle + longint'(axi_phase)) % 2) == 1) last_axi_edge = $realtime;
      clk = 1'b1;
      axi_clk = scan_mode || ((cycle + longint'(axi_phase)) % 2) == 1;
      #(high_ps * 1ps);
      clk = 1'b0;
      if (scan_mode) axi_clk = 1'b0;
    end
  end

  // Mismatch reporting
  function automatic void mismatch(string text);
    errors++;
    if (errors == 1) first_mismatch = text;
    if (errors <= 20) $display("MISMATCH at cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    $display("run %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("first mismatch: %s", first_mismatch);
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
      $error("%0d mismatches in run %s", errors, test_name);
    end
    $finish;
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (watchdog_cycles != 0 && cycle >= watchdog_cycles) begin
      mismatch($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // Ingress drivers
  // A beat stays on the port until it is accepted. Acceptance cycles are kept
  // by tag, because latencies and time stamps follow from them. A beat queued
  // at the time of an edge waits for the next edge, whichever process the
  // simulator runs first.
  beat_t lane_queue [4][$];
  realtime lane_queued_at [4][$];
  realtime lane_withdraw_at [4];
  beat_t lane_current [4];
  logic [3:0] lane_withdraw;
  int lane_idle [4];
  longint unsigned lane_accepted [4];
  longint unsigned lane_valid_cycles [4];
  longint unsigned lane_origin [4];
  longint unsigned lane_accepted_base [4];
  logic [3:0] lane_origin_pending;
  longint unsigned tag_cycle [int];
  longint unsigned lane_refused_at [4][$];
  int next_tag;
  int whole_beats [$];

  initial begin
    ing_valid = '0;
    ing_first = '0;
    ing_dir = '0;
    lane_withdraw = '0;
    lane_origin_pending = '0;
    next_tag = 1;
    for (int l = 0; l < 4; l++) begin
      ing_conn[l] = '0;
      ing_bytes[l] = '0;
      ing_data[l] = '0;
      lane_current[l] = '0;
      lane_idle[l] = 0;
      lane_accepted[l] = 0;
      lane_valid_cycles[l] = 0;
      lane_origin[l] = 0;
      lane_accepted_base[l] = 0;
      lane_withdraw_at[l] = 0;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : lane_driver
    always @(posedge clk) begin
      beat_t head;

      if (lane_origin_pending[l] && rst_n && ing_ready[l] === 1'b1) begin
        lane_origin[l] = cycle;
        lane_accepted_base[l] = lane_accepted[l];
        lane_origin_pending[l] = 1'b0;
      end

      if (ing_valid[l]) lane_valid_cycles[l]++;
      if (ing_valid[l] && ing_ready[l] !== 1'b1) lane_refused_at[l].push_back(cycle);
      if (ing_valid[l] && ing_ready[l]) begin
        lane_accepted[l]++;
        if (lane_current[l].tag != 0) tag_cycle[int'(lane_current[l].tag)] = cycle;
        if (lane_current[l].strict && longint'(lane_current[l].due) != cycle)
          mismatch($sformatf("lane %0d beat due at cycle %0d accepted at %0d", l, lane_current[l].due, cycle));
      end

      if (lane_withdraw[l] && lane_withdraw_at[l] != $realtime) begin
        lane_withdraw[l] = 1'b0;
        lane_idle[l] = 0;
        ing_valid[l] <= 1'b0;
      end else if (!ing_valid[l] || ing_ready[l]) begin
        logic present;
        present = 1'b0;
        if (lane_queue[l].size() != 0 && lane_queued_at[l][0] != $realtime) begin
          head = lane_queue[l][0];
          if (head.due != 0) present = longint'(head.due) <= cycle + 1;
          else present = lane_idle[l] >= int'(head.gap);
        end
        if (present) begin
          void'(lane_queue[l].pop_front());
          void'(lane_queued_at[l].pop_front());
          if (head.strict && longint'(head.due) < cycle + 1)
            mismatch($sformatf("lane %0d beat due at cycle %0d presented late", l, head.due));
          lane_current[l] = head;
          lane_idle[l] = 0;
          ing_valid[l] <= 1'b1;
          ing_first[l] <= head.first;
          ing_dir[l] <= head.dir;
          ing_conn[l] <= head.conn;
          ing_bytes[l] <= head.bytes;
          ing_data[l] <= head.data;
        end else begin
          lane_idle[l]++;
          ing_valid[l] <= 1'b0;
        end
      end
    end
  end

  function automatic int new_tag();
    next_tag++;
    return next_tag - 1;
  endfunction

  // Queue a byte stream as beats on one lane; the tag marks its last beat.
  function automatic int queue_stream(int lane, logic [7:0] conn, logic dir, byte_queue_t stream,
                                      int sizes[$] = {}, logic first = 1'b0, int gap = 0);
    beat_t beats[$];
    int tag;
    cut_beats(beats, stream, conn, dir, first, sizes);
    tag = new_tag();
    foreach (beats[i]) begin
      if (i == 0) beats[i].gap = 16'(gap);
      if (i == beats.size() - 1) beats[i].tag = 16'(tag);
      lane_queue[lane].push_back(beats[i]);
      lane_queued_at[lane].push_back($realtime);
    end
    return tag;
  endfunction

  // Queue one beat to be accepted at an exact clk edge.
  function automatic int queue_due(int lane, logic [7:0] conn, logic dir, byte_queue_t stream,
                                   longint unsigned due, logic first = 1'b0);
    beat_t beats[$];
    int tag;
    cut_beats(beats, stream, conn, dir, first, whole_beats);
    if (beats.size() != 1) mismatch("testbench: a timed stream must fit one beat");
    tag = new_tag();
    beats[0].due = 32'(due);
    beats[0].strict = 1'b1;
    beats[0].tag = 16'(tag);
    lane_queue[lane].push_back(beats[0]);
    lane_queued_at[lane].push_back($realtime);
    return tag;
  endfunction

  function automatic logic lanes_idle();
    for (int l = 0; l < 4; l++) begin
      if (lane_queue[l].size() != 0 || ing_valid[l]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_lanes_idle(int settle = 0);
    while (!lanes_idle()) @(posedge clk);
    repeat (settle) @(posedge clk);
  endtask

  // Drop every queued beat and withdraw the one on the port.
  function automatic void flush_lanes();
    for (int l = 0; l < 4; l++) begin
      lane_queue[l].delete();
      lane_queued_at[l].delete();
      lane_current[l] = '0;
      lane_withdraw_at[l] = $realtime;
    end
    lane_withdraw = '1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // AXI4-Lite master
  // Every access starts on an axi_clk edge. An AXI reset abandons the access in
  // progress, as the fabric's own master would be reset with the slave.
  // Sequences that wait on a clock drive the ports 1 ps after the edge. A
  // nonblocking write from such a process reaches the design at the same edge
  // in Verilator, so it would make every access a cycle early there.
  int axi_stall_percent;
  longint unsigned last_read_accept;
  longint unsigned last_write_accept;

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    axi_stall_percent = 0;
    last_read_accept = 0;
    last_write_accept = 0;
  end

  always @(posedge axi_clk) begin
    if (axi_stall_percent == 0) begin
      s_axi_bready <= 1'b1;
      s_axi_rready <= 1'b1;
    end else begin
      s_axi_bready <= $urandom_range(99) >= axi_stall_percent;
      s_axi_rready <= $urandom_range(99) >= axi_stall_percent;
    end
  end

  task automatic align_axi();
    if ($realtime != last_axi_edge) @(posedge axi_clk);
  endtask

  task automatic align_clk();
    if ($realtime != last_clk_edge) @(posedge clk);
  endtask

  task automatic axi_read_channel(input logic [15:0] address, output logic [31:0] data,
                                  output logic [1:0] response, output logic done);
    int waited;
    align_axi();
    done = 1'b0;
    data = 'x;
    response = 'x;
    #1ps;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        #1ps;
        s_axi_arvalid = 1'b0;
        return;
      end
      if (s_axi_arready === 1'b1) break;
      if (++waited > 400) begin
        mismatch($sformatf("read of %h not accepted", address));
        #1ps;
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    last_read_accept = cycle;
    #1ps;
    s_axi_arvalid = 1'b0;
    waited = 0;
    do begin
      @(posedge axi_clk);
      if (!axi_rst_n) return;
      if (++waited > 400) begin
        mismatch($sformatf("read of %h got no response", address));
        return;
      end
    end while (!(s_axi_rvalid === 1'b1 && s_axi_rready));
    data = s_axi_rdata;
    response = s_axi_rresp;
    done = 1'b1;
  endtask

  task automatic axi_write_channel(input logic [15:0] address, input logic [31:0] data,
                                   output logic [1:0] response, output logic done,
                                   input logic [3:0] strobe);
    int waited;
    logic address_taken;
    logic data_taken;
    align_axi();
    done = 1'b0;
    response = 'x;
    #1ps;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    while (!(address_taken && data_taken)) begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        #1ps;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_taken = 1'b1;
      if (++waited > 400) begin
        mismatch($sformatf("write of %h not accepted", address));
        address_taken = 1'b1;
        data_taken = 1'b1;
      end
      #1ps;
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      if (waited > 400) return;
    end
    last_write_accept = cycle;
    waited = 0;
    do begin
      @(posedge axi_clk);
      if (!axi_rst_n) return;
      if (++waited > 400) begin
        mismatch($sformatf("write of %h got no response", address));
        return;
      end
    end while (!(s_axi_bvalid === 1'b1 && s_axi_bready));
    response = s_axi_bresp;
    done = 1'b1;
  endtask

  // Channel servers
  // Each channel's sequence runs in one process of its own and the access
  // tasks only hand it their request. Verilator copies a task into every
  // place that calls it, so the long sequences must have one caller each.
  logic [15:0] read_address;
  logic [31:0] read_data;
  logic [1:0] read_response;
  logic read_done;
  int reads_requested;
  int reads_served;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [1:0] write_response;
  logic write_done;
  int writes_requested;
  int writes_served;

  initial begin
    reads_requested = 0;
    reads_served = 0;
    writes_requested = 0;
    writes_served = 0;
  end

  initial begin : read_server
    forever begin
      wait (reads_requested != reads_served);
      axi_read_channel(read_address, read_data, read_response, read_done);
      reads_served = reads_requested;
    end
  end

  initial begin : write_server
    forever begin
      wait (writes_requested != writes_served);
      axi_write_channel(write_address, write_data, write_response, write_done, write_strobe);
      writes_served = writes_requested;
    end
  end

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response, output logic done);
    read_address = address;
    reads_requested++;
    wait (reads_served == reads_requested);
    data = read_data;
    response = read_response;
    done = read_done;
  endtask

  // A read that goes on while the caller starts other accesses
  task automatic start_read(input logic [15:0] address);
    align_axi();
    read_address = address;
    reads_requested++;
  endtask

  task automatic finish_read(input logic [15:0] address, output logic [31:0] data);
    wait (reads_served == reads_requested);
    data = read_data;
    if (!read_done) mismatch($sformatf("read of %h did not complete", address));
    else if (read_response !== RESP_OKAY)
      mismatch($sformatf("read of %h answered %0d, expected 0", address, read_response));
  endtask

  // A write that goes on while the caller starts other accesses
  task automatic start_write(input logic [15:0] address, input logic [31:0] data);
    align_axi();
    write_address = address;
    write_data = data;
    write_strobe = 4'b1111;
    writes_requested++;
  endtask

  task automatic finish_write(input logic [15:0] address);
    wait (writes_served == writes_requested);
    if (!write_done) mismatch($sformatf("write of %h did not complete", address));
    else if (write_response !== RESP_OKAY)
      mismatch($sformatf("write of %h answered %0d, expected 0", address, write_response));
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           output logic [1:0] response, output logic done,
                           input logic [3:0] strobe = 4'b1111);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    writes_requested++;
    wait (writes_served == writes_requested);
    response = write_response;
    done = write_done;
  endtask

  // Register access with the expected response
  task automatic read_reg(input logic [15:0] address, output logic [31:0] data,
                          input logic [1:0] wanted = RESP_OKAY);
    logic [1:0] response;
    logic done;
    axi_read(address, data, response, done);
    if (!done) mismatch($sformatf("read of %h did not complete", address));
    else if (response !== wanted)
      mismatch($sformatf("read of %h answered %0d, expected %0d", address, response, wanted));
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data,
                           input logic [1:0] wanted = RESP_OKAY, input logic [3:0] strobe = 4'b1111);
    logic [1:0] response;
    logic done;
    axi_write(address, data, response, done, strobe);
    if (!done) mismatch($sformatf("write of %h did not complete", address));
    else if (response !== wanted)
      mismatch($sformatf("write of %h answered %0d, expected %0d", address, response, wanted));
  endtask

  task automatic check_reg(string what, logic [15:0] address, logic [31:0] wanted,
                           logic [1:0] wanted_response = RESP_OKAY);
    logic [31:0] data;
    read_reg(address, data, wanted_response);
    if (data !== wanted) mismatch($sformatf("%s (%h) reads %h, expected %h", what, address, data, wanted));
  endtask

  // Record sink
  int record_stall_percent;
  logic records_open;
  logic [127:0] records_seen [$];
  int unsigned records_taken;

  initial begin
    records_taken = 0;
    rec_ready = 1'b1;
    record_stall_percent = 0;
    records_open = 1'b0;
  end

  always @(posedge clk) begin
    if (records_open && rec_valid === 1'b1 && rec_ready) begin
      records_seen.push_back(rec_data);
      records_taken++;
    end
    if (record_stall_percent == 0) rec_ready <= 1'b1;
    else if (record_stall_percent >= 100) rec_ready <= 1'b0;
    else rec_ready <= $urandom_range(99) >= record_stall_percent;
  end

  // Resets
  // The engine's outputs are judged only once a reset has reached them: five
  // edges after the reset input is first sampled low for ing_ready, which
  // leaves a lane through its own input flop, and four for the top's outputs.
  logic core_judged;
  logic axi_judged;

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_judged = 1'b0;
    axi_judged = 1'b0;
  end

  // Wait for every lane to raise ing_ready after a core reset was released at
  // edge released; the lane's cycle counter reads 0 at that edge.
  task automatic wait_core_ready(longint unsigned released);
    while (lane_origin_pending != 0 && cycle < released + 200) @(posedge clk);
    for (int l = 0; l < 4; l++) begin
      int delay;
      if (lane_origin_pending[l]) begin
        mismatch($sformatf("lane %0d ing_ready still low 200 cycles after reset", l));
        lane_origin_pending[l] = 1'b0;
        continue;
      end
      delay = int'(lane_origin[l] - released);
      if (delay > 136 || delay < 128)
        mismatch($sformatf("lane %0d ing_ready rose %0d cycles after rst_n rose", l, delay));
    end
  endtask

  // Reset processes
  // Each reset input has a process of its own. A sequence asks for a reset and
  // goes on with its accesses, so no sequence needs fork and join, which the
  // C++ output of Verilator splits wrongly in long processes. A reset starts
  // at the current clk edge, or a number of clk edges after the slave's next
  // address handshake.
  localparam int START_NOW = 0;
  localparam int START_AFTER_ADDRESS = 1;
  longint unsigned last_core_release;
  int core_reset_length;
  int core_reset_mode;
  int core_reset_offset;
  longint unsigned core_reset_at;
  int core_resets_requested;
  int core_resets_done;
  int axi_reset_length;
  int axi_reset_mode;
  int axi_reset_offset;
  longint unsigned axi_reset_at;
  int axi_resets_requested;
  int axi_resets_done;

  initial begin
    last_core_release = 0;
    core_resets_requested = 0;
    core_resets_done = 0;
    axi_resets_requested = 0;
    axi_resets_done = 0;
  end

  task automatic wait_address_handshake();
    do @(posedge axi_clk);
    while (!((s_axi_arvalid && s_axi_arready === 1'b1) || (s_axi_awvalid && s_axi_awready === 1'b1)));
  endtask

  initial begin : core_reset_process
    forever begin
      longint unsigned asserted;
      wait (core_resets_requested != core_resets_done);
      if (core_reset_mode == START_AFTER_ADDRESS) begin
        wait_address_handshake();
        repeat (core_reset_offset) @(posedge clk);
      end else begin
        while (cycle < core_reset_at) @(posedge clk);
      end
      align_clk();
      #1ps;
      rst_n = 1'b0;
      asserted = cycle + 1;
      repeat (core_reset_length) @(posedge clk);
      #1ps;
      rst_n = 1'b1;
      last_core_release = cycle + 1;
      while (cycle < asserted + 5) @(posedge clk);
      core_judged = 1'b1;
      records_open = 1'b1;
      lane_origin_pending = '1;
      core_resets_done = core_resets_requested;
    end
  end

  initial begin : axi_reset_process
    forever begin
      wait (axi_resets_requested != axi_resets_done);
      if (axi_reset_mode == START_AFTER_ADDRESS) begin
        wait_address_handshake();
        repeat (axi_reset_offset) @(posedge clk);
      end else begin
        while (cycle < axi_reset_at) @(posedge clk);
      end
      align_axi();
      #1ps;
      axi_rst_n = 1'b0;
      repeat (axi_reset_length) @(posedge axi_clk);
      #1ps;
      axi_rst_n = 1'b1;
      axi_judged = 1'b1;
      axi_resets_done = axi_resets_requested;
    end
  end

  task automatic request_core_reset(int length, int mode = START_NOW, int offset = 0);
    core_reset_length = length;
    core_reset_mode = mode;
    core_reset_offset = offset;
    core_reset_at = ($realtime == last_clk_edge) ? cycle : cycle + 1;
    core_resets_requested++;
  endtask

  task automatic request_axi_reset(int length, int mode = START_NOW, int offset = 0);
    axi_reset_length = length;
    axi_reset_mode = mode;
    axi_reset_offset = offset;
    axi_reset_at = ($realtime == last_clk_edge) ? cycle : cycle + 1;
    axi_resets_requested++;
  endtask

  task automatic wait_resets_done();
    wait (core_resets_done == core_resets_requested && axi_resets_done == axi_resets_requested);
  endtask

  // Hold rst_n low for length clk cycles from the current or next edge on.
  task automatic core_reset(int length, logic wait_ready = 1'b1);
    request_core_reset(length);
    wait_resets_done();
    if (wait_ready) wait_core_ready(last_core_release);
  endtask

  // Hold axi_rst_n low for length axi_clk cycles from the current or next axi_clk edge on.
  task automatic axi_reset(int length);
    request_axi_reset(length);
    wait_resets_done();
  endtask

  // Both resets from time 0, at the given lengths
  task automatic start_resets(int core_length, int axi_length);
    int axi_edges;
    axi_edges = 0;
    while (!(rst_n && axi_rst_n)) begin
      @(posedge clk);
      if ($realtime == last_axi_edge) axi_edges++;
      #1ps;
      if (cycle >= core_length) rst_n = 1'b1;
      if (axi_edges >= axi_length) axi_rst_n = 1'b1;
    end
    while (cycle < 6) @(posedge clk);
    core_judged = 1'b1;
    axi_judged = 1'b1;
    records_open = 1'b1;
    lane_origin_pending = '1;
    wait_core_ready(longint'(core_length) + 1);
  endtask

  // Reference for the traffic the testbench makes itself
  // Statements are resolved once both their beats have been accepted, because
  // the latency follows from the acceptance cycles.
  statement_t statements [$];
  int pending_statements [4][256][$];
  int unsigned expected_counts [logic [35:0]];
  logic [31:0] expected_rows [8][$];
  int unsigned expected_overflow [8][16];
  int unsigned expected_errors [8];
  longint unsigned expected_lane [4][int];
  logic [127:0] expected_records [4][$];
  int lane_shift [4];
  int lane_threshold [4];
  logic [7:0] strict_rows;

  function automatic void clear_expectations();
    statements.delete();
    expected_counts.delete();
    for (int b = 0; b < 8; b++) begin
      expected_rows[b].delete();
      expected_errors[b] = 0;
      for (int k = 0; k < 16; k++) expected_overflow[b][k] = 0;
    end
    for (int l = 0; l < 4; l++) begin
      expected_lane[l].delete();
      expected_records[l].delete();
      lane_shift[l] = TS_SHIFT_RESET;
      lane_threshold[l] = 0;
      for (int c = 0; c < 256; c++) pending_statements[l][c].delete();
    end
    records_seen.delete();
    records_taken = 0;
    strict_rows = '1;
  endfunction

  function automatic void count_lane(int lane, int word, int amount = 1);
    if (!expected_lane[lane].exists(word)) expected_lane[lane][word] = 0;
    expected_lane[lane][word] += amount;
  endfunction

  function automatic int unsigned saturate(longint unsigned value);
    return (value > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(value);
  endfunction

  function automatic void note_completion(logic [31:0] fingerprint, logic [3:0] bin, logic error);
    int bank;
    int row;
    bank = int'(fingerprint[2:0]);
    row = -1;
    foreach (expected_rows[bank][r]) if (expected_rows[bank][r] == fingerprint) row = r;
    if (row < 0 && expected_rows[bank].size() < 32) begin
      expected_rows[bank].push_back(fingerprint);
      row = expected_rows[bank].size() - 1;
    end
    if (row >= 0) begin
      if (!expected_counts.exists({fingerprint, bin})) expected_counts[{fingerprint, bin}] = 0;
      expected_counts[{fingerprint, bin}] = saturate(longint'(expected_counts[{fingerprint, bin}]) + 1);
    end else begin
      expected_overflow[bank][bin] = saturate(longint'(expected_overflow[bank][bin]) + 1);
    end
    if (error) expected_errors[bank] = saturate(longint'(expected_errors[bank]) + 1);
  endfunction

  // Every expected fingerprint of the bench's own traffic comes from here.
  function automatic logic [31:0] fingerprint_of(string text, logic statement_name = 1'b0);
    return statement_fingerprint(text, final_revision && !statement_name);
  endfunction

  // Beats of the bench's own connections
  function automatic int open_connection(int lane, logic [7:0] conn, int gap = 0);
    byte_queue_t stream;
    put_startup(stream, "q");
    count_lane(lane, LANE_MESSAGES);
    pending_statements[lane][conn].delete();
    return queue_stream(lane, conn, DIR_FRONTEND, stream, whole_beats, 1'b1, gap);
  endfunction

  function automatic int send_query(int lane, logic [7:0] conn, string text, int gap = 0,
                                    int sizes[$] = {});
    byte_queue_t stream;
    statement_t statement;
    put_query(stream, text);
    statement.lane = lane;
    statement.conn = conn;
    statement.fingerprint = fingerprint_of(text);
    statement.start_tag = queue_stream(lane, conn, DIR_FRONTEND, stream, sizes, 1'b0, gap);
    statement.end_tag = 0;
    statement.error = 1'b0;
    statement.kind = 1'b0;
    statement.retired = 1'b0;
    statements.push_back(statement);
    pending_statements[lane][conn].push_back(statements.size() - 1);
    count_lane(lane, LANE_MESSAGES);
    count_lane(lane, LANE_PUSHES);
    return statements.size() - 1;
  endfunction

  // The Query at the head of the connection's ring ends with this beat.
  function automatic void retire_with_tag(int lane, logic [7:0] conn, int tag, logic error);
    int index;
    if (pending_statements[lane][conn].size() == 0) return;
    index = pending_statements[lane][conn].pop_front();
    statements[index].end_tag = tag;
    statements[index].error = error;
    count_lane(lane, LANE_COMPLETIONS);
  endfunction

  function automatic void send_ready(int lane, logic [7:0] conn, int gap = 0, logic error = 1'b0);
    byte_queue_t stream;
    int tag;
    if (error) begin
      put_error_response(stream, "x");
      count_lane(lane, LANE_MESSAGES);
    end
    put_ready_for_query(stream, "I");
    count_lane(lane, LANE_MESSAGES);
    tag = queue_stream(lane, conn, DIR_BACKEND, stream, whole_beats, 1'b0, gap);
    retire_with_tag(lane, conn, tag, error);
  endfunction

  function automatic logic [29:0] timestamp_at(int lane, longint unsigned edge_cycle);
    return 30'((edge_cycle - lane_origin[lane]) >> lane_shift[lane]);
  endfunction

  // Turn accepted statements into expected counters and records.
  function automatic void resolve_statements();
    foreach (statements[i]) begin
      logic [29:0] start;
      logic [29:0] latency;
      int lane;
      if (statements[i].retired || statements[i].end_tag == 0) continue;
      if (!tag_cycle.exists(statements[i].start_tag) || !tag_cycle.exists(statements[i].end_tag)) continue;
      lane = statements[i].lane;
      start = timestamp_at(lane, tag_cycle[statements[i].start_tag]);
      latency = timestamp_at(lane, tag_cycle[statements[i].end_tag]) - start;
      note_completion(statements[i].fingerprint, latency_bin(latency), statements[i].error);
      if (lane_threshold[lane] != 0 && latency >= 30'(lane_threshold[lane]))
        expected_records[lane].push_back(make_record(statements[i].fingerprint, latency, start,
                                                     statements[i].conn, statements[i].error,
                                                     statements[i].kind, 2'(lane)));
      statements[i].retired = 1'b1;
    end
  endfunction

  // Statistics readout
  task automatic find_row(int bank, logic [31:0] fingerprint, output int row);
    logic [31:0] valid;
    logic [31:0] seen;
    row = -1;
    read_reg(bank_address(bank, BANK_VALID), valid);
    for (int r = 0; r < 32; r++) begin
      if (!valid[r]) continue;
      read_reg(bank_address(bank, BANK_FINGERPRINT + r), seen);
      if (seen == fingerprint) begin
        row = r;
        return;
      end
    end
  endtask

  // With all_bin_rows at 32 every bin of every row is read, and the overflow
  // row too unless all_overflow is 0. Otherwise bins expected to hold 0 are
  // read only in the rows below all_bin_rows.
  task automatic check_bank(int bank, int all_bin_rows = 32, logic all_overflow = 1'b1);
    logic [31:0] valid;
    logic [31:0] seen;
    logic [31:0] wanted_valid;
    int rows;
    rows = expected_rows[bank].size();
    wanted_valid = (rows == 32) ? 32'hFFFF_FFFF : ((32'd1 << rows) - 1);
    read_reg(bank_address(bank, BANK_VALID), valid);
    if (valid !== wanted_valid)
      mismatch($sformatf("bank %0d VALID is %h, expected %h", bank, valid, wanted_valid));
    for (int r = 0; r < 32; r++) begin
      logic [31:0] fingerprint;
      int expected_row;
      if (!valid[r] && r >= rows) continue;
      read_reg(bank_address(bank, BANK_FINGERPRINT + r), fingerprint);
      expected_row = -1;
      foreach (expected_rows[bank][i]) if (expected_rows[bank][i] == fingerprint) expected_row = i;
      if (expected_row < 0) begin
        mismatch($sformatf("bank %0d row %0d holds fingerprint %h, which no completion had", bank, r, fingerprint));
        continue;
      end
      if (strict_rows[bank] && expected_row != r)
        mismatch($sformatf("bank %0d fingerprint %h is in row %0d, expected row %0d", bank, fingerprint, r,
                           expected_row));
      for (int k = 0; k < 16; k++) begin
        int unsigned wanted;
        wanted = expected_counts.exists({fingerprint, 4'(k)}) ? expected_counts[{fingerprint, 4'(k)}] : 0;
        if (r >= all_bin_rows && wanted == 0) continue;
        read_reg(counter_address(bank, r, k), seen);
        if (seen !== wanted)
          mismatch($sformatf("bank %0d row %0d (%h) bin %0d counts %0d, expected %0d", bank, r, fingerprint, k,
                             seen, wanted));
      end
    end
    for (int k = 0; k < 16; k++) begin
      if ((all_bin_rows < 32 || !all_overflow) && expected_overflow[bank][k] == 0) continue;
      read_reg(bank_address(bank, BANK_OVERFLOW + k), seen);
      if (seen !== expected_overflow[bank][k])
        mismatch($sformatf("bank %0d overflow bin %0d counts %0d, expected %0d", bank, k, seen,
                           expected_overflow[bank][k]));
    end
    read_reg(bank_address(bank, BANK_ERRORS), seen);
    if (seen !== expected_errors[bank])
      mismatch($sformatf("bank %0d ERRORS is %0d, expected %0d", bank, seen, expected_errors[bank]));
  endtask

  // Lane counters
  task automatic check_lane_counters(int lane);
    int words[$] = '{LANE_BEATS, LANE_MESSAGES, LANE_PUSHES, LANE_COMPLETIONS, LANE_SKIPPED,
                     LANE_REFUSED, LANE_LOST, LANE_DROPPED_RECORDS, LANE_DROPPED_COMPLETIONS};
    expected_lane[lane][LANE_BEATS] = lane_accepted[lane] - lane_accepted_base[lane];
    foreach (words[i]) begin
      logic [31:0] seen;
      longint unsigned wanted;
      wanted = expected_lane[lane].exists(words[i]) ? expected_lane[lane][words[i]] : 0;
      read_reg(lane_address(lane, words[i]), seen);
      if (seen !== 32'(wanted))
        mismatch($sformatf("lane %0d counter word %h is %0d, expected %0d", lane, words[i], seen, wanted));
    end
  endtask

  // Slow-query records, in message order within each lane
  task automatic check_records();
    logic [127:0] by_lane [4][$];
    logic [31:0] sent;
    foreach (records_seen[i]) by_lane[records_seen[i][107:106]].push_back(records_seen[i]);
    for (int l = 0; l < 4; l++) begin
      if (by_lane[l].size() != expected_records[l].size())
        mismatch($sformatf("lane %0d sent %0d records, expected %0d", l, by_lane[l].size(),
                           expected_records[l].size()));
      foreach (by_lane[l][i]) begin
        if (i >= expected_records[l].size()) break;
        if (by_lane[l][i] !== expected_records[l][i])
          mismatch($sformatf("lane %0d record %0d is %h, expected %h", l, i, by_lane[l][i], expected_records[l][i]));
      end
    end
    read_reg(TOP_RECORDS_SENT, sent);
    if (sent !== 32'(records_taken))
      mismatch($sformatf("RECORDS_SENT is %0d, %0d records were taken", sent, records_taken));
    $display("records compared: %0d, %0d, %0d and %0d", by_lane[0].size(), by_lane[1].size(), by_lane[2].size(),
             by_lane[3].size());
    records_seen.delete();
    for (int l = 0; l < 4; l++) expected_records[l].delete();
  endtask

  // Update latency through readout
  // One trial ends a pending Query with a ReadyForQuery accepted at edge
  // end_edge and has an AXI read of the counter accepted delay edges later.
  // A read accepted in cycle t counts what its bank accepted up to t + 3, and
  // the bank writes a counter 5 cycles after accepting it, so the update
  // latency is the smallest delay that sees the completion, plus 8. The
  // count is read again once the specification's latency has passed.
  localparam int UPDATE_LATENCY_LIMIT = 18;

  task automatic latency_trial(int lane, logic [7:0] conn, string text, int row, int delay,
                               inout int unsigned count, output logic seen, output int measured);
    logic [31:0] fingerprint;
    logic [31:0] value;
    byte_queue_t query_stream;
    byte_queue_t ready_stream;
    longint unsigned end_edge;
    longint unsigned read_edge;
    int end_tag;
    int bank;
    fingerprint = fingerprint_of(text);
    bank = int'(fingerprint[2:0]);
    put_query(query_stream, text);
    put_ready_for_query(ready_stream, "I");

    align_clk();
    end_edge = cycle + 7;
    if (((end_edge + delay + axi_phase) % 2) != 1) end_edge++;
    read_edge = end_edge + delay;
    void'(queue_due(lane, conn, DIR_FRONTEND, query_stream, end_edge - 4));
    end_tag = queue_due(lane, conn, DIR_BACKEND, ready_stream, end_edge);
    count_lane(lane, LANE_MESSAGES, 2);
    count_lane(lane, LANE_PUSHES);
    count_lane(lane, LANE_COMPLETIONS);

    while (cycle < read_edge - 2) @(posedge clk);
    read_reg(counter_address(bank, row, 0), value);
    measured = int'(last_read_accept) - int'(tag_cycle[end_tag]);
    if (last_read_accept != read_edge)
      mismatch($sformatf("latency read meant for cycle %0d was accepted at %0d", read_edge, last_read_accept));
    if (value == count + 1) seen = 1'b1;
    else if (value == count) seen = 1'b0;
    else begin
      seen = 1'b0;
      mismatch($sformatf("latency trial read count %0d, expected %0d or %0d", value, count, count + 1));
    end

    while (cycle < end_edge + UPDATE_LATENCY_LIMIT) @(posedge clk);
    count++;
    check_reg("latency counter after the trial", counter_address(bank, row, 0), count);
  endtask

  // Sweep the read delay for one lane and bank; returns the smallest delay
  // that saw the completion.
  task automatic latency_sweep_now(int lane, logic [7:0] conn, int bank, int first_delay, int last_delay,
                                   output int smallest);
    string text;
    logic [31:0] fingerprint;
    int row;
    int unsigned count;
    int largest_unseen;
    text = bank_text(bank, 0, "7 AS l", final_revision);
    fingerprint = fingerprint_of(text);

    // first completion allocates the row
    void'(send_query(lane, conn, text, 2));
    send_ready(lane, conn, 4);
    wait_lanes_idle(UPDATE_LATENCY_LIMIT);
    resolve_statements();
    find_row(bank, fingerprint, row);
    if (row < 0) begin
      mismatch($sformatf("latency statement %h found in no row of bank %0d", fingerprint, bank));
      smallest = 99;
      return;
    end
    read_reg(counter_address(bank, row, 0), count);

    smallest = 99;
    largest_unseen = -1;
    for (int delay = first_delay; delay <= last_delay; delay++) begin
      logic seen;
      int measured;
      latency_trial(lane, conn, text, row, delay, count, seen, measured);
      if (seen && measured < smallest) smallest = measured;
      if (!seen && measured > largest_unseen) largest_unseen = measured;
    end
    if (largest_unseen >= smallest)
      mismatch($sformatf("lane %0d bank %0d: a read %0d cycles after the beat missed the completion, one %0d saw it",
                         lane, bank, largest_unseen, smallest));
    if (smallest == 99)
      mismatch($sformatf("lane %0d bank %0d: no read up to %0d cycles after the beat saw the completion",
                         lane, bank, last_delay));
    note_latency_statement(fingerprint, count);
  endtask

  // The sweep's completions all land in bin 0 of one row.
  function automatic void note_latency_statement(logic [31:0] fingerprint, int unsigned count);
    expected_counts[{fingerprint, 4'd0}] = count;
  endfunction

  // Extended protocol on the bench's own connections, without errors
  function automatic void send_extended(int lane, logic [7:0] conn, string text, int gap = 0,
                                        int sizes[$] = {});
    byte_queue_t stream;
    statement_t statement;
    put_parse(stream, "", text);
    put_bind(stream, "");
    put_execute(stream);
    put_sync(stream);
    statement.lane = lane;
    statement.conn = conn;
    statement.fingerprint = fingerprint_of(text);
    statement.start_tag = queue_stream(lane, conn, DIR_FRONTEND, stream, sizes, 1'b0, gap);
    statement.end_tag = 0;
    statement.error = 1'b0;
    statement.kind = 1'b1;
    statement.retired = 1'b0;
    statements.push_back(statement);
    pending_statements[lane][conn].push_back(statements.size() - 1);
    count_lane(lane, LANE_MESSAGES, 4);
    count_lane(lane, LANE_PUSHES, 2);
  endfunction

  // ParseComplete, BindComplete and CommandComplete end the Execute; the
  // ReadyForQuery that follows retires the Sync marker alone.
  function automatic void send_extended_response(int lane, logic [7:0] conn, int gap = 0);
    byte_queue_t stream;
    byte_queue_t ready;
    int tag;
    put_empty(stream, "1");
    put_empty(stream, "2");
    put_data_row(stream, 7);
    put_command_complete(stream, "SELECT 1");
    tag = queue_stream(lane, conn, DIR_BACKEND, stream, whole_beats, 1'b0, gap);
    retire_with_tag(lane, conn, tag, 1'b0);
    put_ready_for_query(ready, "I");
    void'(queue_stream(lane, conn, DIR_BACKEND, ready));
    count_lane(lane, LANE_MESSAGES, 5);
  endfunction

  // Lane register writes reach the lane's beats 8 cycles after the link takes
  // them, so wait before traffic depends on them.
  task automatic set_lane_register(int lane, int word, logic [31:0] value);
    write_reg(lane_address(lane, word), value);
    wait_cycles(16);
    if (word == LANE_TS_SHIFT) lane_shift[lane] = int'(value[3:0]);
    if (word == LANE_SLOW_THRESHOLD) lane_threshold[lane] = int'(value[29:0]);
  endtask

  // Long sequences
  // Like the channel sequences, these run in one process and are requested by
  // the runs, so each is compiled once.
  localparam int SERVICE_CHECK = 1;
  localparam int SERVICE_LATENCY = 2;
  localparam int SERVICE_RESET_IN_ACCESS = 3;
  int service;
  int service_arguments [5];
  int service_result;
  int services_requested;
  int services_served;

  initial begin
    services_requested = 0;
    services_served = 0;
    service = 0;
    service_result = 0;
  end

  initial begin : service_server
    forever begin
      wait (services_requested != services_served);
      case (service)
        SERVICE_CHECK: check_everything_now(service_arguments[0], service_arguments[1], service_arguments[2]);
        SERVICE_LATENCY: latency_sweep_now(service_arguments[0], 8'(service_arguments[1]), service_arguments[2],
                                           service_arguments[3], service_arguments[4], service_result);
        SERVICE_RESET_IN_ACCESS: reset_in_access_now(service_arguments[0], service_arguments[1],
                                                     service_arguments[2]);
        default: mismatch($sformatf("testbench: no sequence %0d", service));
      endcase
      services_served = services_requested;
    end
  end

  task automatic request_service(int kind, int first = 0, int second = 0, int third = 0, int fourth = 0,
                                 int fifth = 0);
    service = kind;
    service_arguments = '{first, second, third, fourth, fifth};
    services_requested++;
    wait (services_served == services_requested);
  endtask

  task automatic check_everything(int all_bin_rows = 32, int banks = 8'hFF, int all_overflow = 1);
    request_service(SERVICE_CHECK, all_bin_rows, banks, all_overflow);
  endtask

  task automatic latency_sweep(int lane, logic [7:0] conn, int bank, int first_delay, int last_delay,
                               output int smallest);
    request_service(SERVICE_LATENCY, lane, int'(conn), bank, first_delay, last_delay);
    smallest = service_result;
  endtask

  task automatic reset_in_access(int kind, int access, int offset);
    request_service(SERVICE_RESET_IN_ACCESS, kind, access, offset);
  endtask

  // Check every lane, the banks of a mask and the record stream against the
  // reference. The lanes are read first, which leaves the slot buffers time
  // to drain before the banks are.
  task automatic check_everything_now(int all_bin_rows, int banks, int all_overflow);
    int rows;
    wait_lanes_idle(24);
    resolve_statements();
    rows = 0;
    for (int b = 0; b < 8; b++) rows += expected_rows[b].size();
    $display("cycle %0d: checking %0d statements in %0d rows", cycle, statements.size(), rows);
    for (int l = 0; l < 4; l++) check_lane_counters(l);
    for (int b = 0; b < 8; b++) if (banks[b]) check_bank(b, all_bin_rows, all_overflow != 0);
    check_records();
  endtask

  // Run: workload
  // The model's workload case at one beat a cycle on all four lanes, then the
  // update latency on a quiet engine. The figures come from this run, and so
  // does the activity for power.
  task automatic run_workload();
    int worst;
    int delay;
    int tags [4];
    logic played;
    start_resets(8, 4);
    play_case_traffic("workload", played);
    report_rate();

    // The forced idle makes no completion or record, so the case's
    // statistics are read while it runs.
    start_forced_idle(tags);
    if (played) check_case_results("workload", 2);
    finish_forced_idle(tags);

    // the lane counters keep counting from the case's values
    forget_traffic();
    for (int l = 0; l < 4; l++) begin
      for (int w = LANE_MESSAGES; w <= LANE_DROPPED_COMPLETIONS; w++) expected_lane[l][w] = case_counters[l][w];
      count_lane(l, LANE_MESSAGES, 2);
    end
    void'(open_connection(0, 8'd250));
    void'(open_connection(3, 8'd251));
    wait_lanes_idle(20);
    latency_sweep(0, 8'd250, 0, 0, 14, worst);
    latency_sweep(3, 8'd251, 7, (worst > 3) ? worst - 3 : 0, worst + 3, delay);
    if (delay > worst) worst = delay;
    $display("FIGURE update_latency_cycles %0d", worst + 8);
    if (worst + 8 > UPDATE_LATENCY_LIMIT)
      mismatch($sformatf("update latency %0d cycles is over %0d", worst + 8, UPDATE_LATENCY_LIMIT));
    for (int l = 0; l < 4; l++) check_lane_counters(l);
  endtask

  // Forced idle cycle
  // Every lane gets the body of one long CopyData message at a beat a cycle.
  // After 16,384 cycles without an idle cycle in the ring stage the lane must
  // lower ing_ready for exactly one cycle. The count runs in the ring stage,
  // which the ingress register and skid buffer keep a few cycles behind the
  // port, so the refused beat may come up to one lane pipeline (8 cycles)
  // after the 16,384th beat. The body follows the startup message after
  // BUSY_GAP idle cycles, which end any busy run before it.
  localparam int BUSY_LIMIT = 16384;
  localparam int BUSY_SLACK = 8;
  localparam int BUSY_GAP = 20;

  task automatic start_forced_idle(output int tags [4]);
    for (int l = 0; l < 4; l++) begin
      byte_queue_t startup;
      byte_queue_t copy;
      byte_queue_t body;
      put_startup(startup, "q");
      void'(queue_stream(l, 8'(252), DIR_FRONTEND, startup, whole_beats, 1'b1));
      for (int i = 0; i < 16 * (BUSY_LIMIT + 64) - 5; i++) body.push_back(8'(i + l));
      put_message(copy, "d", body);
      tags[l] = queue_stream(l, 8'(252), DIR_FRONTEND, copy, whole_beats, 1'b0, BUSY_GAP);
      lane_refused_at[l].delete();
    end
  endtask

  task automatic finish_forced_idle(int tags [4]);
    wait_lanes_idle(20);
    for (int l = 0; l < 4; l++) begin
      longint unsigned accepted_before;
      if (lane_refused_at[l].size() != 1) begin
        mismatch($sformatf("lane %0d lowered ing_ready in %0d cycles of %0d busy ones, expected 1", l,
                           lane_refused_at[l].size(), BUSY_LIMIT + 64));
        continue;
      end
      accepted_before = lane_refused_at[l][0] + (BUSY_LIMIT + 64) - tag_cycle[tags[l]];
      if (accepted_before < BUSY_LIMIT || accepted_before > BUSY_LIMIT + BUSY_SLACK)
        mismatch($sformatf("lane %0d lowered ing_ready after %0d beats, expected %0d to %0d", l, accepted_before,
                           BUSY_LIMIT, BUSY_LIMIT + BUSY_SLACK));
    end
  endtask

  task automatic report_rate();
    real slowest;
    slowest = 1.0e9;
    for (int l = 0; l < 4; l++) begin
      real rate;
      if (lane_valid_cycles[l] == 0) continue;
      rate = 16.0 * real'(lane_accepted[l]) / (real'(lane_valid_cycles[l]) * period_ns);
      $display("lane %0d: %0d beats in %0d cycles with valid high, %.2f bytes per ns", l,
               lane_accepted[l], lane_valid_cycles[l], rate);
      if (rate < slowest) slowest = rate;
    end
    $display("FIGURE lane_bytes_per_ns %.2f", slowest);
  endtask

  // Run: latency
  // Every lane and every bank, with no other traffic.
  task automatic run_latency();
    int worst;
    int delay;
    int first;
    start_resets(8, 4);
    for (int l = 0; l < 4; l++) void'(open_connection(l, 8'(10 + l)));
    wait_lanes_idle(20);
    worst = 0;
    latency_sweep(0, 8'd10, 0, 0, 16, first);
    worst = first;
    for (int l = 0; l < 4; l++) begin
      for (int b = 0; b < 8; b++) begin
        if (b % 4 != l) continue;
        if (l == 0 && b == 0) continue;
        latency_sweep(l, 8'(10 + l), b, (first > 3) ? first - 3 : 0, first + 3, delay);
        if (delay > worst) worst = delay;
      end
    end
    $display("FIGURE update_latency_cycles %0d", worst + 8);
    if (worst + 8 > UPDATE_LATENCY_LIMIT)
      mismatch($sformatf("update latency %0d cycles is over %0d", worst + 8, UPDATE_LATENCY_LIMIT));
    check_everything(1);
  endtask

  // A write and a read of one register. The read returns the new value when
  // both were accepted at the same edge, or the write was accepted first.
  task automatic read_beside_write(logic [15:0] address, logic [31:0] value, inout int same_edge,
                                   input int delay = 0);
    logic [31:0] old;
    logic [31:0] seen;
    read_reg(address, old);
    start_write(address, value);
    repeat (delay) @(posedge axi_clk);
    read_reg(address, seen);
    finish_write(address);
    if (last_read_accept == last_write_accept) same_edge++;
    if (last_read_accept >= last_write_accept) begin
      if (seen !== value)
        mismatch($sformatf("read of %h accepted %0d cycles after its write returned %h, expected %h", address,
                           last_read_accept - last_write_accept, seen, value));
    end else if (seen !== old) begin
      mismatch($sformatf("read of %h accepted before its write returned %h, expected %h", address, seen, old));
    end
  endtask

  // Second accesses presented while the first ones are outstanding
  // A bank clear keeps a write and a read of that bank waiting for about 130
  // cycles. A write and a read offered meanwhile must be taken only after the
  // first ones are answered.
  task automatic overlapping_accesses();
    logic [31:0] data;
    logic [31:0] second_data;
    longint unsigned write_answered;
    longint unsigned read_answered;
    longint unsigned write_taken;
    longint unsigned read_taken;
    int waited;
    start_write(bank_address(4, BANK_CONTROL), 32'h1);
    wait_address_handshake();
    @(posedge axi_clk);
    start_read(counter_address(4, 0, 0));
    wait_address_handshake();
    @(posedge axi_clk);
    #1ps;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = TOP_SCRATCH;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h0DD5_0001;
    s_axi_wstrb = 4'b1111;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = TOP_ID;
    write_answered = 0;
    read_answered = 0;
    write_taken = 0;
    read_taken = 0;
    second_data = '0;
    waited = 0;
    while ((write_taken == 0 || read_taken == 0 || second_data == 0) && waited < 600) begin
      @(posedge axi_clk);
      waited++;
      if (s_axi_bvalid === 1'b1 && s_axi_bready && write_answered == 0) write_answered = cycle;
      if (s_axi_rvalid === 1'b1 && s_axi_rready && read_answered == 0) read_answered = cycle;
      else if (s_axi_rvalid === 1'b1 && s_axi_rready && read_taken != 0) second_data = s_axi_rdata;
      if (s_axi_awvalid && s_axi_awready === 1'b1) write_taken = cycle;
      if (s_axi_arvalid && s_axi_arready === 1'b1) read_taken = cycle;
      #1ps;
      if (write_taken != 0) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (read_taken != 0) s_axi_arvalid = 1'b0;
    end
    #1ps;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    finish_write(bank_address(4, BANK_CONTROL));
    finish_read(counter_address(4, 0, 0), data);
    if (write_taken == 0 || write_answered == 0 || write_taken <= write_answered)
      mismatch($sformatf("second write taken at cycle %0d, the first answered at %0d", write_taken, write_answered));
    if (read_taken == 0 || read_answered == 0 || read_taken <= read_answered)
      mismatch($sformatf("second read taken at cycle %0d, the first answered at %0d", read_taken, read_answered));
    if (second_data !== ID_VALUE) mismatch($sformatf("second read of ID returned %h", second_data));
    if (data !== 32'h0) mismatch($sformatf("counter read behind a clear returned %h", data));
    wait_cycles(20);
    check_reg("SCRATCH written while another write was outstanding", TOP_SCRATCH, 32'h0DD5_0001);
  endtask

  // Register bits and ranges on every lane and bank
  task automatic register_ranges();
    logic [29:0] stamps [2] = '{30'h2AAA_A900, 30'h1555_5600};
    int shifts [3] = '{0, 4, 8};
    for (int l = 0; l < 4; l++) begin
      write_reg(lane_address(l, LANE_TS_SHIFT), 32'hFFFF_FFFF);
      check_reg("TS_SHIFT of all ones", lane_address(l, LANE_TS_SHIFT), 32'hF);
      foreach (shifts[i]) begin
        logic [31:0] seen;
        logic [29:0] stamp;
        longint unsigned spread;
        stamp = stamps[(l + i) % 2];
        write_reg(lane_address(l, LANE_TS_SHIFT), 32'(shifts[i]));
        write_reg(lane_address(l, LANE_TIMESTAMP), {2'b11, stamp});
        read_reg(lane_address(l, LANE_TIMESTAMP), seen);
        spread = ((last_read_accept - last_write_accept + 8) >> shifts[i]) + 1;
        if (seen[31:30] != 0 || seen[29:0] < stamp || longint'(seen[29:0]) > longint'(stamp) + spread)
          mismatch($sformatf("lane %0d TIMESTAMP at ts_shift %0d reads %h, %h written %0d cycles before", l,
                             shifts[i], seen, stamp, last_read_accept - last_write_accept));
      end
      write_reg(lane_address(l, LANE_TS_SHIFT), 32'd11);
    end

    // writable counters up to the last bin of row 31, and clears
    for (int b = 0; b < 8; b++) begin
      int offsets [6] = '{16 * 16, 16 * 31 + 8, 16 * 31 + 15, BANK_OVERFLOW, BANK_OVERFLOW + 15, BANK_ERRORS};
      foreach (offsets[i]) write_reg(bank_address(b, offsets[i]), 32'hC0DE_0000 + 32'(16 * b + i));
      foreach (offsets[i])
        check_reg($sformatf("bank %0d offset %h", b, offsets[i]), bank_address(b, offsets[i]),
                  32'hC0DE_0000 + 32'(16 * b + i));
      write_reg(bank_address(b, BANK_CONTROL), 32'h1);
      for (int i = 0; i < 6; i += 2)
        check_reg($sformatf("bank %0d offset %h after a clear", b, offsets[i]), bank_address(b, offsets[i]), 32'h0);
    end
    write_reg(bank_address(5, BANK_FINGERPRINT + 31), 32'h1, RESP_SLVERR);
    check_reg("last FINGERPRINT", bank_address(5, BANK_FINGERPRINT + 31), 32'h0);
    check_reg("first OVERFLOW", bank_address(5, BANK_OVERFLOW), 32'h0);
  endtask

  // Run: axi
  task automatic run_axi();
    logic [31:0] data;
    logic [15:0] unmapped[$] = '{16'h000C, 16'h0014, 16'h00FC, 16'h0100, 16'h1000, 16'h3FFC, 16'h400C,
                                 16'h401C, 16'h4044, 16'h43FC, 16'h4C44, 16'h5000, 16'h7FFC,
                                 16'h8884, 16'h8908, 16'h8FFC, 16'hF8BC};
    int same_edge;
    start_resets(8, 4);

    // top registers
    check_reg("ID", TOP_ID, ID_VALUE);
    check_reg("ID with address bits 1:0 set", 16'h0003, ID_VALUE);
    check_reg("STATUS", TOP_STATUS, 32'h1);
    check_reg("SCRATCH after reset", TOP_SCRATCH, 32'h0);
    check_reg("RECORDS_SENT after reset", TOP_RECORDS_SENT, 32'h0);
    write_reg(TOP_SCRATCH, 32'hA5C3_5A3C);
    check_reg("SCRATCH", TOP_SCRATCH, 32'hA5C3_5A3C);
    write_reg(TOP_SCRATCH, 32'h1111_1111, RESP_SLVERR, 4'b0011);
    write_reg(TOP_SCRATCH, 32'h2222_2222, RESP_SLVERR, 4'b0000);
    check_reg("SCRATCH after partial writes", TOP_SCRATCH, 32'hA5C3_5A3C);
    write_reg(TOP_ID, 32'h0, RESP_SLVERR);
    write_reg(TOP_STATUS, 32'h0, RESP_SLVERR);
    write_reg(TOP_RECORDS_SENT, 32'h5, RESP_SLVERR);
    check_reg("ID after a write", TOP_ID, ID_VALUE);
    check_reg("RECORDS_SENT after a write", TOP_RECORDS_SENT, 32'h0);

    // unmapped addresses
    foreach (unmapped[i]) begin
      check_reg("unmapped address", unmapped[i], 32'h0, RESP_DECERR);
      write_reg(unmapped[i], 32'hFFFF_FFFF, RESP_DECERR, (i % 2 == 0) ? 4'b1111 : 4'b0101);
    end

    // lane registers
    for (int l = 0; l < 4; l++) begin
      check_reg("TS_SHIFT after reset", lane_address(l, LANE_TS_SHIFT), 32'd11);
      check_reg("SLOW_THRESHOLD after reset", lane_address(l, LANE_SLOW_THRESHOLD), 32'd0);
      write_reg(lane_address(l, LANE_TS_SHIFT), 32'hFFFF_FFF0 | l);
      check_reg("TS_SHIFT", lane_address(l, LANE_TS_SHIFT), 32'(l));
      write_reg(lane_address(l, LANE_TS_SHIFT), 32'd11);
      write_reg(lane_address(l, LANE_SLOW_THRESHOLD), 32'hFFFF_FFFF);
      check_reg("SLOW_THRESHOLD", lane_address(l, LANE_SLOW_THRESHOLD), 32'h3FFF_FFFF);
      write_reg(lane_address(l, LANE_SLOW_THRESHOLD), 32'h0);
      write_reg(lane_address(l, LANE_TIMESTAMP), 32'hEABC_DEF0 + l);
      check_reg("TIMESTAMP", lane_address(l, LANE_TIMESTAMP), 32'h2ABC_DEF0 + l);
      write_reg(lane_address(l, LANE_TS_SHIFT), 32'h0, RESP_SLVERR, 4'b1110);
      check_reg("TS_SHIFT after a partial write", lane_address(l, LANE_TS_SHIFT), 32'd11);
      write_reg(lane_address(l, LANE_BEATS), 32'h1234);
      check_lane_counters(l);
    end

    // statistics registers
    write_reg(counter_address(2, 5, 7), 32'h1234_5678);
    check_reg("counter", counter_address(2, 5, 7), 32'h1234_5678);
    write_reg(bank_address(2, BANK_OVERFLOW + 9), 32'h0BAD_F00D);
    check_reg("overflow counter", bank_address(2, BANK_OVERFLOW + 9), 32'h0BAD_F00D);
    write_reg(bank_address(2, BANK_ERRORS), 32'h77);
    check_reg("ERRORS", bank_address(2, BANK_ERRORS), 32'h77);
    write_reg(bank_address(2, BANK_FINGERPRINT + 3), 32'h1, RESP_SLVERR);
    write_reg(bank_address(2, BANK_VALID), 32'h1, RESP_SLVERR);
    check_reg("VALID after a write", bank_address(2, BANK_VALID), 32'h0);
    check_reg("CONTROL", bank_address(2, BANK_CONTROL), 32'h0);
    write_reg(bank_address(2, BANK_CONTROL), 32'h2);
    check_reg("counter after CONTROL without bit 0", counter_address(2, 5, 7), 32'h1234_5678);
    write_reg(bank_address(2, BANK_CONTROL), 32'h1);
    check_reg("counter after a clear", counter_address(2, 5, 7), 32'h0);
    check_reg("overflow after a clear", bank_address(2, BANK_OVERFLOW + 9), 32'h0);
    check_reg("ERRORS after a clear", bank_address(2, BANK_ERRORS), 32'h0);
    write_reg(counter_address(6, 31, 15), 32'hFFFF_FFFF, RESP_SLVERR, 4'b0111);
    check_reg("counter after a partial write", counter_address(6, 31, 15), 32'h0);

    // a read and a write of one register, the read started 0 to 2 cycles later
    same_edge = 0;
    for (int delay = 0; delay < 3; delay++) begin
      read_beside_write(TOP_SCRATCH, 32'h0F0F_0000 + delay, same_edge, delay);
      read_beside_write(lane_address(1, LANE_SLOW_THRESHOLD), 32'h321 + delay, same_edge, delay);
      read_beside_write(counter_address(4, 0, 1), 32'h4444 + delay, same_edge, delay);
    end
    if (same_edge == 0) mismatch("no read and write of one register were accepted at the same edge");
    write_reg(counter_address(4, 0, 1), 32'h0);
    write_reg(lane_address(1, LANE_SLOW_THRESHOLD), 32'h0);

    // back to back, with response stalls
    axi_stall_percent = 60;
    for (int i = 0; i < 24; i++) begin
      logic [15:0] address;
      address = (i % 3 == 0) ? TOP_SCRATCH : (i % 3 == 1) ? lane_address(i % 4, LANE_TIMESTAMP)
                                                          : counter_address(i % 8, i, i % 16);
      write_reg(address, 32'(i * 7));
      if (i % 3 != 1) check_reg("register under stalls", address, 32'(i * 7));
      if (i % 3 == 2) write_reg(address, 32'h0);
    end
    axi_stall_percent = 0;
    register_ranges();
    overlapping_accesses();
    for (int l = 0; l < 4; l++) begin
      write_reg(lane_address(l, LANE_TIMESTAMP), 32'h0);
      check_lane_counters(l);
    end
  endtask

  // Traffic on every lane, long enough to be cut by a reset
  function automatic void queue_background(int first_conn, int rounds);
    for (int l = 0; l < 4; l++) begin
      queue_counter_bump(l, 8'(first_conn + 8));
      for (int c = 0; c < 4; c++) void'(open_connection(l, 8'(first_conn + c)));
      for (int r = 0; r < rounds; r++) begin
        for (int c = 0; c < 4; c++)
          void'(send_query(l, 8'(first_conn + c), $sformatf("SELECT %0d AS c%0d", r % 5, r % 5)));
        for (int c = 0; c < 4; c++) send_ready(l, 8'(first_conn + c));
      end
    end
  endfunction

  // After a core reset nothing of the traffic before it remains.
  function automatic void forget_traffic();
    flush_lanes();
    for (int b = 0; b < 8; b++) begin
      expected_rows[b].delete();
      expected_errors[b] = 0;
      for (int k = 0; k < 16; k++) expected_overflow[b][k] = 0;
    end
    expected_counts.delete();
    statements.delete();
    records_seen.delete();
    records_taken = 0;
    for (int l = 0; l < 4; l++) begin
      expected_lane[l].delete();
      expected_records[l].delete();
      lane_shift[l] = TS_SHIFT_RESET;
      lane_threshold[l] = 0;
      for (int c = 0; c < 256; c++) pending_statements[l][c].delete();
    end
  endfunction

  // Registers that a core reset restores, set to other values first
  task automatic disturb_core_registers();
    write_reg(lane_address(1, LANE_TS_SHIFT), 32'd3);
    write_reg(lane_address(2, LANE_SLOW_THRESHOLD), 32'd77);
    write_reg(counter_address(3, 4, 5), 32'd99);
    write_reg(bank_address(6, BANK_OVERFLOW + 9), 32'd55);
  endtask

  task automatic check_core_reset_values();
    check_reg("TS_SHIFT after a core reset", lane_address(1, LANE_TS_SHIFT), 32'd11);
    check_reg("SLOW_THRESHOLD after a core reset", lane_address(2, LANE_SLOW_THRESHOLD), 32'd0);
    check_reg("counter after a core reset", counter_address(3, 4, 5), 32'd0);
    check_reg("overflow counter after a core reset", bank_address(6, BANK_OVERFLOW + 9), 32'd0);
    check_reg("RECORDS_SENT after a core reset", TOP_RECORDS_SENT, 32'd0);
    for (int l = 0; l < 4; l++) check_lane_counters(l);
  endtask

  // A short exchange that must complete normally. No traffic of the reset
  // runs reaches an overflow row, so the overflow bins are read whole only
  // after a start from a random state. Before a core reset one overflow
  // counter is set instead, and read back after it.
  task automatic check_traffic_works(int first_conn, int all_overflow = 0);
    for (int l = 0; l < 4; l++) begin
      void'(open_connection(l, 8'(first_conn + l)));
      void'(send_query(l, 8'(first_conn + l), $sformatf("SELECT %0d AS after%0d", l, l)));
      send_ready(l, 8'(first_conn + l), 2);
    end
    check_everything(32, 8'hFF, all_overflow);
  endtask

  // Run: reset_core
  task automatic run_reset_core();
    int waiting_tags [4];
    logic [31:0] data;
    logic [1:0] response;
    logic done;
    longint unsigned released;
    start_resets(CORE_RESET_MINIMUM, AXI_RESET_MINIMUM);
    write_reg(TOP_SCRATCH, 32'h5EED_0001);

    // a core reset of minimum length in mid-traffic
    disturb_core_registers();
    queue_background(40, 12);
    wait_cycles(60);
    core_reset(CORE_RESET_MINIMUM, 1'b0);
    released = last_core_release;
    forget_traffic();

    // beats waiting from the reset on go in the first ready cycle
    for (int l = 0; l < 4; l++) waiting_tags[l] = open_connection(l, 8'(120 + l));
    wait_core_ready(released);
    wait_cycles(2);
    for (int l = 0; l < 4; l++) begin
      if (!tag_cycle.exists(waiting_tags[l]) || tag_cycle[waiting_tags[l]] != lane_origin[l])
        mismatch($sformatf("lane %0d took its waiting beat at cycle %0d, not in the cycle ing_ready rose (%0d)",
                           l, tag_cycle.exists(waiting_tags[l]) ? tag_cycle[waiting_tags[l]] : 0, lane_origin[l]));
    end
    check_reg("SCRATCH after a core reset", TOP_SCRATCH, 32'h5EED_0001);
    check_core_reset_values();

    // connections open before the reset are lost
    for (int l = 0; l < 4; l++) begin
      byte_queue_t query;
      byte_queue_t ready;
      put_query(query, "SELECT lost");
      put_ready_for_query(ready, "I");
      void'(queue_stream(l, 8'(40), DIR_FRONTEND, query));
      void'(queue_stream(l, 8'(40), DIR_BACKEND, ready));
    end
    check_traffic_works(124);

    // accesses in the first cycle after rst_n rises
    disturb_core_registers();
    align_clk();
    request_core_reset(CORE_RESET_MINIMUM);
    wait_cycles(CORE_RESET_MINIMUM);
    axi_read(lane_address(0, LANE_TS_SHIFT), data, response, done);
    wait_resets_done();
    released = last_core_release;
    forget_traffic();
    if (!done) mismatch("lane read right after a core reset did not complete");
    else if (!((response == RESP_SLVERR && data == 0) || (response == RESP_OKAY && data == 11)))
      mismatch($sformatf("lane read right after a core reset answered %0d with %h", response, data));
    wait_core_ready(released);
    check_reg("TS_SHIFT in the first cycle of ready", lane_address(1, LANE_TS_SHIFT), 32'd11);
    check_core_reset_values();

    // a long core reset: what answers and what does not
    align_clk();
    request_core_reset(60);
    begin
        wait_cycles(12);
        check_reg("ID during a core reset", TOP_ID, ID_VALUE);
        check_reg("STATUS during a core reset", TOP_STATUS, 32'h2);
        write_reg(TOP_SCRATCH, 32'h5EED_0002);
        check_reg("SCRATCH during a core reset", TOP_SCRATCH, 32'h5EED_0002);
        check_reg("lane register during a core reset", lane_address(2, LANE_TS_SHIFT), 32'h0, RESP_SLVERR);
        check_reg("counter during a core reset", counter_address(1, 0, 0), 32'h0, RESP_SLVERR);
        check_reg("RECORDS_SENT during a core reset", TOP_RECORDS_SENT, 32'h0, RESP_SLVERR);
        write_reg(lane_address(2, LANE_TS_SHIFT), 32'd4, RESP_SLVERR);
        write_reg(counter_address(1, 0, 0), 32'd4, RESP_SLVERR);
        check_reg("unmapped address during a core reset", 16'h5000, 32'h0, RESP_DECERR);
    end
    wait_resets_done();
    wait_core_ready(last_core_release);
    check_reg("STATUS after the clear", TOP_STATUS, 32'h1);
    check_reg("lane register after a long core reset", lane_address(2, LANE_TS_SHIFT), 32'd11);

    // a core reset while a read or write is on the link
    slverr_answers = 0;
    for (int offset = 0; offset < 16; offset += 5) begin
      reset_in_access(RESET_CORE, ACCESS_STATS_READ, offset);
      reset_in_access(RESET_CORE, ACCESS_LANE_WRITE, offset + 2);
    end
    end_access_trials();
    if (slverr_answers == 0) mismatch("no access cut by a core reset was answered with SLVERR");
    check_traffic_works(130);
  endtask

  // A reset that meets an access in flight
  // The access starts, and the reset is asserted offset clk edges after the
  // slave took its address. Before each trial lane 0 TS_SHIFT holds 5, lane 1
  // SLOW_THRESHOLD 0x2AA and one counter 0x31; a core reset restores 11, 0 and
  // 0. The read after the trial must get its own data, never a stale response.
  localparam int RESET_CORE = 0;
  localparam int RESET_AXI = 1;
  localparam int RESET_BOTH = 2;
  localparam int ACCESS_LANE_READ = 0;
  localparam int ACCESS_LANE_WRITE = 1;
  localparam int ACCESS_STATS_READ = 2;
  logic [15:0] trial_counter = 16'h0;
  int slverr_answers = 0;

  task automatic prepare_access_trial();
    trial_counter = counter_address(1, 2, 3);
    write_reg(lane_address(0, LANE_TS_SHIFT), 32'd5);
    write_reg(lane_address(1, LANE_SLOW_THRESHOLD), 32'h2AA);
    write_reg(trial_counter, 32'h31);
  endtask

  task automatic reset_in_access_now(int kind, int access, int offset);
    logic [31:0] data;
    logic [1:0] response;
    logic done;
    logic core_hit;
    string what;
    what = $sformatf("%s reset %0d cycles into a %s",
                     kind == RESET_CORE ? "core" : kind == RESET_AXI ? "AXI" : "double", offset,
                     access == ACCESS_LANE_READ ? "lane read" : access == ACCESS_LANE_WRITE ? "lane write" : "counter read");
    prepare_access_trial();
    core_hit = kind != RESET_AXI;
    done = 1'b0;
    data = '0;
    response = '0;

    if (kind != RESET_AXI) request_core_reset(CORE_RESET_MINIMUM, START_AFTER_ADDRESS, offset);
    if (kind != RESET_CORE) request_axi_reset(AXI_RESET_MINIMUM, START_AFTER_ADDRESS, offset);
    case (access)
      ACCESS_LANE_READ: axi_read(lane_address(0, LANE_TS_SHIFT), data, response, done);
      ACCESS_LANE_WRITE: axi_write(lane_address(0, LANE_TS_SHIFT), 32'd9, response, done);
      default: axi_read(trial_counter, data, response, done);
    endcase
    wait_resets_done();

    // what the interrupted access may have returned
    if (done && response == RESP_SLVERR) slverr_answers++;
    if (done) begin
      logic [31:0] previous;
      previous = (access == ACCESS_STATS_READ) ? 32'h31 : 32'd5;
      if (access == ACCESS_LANE_WRITE) begin
        if (response != RESP_OKAY && !(core_hit && response == RESP_SLVERR))
          mismatch($sformatf("%s: write answered %0d", what, response));
      end else if (!((response == RESP_OKAY && data == previous) ||
                     (core_hit && response == RESP_SLVERR && data == 0)))
        mismatch($sformatf("%s: read answered %0d with %h", what, response, data));
    end else if (kind == RESET_CORE) begin
      mismatch($sformatf("%s: the access never completed", what));
    end

    if (core_hit) begin
      wait_core_ready(last_core_release);
      forget_traffic();
    end else begin
      repeat (6) @(posedge axi_clk);
    end

    // the next accesses get their own answers
    check_reg({what, ", next read"}, lane_address(1, LANE_SLOW_THRESHOLD), core_hit ? 32'h0 : 32'h2AA);
    if (core_hit) begin
      check_reg({what, ", TS_SHIFT"}, lane_address(0, LANE_TS_SHIFT), 32'd11);
      check_reg({what, ", counter"}, trial_counter, 32'h0);
    end else if (access == ACCESS_LANE_WRITE) begin
      read_reg(lane_address(0, LANE_TS_SHIFT), data);
      if (data != 5 && data != 9) mismatch($sformatf("%s: TS_SHIFT reads %0d, expected 5 or 9", what, data));
    end else begin
      check_reg({what, ", TS_SHIFT"}, lane_address(0, LANE_TS_SHIFT), 32'd5);
    end
  endtask

  // The next trial sets the three registers again, so they are restored only
  // after the last one.
  task automatic end_access_trials();
    write_reg(lane_address(0, LANE_TS_SHIFT), 32'd11);
    write_reg(lane_address(1, LANE_SLOW_THRESHOLD), 32'h0);
    write_reg(trial_counter, 32'h0);
  endtask

  // Responses cut by an AXI reset
  // A lane register access is answered about four axi_clk cycles after the
  // slave takes it, so resets from 0 to 5 cycles after acceptance meet the
  // response on its way or waiting, with bready and rready high or held low.
  // bvalid and rvalid must be 0 after every edge of the reset, and the next
  // read must get its own answer.
  task automatic responses_cut_by_reset();
    int pending_reads;
    int pending_writes;
    pending_reads = 0;
    pending_writes = 0;
    write_reg(lane_address(0, LANE_SLOW_THRESHOLD), 32'h155);
    write_reg(lane_address(1, LANE_SLOW_THRESHOLD), 32'h2AA);
    for (int trial = 0; trial < 24; trial++) begin
      logic write;
      logic held;
      int offset;
      int low_edges;
      string access;
      string what;
      write = trial % 2 == 1;
      held = trial / 2 % 2 == 1;
      offset = trial / 4;
      access = "read";
      if (write) access = "write";
      what = $sformatf("AXI reset %0d axi_clk cycles after a lane %s was taken", offset, access);
      if (held) what = {what, ", ready held low"};
      align_axi();
      axi_stall_percent = held ? 100 : 0;
      request_axi_reset(8, START_AFTER_ADDRESS, 2 * offset);
      if (write) start_write(lane_address(0, LANE_SLOW_THRESHOLD), 32'h155);
      else start_read(lane_address(0, LANE_SLOW_THRESHOLD));

      // edges of the reset and the first one after it
      wait (!axi_rst_n);
      low_edges = 0;
      forever begin
        @(posedge axi_clk);
        if (low_edges == 0) begin
          if (s_axi_rvalid === 1'b1) pending_reads++;
          if (s_axi_bvalid === 1'b1) pending_writes++;
        end else if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
          mismatch($sformatf("%s: bvalid %b, rvalid %b after edge %0d of the reset", what, s_axi_bvalid,
                             s_axi_rvalid, low_edges));
        end
        if (axi_rst_n) break;
        low_edges++;
      end
      axi_stall_percent = 0;
      wait (reads_served == reads_requested && writes_served == writes_requested);
      wait_resets_done();
      repeat (6) @(posedge axi_clk);
      check_reg({what, ", next read"}, lane_address(1, LANE_SLOW_THRESHOLD), 32'h2AA);
    end
    $display("AXI resets met %0d read and %0d write responses waiting", pending_reads, pending_writes);
    if (pending_reads == 0 || pending_writes == 0)
      mismatch($sformatf("AXI resets met %0d read and %0d write responses waiting, expected some of each",
                         pending_reads, pending_writes));
    write_reg(lane_address(0, LANE_SLOW_THRESHOLD), 32'h0);
    write_reg(lane_address(1, LANE_SLOW_THRESHOLD), 32'h0);
  endtask

  // Run: reset_axi
  task automatic run_reset_axi();
    logic [31:0] data;
    logic [1:0] response;
    logic done;
    longint unsigned released;
    longint unsigned valid_before [4];
    longint unsigned accepted_before [4];
    start_resets(8, 4);
    write_reg(TOP_SCRATCH, 32'h5EED_0003);

    // an AXI reset of minimum length in mid-traffic leaves the core alone
    queue_background(60, 20);
    wait_cycles(40);
    for (int l = 0; l < 4; l++) begin
      valid_before[l] = lane_valid_cycles[l];
      accepted_before[l] = lane_accepted[l];
    end
    axi_reset(AXI_RESET_MINIMUM);
    wait_cycles(30);
    for (int l = 0; l < 4; l++) begin
      if (lane_valid_cycles[l] - valid_before[l] != lane_accepted[l] - accepted_before[l])
        mismatch($sformatf("lane %0d stalled during an AXI reset", l));
    end
    check_reg("SCRATCH after an AXI reset", TOP_SCRATCH, 32'h0);
    check_everything(32, 8'hFF, 0);

    // an access presented as the reset ends is taken within 4 axi_clk cycles
    align_axi();
    request_axi_reset(AXI_RESET_MINIMUM);
    repeat (AXI_RESET_MINIMUM) @(posedge axi_clk);
    released = cycle + 2;
    axi_read(TOP_ID, data, response, done);
    wait_resets_done();
    if (!done || data != ID_VALUE) mismatch("read presented as an AXI reset ended failed");
    else if (last_read_accept != released + 8)
      mismatch($sformatf("read presented as an AXI reset ended was taken %0d cycles after release, not 8",
                         last_read_accept - released));

    // AXI resets in every cycle of a register access
    for (int offset = 0; offset < 18; offset += 2) begin
      reset_in_access(RESET_AXI, ACCESS_LANE_READ, offset);
      reset_in_access(RESET_AXI, ACCESS_STATS_READ, offset);
      reset_in_access(RESET_AXI, ACCESS_LANE_WRITE, offset);
    end
    end_access_trials();
    responses_cut_by_reset();
    check_traffic_works(100);
  endtask

  // Run: reset_both
  // Starts from whatever state the simulator gives; the first resets are
  // already at their minimum lengths.
  localparam int LANE_ACCESS_OFFSETS = 10;

  task automatic run_reset_both();
    start_resets(CORE_RESET_MINIMUM, AXI_RESET_MINIMUM);
    check_reg("ID after the first reset", TOP_ID, ID_VALUE);
    check_reg("SCRATCH after the first reset", TOP_SCRATCH, 32'h0);
    check_core_reset_values();
    check_traffic_works(20, 1);

    // together, overlapping and released in either order
    queue_background(30, 10);
    wait_cycles(30);
    align_axi();
    request_core_reset(CORE_RESET_MINIMUM);
    request_axi_reset(AXI_RESET_MINIMUM);
    wait_resets_done();
    wait_core_ready(last_core_release);
    forget_traffic();
    check_core_reset_values();
    align_clk();
    request_core_reset(8);
    wait_cycles(3);
    request_axi_reset(AXI_RESET_MINIMUM);
    wait_resets_done();
    wait_core_ready(last_core_release);
    forget_traffic();
    check_reg("SCRATCH after both resets", TOP_SCRATCH, 32'h0);
    align_axi();
    request_axi_reset(AXI_RESET_MINIMUM + 2);
    wait_cycles(3);
    request_core_reset(CORE_RESET_MINIMUM);
    wait_resets_done();
    wait_core_ready(last_core_release);
    forget_traffic();
    check_core_reset_values();
    check_traffic_works(40);

    // both resets in every cycle of a register access
    // A lane access is answered 8 clk cycles after the slave takes its
    // address and a statistics read 14, so later offsets would only meet an
    // idle link.
    slverr_answers = 0;
    for (int offset = 0; offset < 16; offset++) begin
      if (offset < LANE_ACCESS_OFFSETS) reset_in_access(RESET_BOTH, ACCESS_LANE_READ, offset);
      reset_in_access(RESET_CORE, ACCESS_STATS_READ, offset);
      if (offset < LANE_ACCESS_OFFSETS && offset % 3 == 0) reset_in_access(RESET_BOTH, ACCESS_LANE_WRITE, offset);
    end
    end_access_trials();
    if (slverr_answers == 0) mismatch("no access cut by a core reset was answered with SLVERR");
    check_traffic_works(50);
    scan_shift();
  endtask

  // Scan shift
  // Each chain runs from scan_in[i] through the lanes and the statistics
  // partition to scan_out[i]. The chain length and whether repair left it
  // inverted are not given, so the chain is first flushed until its output
  // holds one value, then a pattern must come out whole at a fixed delay.
  task automatic scan_shift();
    localparam int LIMIT = 40000;
    localparam int SETTLED = 64;
    logic [63:0] pattern [8];
    logic [7:0] polarity;
    int steady [8];
    int first_out [8];
    int shifted;
    int shortest;
    int longest;
    wait_lanes_idle(20);
    if (watchdog_cycles < cycle + 3 * LIMIT) watchdog_cycles = cycle + 3 * LIMIT;
    record_stall_percent = 100;
    repeat (2) @(posedge clk);
    #1ps;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    for (int i = 0; i < 8; i++) begin
      pattern[i] = {$urandom, $urandom} | 64'd1;
      steady[i] = 0;
      first_out[i] = -1;
    end

    // flush with zeros until every output has held one value
    shifted = 0;
    while (shifted < LIMIT) begin
      logic [7:0] previous;
      logic done;
      previous = scan_out;
      @(posedge clk);
      #1ps;
      shifted++;
      done = 1'b1;
      for (int i = 0; i < 8; i++) begin
        steady[i] = (scan_out[i] === previous[i] && !$isunknown(scan_out[i])) ? steady[i] + 1 : 0;
        if (steady[i] < SETTLED) done = 1'b0;
      end
      if (done) break;
    end
    polarity = scan_out;
    if (shifted >= LIMIT) mismatch($sformatf("scan: outputs %b still changing after %0d shifts of zeros",
                                             scan_out, LIMIT));

    // the pattern, then zeros again
    for (shifted = 0; shifted < LIMIT; shifted++) begin
      logic done;
      for (int i = 0; i < 8; i++) scan_in[i] = (shifted < 64) ? pattern[i][shifted] : 1'b0;
      @(posedge clk);
      #1ps;
      done = 1'b1;
      for (int i = 0; i < 8; i++) begin
        if (first_out[i] < 0 && scan_out[i] !== polarity[i]) first_out[i] = shifted;
        if (first_out[i] >= 0 && shifted - first_out[i] < 64) begin
          if (scan_out[i] !== (pattern[i][shifted - first_out[i]] ^ polarity[i]))
            mismatch($sformatf("scan: chain %0d bit %0d of the pattern is %b", i, shifted - first_out[i],
                               scan_out[i]));
        end
        if (first_out[i] < 0 || shifted - first_out[i] < 64) done = 1'b0;
      end
      if (done) break;
    end
    shortest = LIMIT;
    longest = 0;
    for (int i = 0; i < 8; i++) begin
      if (first_out[i] < 0) mismatch($sformatf("scan: chain %0d never passed the pattern on", i));
      if (first_out[i] < shortest) shortest = first_out[i];
      if (first_out[i] > longest) longest = first_out[i];
    end
    $display("scan: chains pass the pattern after %0d to %0d shifts, polarity %b", shortest + 1, longest + 1,
             polarity);
    scan_en = 1'b0;
    scan_in = '0;
    scan_mode = 1'b0;
  endtask

  // Faults on every beat
  // A first beat on the backend is a fault, so every such beat adds one to
  // LOST. Enough of them take the counter past bit 11. They make no
  // completion or record, so they run while the last case's statistics are
  // read, and the lane counters go on from that case's values.
  task automatic queue_lost_beats();
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 2100 + 37 * l; i++) begin
        beat_t beat;
        beat = '0;
        beat.first = 1'b1;
        beat.dir = DIR_BACKEND;
        beat.conn = 8'(i);
        beat.bytes = 5'(1 + i % 16);
        beat.data = {8{16'(i)}};
        lane_queue[l].push_back(beat);
        lane_queued_at[l].push_back($realtime);
      end
    end
  endtask

  task automatic check_lost_beats();
    wait_lanes_idle(20);
    forget_traffic();
    for (int l = 0; l < 4; l++) begin
      for (int w = LANE_MESSAGES; w <= LANE_DROPPED_COMPLETIONS; w++) expected_lane[l][w] = case_counters[l][w];
      count_lane(l, LANE_LOST, 2100 + 37 * l);
    end
    for (int l = 0; l < 4; l++) check_lane_counters(l);
    clear_counter_everywhere(LANE_LOST);
  endtask

  // Traffic that moves every lane counter a reset must clear, but the dropped
  // ones: an error and a skipped Execute, a refused push and a lost connection.
  function automatic void queue_counter_bump(int lane, logic [7:0] conn);
    byte_queue_t batch;
    byte_queue_t answer;
    byte_queue_t queries;
    byte_queue_t fault;
    statement_t statement;
    void'(open_connection(lane, conn));
    put_parse(batch, "", "SELECT bump");
    put_bind(batch, "");
    put_execute(batch);
    put_bind(batch, "");
    put_execute(batch);
    put_sync(batch);
    statement.lane = lane;
    statement.conn = conn;
    statement.fingerprint = fingerprint_of("SELECT bump");
    statement.start_tag = queue_stream(lane, conn, DIR_FRONTEND, batch);
    statement.end_tag = 0;
    statement.error = 1'b0;
    statement.kind = 1'b1;
    statement.retired = 1'b0;
    statements.push_back(statement);
    pending_statements[lane][conn].push_back(statements.size() - 1);
    count_lane(lane, LANE_MESSAGES, 6);
    count_lane(lane, LANE_PUSHES, 3);
    put_error_response(answer, "x");
    put_ready_for_query(answer, "E");
    retire_with_tag(lane, conn, queue_stream(lane, conn, DIR_BACKEND, answer, whole_beats, 1'b0, 2), 1'b1);
    count_lane(lane, LANE_MESSAGES, 2);
    count_lane(lane, LANE_SKIPPED);
    for (int i = 0; i < 9; i++) put_query(queries, "SELECT 0");
    void'(queue_stream(lane, conn, DIR_FRONTEND, queries, whole_beats, 1'b0, 4));
    count_lane(lane, LANE_MESSAGES, 9);
    count_lane(lane, LANE_PUSHES, 8);
    count_lane(lane, LANE_REFUSED);
    fault.push_back(8'h5A);
    void'(queue_stream(lane, conn + 8'd1, DIR_BACKEND, fault, whole_beats, 1'b1));
    count_lane(lane, LANE_LOST);
  endfunction

  // Run: banks
  task automatic run_banks();
    logic played;
    start_resets(8, 4);
    play_case("banks_one_counter", 4);

    // every slot aimed at bank 5, four lanes at a completion a beat, with
    // that bank read while its traffic runs
    play_case_traffic("banks_one_bank", played, 5);
    if (played) check_case_results("banks_one_bank", 4);
    core_reset(8);
    forget_traffic();
    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < 16; c++) void'(open_connection(l, 8'(16 * l + c)));
    end

    // one counter updated on consecutive cycles, and with one cycle between
    strict_rows = '1;
    same_counter_patterns();

    // a clear under traffic: bank 1 is cleared while bank 2 keeps counting
    clear_under_traffic();
    check_everything(1);

    // every table filled, every overflow bin, saturation and forwarding in every bank
    // The next two tests clear banks 6 and 5, so those are compared now and
    // the other six once, after them.
    core_reset(8);
    forget_traffic();
    full_tables();
    check_everything(0, 8'b0110_0000);

    // completions dropped at their slots while bank 6 clears, then held in
    // full slot buffers while bank 5 clears
    blocked_bank_drops(6);
    held_slot_buffers(5);
    check_everything(0);
    strict_rows = '1;
    clear_counter_everywhere(LANE_DROPPED_COMPLETIONS);
    contended_slots();
  endtask

  // Forget what a bank counted, before a clear by CONTROL
  function automatic void forget_bank(int bank);
    foreach (expected_rows[bank][r]) begin
      for (int k = 0; k < 16; k++) expected_counts.delete({expected_rows[bank][r], 4'(k)});
    end
    expected_rows[bank].delete();
    expected_errors[bank] = 0;
    for (int k = 0; k < 16; k++) expected_overflow[bank][k] = 0;
  endfunction

  // Every lane ends one Query a beat for bank 5 while the bank clears, with
  // two fingerprints and the error flag mixed. The slot buffers fill to three
  // and four entries, none is dropped at one completion a beat, and every
  // completion comes after the clear. Which fingerprint reaches the bank
  // first is free, so its rows are compared by fingerprint.
  task automatic held_slot_buffers(int bank);
    string texts [2];
    texts[0] = table_texts[bank][3];
    texts[1] = table_texts[bank][4];
    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < 32; c++) void'(send_query(l, 8'(160 + c), texts[(c + l) % 2]));
    end
    wait_lanes_idle(20);
    resolve_statements();
    forget_bank(bank);
    start_write(bank_address(bank, BANK_CONTROL), 32'h1);
    wait_address_handshake();
    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < 32; c++) send_ready(l, 8'(160 + c), 0, c % 3 == l % 3);
    end
    finish_write(bank_address(bank, BANK_CONTROL));
    wait_lanes_idle(60);
    strict_rows[bank] = 1'b0;
  endtask

  // Tables of all eight banks
  // Lane l fills banks 2l and 2l+1 alone, one completion a beat, so the rows
  // fill in send order. Row r then counts r mod 5 more times, so rows that
  // share a regfile word or differ in one address bit hold different counts.
  string table_texts [8][$];

  task automatic full_tables();
    logic [29:0] origin;
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 64; i++) void'(open_connection(l, 8'(128 + i)));
    end
    bank_texts(table_texts, 34, "1 AS r", final_revision);
    strict_rows = '1;
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 64; i++) void'(send_query(l, 8'(128 + i), table_texts[2 * l + i % 2][i / 2]));
      for (int i = 0; i < 64; i++) send_ready(l, 8'(128 + i));
    end
    wait_lanes_idle(40);
    resolve_statements();
    for (int round = 1; round < 5; round++) begin
      for (int l = 0; l < 4; l++) begin
        for (int i = 0; i < 64; i++) begin
          if ((i / 2) % 5 < round) continue;
          void'(send_query(l, 8'(128 + i), table_texts[2 * l + i % 2][i / 2]));
        end
        for (int i = 0; i < 64; i++) begin
          if ((i / 2) % 5 < round) continue;
          send_ready(l, 8'(128 + i), 0, round == 1 && (i / 2) % 7 == 3);
        end
      end
    end
    wait_lanes_idle(40);
    resolve_statements();

    // overflow rows, one completion of every bin in every bank
    // Lane 3 pushes 16 rings of eight Queries, one for each bank, then moves
    // TIMESTAMP on so that ring k retires with a latency in bin k. Later
    // traffic on lane 3 spans less than one unit, so its bins stay exact.
    for (int k = 0; k < 16; k++) void'(open_connection(3, 8'(200 + k)));
    origin = 30'd1000;
    set_lane_register(3, LANE_TIMESTAMP, 32'(origin));
    for (int k = 0; k < 16; k++) begin
      for (int b = 0; b < 8; b++) void'(send_query(3, 8'(200 + k), table_texts[b][32 + k % 2]));
    end
    wait_lanes_idle(4);
    for (int k = 0; k < 16; k++) begin
      int first;
      first = int'(pending_statements[3][200 + k][0]);
      set_lane_register(3, LANE_TIMESTAMP, 32'(origin + ((k == 0) ? 30'd1 : (30'd1 << k))));
      for (int b = 0; b < 8; b++) send_ready(3, 8'(200 + k));
      wait_lanes_idle(4);
      for (int b = 0; b < 8; b++) begin
        statements[first + b].retired = 1'b1;
        note_completion(statements[first + b].fingerprint, 4'(k), 1'b0);
      end
    end

    // saturation of a counter, an overflow counter and ERRORS
    for (int b = 0; b < 8; b++) begin
      logic [31:0] row_print;
      row_print = fingerprint_of(table_texts[b][5]);
      write_reg(counter_address(b, 5, 0), 32'hFFFF_FFFE);
      expected_counts[{row_print, 4'd0}] = 32'hFFFF_FFFE;
      write_reg(bank_address(b, BANK_OVERFLOW + b), 32'hFFFF_FFFF);
      expected_overflow[b][b] = 32'hFFFF_FFFF;
      write_reg(bank_address(b, BANK_ERRORS), 32'hFFFF_FFFE);
      expected_errors[b] = 32'hFFFF_FFFE;
    end
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 2; i++) begin
        void'(send_query(b % 4, 8'(128 + 2 * b + i), table_texts[b][5]));
        send_ready(b % 4, 8'(128 + 2 * b + i), 0, i == 1);
      end
    end
    wait_lanes_idle(40);
    resolve_statements();
    saturate_overflow_bins();

    // X, Y, X on every bank with counters far from zero
    forwarding_all_banks();
  endtask

  // One overflow completion for bank b in bin b, which was set to its limit
  task automatic saturate_overflow_bins();
    for (int k = 0; k < 8; k++) void'(open_connection(3, 8'(216 + k)));
    set_lane_register(3, LANE_TIMESTAMP, 32'd4000);
    for (int b = 0; b < 8; b++) void'(send_query(3, 8'(216 + b), table_texts[b][33], 0));
    wait_lanes_idle(4);
    for (int b = 0; b < 8; b++) begin
      int index;
      index = int'(pending_statements[3][216 + b][0]);
      set_lane_register(3, LANE_TIMESTAMP, 32'(4000 + ((b == 0) ? 1 : (1 << b))));
      send_ready(3, 8'(216 + b), 0, 1'b1);
      wait_lanes_idle(4);
      statements[index].retired = 1'b1;
      note_completion(statements[index].fingerprint, 4'(b), 1'b1);
    end
  endtask

  // Completions of one counter on consecutive cycles and two cycles apart, in
  // every bank, with the counters preset to values with many bits set. Lane 2
  // counts cycles here.
  task automatic forwarding_all_banks();
    logic [31:0] presets [3] = '{32'h7FFF_FFF0, 32'h2AAA_AAA0, 32'h5555_5550};
    longint unsigned base;
    for (int c = 0; c < 3; c++) void'(open_connection(2, 8'(240 + c)));
    set_lane_register(2, LANE_TS_SHIFT, 32'd0);
    for (int b = 0; b < 8; b++) begin
      string x_text;
      string y_text;
      logic [31:0] x_print;
      logic [31:0] y_print;
      x_text = table_texts[b][0];
      y_text = table_texts[b][1];
      x_print = fingerprint_of(x_text);
      y_print = fingerprint_of(y_text);
      write_reg(counter_address(b, 0, 4), presets[b % 3] ^ 32'(b << 8));
      expected_counts[{x_print, 4'd4}] = presets[b % 3] ^ 32'(b << 8);
      write_reg(counter_address(b, 0, 5), presets[(b + 1) % 3]);
      expected_counts[{x_print, 4'd5}] = presets[(b + 1) % 3];
      write_reg(counter_address(b, 1, 4), presets[(b + 2) % 3]);
      expected_counts[{y_print, 4'd4}] = presets[(b + 2) % 3];
      for (int variant = 0; variant < 3; variant++) begin
        align_clk();
        base = cycle + 42;
        case (variant)
          0: begin
            void'(queue_due_statement(2, 8'd241, x_text, base - 39));
            void'(queue_due_statement(2, 8'd240, x_text, base - 20));
          end
          1: begin
            void'(queue_due_statement(2, 8'd240, x_text, base - 20));
            void'(queue_due_statement(2, 8'd241, y_text, base - 19));
          end
          default: begin
            void'(queue_due_statement(2, 8'd240, x_text, base - 20));
            void'(queue_due_statement(2, 8'd241, y_text, base - 19));
          end
        endcase
        void'(queue_due_statement(2, 8'd242, x_text, base - 18));
        void'(queue_due_ready(2, 8'd240, base));
        if (variant == 2) begin
          void'(queue_due_ready(2, 8'd242, base + 2));
          void'(queue_due_ready(2, 8'd241, base + 4));
        end else begin
          void'(queue_due_ready(2, 8'd241, base + 1));
          void'(queue_due_ready(2, 8'd242, base + 2));
        end
        wait_lanes_idle(UPDATE_LATENCY_LIMIT);
      end
    end
    resolve_statements();
    set_lane_register(2, LANE_TS_SHIFT, 32'd11);
  endtask

  // Bank 6 is cleared by CONTROL while every lane sends it two completions a
  // beat, so slot buffers fill and drop. What the lanes count as dropped and
  // what the bank counts must add up to every completion.
  task automatic blocked_bank_drops(int bank);
    logic [31:0] fingerprint;
    int unsigned dropped;
    int unsigned sent;
    string text;
    text = table_texts[bank][2];
    fingerprint = fingerprint_of(text);
    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < 16; c++) begin
        byte_queue_t queries;
        put_query(queries, text);
        put_query(queries, text);
        if (c == 8) put_query(queries, text);
        void'(queue_stream(l, 8'(128 + c), DIR_FRONTEND, queries));
        count_lane(l, LANE_MESSAGES, (c == 8) ? 3 : 2);
        count_lane(l, LANE_PUSHES, (c == 8) ? 3 : 2);
      end
    end
    wait_lanes_idle(20);

    // Forget bank 6, then send its completions right behind the clear. A lone
    // completion halfway moves the pairs on by one slot, so every slot drops.
    resolve_statements();
    forget_bank(bank);
    start_write(bank_address(bank, BANK_CONTROL), 32'h1);
    wait_address_handshake();
    sent = 0;
    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < 16; c++) begin
        byte_queue_t readies;
        if (c == 8) begin
          byte_queue_t lone;
          put_ready_for_query(lone, "I");
          void'(queue_stream(l, 8'(128 + c), DIR_BACKEND, lone));
          count_lane(l, LANE_MESSAGES);
          count_lane(l, LANE_COMPLETIONS);
          sent++;
        end
        put_ready_for_query(readies, "I");
        put_ready_for_query(readies, "I");
        void'(queue_stream(l, 8'(128 + c), DIR_BACKEND, readies));
        count_lane(l, LANE_MESSAGES, 2);
        count_lane(l, LANE_COMPLETIONS, 2);
        sent += 2;
      end
    end
    finish_write(bank_address(bank, BANK_CONTROL));
    wait_lanes_idle(60);

    dropped = 0;
    for (int l = 0; l < 4; l++) begin
      logic [31:0] seen;
      read_reg(lane_address(l, LANE_DROPPED_COMPLETIONS), seen);
      count_lane(l, LANE_DROPPED_COMPLETIONS, int'(seen));
      dropped += seen;
    end
    $display("blocked bank %0d: %0d of %0d completions dropped", bank, dropped, sent);
    if (dropped == 0) mismatch($sformatf("no completion was dropped while bank %0d was blocked", bank));
    if (dropped > sent) mismatch($sformatf("%0d completions dropped, only %0d sent", dropped, sent));
    else if (dropped < sent) begin
      expected_rows[bank].push_back(fingerprint);
      expected_counts[{fingerprint, 4'd0}] = sent - dropped;
    end
  endtask

  // Slots under contention
  // Every lane ends four Executes a beat, on eight connections in turn, so each
  // of its slots takes a completion every cycle, and the sixteen slots offer
  // banks 0 to 3 four times what they take. Slot buffers fill, drop, and take
  // new words in the cycles in which the top takes their oldest. Every Execute
  // names a statement of its own, so each completion has its own fingerprint
  // and must be counted exactly once, or be one that its lane counts as dropped.
  task automatic contended_slots();
    string names [8][$];
    bit sent_fingerprints [logic [31:0]];
    int unsigned counted;
    int unsigned dropped;
    core_reset(8);
    forget_traffic();
    strict_rows = '0;
    bank_texts(names, 32, "S_", 1'b0);
    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < 8; c++) begin
        byte_queue_t batch;
        void'(open_connection(l, 8'(64 + c)));
        for (int k = 0; k < 4; k++) begin
          int index;
          index = (8 * l + c) * 4 + k;
          put_bind(batch, names[index % 4][index / 4]);
          put_execute(batch);
          sent_fingerprints[fingerprint_of(names[index % 4][index / 4], 1'b1)] = 1'b1;
        end
        put_sync(batch);
        void'(queue_stream(l, 8'(64 + c), DIR_FRONTEND, batch));
        count_lane(l, LANE_MESSAGES, 9);
        count_lane(l, LANE_PUSHES, 5);
      end
    end
    wait_lanes_idle(20);

    // The first four bytes of each first EmptyQueryResponse go ahead, so the
    // beats that follow end four messages each, back to back.
    for (int part = 0; part < 3; part++) begin
      for (int l = 0; l < 4; l++) begin
        for (int c = 0; c < 8; c++) begin
          byte_queue_t answer;
          byte_queue_t piece;
          for (int k = 0; k < 4; k++) put_empty(answer, "I");
          put_ready_for_query(answer, "I");
          if (part == 0) piece = answer[0:3];
          else if (part == 1) piece = answer[4:19];
          else piece = answer[20:$];
          void'(queue_stream(l, 8'(64 + c), DIR_BACKEND, piece));
        end
        if (part == 2) begin
          count_lane(l, LANE_MESSAGES, 40);
          count_lane(l, LANE_COMPLETIONS, 32);
        end
      end
    end
    wait_lanes_idle(60);

    dropped = 0;
    for (int l = 0; l < 4; l++) begin
      logic [31:0] seen;
      read_reg(lane_address(l, LANE_DROPPED_COMPLETIONS), seen);
      count_lane(l, LANE_DROPPED_COMPLETIONS, int'(seen));
      dropped += seen;
    end
    counted = 0;
    for (int b = 0; b < 8; b++) begin
      logic [31:0] valid;
      read_reg(bank_address(b, BANK_VALID), valid);
      for (int r = 0; r < 32; r++) begin
        logic [31:0] fingerprint;
        logic [31:0] seen;
        if (!valid[r]) continue;
        read_reg(bank_address(b, BANK_FINGERPRINT + r), fingerprint);
        read_reg(counter_address(b, r, 0), seen);
        if (!sent_fingerprints.exists(fingerprint))
          mismatch($sformatf("contention: bank %0d row %0d holds %h, which no Execute had", b, r, fingerprint));
        else if (seen != 1)
          mismatch($sformatf("contention: completion %h counted %0d times", fingerprint, seen));
        counted += seen;
      end
    end
    $display("contention: %0d completions counted, %0d dropped", counted, dropped);
    if (dropped == 0) mismatch("contention: no completion was dropped, so no slot buffer filled");
    if (counted + dropped != 128)
      mismatch($sformatf("contention: %0d counted and %0d dropped of 128", counted, dropped));
    for (int l = 0; l < 4; l++) check_lane_counters(l);
  endtask

  // Reads of one counter while its bank is busy never go down, and take their
  // cycle from the update stream without losing a completion.
  task automatic readout_during_traffic(int bank);
    logic [31:0] valid;
    logic [31:0] fingerprint;
    logic [31:0] seen;
    logic [31:0] previous;
    int reads;
    valid = 0;
    while (!valid[0] && !lanes_idle()) read_reg(bank_address(bank, BANK_VALID), valid);
    if (!valid[0]) begin
      mismatch($sformatf("bank %0d had no row while its traffic ran", bank));
      return;
    end
    read_reg(bank_address(bank, BANK_FINGERPRINT), fingerprint);
    previous = 0;
    reads = 0;
    while (!lanes_idle()) begin
      read_reg(counter_address(bank, 0, 0), seen);
      if (seen < previous) mismatch($sformatf("counter of %h went down from %0d to %0d", fingerprint, previous, seen));
      previous = seen;
      reads++;
    end
    $display("readout during traffic: %0d reads of %h, last %0d", reads, fingerprint, previous);
  endtask

  // Completions for one bank from one lane on consecutive beats: X, Y, X with
  // Y in the same word, X, Y, X with Y in another row, and X, readout, X with
  // the read swept across the updates. Time stamps count cycles here, so the
  // bins follow from the beat times.
  task automatic same_counter_patterns();
    string x_text;
    string y_text;
    logic [31:0] x_print;
    int x_row;
    int between;
    longint unsigned base;
    set_lane_register(2, LANE_TS_SHIFT, 32'd0);
    x_text = bank_text(3, 0, "7 AS p", final_revision);
    y_text = bank_text(3, 1, "7 AS p", final_revision);
    x_print = fingerprint_of(x_text);

    // X, Y, X with Y in bin 5 beside X in bin 4, then with Y in another row
    for (int variant = 0; variant < 2; variant++) begin
      align_clk();
      base = cycle + 42;
      if (variant == 0) begin
        void'(queue_due_statement(2, 8'(33), x_text, base - 39));
        void'(queue_due_statement(2, 8'(32), x_text, base - 20));
      end else begin
        void'(queue_due_statement(2, 8'(32), x_text, base - 20));
        void'(queue_due_statement(2, 8'(33), y_text, base - 19));
      end
      void'(queue_due_statement(2, 8'(34), x_text, base - 18));
      for (int i = 0; i < 3; i++) void'(queue_due_ready(2, 8'(32 + i), base + i));
      wait_lanes_idle(UPDATE_LATENCY_LIMIT);
      resolve_statements();
      check_bank(3, 2);
    end

    // X, readout, X
    find_row(3, x_print, x_row);
    between = 0;
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] previous;
      logic [31:0] seen;
      read_reg(counter_address(3, x_row, 4), previous);
      align_clk();
      base = cycle + 24;
      if (((base + offset + 4 + axi_phase) % 2) != 1) base++;
      void'(queue_due_statement(2, 8'(32), x_text, base - 20));
      void'(queue_due_statement(2, 8'(33), x_text, base - 18));
      void'(queue_due_ready(2, 8'(32), base));
      void'(queue_due_ready(2, 8'(33), base + 2));
      while (cycle < base + offset + 2) @(posedge clk);
      read_reg(counter_address(3, x_row, 4), seen);
      if (seen < previous || seen > previous + 2)
        mismatch($sformatf("X, readout, X: read %0d between %0d and %0d", seen, previous, previous + 2));
      if (seen == previous + 1) between++;
      wait_lanes_idle(UPDATE_LATENCY_LIMIT);
      resolve_statements();
      check_reg("X, readout, X: counter afterwards", counter_address(3, x_row, 4), previous + 2);
    end
    if (between == 0) mismatch("X, readout, X: no read fell between the two updates");
    set_lane_register(2, LANE_TS_SHIFT, 32'd11);
  endtask

  // A Query pushed by a beat accepted at edge due
  function automatic int queue_due_statement(int lane, logic [7:0] conn, string text, longint unsigned due);
    byte_queue_t stream;
    statement_t statement;
    put_query(stream, text);
    statement.lane = lane;
    statement.conn = conn;
    statement.fingerprint = fingerprint_of(text);
    statement.start_tag = queue_due(lane, conn, DIR_FRONTEND, stream, due);
    statement.end_tag = 0;
    statement.error = 1'b0;
    statement.kind = 1'b0;
    statement.retired = 1'b0;
    statements.push_back(statement);
    pending_statements[lane][conn].push_back(statements.size() - 1);
    count_lane(lane, LANE_MESSAGES);
    count_lane(lane, LANE_PUSHES);
    return statements.size() - 1;
  endfunction

  function automatic int queue_due_ready(int lane, logic [7:0] conn, longint unsigned due);
    byte_queue_t stream;
    int tag;
    put_ready_for_query(stream, "I");
    tag = queue_due(lane, conn, DIR_BACKEND, stream, due);
    retire_with_tag(lane, conn, tag, 1'b0);
    count_lane(lane, LANE_MESSAGES);
    return tag;
  endfunction

  // Bank 1 is cleared by CONTROL while completions for it and for bank 2 are
  // flowing. Bank 2 must count exactly. Bank 1 must count every completion of
  // a beat accepted after the clearing write and none from well before it.
  task automatic clear_under_traffic();
    string one_text;
    string two_text;
    logic [31:0] one_print;
    int tags [$];
    int unsigned later;
    int unsigned recent;
    longint unsigned clear_cycle;
    int row;
    logic [31:0] seen;
    one_text = bank_text(1, 0, "SELECT 'clear' AS c", final_revision);
    two_text = bank_text(2, 0, "SELECT 'clear' AS c", final_revision);
    one_print = fingerprint_of(one_text);
    for (int round = 0; round < 6; round++) begin
      for (int l = 0; l < 4; l++) begin
        for (int c = 0; c < 4; c++) begin
          void'(send_query(l, 8'(16 * l + 8 + c), c % 2 == 0 ? one_text : two_text));
          send_ready(l, 8'(16 * l + 8 + c));
        end
      end
    end
    wait_cycles(50);
    write_reg(bank_address(1, BANK_CONTROL), 32'h1);
    clear_cycle = last_write_accept;
    wait_lanes_idle(60);
    resolve_statements();

    // bank 1 afterwards, against the beats' acceptance cycles
    later = 0;
    recent = 0;
    foreach (statements[i]) begin
      if (statements[i].fingerprint != one_print || !tag_cycle.exists(statements[i].end_tag)) continue;
      if (tag_cycle[statements[i].end_tag] > clear_cycle) later++;
      if (tag_cycle[statements[i].end_tag] + 20 >= clear_cycle) recent++;
    end
    find_row(1, one_print, row);
    if (row != 0) mismatch($sformatf("after the clear, bank 1 holds its statement in row %0d", row));
    else begin
      read_reg(counter_address(1, 0, 0), seen);
      if (seen < later || seen > recent)
        mismatch($sformatf("bank 1 counts %0d after the clear, expected %0d to %0d", seen, later, recent));
      expected_rows[1] = '{one_print};
      expected_counts[{one_print, 4'd0}] = seen;
    end
  endtask

  // Records kept in part: per lane they must be a subsequence of the expected
  // ones in message order (a prefix when the FIFO only filled), and the lane's
  // DROPPED_RECORDS must count the rest.
  task automatic check_records_lossy(logic prefix);
    logic [127:0] by_lane [4][$];
    foreach (records_seen[i]) by_lane[records_seen[i][107:106]].push_back(records_seen[i]);
    for (int l = 0; l < 4; l++) begin
      int position;
      position = 0;
      foreach (by_lane[l][i]) begin
        while (position < expected_records[l].size() && expected_records[l][position] !== by_lane[l][i]) begin
          if (prefix) mismatch($sformatf("lane %0d record %0d is %h, expected %h", l, i, by_lane[l][i],
                                         expected_records[l][position]));
          position++;
        end
        if (position == expected_records[l].size()) begin
          mismatch($sformatf("lane %0d record %h is not among the expected ones in order", l, by_lane[l][i]));
          break;
        end
        position++;
      end
      count_lane(l, LANE_DROPPED_RECORDS, expected_records[l].size() - by_lane[l].size());
      expected_records[l] = by_lane[l];
    end
  endtask

  // While every lane has records waiting, the merge takes them round-robin:
  // between two records of one lane comes one of every lane still waiting.
  function automatic void check_round_robin(logic [127:0] taken [$]);
    for (int i = 1; i < taken.size(); i++) begin
      int next;
      next = -1;
      for (int j = i + 1; j < taken.size(); j++) begin
        if (taken[j][107:106] == taken[i][107:106]) begin
          next = j;
          break;
        end
      end
      if (next < 0) continue;
      for (int other = 0; other < 4; other++) begin
        logic later;
        logic between;
        if (other == int'(taken[i][107:106])) continue;
        later = 1'b0;
        between = 1'b0;
        for (int j = next + 1; j < taken.size(); j++) if (taken[j][107:106] == other) later = 1'b1;
        for (int j = i + 1; j < next; j++) if (taken[j][107:106] == other) between = 1'b1;
        if (later && !between)
          mismatch($sformatf("record merge took lane %0d twice (records %0d and %0d) while lane %0d waited",
                             taken[i][107:106], i, next, other));
      end
    end
  endfunction

  // Records and RECORDS_SENT alone, once the lanes and the record stream are quiet
  task automatic check_records_now();
    wait_lanes_idle(40);
    resolve_statements();
    check_records();
  endtask

  // Run: records
  // Nothing is cleared between the phases, so the lanes and banks are
  // compared once, at the end, and the records of each phase as it ends.
  task automatic run_records();
    longint unsigned valid_before [4];
    longint unsigned accepted_before [4];
    logic [127:0] taken [$];
    start_resets(8, 4);
    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < 8; c++) void'(open_connection(l, 8'(8 * l + c)));
      set_lane_register(l, LANE_TS_SHIFT, 32'd0);
      set_lane_register(l, LANE_SLOW_THRESHOLD, 32'(9 + l));
    end

    // rec_ready high, at most one slow completion in four cycles a lane
    for (int i = 0; i < 24; i++) begin
      for (int l = 0; l < 4; l++) begin
        void'(send_query(l, 8'(8 * l + i % 8), $sformatf("SELECT %0d AS slow%0d", i % 6, i % 6)));
        if (i >= 2) send_ready(l, 8'(8 * l + (i - 2) % 8), 1 + (i + l) % 4, (i + l) % 7 == 0);
      end
    end
    for (int l = 0; l < 4; l++) begin
      send_ready(l, 8'(8 * l + 22 % 8), 3);
      send_ready(l, 8'(8 * l + 23 % 8), 5);
    end
    check_records_now();

    // rec_ready held low: FIFOs fill and drop, ingress never stalls
    record_stall_percent = 100;
    for (int l = 0; l < 4; l++) begin
      valid_before[l] = lane_valid_cycles[l];
      accepted_before[l] = lane_accepted[l];
    end
    for (int i = 0; i < 10; i++) begin
      for (int l = 0; l < 4; l++) begin
        void'(send_query(l, 8'(8 * l + i % 8), $sformatf("SELECT '%0d' AS held%0d", i, i)));
        send_ready(l, 8'(8 * l + i % 8), 14);
      end
    end
    wait_lanes_idle(40);
    for (int l = 0; l < 4; l++) begin
      if (lane_valid_cycles[l] - valid_before[l] != lane_accepted[l] - accepted_before[l])
        mismatch($sformatf("lane %0d stalled while the record stream was held", l));
    end
    resolve_statements();
    records_seen.delete();
    record_stall_percent = 0;
    wait_cycles(40);
    taken = records_seen;
    check_round_robin(taken);
    check_records_lossy(1'b1);
    records_seen = taken;
    check_records_now();

    // random stalls under heavier traffic
    record_stall_percent = 60;
    for (int i = 0; i < 20; i++) begin
      for (int l = 0; l < 4; l++) begin
        void'(send_query(l, 8'(8 * l + i % 8), $sformatf("SELECT %0d.5 AS busy%0d", i % 3, i % 3)));
        send_ready(l, 8'(8 * l + i % 8), 14);
      end
    end
    wait_lanes_idle(40);
    record_stall_percent = 0;
    wait_cycles(40);
    resolve_statements();
    taken = records_seen;
    check_records_lossy(1'b0);
    records_seen = taken;
    check_everything(1);
    clear_counter_everywhere(LANE_DROPPED_RECORDS);
  endtask

  // A statement whose time stamps the test sets through TIMESTAMP; the
  // expected completion and record are noted here, not from cycles.
  task automatic timed_statement(int lane, logic [7:0] conn, string text, logic [29:0] start,
                                 logic [29:0] finish, logic [29:0] latency);
    int index;
    logic [31:0] fingerprint;
    fingerprint = fingerprint_of(text);
    set_lane_register(lane, LANE_TIMESTAMP, 32'(start));
    index = send_query(lane, conn, text);
    wait_lanes_idle(4);
    set_lane_register(lane, LANE_TIMESTAMP, 32'(finish));
    send_ready(lane, conn);
    wait_lanes_idle(4);
    statements[index].retired = 1'b1;
    note_completion(fingerprint, latency_bin(latency), 1'b0);
    if (lane_threshold[lane] != 0 && latency >= 30'(lane_threshold[lane]))
      expected_records[lane].push_back(make_record(fingerprint, latency, start, conn, 1'b0, 1'b0, 2'(lane)));
  endtask

  // Beats of one stream accepted at first_due, first_due + spacing and so on
  function automatic int queue_due_beats(int lane, logic [7:0] conn, logic dir, byte_queue_t stream,
                                         longint unsigned first_due, int spacing);
    beat_t beats[$];
    int tag;
    cut_beats(beats, stream, conn, dir, 1'b0, whole_beats);
    tag = new_tag();
    foreach (beats[i]) begin
      beats[i].due = 32'(first_due + longint'(i) * spacing);
      beats[i].strict = 1'b1;
      if (i == beats.size() - 1) beats[i].tag = 16'(tag);
      lane_queue[lane].push_back(beats[i]);
      lane_queued_at[lane].push_back($realtime);
    end
    return tag;
  endfunction

  // A TIMESTAMP write accepted by the slave at edge accept; returns that edge.
  // An edge of 0 starts it at once.
  task automatic timestamp_write_at(int lane, logic [29:0] value, longint unsigned accept,
                                    inout int lead, output longint unsigned accepted);
    if (accept != 0) while (cycle + longint'(lead) < accept) @(posedge clk);
    align_axi();
    last_write_accept = 0;
    begin
      longint unsigned started;
      started = cycle;
      start_write(lane_address(lane, LANE_TIMESTAMP), 32'(value));
      wait (last_write_accept != 0);
      accepted = last_write_accept;
      if (lead == 0) lead = int'(accepted - started);
    end
    if (accept != 0 && accepted != accept)
      mismatch($sformatf("testbench: TIMESTAMP write meant for cycle %0d accepted at %0d", accept, accepted));
  endtask

  // Sweep of old entries on lane 2
  // A statement stays pending while TIMESTAMP moves on by a quarter range four
  // times. A register write reaches the beats accepted from 8 cycles after the
  // link takes it, 2 cycles after the slave does, so the new time holds from
  // acceptance slot accept + 10. From there the lane gets exactly 512 idle
  // cycles before the next write or the ReadyForQuery, which is the bound on a
  // whole sweep from any position. Every other window is half busy with the
  // body of a CopyData message on another connection, so it spans 1024 cycles.
  localparam int SWEEP_IDLE_CYCLES = 512;
  localparam int LINK_TO_BEATS = 10;

  task automatic sweep_windows();
    logic [29:0] start;
    logic [31:0] fingerprint;
    longint unsigned effect;
    longint unsigned accepted;
    int index;
    int lead;
    int idle_cycles;
    if (!$value$plusargs("sweep_idle=%d", idle_cycles)) idle_cycles = SWEEP_IDLE_CYCLES;
    set_lane_register(2, LANE_SLOW_THRESHOLD, 32'd1);
    void'(open_connection(2, 8'd67));
    start = 30'd5000;
    set_lane_register(2, LANE_TIMESTAMP, 32'(start));
    fingerprint = fingerprint_of("SELECT sweep");
    index = send_query(2, 8'(66), "SELECT sweep");
    wait_lanes_idle(4);

    lead = 0;
    timestamp_write_at(2, start + (30'd1 << 28), 0, lead, accepted);
    for (int quarter = 1; quarter <= 4; quarter++) begin
      longint unsigned window_end;
      effect = accepted + LINK_TO_BEATS;
      if (quarter % 2 == 0) begin
        byte_queue_t copy;
        byte_queue_t body;
        for (int i = 0; i < 16 * idle_cycles - 5; i++) body.push_back(8'(i));
        put_message(copy, "d", body);
        void'(queue_due_beats(2, 8'd67, DIR_FRONTEND, copy, effect + 1, 2));
        count_lane(2, LANE_MESSAGES);
        window_end = effect + 2 * idle_cycles;
      end else begin
        window_end = effect + idle_cycles;
      end
      finish_write(lane_address(2, LANE_TIMESTAMP));
      if (quarter < 4)
        timestamp_write_at(2, start + (30'd1 << 28) * (quarter + 1), window_end - LINK_TO_BEATS, lead, accepted);
      else
        void'(queue_due_ready(2, 8'(66), window_end));
    end
    wait_lanes_idle(4);
    statements[index].retired = 1'b1;
    note_completion(fingerprint, 4'd15, 1'b0);
    expected_records[2].push_back(make_record(fingerprint, 30'd1 << 29, start + (30'd1 << 29), 8'(66),
                                              1'b0, 1'b0, 2'd2));
  endtask

  // Sweep boundary on every lane
  // TIMESTAMP moves on to HALF past T. Eight entries, one in each ring slot,
  // start one unit before T, so they are one unit past half the range and
  // must be moved to start exactly at T. Fifteen more connections hold eight
  // entries each that start 4^g units after T, so they are short of half the
  // range and must keep their start. In a second round seven connections
  // start 4^g units before T for g from 8 to 14 and must be moved. T has
  // every even bit 0 in the first round and bits 16 to 28 alternating from 1
  // in the second, so most starts differ from T in one bit pair only.
  localparam logic [29:0] HALF = 30'h2000_0000;

  function automatic logic [29:0] boundary_start(logic [29:0] origin, int c);
    if (c == 0) return origin - 30'd1;
    if (c < 16) return origin + (30'd1 << (2 * (c - 1)));
    return origin - (30'd1 << (2 * (c - 8)));
  endfunction

  // Connections in order, so that time only moves on while the entries are
  // pushed and none of them is half a range old before the last write
  task automatic sweep_boundary(logic [29:0] origin, int conns [$]);
    int indexes [$];
    longint unsigned effect;
    for (int l = 0; l < 4; l++) begin
      set_lane_register(l, LANE_TS_SHIFT, 32'd11);
      set_lane_register(l, LANE_SLOW_THRESHOLD, 32'd1);
      foreach (conns[n]) void'(open_connection(l, 8'(68 + conns[n])));
    end
    foreach (conns[n]) begin
      for (int l = 0; l < 4; l++) write_reg(lane_address(l, LANE_TIMESTAMP), 32'(boundary_start(origin, conns[n])));
      wait_cycles(16);
      for (int l = 0; l < 4; l++) begin
        for (int i = 0; i < 8; i++)
          indexes.push_back(send_query(l, 8'(68 + conns[n]),
                                       $sformatf("SELECT %0d AS c%0d", conns[n], conns[n])));
      end
      wait_lanes_idle(4);
    end
    for (int l = 0; l < 4; l++) begin
      write_reg(lane_address(l, LANE_TIMESTAMP), 32'(origin + HALF));
      effect = last_write_accept + LINK_TO_BEATS;
      foreach (conns[n]) begin
        for (int i = 0; i < 8; i++)
          void'(queue_due_ready(l, 8'(68 + conns[n]), effect + SWEEP_IDLE_CYCLES + 32 * n + 4 * i));
      end
    end
    wait_lanes_idle(4);
    foreach (indexes[i]) statements[indexes[i]].retired = 1'b1;
    for (int l = 0; l < 4; l++) begin
      foreach (conns[n]) begin
        logic [31:0] fingerprint;
        logic [29:0] start;
        fingerprint = fingerprint_of($sformatf("SELECT %0d AS c%0d", conns[n], conns[n]));
        start = (conns[n] == 0 || conns[n] >= 16) ? origin : boundary_start(origin, conns[n]);
        for (int i = 0; i < 8; i++) begin
          note_completion(fingerprint, 4'd15, 1'b0);
          expected_records[l].push_back(make_record(fingerprint, origin + HALF - start, start, 8'(68 + conns[n]),
                                                    1'b0, 1'b0, 2'(l)));
        end
      end
    end
  endtask

  // Run: timestamps
  // Nothing is cleared in this run, so the tables and records are compared
  // once, at the end. Each phase resolves its own statements, under the
  // ts_shift that it set.
  task automatic run_timestamps();
    int latencies [$] = '{1, 2, 3, 4, 5, 7, 8, 15, 16, 31, 32, 63, 64, 127, 128, 255, 256};
    int long_latencies [$] = '{2047, 2048, 32767, 32768, 1048576, 536870911};
    logic [29:0] start;
    longint unsigned base;
    start_resets(8, 4);
    for (int l = 0; l < 3; l++) void'(open_connection(l, 8'(64 + l)));
    wait_lanes_idle(4);

    // lane 0 counts cycles: every bin edge up to bin 8
    set_lane_register(0, LANE_TS_SHIFT, 32'd0);
    set_lane_register(0, LANE_SLOW_THRESHOLD, 32'd1);
    foreach (latencies[i]) begin
      align_clk();
      base = cycle + 8;
      void'(queue_due_statement(0, 8'(64), $sformatf("%0d AS e%0d", i % 3, i % 3), base));
      void'(queue_due_ready(0, 8'(64), base + latencies[i]));
      wait_lanes_idle(2);
    end
    resolve_statements();

    // lane 1 at the reset ts_shift, with time moved by TIMESTAMP writes
    set_lane_register(1, LANE_SLOW_THRESHOLD, 32'd1024);
    foreach (long_latencies[i]) begin
      start = 30'(1000 + 77 * i);
      timed_statement(1, 8'(65), "SELECT long", start, start + 30'(long_latencies[i]), 30'(long_latencies[i]));
    end

    sweep_windows();
    sweep_boundary(30'h0000_AAAA, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15});
    sweep_boundary(30'h1555_AAAA, '{22, 21, 20, 19, 18, 17, 16});
    check_everything(1);
  endtask

  // Cases of the reference model
  // A case starts from a core reset; its cycle 0 is the edge at which the
  // lanes raise ing_ready. Statistics rows are compared by fingerprint,
  // because the order among slots is free. The final revision plays the
  // variant in the final folder, and a case written for it alone from the
  // folder of the cases.
  logic [31:0] case_settings [0:31];
  logic [191:0] case_beats [0:32767];
  logic [31:0] case_stats [0:8191];
  logic [31:0] case_lanes [0:127];
  logic [127:0] case_records [0:255];

  // Lane counters are final a lane pipeline after the last beat, and the
  // statistics only after the slot buffers drain, up to 64 completions into
  // one bank. The lanes are read first, so CASE_STATS_WAIT is reached long
  // before the banks are.
  localparam int CASE_LANES_WAIT = 24;
  localparam int CASE_STATS_WAIT = 100;
  longint unsigned case_last_beat;

  task automatic play_case(string name, int full_rows);
    logic played;
    play_case_traffic(name, played);
    if (played) check_case_results(name, full_rows);
  endtask

  task automatic play_case_traffic(string name, output logic played, input int read_bank = -1);
    string folder;
    longint unsigned origin;
    int handle;
    played = 1'b0;
    folder = {case_dir, "/", name};
    if (final_revision) begin
      handle = $fopen({case_dir, "/final/", name, "/settings.hex"}, "r");
      if (handle != 0) begin
        $fclose(handle);
        folder = {case_dir, "/final/", name};
      end
    end
    foreach (case_settings[i]) case_settings[i] = '0;
    $readmemh({folder, "/settings.hex"}, case_settings);
    if (case_settings[0] !== 32'd1) begin
      mismatch($sformatf("case %s: no settings of format 1 in %s", name, folder));
      return;
    end
    if (case_settings[18] != 32'(final_revision)) begin
      if (final_revision) mismatch($sformatf("case %s: no variant for the final revision in %s", name, folder));
      else $display("case %s: revision %0d, not played on revision %s", name, case_settings[18], revision);
      return;
    end
    played = 1'b1;
    if (case_settings[17] != SLOTS)
      $display("case %s: results computed for SLOTS = %0d, the design has %0d", name, case_settings[17], SLOTS);
    $display("case %s: %0d completions, beats %0d to %0d", name, case_settings[19], case_settings[14],
             case_settings[15]);

    // reset and settings
    core_reset(8);
    forget_traffic();
    origin = lane_origin[0];
    for (int l = 1; l < 4; l++) begin
      if (lane_origin[l] != origin) mismatch($sformatf("case %s: lane %0d left its clear at %0d, lane 0 at %0d",
                                                      name, l, lane_origin[l], origin));
    end
    for (int l = 0; l < 4; l++) begin
      write_reg(lane_address(l, LANE_TS_SHIFT), case_settings[1]);
      write_reg(lane_address(l, LANE_SLOW_THRESHOLD), case_settings[2 + l]);
    end
    if (cycle + 20 > origin + case_settings[14])
      mismatch($sformatf("case %s: settings not written before the first beat", name));

    // beats and expected records
    for (int l = 0; l < 4; l++) begin
      int count;
      count = int'(case_settings[6 + l]);
      if (count > 32768) begin
        mismatch($sformatf("case %s: %0d beats on lane %0d is more than the player holds", name, count, l));
        count = 0;
      end
      if (count != 0) $readmemh({folder, $sformatf("/lane%0d.hex", l)}, case_beats, 0, count - 1);
      for (int i = 0; i < count; i++) begin
        beat_t beat;
        beat = '0;
        beat.due = 32'(origin + case_beats[i][191:160]);
        beat.strict = case_settings[16][0];
        beat.first = case_beats[i][156];
        beat.dir = case_beats[i][152];
        beat.conn = case_beats[i][151:144];
        beat.bytes = case_beats[i][140:136];
        beat.data = case_beats[i][127:0];
        lane_queue[l].push_back(beat);
        lane_queued_at[l].push_back($realtime);
      end
      count = int'(case_settings[10 + l]);
      if (count > 256) count = 256;
      if (count != 0) $readmemh({folder, $sformatf("/records%0d.hex", l)}, case_records, 0, count - 1);
      for (int i = 0; i < count; i++) expected_records[l].push_back(case_records[i]);
    end
    $readmemh({folder, "/stats.hex"}, case_stats);
    $readmemh({folder, "/lanes.hex"}, case_lanes);
    if (read_bank >= 0) readout_during_traffic(read_bank);
    while (!lanes_idle() && cycle < origin + case_settings[15] + 200) @(posedge clk);
    if (!lanes_idle()) mismatch($sformatf("case %s: beats still waiting 200 cycles after the last one", name));
    case_last_beat = cycle;
    wait_cycles(CASE_LANES_WAIT);

    // lanes
    for (int l = 0; l < 4; l++) begin
      int words[$] = '{LANE_TS_SHIFT, LANE_SLOW_THRESHOLD, LANE_BEATS, LANE_MESSAGES, LANE_PUSHES,
                       LANE_COMPLETIONS, LANE_SKIPPED, LANE_REFUSED, LANE_LOST, LANE_DROPPED_RECORDS,
                       LANE_DROPPED_COMPLETIONS};
      foreach (words[i]) begin
        logic [31:0] seen;
        read_reg(lane_address(l, words[i]), seen);
        case_counters[l][words[i]] = seen;
        if (seen !== case_lanes[32 * l + words[i]])
          mismatch($sformatf("case %s: lane %0d word %h is %0d, expected %0d", name, l, words[i], seen,
                             case_lanes[32 * l + words[i]]));
      end
    end

  endtask

  task automatic check_case_results(string name, int full_rows);
    while (cycle < case_last_beat + CASE_STATS_WAIT) @(posedge clk);
    for (int b = 0; b < 8; b++) check_case_bank(name, b, full_rows);
    check_records();
  endtask

  task automatic check_case_bank(string name, int bank, int full_rows);
    logic [31:0] valid;
    logic [31:0] wanted_valid;
    logic [31:0] seen;
    int base;
    int matched [int];
    base = 1024 * bank;
    wanted_valid = case_stats[base + BANK_VALID];
    read_reg(bank_address(bank, BANK_VALID), valid);
    if (valid !== wanted_valid)
      mismatch($sformatf("case %s: bank %0d VALID is %h, expected %h", name, bank, valid, wanted_valid));
    for (int r = 0; r < 32; r++) begin
      logic [31:0] fingerprint;
      int file_row;
      if (!valid[r]) continue;
      read_reg(bank_address(bank, BANK_FINGERPRINT + r), fingerprint);
      file_row = -1;
      for (int i = 0; i < 32; i++) begin
        if (wanted_valid[i] && case_stats[base + BANK_FINGERPRINT + i] == fingerprint) file_row = i;
      end
      if (file_row < 0 || matched.exists(file_row)) begin
        mismatch($sformatf("case %s: bank %0d row %0d holds fingerprint %h, which the model has not there",
                           name, bank, r, fingerprint));
        continue;
      end
      matched[file_row] = r;
      for (int k = 0; k < 16; k++) begin
        logic [31:0] wanted;
        wanted = case_stats[base + 16 * file_row + k];
        if (r >= full_rows && wanted == 0) continue;
        read_reg(counter_address(bank, r, k), seen);
        if (seen !== wanted)
          mismatch($sformatf("case %s: bank %0d fingerprint %h bin %0d counts %0d, expected %0d",
                             name, bank, fingerprint, k, seen, wanted));
      end
    end
    for (int k = 0; k < 16; k++) begin
      if (full_rows < 32 && case_stats[base + BANK_OVERFLOW + k] == 0) continue;
      read_reg(bank_address(bank, BANK_OVERFLOW + k), seen);
      if (seen !== case_stats[base + BANK_OVERFLOW + k])
        mismatch($sformatf("case %s: bank %0d overflow bin %0d counts %0d, expected %0d", name, bank, k, seen,
                           case_stats[base + BANK_OVERFLOW + k]));
    end
    read_reg(bank_address(bank, BANK_ERRORS), seen);
    if (seen !== case_stats[base + BANK_ERRORS])
      mismatch($sformatf("case %s: bank %0d ERRORS is %0d, expected %0d", name, bank, seen,
                         case_stats[base + BANK_ERRORS]));
  endtask

  task automatic play_cases(string names[$], int full_rows = 1);
    foreach (names[i]) play_case(names[i], full_rows);
  endtask

  // Counter clears by address
  // Each lane writes the counters of its mask after a case, and every other
  // counter must keep the value the case left in it.
  logic [31:0] case_counters [4][32];

  task automatic clear_counters_by_address(logic [8:0] masks [4]);
    int lost_beats [4];
    for (int l = 0; l < 4; l++) begin
      for (int c = 8; c >= 0; c--) begin
        if (!masks[l][c]) continue;
        if (case_counters[l][LANE_BEATS + c] == 0)
          mismatch($sformatf("testbench: lane %0d counter %0d is 0 before its clear", l, c));
        write_reg(lane_address(l, LANE_BEATS + c), 32'(c));
      end
    end

    // Beats of a lost connection count only in BEATS, and must count after
    // the clear, before the next register access
    for (int l = 0; l < 4; l++) begin
      byte_queue_t junk;
      lost_beats[l] = masks[l][0] ? 3 : 0;
      for (int i = 0; i < 16 * lost_beats[l]; i++) junk.push_back(8'h51);
      if (lost_beats[l] != 0) void'(queue_stream(l, 8'd255, DIR_FRONTEND, junk));
    end
    wait_lanes_idle(12);
    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < 9; c++) begin
        logic [31:0] wanted;
        wanted = masks[l][c] ? 32'd0 : case_counters[l][LANE_BEATS + c];
        if (c == 0) begin
          wanted += 32'(lost_beats[l]);
          lane_accepted_base[l] = lane_accepted[l] - wanted;
        end else begin
          expected_lane[l][LANE_BEATS + c] = wanted;
        end
      end
    end

    // Every counter but the dropped ones counts on from there. The lanes are
    // read only after this traffic, so a cleared counter must count while the
    // clearing write is still the last request on its link.
    for (int l = 0; l < 4; l++) queue_counter_bump(l, 8'd250);
    wait_lanes_idle(20);
    for (int l = 0; l < 4; l++) check_lane_counters(l);
  endtask

  // One counter cleared on every lane, where the run has made it count
  task automatic clear_counter_everywhere(int word);
    for (int l = 0; l < 4; l++) begin
      if (!expected_lane[l].exists(word) || expected_lane[l][word] == 0)
        mismatch($sformatf("testbench: lane %0d counter word %h is 0 before its clear", l, word));
      write_reg(lane_address(l, word), 32'hFFFF_FFFF);
      expected_lane[l][word] = 0;
    end
    for (int l = 0; l < 4; l++) check_lane_counters(l);
  endtask

  // Run selection
  // Each run has a process of its own, which keeps the compiled code of one
  // process small.
  int run_number;

  initial begin : main
    string names [$];
    run_number = 0;
    errors = 0;
    first_mismatch = "";
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("revision=%s", revision)) revision = "base";
    final_revision = (revision == "final");
    if (revision != "base" && !final_revision) mismatch($sformatf("unknown revision %s", revision));
    $display("revision %s, cases from %s", revision, case_dir);
    void'($urandom(seed));
    clear_expectations();
    watchdog_cycles = 100000;
    names = '{"workload", "protocol", "framing", "ring_full", "timestamps", "records", "banks", "latency",
              "axi", "reset_core", "reset_axi", "reset_both"};
    foreach (names[i]) if (names[i] == test_name) run_number = i + 1;
    if (run_number == 0) begin
      mismatch($sformatf("unknown run %s", test_name));
      finish_run();
    end
  end

  initial begin : workload_run
    wait (run_number == 1);
    run_workload();
    finish_run();
  end

  initial begin : protocol_run
    wait (run_number == 2);
    start_resets(8, 4);
    play_cases('{"protocol_named_statements", "protocol_simple_multi", "protocol_literals_final",
                 "protocol_batches"});
    clear_counters_by_address('{9'b000110101, 9'b000011010, 9'b000110101, 9'b000010000});
    finish_run();
  end

  initial begin : framing_run
    logic played;
    wait (run_number == 3);
    start_resets(8, 4);
    play_case("framing_starts", 1);
    play_case_traffic("framing_packed_texts", played);
    queue_lost_beats();
    if (played) check_case_results("framing_packed_texts", 1);
    check_lost_beats();
    finish_run();
  end

  initial begin : ring_full_run
    wait (run_number == 4);
    start_resets(8, 4);
    play_case("ring_full", 1);
    clear_counters_by_address('{9'b000001010, 9'b000100101, 9'b000001010, 9'b000100101});
    finish_run();
  end

  initial begin : timestamps_run
    wait (run_number == 5);
    run_timestamps();
    finish_run();
  end

  initial begin : records_run
    wait (run_number == 6);
    run_records();
    finish_run();
  end

  initial begin : banks_run
    wait (run_number == 7);
    run_banks();
    finish_run();
  end

  initial begin : latency_run
    wait (run_number == 8);
    run_latency();
    finish_run();
  end

  initial begin : axi_run
    wait (run_number == 9);
    run_axi();
    finish_run();
  end

  initial begin : reset_core_run
    wait (run_number == 10);
    run_reset_core();
    finish_run();
  end

  initial begin : reset_axi_run
    wait (run_number == 11);
    run_reset_axi();
    finish_run();
  end

  initial begin : reset_both_run
    wait (run_number == 12);
    run_reset_both();
    finish_run();
  end

endmodule
