// Ingress skid buffer (stage I0), two beats deep
module qle_lane_ingress
  import qle_pkg::*;
  import qle_lane_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 open,
  input  logic                 ing_valid,
  output logic                 ing_ready,
  input  logic                 ing_first,
  input  logic                 ing_dir,
  input  logic [CONN_BITS-1:0] ing_conn,
  input  logic [4:0]           ing_bytes,
  input  logic [127:0]         ing_data,
  input  logic [TS_BITS-1:0]   ts_now,
  input  logic                 take,
  output logic                 head_valid,
  output ingress_t             head
);

  logic [1:0] count;
  logic       write_slot;
  logic       read_slot;
  ingress_t   slot [2];
  logic [1:0] slot_clk;
  logic       push;
  logic       pop;
  logic [1:0] count_next;

  assign push = ing_valid & ing_ready;
  assign pop = take & head_valid;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      ing_ready <= 1'b0;
    end else begin
      count <= count_next;
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ pop;
      ing_ready <= open & (count_next != 2'd2);
    end
  end

  // beat slots
  for (genvar index = 0; index < 2; index++) begin : g_slot
    qle_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_slot == index[0])),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[index])
    );

    ingress_t held;

    always_ff @(posedge slot_clk[index]) begin
      held <= '{first: ing_first, dir: ing_dir, conn: ing_conn, bytes: ing_bytes, data: ing_data,
                stamp: ts_now};
    end

    assign slot[index] = held;
  end

  assign head_valid = count != 2'd0;

  // A beat of more than 16 bytes counts as 16.
  always_comb begin
    head = slot[read_slot];
    if (head.bytes > 5'd16) begin
      head.bytes = 5'd16;
    end
  end

endmodule
