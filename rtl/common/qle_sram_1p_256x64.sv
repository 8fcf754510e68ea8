// Single-port 256x64 RAM on the core clock
module qle_sram_1p_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_en,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // One access a cycle: enable with write_en writes the whole word, enable
  // alone reads. Read data appears in the cycle after the read and is only
  // defined then, so capture it there.
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_en),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
