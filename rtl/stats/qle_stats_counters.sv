// The 512 histogram counters of a bank live in two register files, two
// counters to a 64-bit word, and every access is a read, an add and a masked
// write of one half word over three cycles. A later access that reads before
// an earlier write to the same counter is visible takes the value from that
// write instead: from the add stage, the write stage or the last written
// counter, nearest first. While a clear runs, both write ports store zeros
// to every word, and accesses still in flight lose their writes.
module qle_stats_counters (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clear_active,
  input  logic [6:0]  clear_address,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic        access_load,
  input  logic [4:0]  access_row,
  input  logic [3:0]  access_bin,
  input  logic [31:0] load_value,
  output logic [31:0] counter_value
);

  // counter address: row in bits 8:4, bin in bits 3:0
  logic [8:0] access_address;

  logic        read_valid;
  logic        read_write;
  logic        read_load;
  logic [8:0]  read_address;

  logic        add_valid;
  logic        add_write;
  logic        add_load;
  logic [8:0]  add_address;
  logic [31:0] add_value;
  logic        add_forward_write;
  logic        add_forward_last;

  logic        write_valid;
  logic [8:0]  write_address;
  logic [31:0] write_value;

  logic        last_valid;
  logic [8:0]  last_address;
  logic [31:0] last_value;

  logic [63:0] read_data [2];
  logic [63:0] read_word;
  logic [31:0] read_half;
  logic        match_add;
  logic        match_write;
  logic        match_last;
  logic [31:0] updated_value;

  logic read_clk;
  logic add_clk;
  logic write_clk;
  logic last_clk;

  assign access_address = {access_row, access_bin};

  // read stage
  qle_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    read_valid <= access_valid;
  end

  always_ff @(posedge read_clk) begin
    read_write <= access_write;
    read_load <= access_load;
    read_address <= access_address;
  end

  // forwarding compare
  assign match_add = add_valid && add_write && add_address == read_address;
  assign match_write = write_valid && write_address == read_address;
  assign match_last = last_valid && last_address == read_address;

  // The register file output goes through this select alone before its flop.
  assign read_word = read_data[read_address[8]];
  assign read_half = read_address[0] ? read_word[63:32] : read_word[31:0];

  // add stage
  qle_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge clk) begin
    add_valid <= read_valid;
  end

  always_ff @(posedge add_clk) begin
    add_write <= read_write;
    add_load <= read_load;
    add_address <= read_address;
    add_value <= match_last ? last_value : read_half;
    add_forward_write <= match_add;
    add_forward_last <= match_write;
  end

  always_comb begin
    if (add_forward_write) begin
      counter_value = write_value;
    end else if (add_forward_last) begin
      counter_value = last_value;
    end else begin
      counter_value = add_value;
    end
  end

  assign updated_value = add_load ? load_value : qle_stats_pkg::saturating_increment(counter_value);

  // write stage
  qle_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (add_valid && add_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    write_valid <= add_valid && add_write;
  end

  always_ff @(posedge write_clk) begin
    write_address <= add_address;
    write_value <= updated_value;
  end

  // last written counter
  qle_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge clk) begin
    last_valid <= !clear_active && (write_valid || last_valid);
  end

  always_ff @(posedge last_clk) begin
    last_address <= write_address;
    last_value <= write_value;
  end

  // register files, row bit 4 selects one
  logic [1:0]  file_write_en;
  logic [1:0]  file_read_en;
  logic [6:0]  file_write_addr;
  logic [63:0] file_write_data;
  logic [63:0] file_write_mask;

  assign file_write_en[0] = clear_active || (write_valid && !write_address[8]);
  assign file_write_en[1] = clear_active || (write_valid && write_address[8]);
  assign file_read_en[0] = access_valid && !access_row[4];
  assign file_read_en[1] = access_valid && access_row[4];
  assign file_write_addr = clear_active ? clear_address : write_address[7:1];
  assign file_write_data = clear_active ? 64'd0 : {write_value, write_value};
  assign file_write_mask = clear_active ? {64{1'b1}} : {{32{write_address[0]}}, {32{!write_address[0]}}};

  qle_sram_2p_128x64 u_regfile0 (
    .clk        (clk),
    .write_en   (file_write_en[0]),
    .write_addr (file_write_addr),
    .write_data (file_write_data),
    .write_mask (file_write_mask),
    .read_en    (file_read_en[0]),
    .read_addr  (access_address[7:1]),
    .read_data  (read_data[0])
  );

  qle_sram_2p_128x64 u_regfile1 (
    .clk        (clk),
    .write_en   (file_write_en[1]),
    .write_addr (file_write_addr),
    .write_data (file_write_data),
    .write_mask (file_write_mask),
    .read_en    (file_read_en[1]),
    .read_addr  (access_address[7:1]),
    .read_data  (read_data[1])
  );

endmodule
