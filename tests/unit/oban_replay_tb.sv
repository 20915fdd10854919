// Unit testbench of the replay ring and the aligner against a reference ring.
module oban_replay_tb;
  import oban_pkg::*;

  localparam realtime HALF_PERIOD = 0.5555;
  localparam int GRANT_TO_DISPATCH = 5;
  localparam int WATCHDOG = 2000;

  // DUT SIGNALS
  logic                clk;
  logic                rst_n;
  logic                scan_en;
  logic                wr_v;
  logic [8:0]          wr_beat;
  logic [255:0]        wr_data;
  logic                grant_v;
  logic [TAG_BITS-1:0] grant_tag;
  logic [2:0]          grant_engine;
  logic [63:0]         grant_desc;
  logic                grant_ready;
  logic                rd_v;
  logic [511:0]        rd_data;
  logic [4:0]          rd_shift;
  logic                rd_first;
  logic                rd_last;
  logic [5:0]          rd_bytes;
  logic [TAG_BITS-1:0] rd_tag;
  logic [2:0]          rd_engine;
  logic [19:0]         rd_flow;
  logic [15:0]         rd_rule;
  logic                dsp_valid;
  logic [2:0]          dsp_engine;
  logic [TAG_BITS-1:0] dsp_tag;
  logic                dsp_first;
  logic                dsp_last;
  logic [5:0]          dsp_bytes;
  logic [19:0]         dsp_flow;
  logic [15:0]         dsp_rule;
  logic [255:0]        dsp_data;
  logic                last_v;
  logic [TAG_BITS-1:0] last_tag;
  logic                ev_dispatched;

  oban_replay u_replay (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .wr_v         (wr_v),
    .wr_beat      (wr_beat),
    .wr_data      (wr_data),
    .grant_v      (grant_v),
    .grant_tag    (grant_tag),
    .grant_engine (grant_engine),
    .grant_desc   (grant_desc),
    .grant_ready  (grant_ready),
    .rd_v         (rd_v),
    .rd_data      (rd_data),
    .rd_shift     (rd_shift),
    .rd_first     (rd_first),
    .rd_last      (rd_last),
    .rd_bytes     (rd_bytes),
    .rd_tag       (rd_tag),
    .rd_engine    (rd_engine),
    .rd_flow      (rd_flow),
    .rd_rule      (rd_rule)
  );

  oban_aligner u_aligner (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rd_v          (rd_v),
    .rd_data       (rd_data),
    .rd_shift      (rd_shift),
    .rd_first      (rd_first),
    .rd_last       (rd_last),
    .rd_bytes      (rd_bytes),
    .rd_tag        (rd_tag),
    .rd_engine     (rd_engine),
    .rd_flow       (rd_flow),
    .rd_rule       (rd_rule),
    .dsp_valid     (dsp_valid),
    .dsp_engine    (dsp_engine),
    .dsp_tag       (dsp_tag),
    .dsp_first     (dsp_first),
    .dsp_last      (dsp_last),
    .dsp_bytes     (dsp_bytes),
    .dsp_flow      (dsp_flow),
    .dsp_rule      (dsp_rule),
    .dsp_data      (dsp_data),
    .last_v        (last_v),
    .last_tag      (last_tag),
    .ev_dispatched (ev_dispatched)
  );

  // CLOCK
  initial clk = 1'b0;
  always #(HALF_PERIOD) clk = !clk;

  // REFERENCE RING
  // Payload beats are numbered from 0 after each reset. A slot remembers which beat it holds,
  // so that a read of the wrong lap is caught.
  logic [7:0] ref_bytes [RING_BEATS*32];
  int         ref_beat [RING_BEATS];
  int         ref_cycle [RING_BEATS];
  int         next_beat;

  typedef struct packed {
    int          cycle;
    logic [7:0]  addr;
    logic [255:0] data;
  } write_t;

  write_t bank_writes [2][$];

  typedef struct packed {
    int tag;
    int engine;
    int flow;
    int rule;
    int start_beat;
    int lane;
    int bytes;
    int grant_cycle;
    bit idle_at_grant;
  } span_t;

  span_t in_flight [$];

  // TEST SETTINGS
  string test_name;
  int    seed;
  int    commit_gap;
  int    span_target;
  int    payload_percent;
  int    grant_percent;
  int    idle_percent;
  int    reset_every;
  int    bank_mode;

  // SCOREBOARD
  int  cycle;
  int  errors;
  int  spans_granted;
  int  spans_done;
  int  beats_out;
  int  out_beat;
  int  last_progress;
  int  reads [2];
  int  writes [2];
  int  write_waits;
  int  latency_max;
  int  latency_idle_count;
  int  measure_start;
  int  measure_end;
  int  measure_reads [2];
  int  sweep_next;
  int  sweep_order [8192];
  int  reset_count;
  int  reset_hold;
  int  idle_left;
  int  tag_next;
  int  reset_cycles;
  bit  saturated;
  int  first_grant;
  int  last_read;
  int  ideal_cycles;
  int  previous_bank;

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic int ref_byte(int address);
    int beat;
    int slot;
    beat = address / 32;
    slot = beat % RING_BEATS;
    if (ref_beat[slot] != beat) begin
      fail($sformatf("reference slot %0d holds beat %0d, not %0d", slot, ref_beat[slot], beat));
      return 0;
    end
    return int'(ref_bytes[slot*32 + address % 32]);
  endfunction

  // Newest beat that the replay unit may read in a grant that is valid in cycle `now`.
  function automatic int readable_beat(int now);
    int beat;
    beat = next_beat - 1;
    while (beat >= 0 && ref_cycle[beat % RING_BEATS] > now - commit_gap) begin
      beat--;
    end
    return beat;
  endfunction

  function automatic int oldest_locked_beat();
    int oldest;
    oldest = next_beat;
    foreach (in_flight[i]) begin
      if (in_flight[i].start_beat < oldest) begin
        oldest = in_flight[i].start_beat;
      end
    end
    return oldest;
  endfunction

  // Chooses the next span, or returns 0 when none is readable yet.
  function automatic bit make_span(int now, output span_t span);
    int newest;
    int lane;
    int bytes;
    int reach;
    int end_beat;
    int bank;
    bank = (bank_mode == 2) ? spans_granted % 2 : bank_mode;
    newest = readable_beat(now);
    if (saturated && newest < 16) begin
      return 1'b0;
    end
    if (test_name == "sweep") begin
      lane = sweep_order[sweep_next] % 32;
      bytes = sweep_order[sweep_next] / 32 + 1;
    end else if (bank_mode >= 0) begin
      lane = pick(0, 31);
      bytes = pick(1, 32 - lane);
    end else begin
      lane = pick(0, 31);
      bytes = ($urandom % 4 == 0) ? pick(1, 256) : pick(1, 64);
    end
    reach = (lane + bytes - 1) / 32;
    case ($urandom % 4)
      0: end_beat = newest;
      1: end_beat = newest - pick(0, 8);
      default: end_beat = newest - pick(0, 150);
    endcase
    if (bank >= 0 && end_beat % 2 != bank) begin
      end_beat = end_beat - 1;
    end
    if (end_beat - reach < 0) begin
      end_beat = newest;
      if (bank >= 0 && end_beat % 2 != bank) begin
        end_beat = end_beat - 1;
      end
    end
    if (end_beat - reach < 0) begin
      return 1'b0;
    end
    span.tag = tag_next;
    span.engine = pick(0, 7);
    span.flow = int'($urandom % (1 << 20));
    span.rule = int'($urandom % (1 << 16));
    span.start_beat = end_beat - reach;
    span.lane = lane;
    span.bytes = bytes;
    span.grant_cycle = now;
    span.idle_at_grant = (in_flight.size() == 0);
    return 1'b1;
  endfunction

  // CHECKS OF ONE CYCLE
  task automatic check_ring_pins();
    logic       en [2];
    logic       we [2];
    logic [7:0] addr [2];
    logic [255:0] wdata [2];
    en[0] = u_replay.u_ring_b0.en;
    we[0] = u_replay.u_ring_b0.we;
    addr[0] = u_replay.u_ring_b0.addr;
    wdata[0] = u_replay.u_ring_b0.wdata;
    en[1] = u_replay.u_ring_b1.en;
    we[1] = u_replay.u_ring_b1.we;
    addr[1] = u_replay.u_ring_b1.addr;
    wdata[1] = u_replay.u_ring_b1.wdata;
    for (int bank = 0; bank < 2; bank++) begin
      if (en[bank] && we[bank]) begin
        writes[bank]++;
        if (bank_writes[bank].size() == 0) begin
          fail($sformatf("bank %0d written with no payload beat waiting", bank));
        end else begin
          if (bank_writes[bank][0].addr != addr[bank]) begin
            fail($sformatf("bank %0d written at %0d, expected %0d", bank, addr[bank], bank_writes[bank][0].addr));
          end
          if (bank_writes[bank][0].data != wdata[bank]) begin
            fail($sformatf("bank %0d write data differs at %0d", bank, addr[bank]));
          end
          if (cycle - bank_writes[bank][0].cycle == 2) begin
            write_waits++;
          end
          void'(bank_writes[bank].pop_front());
        end
      end
      if (en[bank] && !we[bank]) begin
        reads[bank]++;
        last_read = cycle;
        if (cycle >= measure_start && measure_end == 0) begin
          measure_reads[bank]++;
        end
      end
      if (bank_writes[bank].size() != 0 && cycle - bank_writes[bank][0].cycle >= 2) begin
        fail($sformatf("bank %0d beat of cycle %0d not written by cycle %0d", bank, bank_writes[bank][0].cycle, cycle));
        void'(bank_writes[bank].pop_front());
      end
    end
  endtask

  task automatic check_dispatch();
    span_t span;
    int    beats;
    int    expected_bytes;
    int    base;
    logic [7:0] expected;
    if (!dsp_valid) begin
      if (dsp_engine != 0 || dsp_tag != 0 || dsp_first || dsp_last || dsp_bytes != 0 || dsp_flow != 0 || dsp_rule != 0 || dsp_data != 0) begin
        fail("dsp_* not 0 while dsp_valid is low");
      end
      if (last_v || ev_dispatched) begin
        fail("last_v or ev_dispatched high without a dispatch beat");
      end
      return;
    end
    if (in_flight.size() == 0) begin
      fail("dispatch beat with no span granted");
      return;
    end
    span = in_flight[0];
    beats = (span.bytes + 31) / 32;
    expected_bytes = (out_beat == beats - 1) ? span.bytes - 32 * (beats - 1) : 32;
    if (dsp_first != (out_beat == 0) || dsp_last != (out_beat == beats - 1)) begin
      fail($sformatf("tag %0d beat %0d of %0d: first %0b last %0b", span.tag, out_beat, beats, dsp_first, dsp_last));
    end
    if (int'(dsp_bytes) != expected_bytes) begin
      fail($sformatf("tag %0d beat %0d: dsp_bytes %0d, expected %0d", span.tag, out_beat, dsp_bytes, expected_bytes));
    end
    if (int'(dsp_tag) != span.tag || int'(dsp_engine) != span.engine || int'(dsp_flow) != span.flow || int'(dsp_rule) != span.rule) begin
      fail($sformatf("tag %0d beat %0d: span fields differ (tag %0d engine %0d)", span.tag, out_beat, dsp_tag, dsp_engine));
    end
    if (last_v != dsp_last || ev_dispatched != dsp_last || (dsp_last && last_tag != dsp_tag)) begin
      fail("last_v, last_tag or ev_dispatched differ from the dispatch beat");
    end
    base = span.start_beat * 32 + span.lane + 32 * out_beat;
    for (int i = 0; i < 32; i++) begin
      expected = (i < expected_bytes) ? 8'(ref_byte(base + i)) : 8'h00;
      if (dsp_data[8*i +: 8] != expected) begin
        fail($sformatf("tag %0d beat %0d lane %0d: %02x, expected %02x (lane %0d, %0d bytes)", span.tag, out_beat, i, dsp_data[8*i +: 8], expected, span.lane, span.bytes));
        break;
      end
    end
    if (out_beat == 0) begin
      if (cycle - span.grant_cycle > latency_max) begin
        latency_max = cycle - span.grant_cycle;
      end
      if (span.idle_at_grant) begin
        latency_idle_count++;
        if (cycle - span.grant_cycle != GRANT_TO_DISPATCH) begin
          fail($sformatf("tag %0d: first beat %0d cycles after an uncontended grant", span.tag, cycle - span.grant_cycle));
        end
      end
    end
    beats_out++;
    last_progress = cycle;
    if (out_beat == beats - 1) begin
      out_beat = 0;
      spans_done++;
      void'(in_flight.pop_front());
    end else begin
      out_beat++;
    end
  endtask

  // STIMULUS OF THE NEXT CYCLE
  task automatic drive_payload(int now);
    logic [255:0] data;
    int           slot;
    bit           stop;
    stop = (next_beat + 4 >= oldest_locked_beat() + RING_BEATS);
    if (reset_hold == 0 && !stop && pick(1, 100) <= payload_percent) begin
      for (int i = 0; i < 8; i++) begin
        data[32*i +: 32] = $urandom;
      end
      slot = next_beat % RING_BEATS;
      wr_v <= 1'b1;
      wr_beat <= 9'(slot);
      wr_data <= data;
      for (int i = 0; i < 32; i++) begin
        ref_bytes[slot*32 + i] = data[8*i +: 8];
      end
      ref_beat[slot] = next_beat;
      ref_cycle[slot] = now;
      bank_writes[slot % 2].push_back('{now, 8'(slot / 2), data});
      next_beat++;
    end else begin
      wr_v <= 1'b0;
      wr_beat <= 9'($urandom);
      wr_data <= {8{$urandom}};
    end
  endtask

  task automatic drive_grant(int now, bit ready);
    span_t span;
    bit    offer;
    offer = ready && reset_hold == 0 && spans_granted < span_target && pick(1, 100) <= grant_percent;
    if (offer && idle_left > 0) begin
      offer = 1'b0;
      if (in_flight.size() == 0) begin
        idle_left--;
      end
    end
    if (offer && make_span(now, span)) begin
      grant_v <= 1'b1;
      grant_tag <= TAG_BITS'(span.tag);
      grant_engine <= 3'(span.engine);
      grant_desc <= {20'(span.flow), 16'(span.rule), 6'($urandom), 14'(span.start_beat * 32 + span.lane), 8'(span.bytes - 1)};
      in_flight.push_back(span);
      span_cost(span);
      spans_granted++;
      tag_next = (tag_next + 1) % TAGS;
      if (test_name == "sweep") begin
        sweep_next++;
      end
      if (idle_percent > 0 && pick(1, 100) <= idle_percent) begin
        idle_left = 2;
      end
    end else begin
      grant_v <= 1'b0;
      grant_tag <= TAG_BITS'($urandom);
      grant_engine <= 3'($urandom);
      grant_desc <= {$urandom, $urandom};
    end
  endtask

  // A saturated ring needs one cycle per read, and one more where a span starts on the bank in which
  // the previous one ended.
  function automatic void span_cost(span_t span);
    int span_reads;
    span_reads = (span.lane + span.bytes - 1) / 32 + 1;
    if (spans_granted == 0) begin
      first_grant = span.grant_cycle;
    end else if (span.start_beat % 2 == previous_bank) begin
      ideal_cycles++;
    end
    ideal_cycles += span_reads;
    previous_bank = (span.start_beat + span_reads - 1) % 2;
  endfunction

  task automatic start_reset();
    rst_n <= 1'b0;
    reset_hold = pick(1, 4);
    reset_count++;
    in_flight.delete();
    out_beat = 0;
    bank_writes[0].delete();
    bank_writes[1].delete();
    next_beat = 0;
    foreach (ref_beat[i]) begin
      ref_beat[i] = -1;
      ref_cycle[i] = 0;
    end
  endtask

  // MAIN LOOP
  always @(posedge clk) begin
    bit ready;
    int now;
    ready = grant_ready;
    if (rst_n) begin
      reset_cycles = 0;
      check_ring_pins();
      check_dispatch();
    end else begin
      reset_cycles++;
      if (reset_cycles >= 2 && (dsp_valid || grant_ready || rd_v)) begin
        fail("dsp_valid, rd_v or grant_ready high in reset");
      end
    end
    now = cycle + 1;
    if (reset_hold > 0) begin
      reset_hold--;
      rst_n <= (reset_hold != 0) ? 1'b0 : 1'b1;
      ready = 1'b0;
    end else if (reset_every > 0 && spans_granted > 0 && spans_granted % reset_every == 0 && reset_count < spans_granted / reset_every) begin
      start_reset();
      ready = 1'b0;
    end
    drive_payload(now);
    drive_grant(now, ready);
    if (spans_granted == span_target && measure_end == 0) begin
      measure_end = now;
    end
    if (cycle - last_progress > WATCHDOG) begin
      fail("no dispatch progress");
      finish_test();
    end
    if (spans_granted == span_target && in_flight.size() == 0) begin
      finish_test();
    end
    cycle = now;
  end

  task automatic finish_test();
    int measured;
    measured = measure_end - measure_start;
    $display("test %s: %0d spans granted, %0d dispatched, %0d beats, %0d resets", test_name, spans_granted, spans_done, beats_out, reset_count);
    $display("ring reads: bank 0 %0d, bank 1 %0d; writes: bank 0 %0d, bank 1 %0d; writes that waited a cycle %0d", reads[0], reads[1], writes[0], writes[1], write_waits);
    $display("uncontended grants %0d, grant to first beat %0d cycles, worst %0d", latency_idle_count, GRANT_TO_DISPATCH, latency_max);
    if (saturated) begin
      $display("read cycles %0d, ideal %0d", last_read - first_grant + 1, ideal_cycles);
      if (last_read - first_grant + 1 > ideal_cycles) begin
        fail("the ring was idle while spans waited");
      end
    end
    if (measured > 0) begin
      $display("FIGURE ring_reads_per_cycle %0.3f", real'(measure_reads[0] + measure_reads[1]) / real'(measured));
      $display("FIGURE ring_reads_per_cycle_bank0 %0.3f", real'(measure_reads[0]) / real'(measured));
      $display("FIGURE ring_reads_per_cycle_bank1 %0.3f", real'(measure_reads[1]) / real'(measured));
    end
    if (spans_done == 0) begin
      fail("no span dispatched");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // SETUP
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    commit_gap = 4;
    span_target = 3000;
    payload_percent = 100;
    grant_percent = 100;
    idle_percent = 0;
    reset_every = 0;
    bank_mode = -1;
    case (test_name)
      "sweep": begin
        span_target = 8192;
        saturated = 1'b1;
      end
      "bank0": begin
        bank_mode = 0;
        saturated = 1'b1;
      end
      "bank1": begin
        bank_mode = 1;
        saturated = 1'b1;
      end
      "alternate": begin
        bank_mode = 2;
        saturated = 1'b1;
      end
      "tight": begin
        commit_gap = 2;
        idle_percent = 20;
      end
      "random": begin
        payload_percent = 85;
        grant_percent = 70;
        idle_percent = 10;
        reset_every = 150;
      end
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    for (int i = 0; i < 8192; i++) begin
      sweep_order[i] = i;
    end
    for (int i = 8191; i > 0; i--) begin
      int j;
      int swap;
      j = int'($urandom % (i + 1));
      swap = sweep_order[i];
      sweep_order[i] = sweep_order[j];
      sweep_order[j] = swap;
    end
    foreach (ref_beat[i]) begin
      ref_beat[i] = -1;
      ref_cycle[i] = 0;
    end
    cycle = 0;
    next_beat = 0;
    measure_start = 40;
    scan_en = 1'b0;
    rst_n = 1'b0;
    reset_hold = 3;
    wr_v = 1'b0;
    grant_v = 1'b0;
  end

endmodule
