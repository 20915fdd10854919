// Unit testbench of oban_window against a reference that processes hits one at a time.
`timescale 1ns/1ps
module oban_window_tb;
  import oban_pkg::*;

  localparam real PERIOD = 1.111;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        hit_v = 1'b0;
  logic [63:0] hit_desc = '0;
  logic        hit_keep = 1'b0;
  logic        epoch_tick = 1'b0;
  logic        win_clear = 1'b0;
  logic        span_v;
  logic [63:0] span_desc;
  logic        win_release;
  logic        ev_repeat;
  logic        ev_merge;
  logic        epoch;

  always #(PERIOD / 2.0) clk = ~clk;

  oban_window dut (.*);

  // REFERENCE WINDOW
  logic        ref_live   [0:255][0:3];
  logic        ref_stamp  [0:255][0:3];
  logic [19:0] ref_flow   [0:255][0:3];
  logic [15:0] ref_rule   [0:255][0:3];
  logic [13:0] ref_offset [0:255][0:3];
  logic [7:0]  ref_length [0:255][0:3];
  longint      ref_born   [0:255][0:3];     // allocation time
  longint      ref_wrote  [0:255][0:3];     // cycle of the last write
  logic        ref_epoch = 1'b0;
  longint      allocations = 0;

  // hits in cycle 2 and cycle 3
  logic        s2_v = 1'b0;
  logic [63:0] s2_desc;
  logic        s3_v = 1'b0;
  logic        s3_keep = 1'b0;
  logic [63:0] s3_desc;

  // outputs expected in the next cycle
  logic        exp_span_v = 1'b0;
  logic [63:0] exp_span_desc = '0;
  logic        exp_release = 1'b0;
  logic        exp_merge = 1'b0;

  int     errors = 0;
  longint cycle = 0;

  // coverage of the rules
  int n_kept = 0;
  int n_repeat = 0;
  int n_merge = 0;
  int n_union_big = 0;
  int n_alloc_free = 0;
  int n_alloc_evict = 0;
  int n_wrap = 0;
  int n_expired = 0;
  int n_cleared = 0;
  int n_behind [1:4];
  int n_lower_way_wins = 0;
  int n_repeat_over_merge = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic logic [7:0] set_of(input logic [19:0] flow);
    return flow[7:0] ^ flow[15:8] ^ {4'b0, flow[19:16]};
  endfunction

  task automatic reference_clear();
    for (int s = 0; s < 256; s++) begin
      for (int w = 0; w < 4; w++) begin
        if (ref_live[s][w]) n_cleared++;
        ref_live[s][w] = 1'b0;
      end
    end
  endtask

  // One hit, processed as if every earlier hit had finished.
  task automatic reference_hit(input logic [63:0] desc);
    logic [19:0] flow;
    logic [15:0] rule;
    logic [13:0] offset;
    int          lh;
    int          s;
    int          repeat_way;
    int          merge_way;
    int          way;
    int          d;
    int          le;
    int          low;
    int          high;
    int          union_start [0:3];
    int          union_bytes [0:3];
    longint      oldest;

    flow   = desc[FLOW_MSB:FLOW_LSB];
    rule   = desc[RULE_MSB:RULE_LSB];
    offset = desc[OFFSET_MSB:OFFSET_LSB];
    lh     = int'(desc[LENGTH_MSB:LENGTH_LSB]) + 1;
    s      = int'(set_of(flow));
    repeat_way = -1;
    merge_way  = -1;

    for (int w = 3; w >= 0; w--) begin
      if (ref_live[s][w] && ref_flow[s][w] == flow && ref_rule[s][w] == rule) begin
        d  = int'($signed(14'(offset - ref_offset[s][w])));
        le = int'(ref_length[s][w]) + 1;
        if (d >= 0 && d + lh <= le) begin
          repeat_way = w;
        end else if (-lh <= d && d <= le) begin
          low  = (d < 0) ? d : 0;
          high = (d + lh > le) ? d + lh : le;
          union_start[w] = int'(ref_offset[s][w]) + low;
          union_bytes[w] = high - low;
          if (union_bytes[w] <= MAX_SPAN) begin
            if (merge_way >= 0) n_lower_way_wins++;
            merge_way = w;
          end else begin
            n_union_big++;
          end
        end
      end
    end

    exp_span_v    = 1'b0;
    exp_release   = 1'b0;
    exp_merge     = 1'b0;
    if (repeat_way >= 0) begin
      if (merge_way >= 0) n_repeat_over_merge++;
      exp_release = 1'b1;
      n_repeat++;
      if (cycle - ref_wrote[s][repeat_way] <= 3) n_behind[int'(cycle - ref_wrote[s][repeat_way])]++;
      else n_behind[4]++;
    end else if (merge_way >= 0) begin
      way = merge_way;
      if (cycle - ref_wrote[s][way] <= 3) n_behind[int'(cycle - ref_wrote[s][way])]++;
      else n_behind[4]++;
      if (union_start[way] < 0 || union_start[way] + union_bytes[way] > 16384) n_wrap++;
      ref_offset[s][way] = 14'(union_start[way]);
      ref_length[s][way] = 8'(union_bytes[way] - 1);
      ref_stamp[s][way]  = ref_epoch;
      ref_wrote[s][way]  = cycle;
      exp_span_v    = 1'b1;
      exp_merge     = 1'b1;
      exp_span_desc = desc;
      exp_span_desc[OFFSET_MSB:OFFSET_LSB] = ref_offset[s][way];
      exp_span_desc[LENGTH_MSB:LENGTH_LSB] = ref_length[s][way];
      n_merge++;
    end else begin
      way = -1;
      for (int w = 3; w >= 0; w--) begin
        if (!ref_live[s][w]) way = w;
      end
      if (way < 0) begin
        oldest = ref_born[s][0];
        way = 0;
        for (int w = 1; w < 4; w++) begin
          if (ref_born[s][w] < oldest) begin
            oldest = ref_born[s][w];
            way = w;
          end
        end
        n_alloc_evict++;
      end else begin
        n_alloc_free++;
      end
      ref_live[s][way]   = 1'b1;
      ref_flow[s][way]   = flow;
      ref_rule[s][way]   = rule;
      ref_offset[s][way] = offset;
      ref_length[s][way] = desc[LENGTH_MSB:LENGTH_LSB];
      ref_stamp[s][way]  = ref_epoch;
      ref_born[s][way]   = allocations;
      ref_wrote[s][way]  = cycle;
      allocations++;
      exp_span_v    = 1'b1;
      exp_span_desc = desc;
    end
  endtask

  // MONITOR AND REFERENCE
  // At each rising edge: check this cycle's outputs, process the hit in
  // cycle 3, then apply this cycle's epoch tick and clear.
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reference_clear();
      ref_epoch   = 1'b0;
      s2_v        = 1'b0;
      s3_v        = 1'b0;
      exp_span_v  = 1'b0;
      exp_release = 1'b0;
      exp_merge   = 1'b0;
    end else begin
      if (span_v !== exp_span_v) fail($sformatf("span_v %b, expected %b", span_v, exp_span_v));
      if (exp_span_v && span_desc !== exp_span_desc) begin
        fail($sformatf("span_desc %h, expected %h", span_desc, exp_span_desc));
      end
      if (win_release !== exp_release) fail($sformatf("win_release %b, expected %b", win_release, exp_release));
      if (ev_repeat !== exp_release) fail("ev_repeat");
      if (ev_merge !== exp_merge) fail("ev_merge");
      if (epoch !== ref_epoch) fail("epoch");

      // the hit in cycle 3, with its keep bit
      exp_span_v  = 1'b0;
      exp_release = 1'b0;
      exp_merge   = 1'b0;
      if (s3_v && s3_keep) begin
        n_kept++;
        reference_hit(s3_desc);
      end

      if (epoch_tick) begin
        ref_epoch = ~ref_epoch;
        for (int s = 0; s < 256; s++) begin
          for (int w = 0; w < 4; w++) begin
            if (ref_live[s][w] && ref_stamp[s][w] == ref_epoch) begin
              ref_live[s][w] = 1'b0;
              n_expired++;
            end
          end
        end
      end
      if (win_clear) begin
        reference_clear();
      end

      // hit_keep of this cycle belongs to the hit of the previous cycle
      if (s2_v !== 1'b1 && hit_keep === 1'b1) fail("bench drove hit_keep without a hit");
      s3_v    = s2_v;
      s3_desc = s2_desc;
      s3_keep = hit_keep;
      s2_v    = hit_v;
      s2_desc = hit_desc;
    end
  end

  // STIMULUS
  int          mode = 0;          // 0 one set, 1 one set many flows, 2 any set, 3 wrap and far offsets, 4 many sets
  int          hit_rate = 100;
  int          keep_rate = 92;
  int          tick_period = 0;
  int          clear_rate = 0;
  int          tick_count = 0;
  logic [19:0] flow_pool [0:15];
  logic [15:0] rule_pool [0:1];
  logic [13:0] base_offset = 14'd1000;
  logic        s1_pending = 1'b0;

  task automatic new_pools();
    logic [7:0] target;
    target = 8'($urandom);
    for (int i = 0; i < 16; i++) begin
      flow_pool[i] = 20'($urandom);
      // the first eight in one set, so several flows share its ways
      if (i < 8) begin
        flow_pool[i][7:0] = target ^ flow_pool[i][15:8] ^ {4'b0, flow_pool[i][19:16]};
      end
    end
    // two rules one bit apart, so every key bit is compared
    rule_pool[0] = 16'($urandom);
    rule_pool[1] = rule_pool[0] ^ (16'd1 << ($urandom % 16));
  endtask

  logic [63:0] recent [0:7];      // hits driven lately, to derive repeats and merges
  int          recent_next = 0;

  function automatic logic [63:0] make_hit();
    logic [63:0] h;
    logic [63:0] old;
    int          spread;
    int          old_bytes;
    int          skip;
    h = {$urandom, $urandom};
    old = recent[$urandom % 8];
    old_bytes = int'(old[LENGTH_MSB:LENGTH_LSB]) + 1;
    if (mode != 2 && ($urandom % 2) == 0) begin
      // a range next to a recent one, of the same flow and rule
      h[FLOW_MSB:RULE_LSB] = old[FLOW_MSB:RULE_LSB];
      // sometimes a key one bit away (two flow bits, to stay in the set)
      if (($urandom % 4) == 0) begin
        skip = int'($urandom % 36);
        if (skip < 16) begin
          h[RULE_LSB + skip] = ~h[RULE_LSB + skip];
        end else begin
          skip = skip - 16;
          h[FLOW_LSB + skip] = ~h[FLOW_LSB + skip];
          h[FLOW_LSB + ((skip < 8) ? skip + 8 : ((skip < 16) ? skip - 8 : skip - 16))] =
            ~h[FLOW_LSB + ((skip < 8) ? skip + 8 : ((skip < 16) ? skip - 8 : skip - 16))];
        end
      end
      case ($urandom % 3)
        0: begin
          skip = int'($urandom % old_bytes);
          h[OFFSET_MSB:OFFSET_LSB] = old[OFFSET_MSB:OFFSET_LSB] + 14'(skip);
          h[LENGTH_MSB:LENGTH_LSB] = 8'($urandom % (old_bytes - skip));
        end
        1: begin
          h[OFFSET_MSB:OFFSET_LSB] = old[OFFSET_MSB:OFFSET_LSB] + 14'(old_bytes) - 14'($urandom % 24);
          h[LENGTH_MSB:LENGTH_LSB] = 8'($urandom % 64);
        end
        default: begin
          h[OFFSET_MSB:OFFSET_LSB] = old[OFFSET_MSB:OFFSET_LSB] - 14'($urandom % 300);
          h[LENGTH_MSB:LENGTH_LSB] = 8'(128 + $urandom % 128);
        end
      endcase
      return h;
    end
    case (mode)
      0: begin
        h[FLOW_MSB:FLOW_LSB] = flow_pool[$urandom % 3];
        h[RULE_MSB:RULE_LSB] = rule_pool[$urandom % 2];
        spread = 700;
      end
      1: begin
        h[FLOW_MSB:FLOW_LSB] = flow_pool[$urandom % 8];
        h[RULE_MSB:RULE_LSB] = rule_pool[0];
        spread = 3000;
      end
      2: begin
        h[RULE_MSB:RULE_LSB] = rule_pool[$urandom % 2];
        spread = 16384;
      end
      4: begin
        h[FLOW_MSB:FLOW_LSB] = flow_pool[8 + $urandom % 8];
        h[RULE_MSB:RULE_LSB] = rule_pool[$urandom % 2];
        spread = 2000;
      end
      default: begin
        h[FLOW_MSB:FLOW_LSB] = flow_pool[$urandom % 2];
        h[RULE_MSB:RULE_LSB] = rule_pool[0];
        spread = 600;
      end
    endcase
    if (mode == 3 && ($urandom % 4) == 0) begin
      h[OFFSET_MSB:OFFSET_LSB] = base_offset + 14'(8192 - 300 + int'($urandom % 600));
    end else begin
      h[OFFSET_MSB:OFFSET_LSB] = base_offset + 14'($urandom % spread);
    end
    // mostly short ranges, some long ones that overflow a union
    if (($urandom % 4) == 0) begin
      h[LENGTH_MSB:LENGTH_LSB] = 8'($urandom);
    end else begin
      h[LENGTH_MSB:LENGTH_LSB] = 8'($urandom % 48);
    end
    return h;
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      hit_v      = 1'b0;
      hit_keep   = 1'b0;
      epoch_tick = 1'b0;
      win_clear  = 1'b0;
      s1_pending = 1'b0;
    end else begin
      // hit_keep belongs to the hit driven one cycle earlier
      hit_keep = s1_pending && (($urandom % 100) < keep_rate);
      hit_v = ($urandom % 100) < hit_rate;
      s1_pending = hit_v;
      if (hit_v) begin
        hit_desc = make_hit();
        recent[recent_next] = hit_desc;
        recent_next = (recent_next + 1) % 8;
      end else begin
        hit_desc = {$urandom, $urandom};
      end
      epoch_tick = 1'b0;
      if (tick_period > 0) begin
        tick_count++;
        if (tick_count >= tick_period) begin
          epoch_tick = 1'b1;
          tick_count = 0;
        end
      end
      win_clear = ($urandom % 1000) < clear_rate;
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
    for (int i = 1; i <= 4; i++) n_behind[i] = 0;
    for (int i = 0; i < 8; i++) recent[i] = '0;
    for (int s = 0; s < 256; s++) begin
      for (int w = 0; w < 4; w++) begin
        ref_live[s][w]  = 1'b0;
        ref_born[s][w]  = 0;
        ref_wrote[s][w] = 0;
      end
    end

    // back-to-back hits to one set: repeats, merges, unions over 256
    mode = 0;
    new_pools();
    rst_n = 1'b0;
    run_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    run_cycles(3000);

    // many flows in one set: allocation order, no expiry
    mode = 1;
    new_pools();
    run_cycles(3000);

    // the same with epoch ticks and gaps
    tick_period = 40;
    hit_rate = 70;
    run_cycles(3000);

    // wrap at the ring end and offsets half a ring apart
    mode = 3;
    base_offset = 14'd16100;
    hit_rate = 100;
    tick_period = 0;
    new_pools();
    run_cycles(2000);

    // clears and ticks under load, in one set and in many
    mode = 0;
    base_offset = 14'd5000;
    new_pools();
    tick_period = 25;
    clear_rate = 8;
    run_cycles(1500);
    mode = 4;
    run_cycles(1500);
    clear_rate = 0;

    // short epochs, so entries expire around every hit
    tick_period = 9;
    run_cycles(1500);

    // any set, sparse
    mode = 2;
    hit_rate = 40;
    tick_period = 200;
    run_cycles(2000);

    // reset in mid-traffic, then a hit in the first cycle after it
    mode = 0;
    hit_rate = 100;
    tick_period = 30;
    @(negedge clk);
    rst_n = 1'b0;
    run_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    run_cycles(3000);

    $display("FIGURE kept %0d repeats %0d merges %0d union_over_256 %0d alloc_free %0d alloc_evict %0d wrap %0d",
             n_kept, n_repeat, n_merge, n_union_big, n_alloc_free, n_alloc_evict, n_wrap);
    $display("FIGURE expired %0d cleared %0d behind1 %0d behind2 %0d behind3 %0d behind4plus %0d lower_way %0d repeat_over_merge %0d",
             n_expired, n_cleared, n_behind[1], n_behind[2], n_behind[3], n_behind[4], n_lower_way_wins,
             n_repeat_over_merge);
    if (n_repeat == 0 || n_merge == 0 || n_union_big == 0 || n_alloc_evict == 0 || n_wrap == 0 ||
        n_expired == 0 || n_cleared == 0 || n_behind[1] == 0 || n_behind[2] == 0 || n_behind[3] == 0 ||
        n_lower_way_wins == 0 || n_repeat_over_merge == 0) begin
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
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
