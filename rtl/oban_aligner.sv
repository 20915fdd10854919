// Byte aligner and dispatch port registers of the replay path.
module oban_aligner
  import oban_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Two ring beats from the replay unit
  input  logic                rd_v,
  input  logic [511:0]        rd_data,
  input  logic [4:0]          rd_shift,
  input  logic                rd_first,
  input  logic                rd_last,
  input  logic [5:0]          rd_bytes,
  input  logic [TAG_BITS-1:0] rd_tag,
  input  logic [2:0]          rd_engine,
  input  logic [19:0]         rd_flow,
  input  logic [15:0]         rd_rule,

  // Dispatch port
  output logic                dsp_valid,
  output logic [2:0]          dsp_engine,
  output logic [TAG_BITS-1:0] dsp_tag,
  output logic                dsp_first,
  output logic                dsp_last,
  output logic [5:0]          dsp_bytes,
  output logic [19:0]         dsp_flow,
  output logic [15:0]         dsp_rule,
  output logic [255:0]        dsp_data,

  // To the tracker and counters
  output logic                last_v,
  output logic [TAG_BITS-1:0] last_tag,
  output logic                ev_dispatched
);

  // BYTE SHIFT AND MASK
  logic [255:0] shifted;
  logic [255:0] byte_keep;
  logic [255:0] aligned_next;

  assign shifted = 256'(rd_data >> {rd_shift, 3'b000});

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      byte_keep[8*i +: 8] = {8{6'(i) < rd_bytes}};
    end
  end

  assign aligned_next = shifted & byte_keep;

  // ALIGNED BEAT REGISTER
  logic                aligned_clk;
  logic                aligned_valid;
  logic [255:0]        aligned_data;
  logic                aligned_first;
  logic                aligned_last;
  logic [5:0]          aligned_bytes;
  logic [TAG_BITS-1:0] aligned_tag;
  logic [2:0]          aligned_engine;
  logic [19:0]         aligned_flow;
  logic [15:0]         aligned_rule;

  oban_clock_gate u_aligned_gate (
    .clk     (clk),
    .enable  (rd_v),
    .scan_en (scan_en),
    .gclk    (aligned_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= rd_v;
    end
  end

  always_ff @(posedge aligned_clk) begin
    aligned_data <= aligned_next;
    aligned_first <= rd_first;
    aligned_last <= rd_last;
    aligned_bytes <= rd_bytes;
    aligned_tag <= rd_tag;
    aligned_engine <= rd_engine;
    aligned_flow <= rd_flow;
    aligned_rule <= rd_rule;
  end

  // DISPATCH PORT REGISTERS
  // The fields load zero in the cycle after the last valid beat and are then gated, so they read 0
  // whenever dsp_valid is low.
  logic dispatch_load;
  logic dispatch_clk;

  assign dispatch_load = aligned_valid | dsp_valid | !rst_n;

  oban_clock_gate u_dispatch_gate (
    .clk     (clk),
    .enable  (dispatch_load),
    .scan_en (scan_en),
    .gclk    (dispatch_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_valid <= 1'b0;
    end else begin
      dsp_valid <= aligned_valid;
    end
  end

  always_ff @(posedge dispatch_clk) begin
    if (!rst_n || !aligned_valid) begin
      dsp_engine <= '0;
      dsp_tag <= '0;
      dsp_first <= 1'b0;
      dsp_last <= 1'b0;
      dsp_bytes <= '0;
      dsp_flow <= '0;
      dsp_rule <= '0;
      dsp_data <= '0;
    end else begin
      dsp_engine <= aligned_engine;
      dsp_tag <= aligned_tag;
      dsp_first <= aligned_first;
      dsp_last <= aligned_last;
      dsp_bytes <= aligned_bytes;
      dsp_flow <= aligned_flow;
      dsp_rule <= aligned_rule;
      dsp_data <= aligned_data;
    end
  end

  // SPAN END
  assign last_v = dsp_last;
  assign last_tag = dsp_tag;
  assign ev_dispatched = dsp_last;

endmodule
