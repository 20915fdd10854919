// Unit bench of the tracker against a cycle reference model.
`timescale 1ns/1ps
module oban_tracker_tb;
  import oban_pkg::*;

  typedef enum int { FREE, QUEUED, PICKED, OUTSTANDING, REPORTING } state_t;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                vrd_valid = 1'b0;
  logic [TAG_BITS-1:0] vrd_tag = '0;
  logic                vrd_match = 1'b0;
  logic                rpt_ready = 1'b0;
  logic                alloc_v = 1'b0;
  logic [TAG_BITS-1:0] alloc_tag = '0;
  logic [63:0]         alloc_desc = '0;
  logic                widen_v = 1'b0;
  logic [TAG_BITS-1:0] widen_tag = '0;
  logic [63:0]         widen_desc = '0;
  logic [TAGS-1:0]     flush_tags = '0;
  logic                pick_v = 1'b0;
  logic [TAG_BITS-1:0] pick_tag = '0;
  logic                last_v = 1'b0;
  logic [TAG_BITS-1:0] last_tag = '0;
  logic [8:0]          wptr;

  logic                rpt_valid;
  logic [63:0]         rpt_data;
  logic                free_v;
  logic [TAG_BITS-1:0] free_tag;
  logic                done_v;
  logic [5:0]          done_group;
  logic                lock_stop;
  logic [1:0]          t_free;
  logic [5:0]          in_use;
  logic                ev_verdict_error;
  logic                ev_report;

  always #5 clk = ~clk;

  oban_tracker dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .vrd_valid        (vrd_valid),
    .vrd_tag          (vrd_tag),
    .vrd_match        (vrd_match),
    .rpt_valid        (rpt_valid),
    .rpt_ready        (rpt_ready),
    .rpt_data         (rpt_data),
    .alloc_v          (alloc_v),
    .alloc_tag        (alloc_tag),
    .alloc_desc       (alloc_desc),
    .widen_v          (widen_v),
    .widen_tag        (widen_tag),
    .widen_desc       (widen_desc),
    .flush_tags       (flush_tags),
    .pick_v           (pick_v),
    .pick_tag         (pick_tag),
    .last_v           (last_v),
    .last_tag         (last_tag),
    .wptr             (wptr),
    .free_v           (free_v),
    .free_tag         (free_tag),
    .done_v           (done_v),
    .done_group       (done_group),
    .lock_stop        (lock_stop),
    .t_free           (t_free),
    .in_use           (in_use),
    .ev_verdict_error (ev_verdict_error),
    .ev_report        (ev_report)
  );

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // PAYLOAD SIDE, built like the intake: pay_ready is registered from lock_stop, an accepted beat sits one cycle
  // in the port register, and wptr counts the beats accepted before it.
  logic       pay_valid = 1'b0;
  logic       pay_ready_q;
  logic       pay_held_q;
  logic [8:0] beat_count;
  int         accepted;

  always @(posedge clk) begin
    if (!rst_n) begin
      pay_ready_q <= 1'b0;
      pay_held_q <= 1'b0;
      beat_count <= '0;
      accepted <= 0;
    end else begin
      pay_ready_q <= ~lock_stop;
      pay_held_q <= pay_valid & pay_ready_q;
      if (pay_held_q) begin
        beat_count <= beat_count + 9'd1;
      end
      if (pay_valid && pay_ready_q) begin
        accepted <= accepted + 1;
      end
    end
  end

  assign wptr = beat_count;

  // REFERENCE STATE
  state_t              ref_state [TAGS];
  logic [63:0]         ref_desc [TAGS];
  int                  ref_order [$];
  bit                  ref_vrd_valid_q;
  logic [4:0]          ref_vrd_tag_q;
  bit                  ref_vrd_match_q;
  bit                  ref_rpt_valid;
  logic [63:0]         ref_rpt_data;
  int                  ref_rpt_tag;
  int                  ref_rpt_tag_before;    // the report register's tag before this cycle's load
  bit                  ref_free_v;
  int                  ref_free_tag;
  bit                  ref_done_v;
  logic [5:0]          ref_done_group;
  int                  ref_t_free;
  int                  ref_in_use;
  bit                  ref_error;
  bit                  ref_report;
  bit                  ref_lock_stop;
  bit                  last_rpt_valid;
  logic [63:0]         last_rpt_data;
  bit                  last_rpt_ready;

  // Coverage of the rules
  int seen_alloc;
  int seen_widen;
  int seen_flush_many;
  int seen_verdict_free;
  int seen_verdict_report;
  int seen_error [5];
  int seen_double_free;
  int seen_report_stall;
  int seen_report_run;
  int seen_lock_stop;
  int seen_payload_held;
  int seen_no_free;
  int seen_all_used;

  task automatic ref_reset();
    for (int t = 0; t < TAGS; t++) begin
      ref_state[t] = FREE;
    end
    ref_order.delete();
    ref_vrd_valid_q = 1'b0;
    ref_rpt_valid = 1'b0;
    ref_rpt_data = '0;
    ref_free_v = 1'b1;
    ref_free_tag = 0;
    ref_done_v = 1'b0;
    ref_t_free = 0;
    ref_in_use = 0;
    ref_error = 1'b0;
    ref_report = 1'b0;
    ref_lock_stop = 1'b0;
    last_rpt_valid = 1'b0;
  endtask

  function automatic bit near_lock(input logic [63:0] desc, input logic [8:0] pointer);
    logic [8:0] distance;
    distance = desc[21:13] - pointer;
    return distance < 9'(LOCK_MARGIN);
  endfunction

  task automatic ref_cycle();
    bit verdict_ok;
    bit taken;
    bit load;
    int free_first;
    int free_rest;
    int busy;
    bit stop;

    // PORT PROTOCOL, independent of the model
    if (last_rpt_valid && !last_rpt_ready && (rpt_valid !== 1'b1 || rpt_data !== last_rpt_data)) begin
      fail("report not held while waiting");
    end
    if (rpt_valid === 1'b0 && rpt_data !== '0) begin
      fail("rpt_data not 0 while rpt_valid is low");
    end
    last_rpt_valid = rpt_valid;
    last_rpt_data = rpt_data;
    last_rpt_ready = rpt_ready;

    // OUTPUTS OF THIS CYCLE
    if (rpt_valid !== ref_rpt_valid || rpt_data !== ref_rpt_data) begin
      fail($sformatf("report %0b %h, expected %0b %h", rpt_valid, rpt_data, ref_rpt_valid, ref_rpt_data));
    end
    if (free_v !== ref_free_v || (ref_free_v && int'(free_tag) != ref_free_tag)) begin
      fail($sformatf("free %0b %0d, expected %0b %0d", free_v, free_tag, ref_free_v, ref_free_tag));
    end
    if (done_v !== ref_done_v || (ref_done_v && done_group !== ref_done_group)) begin
      fail($sformatf("done %0b %0d, expected %0b %0d", done_v, done_group, ref_done_v, ref_done_group));
    end
    if (int'(t_free) != ref_t_free || int'(in_use) != ref_in_use) begin
      fail($sformatf("t_free %0d in_use %0d, expected %0d %0d", t_free, in_use, ref_t_free, ref_in_use));
    end
    if (ev_verdict_error !== ref_error || ev_report !== ref_report) begin
      fail($sformatf("events %0b %0b, expected %0b %0b", ev_verdict_error, ev_report, ref_error, ref_report));
    end
    if (lock_stop !== ref_lock_stop) begin
      fail($sformatf("lock_stop %0b, expected %0b", lock_stop, ref_lock_stop));
    end

    // EVENTS OF THIS CYCLE
    verdict_ok = ref_vrd_valid_q && ref_state[ref_vrd_tag_q] == OUTSTANDING;
    taken = ref_rpt_valid && rpt_ready;
    load = !ref_rpt_valid || rpt_ready;
    if (ref_vrd_valid_q && !verdict_ok) begin
      seen_error[int'(ref_state[ref_vrd_tag_q])]++;
    end
    if (verdict_ok && !ref_vrd_match_q && taken) begin
      seen_double_free++;
    end
    if (ref_rpt_valid && !rpt_ready) begin
      seen_report_stall++;
    end
    if (taken && ref_order.size() > 0) begin
      seen_report_run++;
    end

    // Registered results
    ref_done_v = verdict_ok;
    ref_done_group = ref_desc[ref_vrd_tag_q][27:22];
    ref_t_free = int'(verdict_ok && !ref_vrd_match_q) + int'(taken);
    ref_error = ref_vrd_valid_q && !verdict_ok;
    ref_report = taken;

    stop = 1'b0;
    busy = 0;
    free_first = -1;
    free_rest = -1;
    for (int t = 0; t < TAGS; t++) begin
      if (ref_state[t] != FREE) begin
        busy++;
        if (near_lock(ref_desc[t], wptr)) begin
          stop = 1'b1;
        end
      end else begin
        if (free_first < 0) begin
          free_first = t;
        end
        if (free_rest < 0 && t != ref_free_tag) begin
          free_rest = t;
        end
      end
    end
    ref_lock_stop = stop;
    ref_in_use = busy;
    if (stop) begin
      seen_lock_stop++;
    end
    if (busy == TAGS) begin
      seen_all_used++;
    end

    // Report port
    if (load) begin
      if (ref_order.size() > 0) begin
        ref_rpt_tag = ref_order.pop_front();
        ref_rpt_valid = 1'b1;
        ref_rpt_data = ref_desc[ref_rpt_tag];
      end else begin
        ref_rpt_valid = 1'b0;
        ref_rpt_data = '0;
      end
    end

    // Tag states
    if (taken) begin
      ref_state[ref_rpt_tag_before] = FREE;
    end
    if (verdict_ok) begin
      if (ref_vrd_match_q) begin
        ref_state[ref_vrd_tag_q] = REPORTING;
        ref_order.push_back(int'(ref_vrd_tag_q));
        seen_verdict_report++;
      end else begin
        ref_state[ref_vrd_tag_q] = FREE;
        seen_verdict_free++;
      end
    end
    if (last_v) begin
      ref_state[last_tag] = OUTSTANDING;
    end
    if (pick_v) begin
      ref_state[pick_tag] = PICKED;
    end
    if ($countones(flush_tags) > 1) begin
      seen_flush_many++;
    end
    for (int t = 0; t < TAGS; t++) begin
      if (flush_tags[t]) begin
        ref_state[t] = FREE;
      end
    end
    if (widen_v) begin
      ref_desc[widen_tag][21:0] = widen_desc[21:0];
      seen_widen++;
    end
    if (alloc_v) begin
      ref_state[alloc_tag] = QUEUED;
      ref_desc[alloc_tag] = alloc_desc;
      seen_alloc++;
    end

    // Free tag, from the states of this cycle
    if (alloc_v) begin
      ref_free_v = free_rest >= 0;
      ref_free_tag = (free_rest >= 0) ? free_rest : 0;
    end else begin
      ref_free_v = free_first >= 0;
      ref_free_tag = (free_first >= 0) ? free_first : 0;
    end
    if (!ref_free_v) begin
      seen_no_free++;
    end

    ref_vrd_valid_q = vrd_valid;
    ref_vrd_tag_q = vrd_tag;
    ref_vrd_match_q = vrd_match;
  endtask

  // No accepted beat may land on a beat of a span that is locked in the model.
  task automatic check_overwrite();
    if (pay_valid && pay_ready_q) begin
      int beat;
      beat = accepted % RING_BEATS;
      for (int t = 0; t < TAGS; t++) begin
        if (ref_state[t] != FREE) begin
          int first;
          int last;
          first = int'(ref_desc[t][21:13]);
          last = int'(14'(ref_desc[t][21:8] + ref_desc[t][7:0]) >> 5);
          if (((beat - first + RING_BEATS) % RING_BEATS) <= ((last - first + RING_BEATS) % RING_BEATS)) begin
            fail($sformatf("beat %0d written over locked tag %0d (beats %0d to %0d)", beat, t, first, last));
          end
        end
      end
    end
    if (pay_valid && !pay_ready_q) begin
      seen_payload_held++;
    end
  endtask

  always @(negedge clk) begin
    if (!rst_n) begin
      ref_reset();
    end else begin
      check_overwrite();
      ref_rpt_tag_before = ref_rpt_tag;
      ref_cycle();
    end
  end

  // DRIVING
  task automatic step();
    @(posedge clk);
    #1;
    alloc_v = 1'b0;
    widen_v = 1'b0;
    flush_tags = '0;
    pick_v = 1'b0;
    last_v = 1'b0;
    vrd_valid = 1'b0;
    alloc_desc = {$urandom, $urandom};
  endtask

  // A span recent in the ring: first beat 1 to 200 beats behind the beat count, last byte already written.
  function automatic logic [63:0] recent_desc();
    int age;
    int start;
    int length;
    age = int'($urandom_range(2, 200));
    length = int'($urandom_range(0, 255));
    if (length > 32 * (age - 1) - 1) begin
      length = 32 * (age - 1) - 1;
    end
    start = ((int'(accepted) - age) * 32 + int'($urandom_range(0, 31)) + 16384 * 4) % 16384;
    return {20'($urandom), 16'($urandom), 6'($urandom_range(0, 63)), 14'(start), 8'(length)};
  endfunction

  function automatic int pick_state(input state_t wanted);
    int found;
    int count;
    found = -1;
    count = 0;
    for (int t = 0; t < TAGS; t++) begin
      if (ref_state[t] == wanted) begin
        count++;
        if ($urandom_range(1, count) == 1) begin
          found = t;
        end
      end
    end
    return found;
  endfunction

  int verdict_pct;
  int engine_pct;
  int ready_pct;
  int error_pct;

  task automatic random_cycle();
    int t;
    bit [TAGS-1:0] busy;
    busy = '0;
    pay_valid = $urandom_range(0, 99) < 90;
    rpt_ready = $urandom_range(0, 99) < ready_pct;
    if (free_v && $urandom_range(0, 99) < 60) begin
      alloc_v = 1'b1;
      alloc_tag = free_tag;
      alloc_desc = recent_desc();
      busy[free_tag] = 1'b1;
    end
    t = pick_state(QUEUED);
    if (t >= 0 && $urandom_range(0, 99) < 40) begin
      logic [63:0] fresh;
      fresh = recent_desc();
      widen_v = 1'b1;
      widen_tag = 5'(t);
      widen_desc = {$urandom, $urandom};
      widen_desc[21:0] = fresh[21:0];
    end
    t = pick_state(QUEUED);
    if (t >= 0 && $urandom_range(0, 99) < engine_pct) begin
      pick_v = 1'b1;
      pick_tag = 5'(t);
      busy[t] = 1'b1;
    end
    t = pick_state(PICKED);
    if (t >= 0 && $urandom_range(0, 99) < engine_pct) begin
      last_v = 1'b1;
      last_tag = 5'(t);
    end
    if ($urandom_range(0, 99) == 0) begin
      for (int k = 0; k < TAGS; k++) begin
        if (ref_state[k] == QUEUED && !busy[k] && $urandom_range(0, 1) == 1) begin
          flush_tags[k] = 1'b1;
        end
      end
    end
    if ($urandom_range(0, 99) < error_pct) begin
      vrd_valid = 1'b1;
      vrd_tag = 5'($urandom_range(0, TAGS - 1));
      vrd_match = $urandom_range(0, 1) == 1;
    end else begin
      t = pick_state(OUTSTANDING);
      if (t >= 0 && $urandom_range(0, 99) < verdict_pct) begin
        vrd_valid = 1'b1;
        vrd_tag = 5'(t);
        vrd_match = $urandom_range(0, 99) < 40;
      end
    end
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    step();
    step();
    rst_n = 1'b1;

    // DIRECTED: report order under back-pressure, a verdict error on a queued tag, and two frees in one cycle
    begin
      int tags [3];
      for (int k = 0; k < 3; k++) begin
        step();
        tags[k] = int'(free_tag);
        alloc_v = 1'b1;
        alloc_tag = free_tag;
        alloc_desc = {20'(k + 1), 16'(7), 6'(k), 14'(100 * k), 8'(9)};
      end
      step();
      vrd_valid = 1'b1;
      vrd_tag = 5'(tags[0]);
      vrd_match = 1'b1;
      for (int k = 0; k < 3; k++) begin
        step();
        pick_v = 1'b1;
        pick_tag = 5'(tags[k]);
      end
      for (int k = 0; k < 3; k++) begin
        step();
        last_v = 1'b1;
        last_tag = 5'(tags[k]);
      end
      step();
      rpt_ready = 1'b0;
      for (int k = 2; k >= 0; k--) begin
        step();
        vrd_valid = 1'b1;
        vrd_tag = 5'(tags[k]);
        vrd_match = 1'b1;
      end
      for (int k = 0; k < 10; k++) begin
        step();
      end
      if (rpt_valid !== 1'b1 || rpt_data[63:44] !== 20'd3) begin
        fail("first report is not the first verdict");
      end
      rpt_ready = 1'b1;
      for (int k = 0; k < 10; k++) begin
        step();
      end
    end

    // RANDOM TRAFFIC
    for (int phase = 0; phase < 6; phase++) begin
      verdict_pct = (phase % 2 == 0) ? 60 : 3;
      engine_pct = (phase % 3 == 2) ? 2 : 50;
      ready_pct = (phase == 1) ? 5 : 70;
      error_pct = (phase == 3) ? 20 : 3;
      for (int k = 0; k < 4000; k++) begin
        step();
        random_cycle();
      end
      if (phase == 4) begin
        // Core reset in mid-traffic
        step();
        rst_n = 1'b0;
        step();
        step();
        rst_n = 1'b1;
      end
    end
    verdict_pct = 100;
    engine_pct = 100;
    ready_pct = 100;
    error_pct = 0;
    for (int k = 0; k < 400; k++) begin
      step();
      random_cycle();
      alloc_v = 1'b0;
    end
    step();
    pay_valid = 1'b0;

    if (seen_alloc == 0 || seen_widen == 0 || seen_flush_many == 0 || seen_verdict_free == 0
        || seen_verdict_report == 0 || seen_error[int'(FREE)] == 0 || seen_error[int'(QUEUED)] == 0
        || seen_error[int'(PICKED)] == 0 || seen_error[int'(REPORTING)] == 0 || seen_double_free == 0
        || seen_report_stall == 0 || seen_report_run == 0 || seen_lock_stop == 0 || seen_payload_held == 0
        || seen_no_free == 0 || seen_all_used == 0) begin
      fail("a rule was not exercised");
    end
    $display("seen: alloc %0d widen %0d flush of several %0d, verdicts free %0d report %0d", seen_alloc, seen_widen,
             seen_flush_many, seen_verdict_free, seen_verdict_report);
    $display("seen: verdict errors on free %0d queued %0d picked %0d reporting %0d, two frees in a cycle %0d",
             seen_error[int'(FREE)], seen_error[int'(QUEUED)], seen_error[int'(PICKED)],
             seen_error[int'(REPORTING)], seen_double_free);
    $display("seen: report stalls %0d, back-to-back reports %0d, lock_stop %0d, payload held %0d, no free tag %0d",
             seen_report_stall, seen_report_run, seen_lock_stop, seen_payload_held, seen_no_free);
    $display("seen: all tags in use %0d, beats accepted %0d", seen_all_used, accepted);
    $display("cycles %0d, errors %0d", cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
