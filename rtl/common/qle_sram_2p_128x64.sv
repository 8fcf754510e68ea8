// Two-port 128x64 register file on the core clock
module qle_sram_2p_128x64 (
  input  logic        clk,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  // A read of the address being written in the same cycle returns the old
  // word, so a read-modify-write pipeline must forward its own later writes.
  // A mask bit of 1 writes that data bit. Read data appears in the cycle
  // after the read and holds until the next read.
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

endmodule
