// Unit testbench of the register port: AHB-Lite slave, bridge and registers, with a reset of each clock domain alone.
`timescale 1ns/1ps
module oban_control_tb;
  import oban_pkg::*;

  localparam real CORE_PERIOD = 1.111;
  localparam real FAB_PERIOD = 2.0;
  localparam logic [31:0] ID_VALUE = 32'h4F42_0100;
  localparam int COUNTERS = 11;
  localparam int HANG_CYCLES = 60;   // fab cycles; the longest access is about 25

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic core_rst_sync_n;
  logic fab_rst_sync_n;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;

  // AHB-LITE BUS
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // BETWEEN THE UNITS
  logic        acc_valid;
  logic [11:2] acc_addr;
  logic        acc_write;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic        acc_err;
  logic [31:0] acc_rdata;
  logic        csr_req;
  logic [11:2] csr_addr;
  logic        csr_write;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic        csr_err;
  logic [31:0] csr_rdata;

  // CORE-SIDE STUBS
  logic [GROUPS-1:0]    group_enabled;
  logic [6*GROUPS-1:0]  group_limit;
  logic [ENGINES-1:0]   engine_enable;
  logic                 credit_wr;
  logic [2:0]           credit_wr_engine;
  logic [3:0]           credit_wr_value;
  logic                 win_clear;
  logic [4*ENGINES-1:0] credits;
  logic [6*GROUPS-1:0]  outstanding;
  logic [5:0]           queued = 6'h2A;
  logic [5:0]           in_use = 6'h15;
  logic                 epoch = 1'b1;
  logic [COUNTERS-1:0]  ev = '0;     // event pulses in counter order; bit 5 is replaced by ev_flush
  logic [5:0]           ev_flush = '0;

  for (genvar e = 0; e < ENGINES; e++) begin : g_credit
    assign credits[4*e +: 4] = 4'(e + 9);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_outstanding
    assign outstanding[6*g +: 6] = 6'((g * 7 + 3) % 64);
  end

  // UNITS
  oban_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  oban_reset_sync u_fab_rst_sync (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_sync_n)
  );

  oban_ahb u_ahb (
    .clk           (fab_clk),
    .rst_n         (fab_rst_sync_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .acc_valid     (acc_valid),
    .acc_addr      (acc_addr),
    .acc_write     (acc_write),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_err       (acc_err),
    .acc_rdata     (acc_rdata)
  );

  oban_csr_bridge u_bridge (
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_sync_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .scan_en    (scan_en),
    .acc_valid  (acc_valid),
    .acc_addr   (acc_addr),
    .acc_write  (acc_write),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_err    (acc_err),
    .acc_rdata  (acc_rdata),
    .csr_req    (csr_req),
    .csr_addr   (csr_addr),
    .csr_write  (csr_write),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_err    (csr_err),
    .csr_rdata  (csr_rdata)
  );

  oban_csr u_csr (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .csr_req          (csr_req),
    .csr_addr         (csr_addr),
    .csr_write        (csr_write),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_err          (csr_err),
    .csr_rdata        (csr_rdata),
    .group_enabled    (group_enabled),
    .group_limit      (group_limit),
    .engine_enable    (engine_enable),
    .credit_wr        (credit_wr),
    .credit_wr_engine (credit_wr_engine),
    .credit_wr_value  (credit_wr_value),
    .win_clear        (win_clear),
    .credits          (credits),
    .outstanding      (outstanding),
    .queued           (queued),
    .in_use           (in_use),
    .epoch            (epoch),
    .ev_hit           (ev[0]),
    .ev_repeat        (ev[1]),
    .ev_merge         (ev[2]),
    .ev_widen         (ev[3]),
    .ev_disabled      (ev[4]),
    .ev_flush         (ev_flush),
    .ev_age_error     (ev[6]),
    .ev_verdict_error (ev[7]),
    .ev_dispatched    (ev[8]),
    .ev_report        (ev[9]),
    .ev_beat          (ev[10])
  );

  // BENCH STATE
  int errors = 0;
  int fab_cycle = 0;
  int fab_reset_edges = 0;
  int fab_edges_since_reset = 0;   // rising edges of fab_clk since fab_rst_n last fell
  int core_reset_edges = 0;
  int win_clears = 0;
  int credit_writes = 0;
  logic [2:0] last_credit_engine;
  logic [3:0] last_credit_value;

  task automatic fail(string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  always @(posedge fab_clk) begin
    fab_cycle++;
  end

  always @(negedge fab_rst_n) begin
    fab_reset_edges = 0;
    fab_edges_since_reset = 0;
  end

  always @(posedge fab_clk) begin
    fab_edges_since_reset++;
    if (!fab_rst_n) begin
      fab_reset_edges++;
    end
  end

  always @(negedge core_rst_n) begin
    core_reset_edges = 0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_sync_n && win_clear) begin
      win_clears++;
    end
    if (core_rst_sync_n && credit_wr) begin
      credit_writes++;
      last_credit_engine = credit_wr_engine;
      last_credit_value = credit_wr_value;
    end
  end

  // AHB-LITE MASTER
  // Transfers are presented at the falling edge of fab_clk and taken at the rising edge. A transfer with sel low
  // goes to another slave, which inserts other_wait wait states.
  typedef struct {
    bit        sel;
    bit [1:0]  trans;
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    int        other_wait;
    int        id;
  } cmd_t;

  typedef struct {
    bit        done;
    bit        error;
    bit        aborted;
    bit [31:0] rdata;
    int        start_cycle;
    int        end_cycle;
  } rsp_t;

  cmd_t queue[$];
  rsp_t responses[int];
  int   next_id = 0;
  cmd_t ap;
  cmd_t dp;
  bit   ap_valid = 1'b0;
  bit   dp_valid = 1'b0;
  int   other_left = 0;
  bit   error_first = 1'b0;

  function automatic cmd_t command(bit write, logic [11:0] addr, logic [31:0] data, int size = 2);
    cmd_t c;
    c.sel = 1'b1;
    c.trans = 2'b10;
    c.write = write;
    c.addr = addr;
    c.size = 3'(size);
    c.wdata = data;
    c.other_wait = 0;
    c.id = 0;
    return c;
  endfunction

  function automatic int submit(cmd_t c);
    c.id = next_id++;
    responses[c.id] = '{default: 0};
    queue.push_back(c);
    return c.id;
  endfunction

  function automatic void complete(cmd_t c, bit error, bit aborted, bit [31:0] rdata);
    if (responses.exists(c.id)) begin
      responses[c.id].done = 1'b1;
      responses[c.id].error = error;
      responses[c.id].aborted = aborted;
      responses[c.id].rdata = rdata;
      responses[c.id].end_cycle = fab_cycle;
    end
  endfunction

  function automatic void drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd0;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
  endfunction

  function automatic void abort();
    if (ap_valid) begin
      complete(ap, 1'b0, 1'b1, '0);
    end
    if (dp_valid) begin
      complete(dp, 1'b0, 1'b1, '0);
    end
    ap_valid = 1'b0;
    dp_valid = 1'b0;
    error_first = 1'b0;
    other_left = 0;
  endfunction

  // A master is reset with the fabric and drives IDLE at once.
  always @(negedge fab_rst_n) begin
    abort();
    drive_idle();
  end

  // Present the next transfer right away, so that it is taken at the first rising edge after a reset ends.
  function automatic void present_now();
    if (!fab_clk && !ap_valid && !dp_valid && queue.size() > 0) begin
      ap = queue.pop_front();
      responses[ap.id].start_cycle = fab_cycle;
      ahb_hsel = ap.sel;
      ahb_htrans = ap.trans;
      ahb_haddr = ap.addr;
      ahb_hwrite = ap.write;
      ahb_hsize = ap.size;
      ahb_hready = 1'b1;
      dp = ap;
      dp_valid = 1'b1;
      if (!dp.sel) begin
        other_left = dp.other_wait;
      end
    end
  endfunction

  task automatic master_step();
    bit ready;
    bit mine;
    bit served_read;
    if (!fab_rst_n) begin
      abort();
      drive_idle();
      if (fab_reset_edges > 0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail("ahb_hreadyout low or ahb_hresp high during fab reset");
      end
      return;
    end

    // slave outputs in this cycle; a reset pulse between two edges reaches them only at the next edge
    mine = dp_valid && dp.sel;
    ready = (dp_valid && !dp.sel) ? (other_left == 0) : ahb_hreadyout;
    if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata})) begin
      fail("AHB slave output unknown");
    end
    if (fab_edges_since_reset == 0) begin
      error_first = 1'b0;
    end else if (!mine) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail("AHB slave not idle without a transfer of its own");
      end
      if (ahb_hrdata != 0) begin
        fail("ahb_hrdata not zero without a transfer");
      end
    end else begin
      served_read = ahb_hreadyout && !ahb_hresp && !dp.write && dp.trans[1];
      if (ahb_hrdata != 0 && !served_read) begin
        fail("ahb_hrdata not zero outside the last cycle of a read");
      end
      if (!dp.trans[1] && (!ahb_hreadyout || ahb_hresp)) begin
        fail("idle or busy transfer not ended at once with OKAY");
      end
      if (ahb_hresp && !ahb_hreadyout && error_first) begin
        fail("ERROR response longer than two cycles");
      end
      if (ahb_hresp && ahb_hreadyout && !error_first) begin
        fail("ERROR response without its first cycle");
      end
      if (!ahb_hresp && error_first) begin
        fail("ERROR response missing its second cycle");
      end
      if (fab_cycle - responses[dp.id].start_cycle > HANG_CYCLES) begin
        fail($sformatf("AHB access to %03h hangs", dp.addr));
        abort();
        drive_idle();
        return;
      end
    end
    error_first = mine && ahb_hresp && !ahb_hreadyout;

    // address phase of this cycle
    if (!ap_valid && queue.size() > 0) begin
      ap = queue.pop_front();
      ap_valid = 1'b1;
      responses[ap.id].start_cycle = fab_cycle;
    end
    ahb_hsel = ap_valid && ap.sel;
    ahb_htrans = ap_valid ? ap.trans : 2'b00;
    ahb_haddr = ap_valid ? ap.addr : '0;
    ahb_hwrite = ap_valid && ap.write;
    ahb_hsize = ap_valid ? ap.size : 3'd0;
    ahb_hwdata = dp_valid ? dp.wdata : '0;
    ahb_hready = ready;

    // the coming edge
    if (ready) begin
      if (dp_valid) begin
        complete(dp, mine && ahb_hresp, 1'b0, mine ? ahb_hrdata : '0);
      end
      dp = ap;
      dp_valid = ap_valid;
      ap_valid = 1'b0;
      if (dp_valid && !dp.sel) begin
        other_left = dp.other_wait;
      end
    end else if (dp_valid && !dp.sel) begin
      other_left--;
    end
  endtask

  always @(negedge fab_clk) begin
    master_step();
  end

  // ACCESS TASKS
  task automatic collect(int id, output rsp_t r);
    int waited;
    waited = 0;
    while (!responses[id].done && waited < 4 * HANG_CYCLES) begin
      @(posedge fab_clk);
      waited++;
    end
    r = responses[id];
    if (!r.done) begin
      fail($sformatf("AHB access %0d never completed", id));
    end
    responses.delete(id);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] rdata, input bit expect_error = 1'b0);
    rsp_t r;
    collect(submit(command(1'b0, addr, '0)), r);
    rdata = r.rdata;
    if (r.aborted || r.error != expect_error) begin
      fail($sformatf("read of %03h: error %0d aborted %0d, expected error %0d", addr, r.error, r.aborted,
                     expect_error));
    end
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] wdata, input bit expect_error = 1'b0);
    rsp_t r;
    collect(submit(command(1'b1, addr, wdata)), r);
    if (r.aborted || r.error != expect_error) begin
      fail($sformatf("write of %03h: error %0d aborted %0d, expected error %0d", addr, r.error, r.aborted,
                     expect_error));
    end
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) begin
      fail($sformatf("read of %03h gave %08h, expected %08h", addr, value, expected));
    end
  endtask

  // REGISTER MODEL
  logic [5:0]  limit_model [GROUPS];
  logic [7:0]  enable_model = 8'hFF;
  logic [31:0] counter_model [COUNTERS];

  function automatic void model_reset();
    for (int g = 0; g < GROUPS; g++) begin
      limit_model[g] = 6'd16;
    end
    enable_model = 8'hFF;
    for (int i = 0; i < COUNTERS; i++) begin
      counter_model[i] = '0;
    end
  endfunction

  function automatic logic [11:0] limit_addr(int g);
    return 12'(32'h100 + 4 * g);
  endfunction

  function automatic logic [11:0] counter_addr(int i);
    return 12'(32'h040 + 4 * i);
  endfunction

  task automatic check_outputs();
    for (int g = 0; g < GROUPS; g++) begin
      if (group_limit[6*g +: 6] !== limit_model[g] || group_enabled[g] !== (limit_model[g] != 0)) begin
        fail($sformatf("group %0d limit output %0d enabled %0b, expected %0d", g, group_limit[6*g +: 6],
                       group_enabled[g], limit_model[g]));
      end
    end
    if (engine_enable !== enable_model) begin
      fail($sformatf("engine_enable %02h, expected %02h", engine_enable, enable_model));
    end
  endtask

  task automatic check_all_registers();
    expect_read(12'h000, ID_VALUE);
    expect_read(12'h004, {24'd0, enable_model});
    expect_read(12'h008, {15'd0, epoch, 2'd0, in_use, 2'd0, queued});
    for (int e = 0; e < ENGINES; e++) begin
      expect_read(12'(32'h020 + 4 * e), {28'd0, credits[4*e +: 4]});
    end
    for (int i = 0; i < COUNTERS; i++) begin
      expect_read(counter_addr(i), counter_model[i]);
    end
    for (int g = 0; g < GROUPS; g++) begin
      expect_read(limit_addr(g), {26'd0, limit_model[g]});
    end
    for (int g = 0; g < GROUPS; g++) begin
      expect_read(12'(32'h200 + 4 * g), {26'd0, outstanding[6*g +: 6]});
    end
    check_outputs();
  endtask

  // EVENTS
  // Events are driven just after a rising edge of core_clk and counted by the model at the next one.
  task automatic pulse_events(logic [COUNTERS-1:0] which, logic [5:0] flush);
    @(posedge core_clk);
    #0.1;
    ev = which;
    ev[5] = 1'b0;
    ev_flush = flush;
    @(posedge core_clk);
    for (int i = 0; i < COUNTERS; i++) begin
      if (i == 5) begin
        counter_model[i] += 32'(flush);
      end else if (which[i]) begin
        counter_model[i] += 1;
      end
    end
    #0.1;
    ev = '0;
    ev_flush = '0;
  endtask

  // RESET PULSES
  task automatic fab_pulse(real width, bit follow);
    fab_rst_n = 1'b0;
    abort();
    drive_idle();
    #(width);
    fab_rst_n = 1'b1;
    if (follow) begin
      present_now();
    end
  endtask

  task automatic core_pulse(real width);
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
  endtask

  // TESTS
  task automatic test_reset_values();
    $display("test reset values");
    model_reset();
    check_all_registers();
    if (win_clears != 0 || credit_writes != 0) begin
      fail("win_clear or credit_wr pulsed without a write");
    end
  endtask

  task automatic test_writes();
    int clears;
    int writes;
    $display("test register writes");

    // engine enable
    reg_write(12'h004, 32'h0000_125A);
    enable_model = 8'h5A;
    expect_read(12'h004, 32'h0000_005A);
    check_outputs();

    // every group limit, including 0 and bits above the field
    for (int g = 0; g < GROUPS; g++) begin
      reg_write(limit_addr(g), 32'hFFFF_FFC0 | 32'((g * 5 + 1) % 64));
      limit_model[g] = 6'((g * 5 + 1) % 64);
    end
    check_all_registers();

    // window clear only when a limit goes from 0 to nonzero
    clears = win_clears;
    reg_write(limit_addr(3), 32'd0);
    limit_model[3] = 6'd0;
    reg_write(limit_addr(3), 32'd0);
    if (win_clears != clears) begin
      fail("win_clear on a write of 0");
    end
    reg_write(limit_addr(3), 32'd9);
    limit_model[3] = 6'd9;
    if (win_clears != clears + 1) begin
      fail("no win_clear when group 3 was enabled");
    end
    reg_write(limit_addr(3), 32'd12);
    limit_model[3] = 6'd12;
    if (win_clears != clears + 1) begin
      fail("win_clear on a write to an enabled group");
    end
    check_outputs();

    // engine credits go to the scheduler and read back its counts
    for (int e = 0; e < ENGINES; e++) begin
      writes = credit_writes;
      reg_write(12'(32'h020 + 4 * e), 32'hFFFF_FFF0 | 32'((e * 3 + 1) % 16));
      if (credit_writes != writes + 1 || last_credit_engine != 3'(e) || last_credit_value != 4'((e * 3 + 1) % 16)) begin
        fail($sformatf("credit write of engine %0d: %0d pulses, engine %0d value %0d", e, credit_writes - writes,
                       last_credit_engine, last_credit_value));
      end
      expect_read(12'(32'h020 + 4 * e), {28'd0, credits[4*e +: 4]});
    end

    // read-only registers ignore writes
    clears = win_clears;
    writes = credit_writes;
    reg_write(12'h000, 32'hFFFF_FFFF);
    reg_write(12'h008, 32'hFFFF_FFFF);
    reg_write(12'h200, 32'hFFFF_FFFF);
    reg_write(12'h2FC, 32'hFFFF_FFFF);
    if (win_clears != clears || credit_writes != writes) begin
      fail("a write to a read-only register had an effect");
    end
    check_all_registers();
  endtask

  task automatic test_counters();
    logic [COUNTERS-1:0] which;
    $display("test counters");

    // events, the flush count included
    for (int round = 0; round < 40; round++) begin
      which = COUNTERS'($urandom());
      pulse_events(which, 6'($urandom_range(0, 63)));
    end
    for (int i = 0; i < COUNTERS; i++) begin
      expect_read(counter_addr(i), counter_model[i]);
    end

    // a write sets the value, and the counter wraps
    for (int i = 0; i < COUNTERS; i++) begin
      reg_write(counter_addr(i), 32'hFFFF_FFFE);
      counter_model[i] = 32'hFFFF_FFFE;
    end
    pulse_events('1, 6'd1);
    pulse_events('1, 6'd2);
    pulse_events('1, 6'd0);
    for (int i = 0; i < COUNTERS; i++) begin
      expect_read(counter_addr(i), counter_model[i]);
    end

    // a write in the cycle of an event wins; an event in the next cycle counts
    for (int i = 0; i < COUNTERS; i++) begin
      int id;
      rsp_t r;
      id = submit(command(1'b1, counter_addr(i), 32'h1234_0000 + 32'(i)));
      @(posedge csr_req);
      #0.1;
      ev = '1;
      ev_flush = 6'd7;
      @(posedge core_clk);
      #0.1;
      ev = '0;
      ev_flush = '0;
      collect(id, r);
      counter_model[i] = 32'h1234_0000 + 32'(i);
      for (int j = 0; j < COUNTERS; j++) begin
        if (j != i) begin
          counter_model[j] += (j == 5) ? 32'd7 : 32'd1;
        end
      end
      expect_read(counter_addr(i), counter_model[i]);

      id = submit(command(1'b1, counter_addr(i), 32'h5678_0000 + 32'(i)));
      @(posedge csr_req);
      @(posedge core_clk);
      #0.1;
      ev = '1;
      ev_flush = 6'd3;
      @(posedge core_clk);
      #0.1;
      ev = '0;
      ev_flush = '0;
      collect(id, r);
      for (int j = 0; j < COUNTERS; j++) begin
        counter_model[j] += (j == 5) ? 32'd3 : 32'd1;
      end
      counter_model[i] = 32'h5678_0000 + 32'(i) + ((i == 5) ? 32'd3 : 32'd1);
      expect_read(counter_addr(i), counter_model[i]);
    end
    for (int i = 0; i < COUNTERS; i++) begin
      expect_read(counter_addr(i), counter_model[i]);
    end
  endtask

  task automatic test_errors();
    logic [11:0] unmapped [12] = '{12'h00C, 12'h010, 12'h01C, 12'h06C, 12'h070, 12'h0FC, 12'h300, 12'h3FC, 12'h400,
                                   12'h800, 12'hFFC, 12'h0A0};
    logic [31:0] value;
    int clears;
    int writes;
    rsp_t r;
    $display("test error responses");
    clears = win_clears;
    writes = credit_writes;

    // sizes other than a word, at a mapped address
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        collect(submit(command(1'b1, 12'h004, 32'h0, size)), r);
        if (!r.error) begin
          fail($sformatf("write of size %0d not ended with ERROR", size));
        end
        collect(submit(command(1'b0, 12'h104, 32'h0, size)), r);
        if (!r.error || r.rdata != 0) begin
          fail($sformatf("read of size %0d not ended with ERROR", size));
        end
      end
    end

    // unaligned words
    for (int offset = 1; offset < 4; offset++) begin
      reg_write(12'(32'h100 + offset), 32'h0, 1'b1);
      reg_write(12'(32'h024 + offset), 32'h0, 1'b1);
      reg_read(12'(32'h040 + offset), value, 1'b1);
    end

    // unmapped words
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], 32'h0, 1'b1);
      reg_read(unmapped[k], value, 1'b1);
      if (value != 0) begin
        fail($sformatf("ERROR read of %03h returned data", unmapped[k]));
      end
    end

    // none had an effect
    if (win_clears != clears || credit_writes != writes) begin
      fail("an ERROR access had an effect");
    end
    check_all_registers();

    // idle and busy transfers end at once with OKAY and do nothing
    for (int trans = 0; trans < 2; trans++) begin
      cmd_t c;
      c = command(1'b1, 12'h004, 32'h0);
      c.trans = 2'(trans);
      collect(submit(c), r);
      if (r.error || r.end_cycle - r.start_cycle > 2) begin
        fail($sformatf("transfer with htrans %0d not ended at once with OKAY", trans));
      end
    end
    check_outputs();
  endtask

  task automatic test_back_to_back();
    int ids [$];
    int kinds [$];
    int groups [$];
    logic [31:0] data [$];
    rsp_t r;
    $display("test back-to-back accesses");
    for (int k = 0; k < 120; k++) begin
      int kind;
      int g;
      cmd_t c;
      kind = $urandom_range(0, 5);
      g = $urandom_range(0, GROUPS - 1);
      case (kind)
        0: c = command(1'b1, limit_addr(g), 32'($urandom_range(0, 63)));
        1: c = command(1'b0, limit_addr(g), '0);
        2: c = command(1'b1, 12'h004, 32'($urandom()));
        3: c = command(1'b0, 12'h004, '0);
        4: c = command(1'b0, 12'h30C, '0);
        default: begin
          c = command(1'b0, 12'h000, '0);
          c.sel = 1'b0;
          c.other_wait = $urandom_range(0, 3);
        end
      endcase
      ids.push_back(submit(c));
      kinds.push_back(kind);
      groups.push_back(g);
      data.push_back(c.wdata);
    end

    // the model follows the accesses in order
    foreach (ids[k]) begin
      collect(ids[k], r);
      case (kinds[k])
        0: begin
          limit_model[groups[k]] = data[k][5:0];
          if (r.error) begin
            fail("back-to-back limit write ended with ERROR");
          end
        end
        1: begin
          if (r.error || r.rdata != {26'd0, limit_model[groups[k]]}) begin
            fail($sformatf("back-to-back read of limit %0d gave %08h, expected %0d", groups[k], r.rdata,
                           limit_model[groups[k]]));
          end
        end
        2: begin
          enable_model = data[k][7:0];
          if (r.error) begin
            fail("back-to-back enable write ended with ERROR");
          end
        end
        3: begin
          if (r.error || r.rdata != {24'd0, enable_model}) begin
            fail($sformatf("back-to-back read of enable gave %08h, expected %02h", r.rdata, enable_model));
          end
        end
        4: begin
          if (!r.error) begin
            fail("back-to-back unmapped read not ended with ERROR");
          end
        end
        default: begin
        end
      endcase
    end
    check_outputs();
  endtask

  // A long core reset: accesses end in ERROR at once, and registers return to their reset values.
  task automatic test_core_reset_long();
    rsp_t r;
    int id;
    logic [31:0] value;
    $display("test core reset alone, long");
    reg_write(limit_addr(7), 32'd33);
    limit_model[7] = 6'd33;
    reg_write(12'h004, 32'h0F);
    enable_model = 8'h0F;

    core_rst_n = 1'b0;
    repeat (6) @(posedge fab_clk);
    for (int k = 0; k < 6; k++) begin
      collect(submit(command(k[0], limit_addr(7), 32'd40)), r);
      if (!r.error) begin
        fail("access during a core reset not ended with ERROR");
      end
      if (r.end_cycle - r.start_cycle > 8) begin
        fail($sformatf("access during a core reset took %0d cycles", r.end_cycle - r.start_cycle));
      end
    end
    @(negedge fab_clk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail("AHB slave not idle during a core reset");
    end

    // an access in the first cycle after the reset ends completes either way
    @(negedge core_clk);
    id = submit(command(1'b0, limit_addr(7), '0));
    core_rst_n = 1'b1;
    model_reset();
    collect(id, r);
    if (!r.error && r.rdata != 32'd16) begin
      fail($sformatf("read just after a core reset gave %08h", r.rdata));
    end
    reg_read(limit_addr(7), value);
    if (value != 32'd16) begin
      fail($sformatf("limit after a core reset is %0d", value));
    end
    check_all_registers();
  endtask

  // The shortest core reset at every point of a write, with a read of ENGINE_ENABLE right behind it. The write ends
  // either way and an ERROR means the limit is at its reset value. The read gets ENGINE_ENABLE from before or after
  // the reset, and never the response of the write, which a handshake out of step would give it.
  task automatic test_core_reset_pulses();
    rsp_t r;
    int id;
    int follow;
    logic [31:0] value;
    int errors_seen;
    int okays_seen;
    $display("test core reset alone, shortest pulse during an access");
    errors_seen = 0;
    okays_seen = 0;
    for (int k = 0; k < 90; k++) begin
      logic [5:0] fresh;
      fresh = 6'(20 + k % 40);
      reg_write(limit_addr(9), 32'd5);
      reg_write(12'h004, 32'h3C);
      @(negedge fab_clk);
      id = submit(command(1'b1, limit_addr(9), 32'(fresh)));
      follow = submit(command(1'b0, 12'h004, '0));
      #(0.37 * k);
      core_pulse((k % 3 == 0) ? 0.3 : 1.7);
      model_reset();
      collect(id, r);
      begin
        rsp_t read;
        collect(follow, read);
        if (!read.error && read.rdata != 32'h3C && read.rdata != 32'hFF) begin
          fail($sformatf("pulse %0d: ENGINE_ENABLE read %08h behind a write cut by a core reset", k, read.rdata));
        end
      end
      repeat (30) @(posedge fab_clk);
      reg_read(limit_addr(9), value);
      if (r.error) begin
        errors_seen++;
        if (value != 32'd16) begin
          fail($sformatf("pulse %0d: write ended in ERROR but the limit is %0d", k, value));
        end
      end else begin
        okays_seen++;
        if (value != 32'd16 && value != 32'(fresh)) begin
          fail($sformatf("pulse %0d: limit %0d after the write of %0d", k, value, fresh));
        end
      end
      limit_model[9] = value[5:0];
      expect_read(limit_addr(9), value);
    end
    $display("  %0d writes ended in ERROR, %0d OKAY", errors_seen, okays_seen);
    if (errors_seen == 0 || okays_seen == 0) begin
      fail("the pulses did not reach both outcomes");
    end
    check_all_registers();
  endtask

  // The shortest fab reset at every point of a write. The core side finishes a write it has taken with the held
  // data, so the limit is either the old or the new value and never anything else, and a read in the first cycle
  // after the reset is served with the right value.
  logic [5:0] watch_old = 6'd0;
  logic [5:0] watch_new = 6'd0;
  bit         watching = 1'b0;

  always @(posedge core_clk) begin
    if (watching && core_rst_sync_n && group_limit[6*11 +: 6] != watch_old && group_limit[6*11 +: 6] != watch_new) begin
      fail($sformatf("limit 11 became %0d during a write of %0d over %0d", group_limit[6*11 +: 6], watch_new,
                     watch_old));
    end
  end

  task automatic test_fab_reset_pulses();
    rsp_t r;
    int id;
    int follow;
    int changed;
    logic [31:0] value;
    $display("test fab reset alone, shortest pulse during an access");
    changed = 0;
    for (int k = 0; k < 160; k++) begin
      logic [5:0] old_value;
      logic [5:0] fresh;
      old_value = limit_model[11];
      fresh = 6'(1 + (32'(old_value) + k % 7) % 63);
      watch_old = old_value;
      watch_new = fresh;
      watching = 1'b1;
      @(negedge fab_clk);
      id = submit(command(1'b1, limit_addr(11), 32'(fresh)));
      #(0.23 * k);
      follow = submit(command(1'b0, limit_addr(11), '0));
      fab_pulse((k % 2 == 0) ? 0.3 : 2.9, 1'b1);
      collect(id, r);
      if (!r.aborted && !r.done) begin
        fail("write cut by a fab reset neither aborted nor done");
      end
      collect(follow, r);
      if (r.error || r.aborted) begin
        fail($sformatf("pulse %0d: read in the first cycle after a fab reset: error %0d aborted %0d", k, r.error,
                       r.aborted));
      end
      if (r.rdata != {26'd0, old_value} && r.rdata != {26'd0, fresh}) begin
        fail($sformatf("pulse %0d: limit read %08h after a write of %0d over %0d", k, r.rdata, fresh, old_value));
      end
      if (r.rdata[5:0] != old_value) begin
        changed++;
      end
      limit_model[11] = r.rdata[5:0];
      repeat (4) @(posedge core_clk);
      watching = 1'b0;
      expect_read(limit_addr(11), {26'd0, limit_model[11]});
    end
    $display("  %0d of 160 cut writes took effect", changed);
    if (changed == 0 || changed == 160) begin
      fail("the pulses did not reach both outcomes");
    end
    check_all_registers();
  endtask

  // A fab reset that lasts a few cycles, with an access in the first cycle after it.
  task automatic test_fab_reset_long();
    rsp_t r;
    int id;
    $display("test fab reset alone, long");
    reg_write(12'h004, 32'hC3);
    enable_model = 8'hC3;
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (5) @(negedge fab_clk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail("AHB outputs not idle during a fab reset");
    end
    #0.2;
    id = submit(command(1'b0, 12'h004, '0));
    fab_rst_n = 1'b1;
    present_now();
    collect(id, r);
    if (r.error || r.aborted || r.rdata != 32'hC3) begin
      fail($sformatf("read in the first cycle after a fab reset: error %0d data %08h", r.error, r.rdata));
    end
    check_all_registers();
  endtask

  // MAIN
  initial begin
    model_reset();
    repeat (8) @(posedge fab_clk);
    #0.3;
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (12) @(posedge fab_clk);
    if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata})) begin
      fail("AHB outputs unknown after reset");
    end

    test_reset_values();
    test_writes();
    test_counters();
    test_errors();
    test_back_to_back();
    test_core_reset_long();
    test_core_reset_pulses();
    test_fab_reset_pulses();
    test_fab_reset_long();
    test_back_to_back();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
