// Two-flop synchronizer for one signal entering the clock domain of clk.
module oban_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic u_sync_stage1;  // may go metastable
  logic u_sync_stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_sync_stage1 <= 1'b0;
      u_sync_stage2 <= 1'b0;
    end else begin
      u_sync_stage1 <= d;
      u_sync_stage2 <= u_sync_stage1;
    end
  end

  assign q = u_sync_stage2;

endmodule
