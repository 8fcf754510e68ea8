// Statistics partition: eight histogram banks and their register link
module qle_stats (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [7:0]   bank_req_val,
  output logic [7:0]   bank_req_ack,
  input  logic [295:0] bank_req_data,
  input  logic         reg_req_val,
  output logic         reg_req_ack,
  input  logic         reg_req_write,
  input  logic [12:0]  reg_req_addr,
  input  logic [31:0]  reg_req_wdata,
  output logic         reg_rsp_val,
  input  logic         reg_rsp_ack,
  output logic [31:0]  reg_rsp_data
);

  logic         reset;
  logic [7:0]   bank_ready;
  logic [7:0]   bank_select;
  logic         bank_write;
  logic [9:0]   bank_addr;
  logic [31:0]  bank_wdata;
  logic [7:0]   bank_done;
  logic [255:0] bank_data;

  // The reset input is already synchronized and takes one flop here, so the
  // port acknowledges fall at the fifth edge after the chip pin falls.
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // The scan chains are stitched in the layout, so the ports only pass
  // through one flop each here.
  always_ff @(posedge clk) begin
    scan_out <= scan_in;
  end

  qle_stats_link u_link (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .reg_req_val   (reg_req_val),
    .reg_req_ack   (reg_req_ack),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_val   (reg_rsp_val),
    .reg_rsp_ack   (reg_rsp_ack),
    .reg_rsp_data  (reg_rsp_data),
    .bank_ready    (bank_ready),
    .bank_select   (bank_select),
    .bank_write    (bank_write),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_done     (bank_done),
    .bank_data     (bank_data)
  );

  // banks, bank 0 at the south end
  qle_stats_bank #(
    .BANK (0)
  ) u_bank0 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .req_val    (bank_req_val[0]),
    .req_ack    (bank_req_ack[0]),
    .req_data   (bank_req_data[36:0]),
    .reg_select (bank_select[0]),
    .reg_write  (bank_write),
    .reg_addr   (bank_addr),
    .reg_wdata  (bank_wdata),
    .reg_done   (bank_done[0]),
    .reg_data   (bank_data[31:0]),
    .ready      (bank_ready[0])
  );

  qle_stats_bank #(
    .BANK (1)
  ) u_bank1 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .req_val    (bank_req_val[1]),
    .req_ack    (bank_req_ack[1]),
    .req_data   (bank_req_data[73:37]),
    .reg_select (bank_select[1]),
    .reg_write  (bank_write),
    .reg_addr   (bank_addr),
    .reg_wdata  (bank_wdata),
    .reg_done   (bank_done[1]),
    .reg_data   (bank_data[63:32]),
    .ready      (bank_ready[1])
  );

  qle_stats_bank #(
    .BANK (2)
  ) u_bank2 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .req_val    (bank_req_val[2]),
    .req_ack    (bank_req_ack[2]),
    .req_data   (bank_req_data[110:74]),
    .reg_select (bank_select[2]),
    .reg_write  (bank_write),
    .reg_addr   (bank_addr),
    .reg_wdata  (bank_wdata),
    .reg_done   (bank_done[2]),
    .reg_data   (bank_data[95:64]),
    .ready      (bank_ready[2])
  );

  qle_stats_bank #(
    .BANK (3)
  ) u_bank3 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .req_val    (bank_req_val[3]),
    .req_ack    (bank_req_ack[3]),
    .req_data   (bank_req_data[147:111]),
    .reg_select (bank_select[3]),
    .reg_write  (bank_write),
    .reg_addr   (bank_addr),
    .reg_wdata  (bank_wdata),
    .reg_done   (bank_done[3]),
    .reg_data   (bank_data[127:96]),
    .ready      (bank_ready[3])
  );

  qle_stats_bank #(
    .BANK (4)
  ) u_bank4 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .req_val    (bank_req_val[4]),
    .req_ack    (bank_req_ack[4]),
    .req_data   (bank_req_data[184:148]),
    .reg_select (bank_select[4]),
    .reg_write  (bank_write),
    .reg_addr   (bank_addr),
    .reg_wdata  (bank_wdata),
    .reg_done   (bank_done[4]),
    .reg_data   (bank_data[159:128]),
    .ready      (bank_ready[4])
  );

  qle_stats_bank #(
    .BANK (5)
  ) u_bank5 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .req_val    (bank_req_val[5]),
    .req_ack    (bank_req_ack[5]),
    .req_data   (bank_req_data[221:185]),
    .reg_select (bank_select[5]),
    .reg_write  (bank_write),
    .reg_addr   (bank_addr),
    .reg_wdata  (bank_wdata),
    .reg_done   (bank_done[5]),
    .reg_data   (bank_data[191:160]),
    .ready      (bank_ready[5])
  );

  qle_stats_bank #(
    .BANK (6)
  ) u_bank6 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .req_val    (bank_req_val[6]),
    .req_ack    (bank_req_ack[6]),
    .req_data   (bank_req_data[258:222]),
    .reg_select (bank_select[6]),
    .reg_write  (bank_write),
    .reg_addr   (bank_addr),
    .reg_wdata  (bank_wdata),
    .reg_done   (bank_done[6]),
    .reg_data   (bank_data[223:192]),
    .ready      (bank_ready[6])
  );

  qle_stats_bank #(
    .BANK (7)
  ) u_bank7 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .req_val    (bank_req_val[7]),
    .req_ack    (bank_req_ack[7]),
    .req_data   (bank_req_data[295:259]),
    .reg_select (bank_select[7]),
    .reg_write  (bank_write),
    .reg_addr   (bank_addr),
    .reg_wdata  (bank_wdata),
    .reg_done   (bank_done[7]),
    .reg_data   (bank_data[255:224]),
    .ready      (bank_ready[7])
  );

endmodule
