// Pending rings of all connections: eight single-port SRAMs, SRAM k holding slot k of
// every connection. A backend beat reads its eight entries at the edge that ends T3 and a
// frontend beat writes its pushes from flops at the edge that ends R5. When both fall on
// one edge the read wins and the push is parked in a two-entry queue per SRAM, written at
// a later free edge and forwarded to reads of its connection meanwhile, as are the pushes
// of the beat one ahead, which is in R5 while the reading beat captures its data. Free
// edges also serve the sweep, which moves start times older than half the timestamp range
// up to half the range.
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

  // R5: the entries read by the beat now in R5
  output entry_t [RING_SLOTS-1:0]     entry,

  // one-cycle ingress hold that makes an idle edge for the sweep
  output logic                        sweep_hold
);

  localparam int HOLD_AFTER = 16384;

  typedef enum logic [1:0] {
    SWEEP_READ    = 2'd0,
    SWEEP_CAPTURE = 2'd1,
    SWEEP_DECIDE  = 2'd2,
    SWEEP_WRITE   = 2'd3
  } sweep_phase_t;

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
  logic                        capture;
  logic                        entry_clk;

  sweep_phase_t                sweep_phase;
  logic [CONN_BITS-1:0]        sweep_conn;
  logic                        sweep_edge;
  logic [RING_SLOTS-1:0]       sweep_cancel;
  logic [RING_SLOTS-1:0]       sweep_old;
  logic [RING_SLOTS-1:0]       sweep_store;
  logic [RING_SLOTS-1:0]       sweep_keep_old;
  entry_kind_t                 sweep_kind [RING_SLOTS];
  logic [31:0]                 sweep_fingerprint [RING_SLOTS];
  logic                        sweep_keep_clk;
  logic [TS_BITS-1:0]          sweep_stamp;
  logic [$clog2(HOLD_AFTER):0] starved;

  // port use at the coming edge
  assign sweep_edge = !read_valid && !front_in_t3;
  assign sweep_stamp = {~ts_now[TS_BITS-1], ts_now[TS_BITS-2:0]};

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
      end else if (sweep_edge && sweep_phase == SWEEP_READ) begin
        sram_enable[k] = 1'b1;
        sram_addr[k] = sweep_conn;
        park[k] = write_valid[k];
      end else if (sweep_edge && sweep_phase == SWEEP_WRITE) begin
        sram_enable[k] = sweep_store[k];
        sram_write[k] = 1'b1;
        sram_addr[k] = sweep_conn;
        sram_data[k] = '{stamp: sweep_stamp, kind: sweep_kind[k], fingerprint: sweep_fingerprint[k]};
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
      read_pending <= read_valid || (sweep_edge && sweep_phase == SWEEP_READ);
    end
  end

  always_ff @(posedge clk) begin
    read_pending_conn <= read_valid ? read_conn : sweep_conn;
  end

  assign capture = read_pending;

  qle_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int k = 0; k < RING_SLOTS; k++) begin
      if (write_valid[k] && write_conn == read_pending_conn) begin
        entry[k] <= write_entry[k];
      end else if (parked_valid[k][1] && parked_conn[k][1] == read_pending_conn) begin
        entry[k] <= parked_entry[k][1];
      end else if (parked_valid[k][0] && parked_conn[k][0] == read_pending_conn) begin
        entry[k] <= parked_entry[k][0];
      end else begin
        entry[k] <= sram_read[k];
      end
    end
  end

  // sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_phase <= SWEEP_READ;
      sweep_conn <= '0;
    end else begin
      case (sweep_phase)
        SWEEP_READ: begin
          if (sweep_edge) begin
            sweep_phase <= SWEEP_CAPTURE;
          end
        end
        SWEEP_CAPTURE: sweep_phase <= SWEEP_DECIDE;
        SWEEP_DECIDE: begin
          if (|(sweep_old & ~sweep_cancel)) begin
            sweep_phase <= SWEEP_WRITE;
          end else begin
            sweep_phase <= SWEEP_READ;
            sweep_conn <= sweep_conn + 8'd1;
          end
        end
        default: begin
          if (sweep_edge) begin
            sweep_phase <= SWEEP_READ;
            sweep_conn <= sweep_conn + 8'd1;
          end
        end
      endcase
    end
  end

  // A push to the swept connection after its read wins over the sweep's write-back.
  always_ff @(posedge clk) begin
    for (int k = 0; k < RING_SLOTS; k++) begin
      if (sweep_phase == SWEEP_READ) begin
        sweep_cancel[k] <= parked_valid[k][0] && parked_conn[k][0] == sweep_conn
                           || parked_valid[k][1] && parked_conn[k][1] == sweep_conn
                           || write_valid[k] && write_conn == sweep_conn;
      end else if (write_valid[k] && write_conn == sweep_conn) begin
        sweep_cancel[k] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < RING_SLOTS; k++) begin
      logic [TS_BITS-1:0] age;
      age = ts_now - entry[k].stamp;
      sweep_old[k] = age[TS_BITS-1];
      sweep_store[k] = sweep_keep_old[k] && !sweep_cancel[k];
    end
  end

  qle_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_phase == SWEEP_DECIDE),
    .test_enable (scan_en),
    .gated_clk   (sweep_keep_clk)
  );

  always_ff @(posedge sweep_keep_clk) begin
    for (int k = 0; k < RING_SLOTS; k++) begin
      sweep_keep_old[k] <= sweep_old[k];
      sweep_kind[k] <= entry[k].kind;
      sweep_fingerprint[k] <= entry[k].fingerprint;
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
