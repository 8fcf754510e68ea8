// Shift FIFO whose oldest entry sits in the output flops, taking several writes a cycle.
// Writes are packed from write 0 and enter behind the entries that stay; a write that
// finds no free entry is dropped and counted. The next state is prepared both for a
// taken and for a kept output word, and out_ack only picks one of the two, so the
// acknowledge from the port meets a single multiplexer before the flops. It never
// reaches a clock gate, whose enable would have to arrive early.
module qle_lane_fifo #(
  parameter int WIDTH = 37,
  parameter int DEPTH = 4,
  parameter int WRITES = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [WRITES-1:0]            write_valid,
  input  logic [WRITES-1:0][WIDTH-1:0] write_data,
  output logic [$clog2(WRITES+1)-1:0]  dropped,

  output logic                         out_valid,
  input  logic                         out_ack,
  output logic [WIDTH-1:0]             out_data,
  output logic [$clog2(DEPTH+1)-1:0]   occupancy
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int DROP_BITS = $clog2(WRITES + 1);

  logic [WIDTH-1:0]      store [DEPTH];
  logic [1:0][DEPTH-1:0] load;
  logic [WIDTH-1:0]      next_data [2][DEPTH];
  logic [1:0][COUNT_BITS-1:0] count_next;
  logic [1:0][DROP_BITS-1:0]  dropped_next;
  logic                  taken;

  assign out_data = store[0];
  assign taken = out_ack;

  // choice 0: the output word stays; choice 1: it leaves, if there is one
  always_comb begin
    for (int choice = 0; choice < 2; choice++) begin
      int kept;
      int written;
      logic pop;
      pop = choice == 1 && out_valid;
      kept = int'(occupancy) - int'(pop);
      written = 0;
      dropped_next[choice] = '0;
      for (int w = 0; w < WRITES; w++) begin
        if (write_valid[w]) begin
          if (kept + written < DEPTH) begin
            written = written + 1;
          end else begin
            dropped_next[choice] = dropped_next[choice] + 1'b1;
          end
        end
      end
      count_next[choice] = COUNT_BITS'(kept + written);
      for (int i = 0; i < DEPTH; i++) begin
        load[choice][i] = pop;
        next_data[choice][i] = (i + 1 < DEPTH) ? store[(i + 1) % DEPTH] : store[i];
        for (int w = 0; w < WRITES; w++) begin
          if (write_valid[w] && kept + w == i) begin
            load[choice][i] = 1'b1;
            next_data[choice][i] = write_data[w];
          end
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] held;
    logic [WIDTH-1:0] kept_next;
    logic [WIDTH-1:0] taken_next;

    assign kept_next = load[0][i] ? next_data[0][i] : held;
    assign taken_next = load[1][i] ? next_data[1][i] : held;

    qle_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[0][i] | load[1][i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= taken ? taken_next : kept_next;
    end

    assign store[i] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      out_valid <= 1'b0;
      dropped <= '0;
    end else begin
      occupancy <= taken ? count_next[1] : count_next[0];
      out_valid <= taken ? count_next[1] != '0 : count_next[0] != '0;
      dropped <= taken ? dropped_next[1] : dropped_next[0];
    end
  end

endmodule
