// Window register file: one 128x64 two-port macro behind its clock gates.
module oban_win_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  logic rclk;
  logic wclk;

  // MACRO CLOCKS
  oban_clock_gate u_rclk_gate (
    .clk     (clk),
    .enable  (rd_en),
    .scan_en (scan_en),
    .gclk    (rclk)
  );

  oban_clock_gate u_wclk_gate (
    .clk     (clk),
    .enable  (wr_en),
    .scan_en (scan_en),
    .gclk    (wclk)
  );

  // MACRO
  fakeregfile_128x64 u_macro (
    .rclk      (rclk),
    .wclk      (wclk),
    .ren_in    (rd_en),
    .wen_in    (wr_en),
    .raddr_in  (rd_addr),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rd_data)
  );

endmodule
