// Simulation model of the fakeram7_256x256 single-port SRAM.
module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:255];

  // The Liberty gives rd_out only as a rising-edge arc from clk (218 ps), so a read returns the word
  // in the cycle after the edge that samples it. A write stores the whole word and leaves rd_out unknown.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= {256{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
