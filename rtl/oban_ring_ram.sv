// One bank of the replay ring: a 256x256 single-port macro behind its own clock gate.
module oban_ring_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic macro_clk;

  oban_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (en),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
