// Four-state reset run of oban_rcd: control outputs must be known once reset has acted.
`timescale 1ns/1ps
module oban_xprop_tb;

  localparam int RESET_CYCLES = 24;
  localparam int RUN_CYCLES = 400;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n;
  logic         fab_rst_n;
  logic         hit_valid = 1'b0;
  logic         hit_ready;
  logic [63:0]  hit_data = '0;
  logic         pay_valid = 1'b0;
  logic         pay_ready;
  logic [255:0] pay_data = '0;
  logic         dsp_valid;
  logic [2:0]   dsp_engine;
  logic [4:0]   dsp_tag;
  logic         dsp_first;
  logic         dsp_last;
  logic [5:0]   dsp_bytes;
  logic [19:0]  dsp_flow;
  logic [15:0]  dsp_rule;
  logic [255:0] dsp_data;
  logic [7:0]   crd_return = '0;
  logic         vrd_valid = 1'b0;
  logic [4:0]   vrd_tag = '0;
  logic         vrd_match = 1'b0;
  logic         rpt_valid;
  logic         rpt_ready = 1'b1;
  logic [63:0]  rpt_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  always #0.5555 core_clk = ~core_clk;
  always #1.0 fab_clk = ~fab_clk;

  // a single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  oban_rcd dut (.*);

  // CHECK
  // A reduction XOR is unknown when any bit is, which Icarus gets right for concatenations where $isunknown does not.
  int errors = 0;
  bit checking = 1'b0;
  bit ahb_checking = 1'b0;
  int core_cycle = 0;
  int hits_taken = 0;
  int beats_taken = 0;
  int dispatch_beats = 0;

  always @(posedge core_clk) begin
    if (checking) begin
      hits_taken += (hit_valid && hit_ready === 1'b1) ? 1 : 0;
      beats_taken += (pay_valid && pay_ready === 1'b1) ? 1 : 0;
      dispatch_beats += (dsp_valid === 1'b1) ? 1 : 0;
    end
  end

  always @(negedge core_clk) begin
    core_cycle++;
    if (checking && (^{hit_ready, pay_ready, dsp_valid, dsp_first, dsp_last, rpt_valid}) === 1'bx) begin
      errors++;
      if (errors < 20) begin
        $display("XPROP unknown at core cycle %0d: hit_ready %b pay_ready %b dsp_valid %b dsp_first %b dsp_last %b rpt_valid %b",
                 core_cycle, hit_ready, pay_ready, dsp_valid, dsp_first, dsp_last, rpt_valid);
      end
    end
  end

  always @(negedge fab_clk) begin
    if (ahb_checking && (^{ahb_hreadyout, ahb_hresp}) === 1'bx) begin
      errors++;
      if (errors < 20) begin
        $display("XPROP unknown at %0.3f ns: ahb_hreadyout %b ahb_hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  // TRAFFIC
  // A few beats and hits after reset make the window read its macros, whose contents are unknown at power-up.
  task automatic core_step();
    @(posedge core_clk);
    #0.1;
  endtask

  task automatic send_beat(int n);
    pay_data = {8{32'(n) * 32'h0101_0101}};
    pay_valid = 1'b1;
    do begin
      core_step();
    end while (!pay_ready);
    pay_valid = 1'b0;
  endtask

  task automatic send_hit(logic [19:0] flow, logic [13:0] offset, logic [7:0] length);
    hit_data = {flow, 16'h0042, 6'd3, offset, length};
    hit_valid = 1'b1;
    do begin
      core_step();
    end while (!hit_ready);
    hit_valid = 1'b0;
  endtask

  // The engines take every span and answer each one with a match.
  always @(posedge core_clk) begin
    vrd_valid <= 1'b0;
    crd_return <= '0;
    if (checking && dsp_valid === 1'b1 && dsp_last === 1'b1) begin
      vrd_valid <= 1'b1;
      vrd_tag <= dsp_tag;
      vrd_match <= 1'b1;
      crd_return <= 8'(1) << dsp_engine;
    end
  end

  task automatic ahb_read(logic [11:0] addr);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hsize = 3'd2;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fab_clk);
    end
  endtask

  // The resets fall from unknown just after time 0, so that the reset synchronizers see an asserting edge. Checks
  // start once reset has acted for half its length, and go on through its release.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (RESET_CYCLES / 2) @(posedge core_clk);
    checking = 1'b1;
    ahb_checking = 1'b1;
    repeat (RESET_CYCLES / 2) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    @(posedge fab_clk);
    #0.2;
    fab_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);

    for (int n = 0; n < 8; n++) begin
      send_beat(n);
    end
    send_hit(20'h0_1234, 14'd40, 8'd15);
    send_hit(20'h0_1234, 14'd44, 8'd3);
    send_hit(20'h0_5678, 14'd100, 8'd60);
    ahb_read(12'h040);
    ahb_read(12'h008);
    repeat (RUN_CYCLES) @(posedge core_clk);

    $display("XPROP %0d hits, %0d payload beats and %0d dispatch beats after reset", hits_taken, beats_taken,
             dispatch_beats);
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL %0d unknown control outputs", errors);
    end
    $finish;
  end

  initial begin
    #5000;
    $display("XPROP FAIL watchdog");
    $finish;
  end

endmodule
