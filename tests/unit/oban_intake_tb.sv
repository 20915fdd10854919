// Unit testbench of oban_intake against a cycle reference of the port rules.
`timescale 1ns/1ps
module oban_intake_tb;
  import oban_pkg::*;

  localparam real PERIOD = 1.111;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         hit_valid = 1'b0;
  logic         hit_ready;
  logic [63:0]  hit_data = '0;
  logic         pay_valid = 1'b0;
  logic         pay_ready;
  logic [255:0] pay_data = '0;
  logic [63:0]  group_enabled = '1;
  logic [5:0]   q_release = '0;
  logic [5:0]   t_release = '0;
  logic         win_release = 1'b0;
  logic         lock_stop = 1'b0;
  logic         hit_v;
  logic [63:0]  hit_desc;
  logic         hit_keep;
  logic         wr_v;
  logic [8:0]   wr_beat;
  logic [255:0] wr_data;
  logic [8:0]   wptr;
  logic         epoch_tick;
  logic         ev_hit;
  logic         ev_beat;
  logic         ev_disabled;
  logic         ev_age_error;

  always #(PERIOD / 2.0) clk = ~clk;

  oban_intake dut (.*);

  // BENCH STATE
  int errors = 0;
  int cycle = 0;
  int reset_edges = 0;

  // what the bench drives next, chosen at the falling edge
  int   age_mode = 0;              // 0 mixed, 1 near the limit, 2 legal only
  int   pay_rate = 100;            // percent of cycles with a beat offered
  int   hit_rate = 100;
  int   release_rate = 60;
  int   lock_rate = 0;
  logic offer_pending = 1'b0;      // a hit offered and not yet taken

  // payload bookkeeping
  int unsigned beats_accepted = 0; // beats taken so far
  logic [255:0] beat_data [0:511];

  // pipeline of expectations, indexed by cycle modulo 8
  logic        exp_hit_v    [0:7];
  logic [63:0] exp_hit_desc [0:7];
  logic        exp_keep     [0:7];
  logic        exp_disabled [0:7];
  logic        exp_age_err  [0:7];
  logic        exp_wr_v     [0:7];
  logic [8:0]  exp_wr_beat  [0:7];
  logic        exp_tick     [0:7];
  int          exp_age      [0:7];
  logic        exp_legal    [0:7];

  // token reference
  int q_tokens = QUEUE_DEPTH;
  int t_tokens = TAGS;
  logic ready_expected = 1'b0;
  logic ready_known = 1'b0;
  int pool_q = 0;
  int pool_t = 0;
  int pool_both = 0;
  int reserved_q = 0;
  int reserved_t = 0;

  // payload ready reference
  logic prev_offer_waiting = 1'b0;
  logic legal_first = 1'b0;
  logic cur_legal = 1'b0;
  int   prev_age = 0;
  logic prev_hit_valid = 1'b0;
  logic prev_hit_ready = 1'b0;
  logic prev_lock = 1'b0;
  logic pay_ready_expected = 1'b0;
  logic pay_ready_known = 1'b0;
  int   offer_age = 0;
  logic offer_legal = 1'b0;

  // coverage of the rules
  int n_hits = 0;
  int n_dropped_age = 0;
  int n_disabled = 0;
  int n_holds = 0;
  int n_max_age = 0;
  int n_ticks = 0;
  int n_ready_low = 0;
  int n_legal_late = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic int age_of(input logic [63:0] desc, input int unsigned w);
    return int'((w - desc[OFFSET_MSB:OFFSET_LSB+5]) % 512);
  endfunction

  task automatic clear_reference();
    for (int i = 0; i < 8; i++) begin
      exp_hit_v[i]    = 1'b0;
      exp_keep[i]     = 1'b0;
      exp_disabled[i] = 1'b0;
      exp_age_err[i]  = 1'b0;
      exp_wr_v[i]     = 1'b0;
      exp_tick[i]     = 1'b0;
    end
    beats_accepted = 0;
    q_tokens = QUEUE_DEPTH;
    t_tokens = TAGS;
    pool_q = 0;
    pool_t = 0;
    pool_both = 0;
    reserved_q = 0;
    reserved_t = 0;
    prev_offer_waiting = 1'b0;
    prev_hit_valid = 1'b0;
    prev_hit_ready = 1'b0;
    prev_lock = 1'b0;
    ready_known = 1'b0;
    pay_ready_known = 1'b0;
  endtask

  // MONITOR AND REFERENCE
  // Runs at the rising edge on the values of the cycle that ends there.
  always @(posedge clk) begin
    int slot;
    int next;
    int age;
    logic hit_taken;
    logic beat_taken;
    int q_next;
    int t_next;
    logic hold;

    cycle++;
    slot = cycle % 8;
    next = (cycle + 1) % 8;

    if (!rst_n) begin
      // ready falls at the first edge after the reset falls
      reset_edges++;
      if (hit_ready !== 1'b0 && reset_edges > 1) fail("hit_ready high in reset");
      if (pay_ready !== 1'b0 && reset_edges > 1) fail("pay_ready high in reset");
      clear_reference();
    end else begin
      reset_edges = 0;
      // outputs of this cycle against what was predicted for it
      if (ready_known && hit_ready !== ready_expected) fail($sformatf("hit_ready %b, expected %b", hit_ready, ready_expected));
      if (pay_ready_known && pay_ready !== pay_ready_expected) fail($sformatf("pay_ready %b, expected %b", pay_ready, pay_ready_expected));
      if (hit_v !== exp_hit_v[slot]) fail($sformatf("hit_v %b, expected %b", hit_v, exp_hit_v[slot]));
      if (exp_hit_v[slot] && hit_desc !== exp_hit_desc[slot]) fail("hit_desc");
      if (ev_hit !== (exp_keep[slot] | exp_disabled[slot] | exp_age_err[slot])) fail("ev_hit");
      if (hit_keep !== exp_keep[slot]) fail($sformatf("hit_keep %b, expected %b", hit_keep, exp_keep[slot]));
      if (ev_disabled !== exp_disabled[slot]) fail("ev_disabled");
      if (ev_age_error !== exp_age_err[slot]) fail("ev_age_error");
      if (wr_v !== exp_wr_v[slot]) fail("wr_v");
      if (ev_beat !== exp_wr_v[slot]) fail("ev_beat");
      if (exp_wr_v[slot]) begin
        if (wr_beat !== exp_wr_beat[slot]) fail($sformatf("wr_beat %0d, expected %0d", wr_beat, exp_wr_beat[slot]));
        if (wr_data !== beat_data[exp_wr_beat[slot]]) fail("wr_data");
      end
      if (epoch_tick !== exp_tick[slot]) fail("epoch_tick");
      if (epoch_tick) n_ticks++;

      // kept hits reserve tokens that the bench releases later
      if (exp_keep[slot]) begin
        pool_both++;
      end

      hit_taken  = hit_valid & hit_ready;
      beat_taken = pay_valid & pay_ready;
      if (!hit_ready && hit_valid) n_ready_low++;

      // write pointer as the RTL holds it: beats taken before the last edge
      exp_wr_v[(cycle + 2) % 8] = beat_taken;
      exp_tick[(cycle + 2) % 8] = 1'b0;
      if (beat_taken) begin
        exp_wr_beat[(cycle + 2) % 8] = 9'(beats_accepted);
        beat_data[beats_accepted % 512] = pay_data;
        exp_tick[(cycle + 2) % 8] = (beats_accepted % EPOCH_BEATS) == (EPOCH_BEATS - 1);
        beats_accepted++;
      end
      if (wptr !== 9'(beats_accepted - (beat_taken ? 1 : 0) - (exp_wr_v[next] ? 1 : 0))) begin
        fail($sformatf("wptr %0d", wptr));
      end

      // hits taken at this edge: classified one cycle later
      exp_hit_v[next] = hit_taken;
      exp_keep[next] = 1'b0;
      exp_disabled[next] = 1'b0;
      exp_age_err[next] = 1'b0;
      if (hit_taken) begin
        n_hits++;
        age = age_of(hit_data, beats_accepted);
        exp_hit_desc[next] = hit_data;
        exp_age[next] = age;
        exp_legal[next] = cur_legal;
        if (cur_legal && age > AGE_DROP) fail($sformatf("legal hit taken %0d beats old", age));
        if (cur_legal && age == AGE_DROP) n_max_age++;
        if (!cur_legal && age <= AGE_DROP) n_legal_late++;
        offer_pending = 1'b0;
      end

      // classification of the hit of this cycle (cycle 1) uses this cycle's group enables
      if (exp_hit_v[slot]) begin
        if (!group_enabled[exp_hit_desc[slot][GROUP_MSB:GROUP_LSB]]) begin
          exp_disabled[next] = 1'b1;
          n_disabled++;
        end else if (exp_age[slot] > AGE_DROP) begin
          exp_age_err[next] = 1'b1;
          n_dropped_age++;
        end else begin
          exp_keep[next] = 1'b1;
        end
      end

      // tokens: returns count in their own cycle, drops a cycle after the check
      q_next = q_tokens + q_release + win_release - (exp_hit_v[slot] ? 1 : 0)
             + ((exp_disabled[slot] | exp_age_err[slot]) ? 1 : 0);
      t_next = t_tokens + t_release + win_release - (exp_hit_v[slot] ? 1 : 0)
             + ((exp_disabled[slot] | exp_age_err[slot]) ? 1 : 0);
      ready_expected = (q_next > (hit_ready ? 1 : 0)) && (t_next > (hit_ready ? 1 : 0));
      ready_known = 1'b1;
      q_tokens = q_next;
      t_tokens = t_next;

      // reservations never exceed the queue or the tracker
      reserved_q += (hit_taken ? 1 : 0) - ((exp_disabled[slot] | exp_age_err[slot]) ? 1 : 0) - q_release - win_release;
      reserved_t += (hit_taken ? 1 : 0) - ((exp_disabled[slot] | exp_age_err[slot]) ? 1 : 0) - t_release - win_release;
      if (reserved_q > QUEUE_DEPTH) fail($sformatf("%0d queue entries reserved", reserved_q));
      if (reserved_t > TAGS) fail($sformatf("%0d tracker entries reserved", reserved_t));

      // payload ready: a legal hit still waiting may not get older than AGE_DROP
      hold = prev_hit_valid && !prev_hit_ready && !hit_ready && legal_first && (prev_age + (pay_ready ? 1 : 0) >= AGE_DROP);
      if (hold) n_holds++;
      pay_ready_expected = !lock_stop && !hold;
      pay_ready_known = 1'b1;
      prev_hit_valid = hit_valid;
      prev_hit_ready = hit_ready;
      prev_age = age_of(hit_data, beats_accepted);
      legal_first = cur_legal;
    end
  end

  // STIMULUS
  // Drives the next cycle's inputs at the falling edge.
  always @(negedge clk) begin
    int age;
    int n;
    int unsigned w_now;

    if (!rst_n) begin
      // a legal hit and a beat stay offered through reset
      pay_valid = 1'b1;
      q_release = '0;
      t_release = '0;
      win_release = 1'b0;
      lock_stop = 1'b0;
      age = 1 + int'($urandom % AGE_LIMIT);
      hit_valid = 1'b1;
      hit_data = {$urandom, $urandom};
      hit_data[OFFSET_MSB:OFFSET_LSB] = {9'(0 - age), 5'($urandom)};
      offer_pending = 1'b1;
      cur_legal = 1'b1;
    end else begin
      pay_valid = ($urandom % 100) < pay_rate;
      pay_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      w_now = beats_accepted + ((pay_valid && pay_ready) ? 1 : 0);

      // a hit once offered stays offered until taken
      if (!offer_pending) begin
        hit_valid = ($urandom % 100) < hit_rate;
        if (hit_valid) begin
          case (age_mode)
            0: age = (($urandom % 10) == 0) ? int'($urandom % 512) : 1 + int'($urandom % 196);
            1: age = 186 + int'($urandom % 7);
            default: age = 1 + int'($urandom % AGE_LIMIT);
          endcase
          hit_data = {$urandom, $urandom};
          hit_data[OFFSET_MSB:OFFSET_LSB] = {9'(w_now - age), 5'($urandom)};
          offer_pending = 1'b1;
          offer_age = age;
          cur_legal = age <= AGE_LIMIT;
        end
      end

      // token returns, never more than reserved
      q_release = '0;
      t_release = '0;
      win_release = 1'b0;
      if (($urandom % 100) < release_rate) begin
        if (pool_both > 0 && ($urandom % 3) == 0) begin
          win_release = 1'b1;
          pool_both--;
        end else if (pool_both > 0) begin
          n = 1 + int'($urandom % 2);
          if (n > pool_both) n = pool_both;
          pool_both -= n;
          pool_q += n;
          pool_t += n;
        end
        n = int'($urandom % 3);
        if (n > pool_q) n = pool_q;
        q_release = 6'(n);
        pool_q -= n;
        n = int'($urandom % 3);
        if (n > pool_t) n = pool_t;
        t_release = 6'(n);
        pool_t -= n;
      end

      lock_stop = ($urandom % 100) < lock_rate;
      if (($urandom % 200) == 0) begin
        group_enabled = {$urandom, $urandom} | {$urandom, $urandom};
      end
    end
  end

  // SEQUENCE
  task automatic run_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // reset with both valids high: nothing may be taken
    rst_n = 1'b0;
    run_cycles(6);
    @(negedge clk);
    rst_n = 1'b1;

    // mixed traffic, disabled groups and illegal ages
    age_mode = 0;
    run_cycles(1500);

    // starve the tokens with hits near the age limit, so payload is held
    age_mode = 1;
    release_rate = 0;
    run_cycles(600);
    release_rate = 3;
    run_cycles(1500);
    release_rate = 60;
    run_cycles(300);

    // lock stops and idle gaps
    age_mode = 2;
    lock_rate = 20;
    pay_rate = 70;
    hit_rate = 60;
    run_cycles(1000);
    lock_rate = 0;
    pay_rate = 100;
    hit_rate = 100;

    // reset in mid-traffic, then traffic from the first cycle after it
    @(negedge clk);
    rst_n = 1'b0;
    run_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    #0.1;
    if (!(hit_valid && hit_ready && pay_valid && pay_ready)) fail("no transfer in the first cycle after reset");
    age_mode = 0;
    run_cycles(1500);

    $display("FIGURE hits %0d age_drops %0d disabled %0d holds %0d taken_at_196 %0d late_legal %0d ticks %0d ready_low %0d",
             n_hits, n_dropped_age, n_disabled, n_holds, n_max_age, n_legal_late, n_ticks, n_ready_low);
    if (n_dropped_age == 0 || n_disabled == 0 || n_holds == 0 || n_max_age == 0 || n_ticks < 10 || n_ready_low == 0) begin
      fail("a rule was not exercised");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
