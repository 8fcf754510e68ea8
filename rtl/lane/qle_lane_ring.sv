// Pending rings of all connections: eight single-port SRAMs, SRAM k holding slot k of
// every connection. A backend beat reads its eight entries at the edge that ends T3 and a
// frontend beat writes its pushes from flops at the edge that ends R5. When both fall on
// one edge the read wins and the push is parked in a two-entry queue per SRAM, written at
// a later free edge and forwarded to reads of its connection meanwhile, as are the pushes
// of the beat one ahead, which is in R5 while the reading beat captures its data. Free
// edges also serve the sweep, which moves start times older than half the timestamp range
// up to half the range: one free edge reads a connection and a later one writes it back.
module qle_lane_ring
  import qle_pkg::*;
  import qle_lane_pkg::*;
  import qle_lane_track_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [TS_BITS-1:0]          ts_now,

  // T3: read request for the edge that ends T3
  input  logic                        read_valid,
  input  logic [CONN_BITS-1:0]        read_conn,
  input  logic                        front_in_t3,

  // R5: pushes for the edge that ends R5
  input  logic [RING_SLOTS-1:0]       write_valid,
  input  logic [CONN_BITS-1:0]        write_conn,
  input  entry_t [RING_SLOTS-1:0]     write_entry,

  // W4: the entries as they will be captured for R5; R5: as captured
  output entry_t [RING_SLOTS-1:0]     entry_next,
  output entry_t [RING_SLOTS-1:0]     entry,

  // one-cycle ingress hold that makes an idle edge for the sweep
  output logic                        sweep_hold
);

  localparam int HOLD_AFTER = 16384;
  localparam int SWEEP_SETS = 2;

  typedef struct packed {
    entry_kind_t kind;
    logic [31:0] fingerprint;
  } swept_t;

  // parked queue per SRAM, place 0 the older
  logic [RING_SLOTS-1:0][1:0]  parked_valid;
  logic [CONN_BITS-1:0]        parked_conn [RING_SLOTS][2];
  entry_t                      parked_entry [RING_SLOTS][2];
  logic [RING_SLOTS-1:0]       park;
  logic [RING_SLOTS-1:0]       drain;

  logic [RING_SLOTS-1:0]       sram_enable;
  logic [RING_SLOTS-1:0]       sram_write;
  logic [CONN_BITS-1:0]        sram_addr [RING_SLOTS];
  entry_t                      sram_data [RING_SLOTS];
  logic [63:0]                 sram_read [RING_SLOTS];

  logic                        read_pending;
  logic [CONN_BITS-1:0]        read_pending_conn;
  logic                        entry_clk;

  // Sweep: two sets of registers, each holding one connection from its read to its
  // write-back, so that every idle edge either reads a connection or writes one back.
  logic                        sweep_edge;
  logic                        parked_any;
  logic [CONN_BITS-1:0]        sweep_conn;
  logic [SWEEP_SETS-1:0]       set_busy;
  logic [SWEEP_SETS-1:0]       set_full;
  logic [SWEEP_SETS-1:0]       set_reading;
  // Packed, so that each set's registers on its own gated clock are never read as one memory
  logic [SWEEP_SETS-1:0][CONN_BITS-1:0]            set_conn;
  logic [SWEEP_SETS-1:0][RING_SLOTS-1:0]           set_store;
  logic [SWEEP_SETS-1:0][RING_SLOTS-1:0]           set_cancel;
  swept_t [SWEEP_SETS-1:0][RING_SLOTS-1:0]         set_entry;
  logic [SWEEP_SETS-1:0]       set_clk;
  logic                        sweep_write;
  logic                        sweep_read;
  logic                        write_set;
  logic                        read_set;
  logic [RING_SLOTS-1:0]       read_old;
  logic [TS_BITS-1:0]          sweep_stamp;
  logic [$clog2(HOLD_AFTER):0] starved;

  // port use at the coming edge
  assign sweep_edge = !read_valid && !front_in_t3;
  assign sweep_stamp = {~ts_now[TS_BITS-1], ts_now[TS_BITS-2:0]};

  assign write_set = !set_full[0];
  assign read_set = set_busy[0];
  // A read waits while pushes are parked, because every free edge would otherwise go
  // to the sweep and the parked queue would never drain.
  always_comb begin
    parked_any = 1'b0;
    for (int k = 0; k < RING_SLOTS; k++) begin
      parked_any = parked_any | parked_valid[k][0];
    end
  end

  assign sweep_write = sweep_edge && |set_full;
  assign sweep_read = sweep_edge && !(|set_full) && !(&set_busy) && !parked_any;

  always_comb begin
    for (int k = 0; k < RING_SLOTS; k++) begin
      sram_enable[k] = 1'b0;
      sram_write[k] = 1'b0;
      sram_addr[k] = read_conn;
      sram_data[k] = write_entry[k];
      park[k] = 1'b0;
      drain[k] = 1'b0;
      if (read_valid) begin
        sram_enable[k] = 1'b1;
        park[k] = write_valid[k];
      end else if (sweep_read) begin
        sram_enable[k] = 1'b1;
        sram_addr[k] = sweep_conn;
        park[k] = write_valid[k];
      end else if (sweep_write) begin
        sram_enable[k] = set_store[write_set][k] && !set_cancel[write_set][k];
        sram_write[k] = 1'b1;
        sram_addr[k] = set_conn[write_set];
        sram_data[k] = '{stamp: sweep_stamp, kind: set_entry[write_set][k].kind,
                         fingerprint: set_entry[write_set][k].fingerprint};
        park[k] = write_valid[k];
      end else if (write_valid[k]) begin
        sram_enable[k] = 1'b1;
        sram_write[k] = 1'b1;
        sram_addr[k] = write_conn;
      end else if (parked_valid[k][0]) begin
        sram_enable[k] = 1'b1;
        sram_write[k] = 1'b1;
        sram_addr[k] = parked_conn[k][0];
        sram_data[k] = parked_entry[k][0];
        drain[k] = 1'b1;
      end
    end
  end

  for (genvar k = 0; k < RING_SLOTS; k++) begin : g_slot
    logic                 older_load;
    logic                 newer_load;
    logic                 older_clk;
    logic                 newer_clk;
    logic [CONN_BITS-1:0] older_conn;
    logic [CONN_BITS-1:0] newer_conn;
    entry_t               older_entry;
    entry_t               newer_entry;

    qle_sram_1p_256x64 u_sram (
      .clk        (clk),
      .enable     (sram_enable[k]),
      .write_en   (sram_write[k]),
      .addr       (sram_addr[k]),
      .write_data (sram_data[k]),
      .read_data  (sram_read[k])
    );

    // parked pushes
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        parked_valid[k] <= '0;
      end else if (park[k]) begin
        parked_valid[k] <= {parked_valid[k][0], 1'b1};
      end else if (drain[k]) begin
        parked_valid[k] <= {1'b0, parked_valid[k][1]};
      end
    end

    assign older_load = park[k] && !parked_valid[k][0] || drain[k] && parked_valid[k][1];
    assign newer_load = park[k] && parked_valid[k][0];

    qle_clock_gate u_older_gate (
      .clk         (clk),
      .enable      (older_load),
      .test_enable (scan_en),
      .gated_clk   (older_clk)
    );

    qle_clock_gate u_newer_gate (
      .clk         (clk),
      .enable      (newer_load),
      .test_enable (scan_en),
      .gated_clk   (newer_clk)
    );

    always_ff @(posedge older_clk) begin
      older_conn <= park[k] ? write_conn : newer_conn;
      older_entry <= park[k] ? write_entry[k] : newer_entry;
    end

    always_ff @(posedge newer_clk) begin
      newer_conn <= write_conn;
      newer_entry <= write_entry[k];
    end

    assign parked_conn[k][0] = older_conn;
    assign parked_conn[k][1] = newer_conn;
    assign parked_entry[k][0] = older_entry;
    assign parked_entry[k][1] = newer_entry;
  end

  // read data into R5, with parked pushes forwarded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_pending_conn <= read_conn;
  end

  qle_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_comb begin
    for (int k = 0; k < RING_SLOTS; k++) begin
      if (write_valid[k] && write_conn == read_pending_conn) begin
        entry_next[k] = write_entry[k];
      end else if (parked_valid[k][1] && parked_conn[k][1] == read_pending_conn) begin
        entry_next[k] = parked_entry[k][1];
      end else if (parked_valid[k][0] && parked_conn[k][0] == read_pending_conn) begin
        entry_next[k] = parked_entry[k][0];
      end else begin
        entry_next[k] = sram_read[k];
      end
    end
  end

  always_ff @(posedge entry_clk) begin
    entry <= entry_next;
  end

  // sweep: connection order and set states
  always_comb begin
    for (int k = 0; k < RING_SLOTS; k++) begin
      entry_t stored;
      stored = sram_read[k];
      read_old[k] = ts_now[TS_BITS-1] ^ stored.stamp[TS_BITS-1]
                    ^ !at_least({1'b0, ts_now[TS_BITS-2:0]}, {1'b0, stored.stamp[TS_BITS-2:0]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_conn <= '0;
      set_busy <= '0;
      set_full <= '0;
      set_reading <= '0;
    end else begin
      if (sweep_read) begin
        sweep_conn <= sweep_conn + 8'd1;
      end
      for (int set = 0; set < SWEEP_SETS; set++) begin
        set_reading[set] <= sweep_read && read_set == set[0];
        if (sweep_read && read_set == set[0]) begin
          set_busy[set] <= 1'b1;
        end else if (set_reading[set]) begin
          set_full[set] <= 1'b1;
        end else if (sweep_write && write_set == set[0]) begin
          set_busy[set] <= 1'b0;
          set_full[set] <= 1'b0;
        end
      end
    end
  end

  // A push to a swept connection after its read wins over the sweep's write-back.
  always_ff @(posedge clk) begin
    for (int set = 0; set < SWEEP_SETS; set++) begin
      for (int k = 0; k < RING_SLOTS; k++) begin
        if (sweep_read && read_set == set[0]) begin
          set_cancel[set][k] <= parked_valid[k][0] && parked_conn[k][0] == sweep_conn
                                || parked_valid[k][1] && parked_conn[k][1] == sweep_conn
                                || write_valid[k] && write_conn == sweep_conn;
        end else if (write_valid[k] && write_conn == set_conn[set]) begin
          set_cancel[set][k] <= 1'b1;
        end
      end
    end
  end

  for (genvar set = 0; set < SWEEP_SETS; set++) begin : g_sweep_set
    qle_clock_gate u_set_gate (
      .clk         (clk),
      .enable      (sweep_read && read_set == set[0] || set_reading[set]),
      .test_enable (scan_en),
      .gated_clk   (set_clk[set])
    );

    always_ff @(posedge set_clk[set]) begin
      if (set_reading[set]) begin
        for (int k = 0; k < RING_SLOTS; k++) begin
          entry_t stored;
          stored = sram_read[k];
          set_store[set][k] <= read_old[k];
          set_entry[set][k] <= '{kind: stored.kind, fingerprint: stored.fingerprint};
        end
      end else begin
        set_conn[set] <= sweep_conn;
      end
    end
  end

  // forced idle edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starved <= '0;
      sweep_hold <= 1'b0;
    end else if (sweep_edge) begin
      starved <= '0;
      sweep_hold <= 1'b0;
    end else if (starved == ($clog2(HOLD_AFTER) + 1)'(HOLD_AFTER - 1)) begin
      starved <= '0;
      sweep_hold <= 1'b1;
    end else begin
      starved <= starved + 1'b1;
      sweep_hold <= 1'b0;
    end
  end

endmodule
