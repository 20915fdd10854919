// Unit bench of the scheduler against a cycle reference model.
`timescale 1ns/1ps
module oban_scheduler_tb;
  import oban_pkg::*;

  localparam int DEPTH = QUEUE_DEPTH;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 span_v = 1'b0;
  logic [63:0]          span_desc = '0;
  logic [ENGINES-1:0]   crd_return = '0;
  logic                 free_v = 1'b0;
  logic [TAG_BITS-1:0]  free_tag = '0;
  logic                 done_v = 1'b0;
  logic [5:0]           done_group = '0;
  logic                 grant_ready = 1'b0;
  logic [6*GROUPS-1:0]  group_limit = '0;
  logic [ENGINES-1:0]   engine_enable = '1;
  logic                 credit_wr = 1'b0;
  logic [2:0]           credit_wr_engine = '0;
  logic [3:0]           credit_wr_value = '0;

  logic                 alloc_v;
  logic [TAG_BITS-1:0]  alloc_tag;
  logic [63:0]          alloc_desc;
  logic                 widen_v;
  logic [TAG_BITS-1:0]  widen_tag;
  logic [63:0]          widen_desc;
  logic [TAGS-1:0]      flush_tags;
  logic                 pick_v;
  logic [TAG_BITS-1:0]  pick_tag;
  logic                 grant_v;
  logic [TAG_BITS-1:0]  grant_tag;
  logic [2:0]           grant_engine;
  logic [63:0]          grant_desc;
  logic [4*ENGINES-1:0] credits;
  logic [6*GROUPS-1:0]  outstanding;
  logic [5:0]           queued;
  logic [5:0]           q_release;
  logic [5:0]           t_release;
  logic                 ev_widen;
  logic [5:0]           ev_flush;

  always #5 clk = ~clk;

  oban_scheduler dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .span_v           (span_v),
    .span_desc        (span_desc),
    .crd_return       (crd_return),
    .free_v           (free_v),
    .free_tag         (free_tag),
    .alloc_v          (alloc_v),
    .alloc_tag        (alloc_tag),
    .alloc_desc       (alloc_desc),
    .widen_v          (widen_v),
    .widen_tag        (widen_tag),
    .widen_desc       (widen_desc),
    .flush_tags       (flush_tags),
    .pick_v           (pick_v),
    .pick_tag         (pick_tag),
    .done_v           (done_v),
    .done_group       (done_group),
    .grant_v          (grant_v),
    .grant_tag        (grant_tag),
    .grant_engine     (grant_engine),
    .grant_desc       (grant_desc),
    .grant_ready      (grant_ready),
    .group_limit      (group_limit),
    .engine_enable    (engine_enable),
    .credit_wr        (credit_wr),
    .credit_wr_engine (credit_wr_engine),
    .credit_wr_value  (credit_wr_value),
    .credits          (credits),
    .outstanding      (outstanding),
    .queued           (queued),
    .q_release        (q_release),
    .t_release        (t_release),
    .ev_widen         (ev_widen),
    .ev_flush         (ev_flush)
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

  function automatic int limit_of(input logic [6*GROUPS-1:0] limits, input int group);
    return int'(limits[6*group +: 6]);
  endfunction

  // The union rule as the interface note states it, with signed distances.
  function automatic bit union_of(input logic [63:0] entry, input logic [63:0] span, output logic [21:0] result);
    logic signed [13:0] distance;
    int d;
    int le;
    int lh;
    int low;
    int high;
    distance = signed'(span[21:8] - entry[21:8]);
    d = int'(distance);
    le = int'(entry[7:0]) + 1;
    lh = int'(span[7:0]) + 1;
    if (d < -lh || d > le) begin
      return 1'b0;
    end
    low = (d < 0) ? d : 0;
    high = (le > d + lh) ? le : d + lh;
    if (high - low > MAX_SPAN) begin
      return 1'b0;
    end
    result = {14'(int'(entry[21:8]) + low), 8'(high - low - 1)};
    return 1'b1;
  endfunction

  // REFERENCE STATE
  bit                  ref_valid [DEPTH];
  logic [63:0]         ref_desc [DEPTH];
  logic [4:0]          ref_tag [DEPTH];
  int                  ref_seq [DEPTH];
  int                  ref_limit [DEPTH];     // limit of the entry's group as the entry last saw it
  int                  ref_refresh;
  int                  ref_next_seq;
  int                  ref_count [GROUPS];
  int                  ref_credit [ENGINES];
  logic [ENGINES-1:0]  ref_return;
  int                  ref_last;
  bit                  ref_grant_v;
  bit                  ref_grant_v_before;
  logic [5:0]          ref_grant_group_before;
  logic [4:0]          ref_grant_tag;
  logic [2:0]          ref_grant_engine;
  logic [63:0]         ref_grant_desc;
  bit                  ref_widen_v;
  logic [4:0]          ref_widen_tag;
  logic [63:0]         ref_widen_desc;
  int                  ref_q_release;
  int                  ref_t_release;
  int                  ref_ev_flush;
  int                  ref_queued;
  bit                  ref_started;

  // Coverage of the rules
  int seen_alloc;
  int seen_widen_ahead;
  int seen_widen_behind;
  int seen_widen_wrap;
  int seen_widen_younger;
  int seen_widen_pick;
  int seen_flush;
  int seen_flush_many;
  int seen_drop;
  int seen_group_block;
  int seen_repick_block;
  int seen_credit_loop;
  int seen_credit_block;
  int seen_credit_write_clash;
  int seen_rr_skip;
  int seen_grant_hold;
  int seen_done_pick;
  int seen_stale_limit;
  int seen_skip_flushable;

  task automatic ref_reset();
    for (int i = 0; i < DEPTH; i++) begin
      ref_valid[i] = 1'b0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      ref_count[g] = 0;
    end
    for (int e = 0; e < ENGINES; e++) begin
      ref_credit[e] = 4;
    end
    ref_next_seq = 0;
    ref_refresh = 0;
    ref_return = '0;
    ref_last = ENGINES - 1;
    ref_grant_v = 1'b0;
    ref_widen_v = 1'b0;
    ref_q_release = 0;
    ref_t_release = 0;
    ref_ev_flush = 0;
    ref_queued = 0;
    ref_started = 1'b1;
  endtask

  task automatic ref_cycle();
    int pick;
    int engine;
    bit fire;
    bit available [ENGINES];
    logic [TAGS-1:0] flushes;
    int flush_count;
    bit drop;
    bit widen;
    bit alloc;
    int target;
    logic [21:0] target_union;
    int match_count;
    int valid_count;
    int free_slot;
    int flush_slot;
    int waiting;
    int refresh_group;

    // Pick: oldest entry whose group is below its limit
    pick = -1;
    for (int i = 0; i < DEPTH; i++) begin
      if (ref_valid[i]) begin
        int group;
        int count;
        int limit;
        group = int'(ref_desc[i][27:22]);
        count = ref_count[group];
        if (ref_grant_v && int'(ref_grant_desc[27:22]) == group) begin
          count++;
        end
        limit = ref_limit[i];
        if (count < limit) begin
          if (pick < 0 || ref_seq[i] < ref_seq[pick]) begin
            pick = i;
          end
        end else if (limit > 0) begin
          seen_group_block++;
          if (count == ref_count[group] + 1) begin
            seen_repick_block++;
          end
        end
      end
    end

    // Engine: round robin after the last one picked
    engine = -1;
    for (int e = 0; e < ENGINES; e++) begin
      available[e] = engine_enable[e] && (ref_credit[e] != 0 || ref_return[e]);
    end
    for (int k = 1; k <= ENGINES; k++) begin
      int e;
      e = (ref_last + k) % ENGINES;
      if (engine < 0 && available[e]) begin
        engine = e;
        if (k > 1) begin
          seen_rr_skip++;
        end
      end
    end
    fire = grant_ready && pick >= 0 && engine >= 0;
    if (fire && ref_credit[engine] == 0) begin
      seen_credit_loop++;
    end
    if (pick >= 0 && engine < 0) begin
      seen_credit_block++;
    end
    if (pick >= 0 && engine >= 0 && !grant_ready) begin
      seen_grant_hold++;
    end
    if (fire && done_v && int'(done_group) == int'(ref_desc[pick][27:22])) begin
      seen_done_pick++;
    end

    // Flush of disabled groups, one per cycle, lowest entry first
    flushes = '0;
    flush_count = 0;
    flush_slot = -1;
    waiting = 0;
    for (int i = 0; i < DEPTH; i++) begin
      if (ref_valid[i] && ref_limit[i] == 0) begin
        if (flush_slot < 0) begin
          flush_slot = i;
          flushes[ref_tag[i]] = 1'b1;
          flush_count = 1;
        end else begin
          waiting++;
        end
      end
    end
    if (flush_count > 0) begin
      seen_flush++;
    end
    if (waiting > 0) begin
      seen_flush_many++;
    end

    // Arrival
    drop = span_v && limit_of(group_limit, int'(span_desc[27:22])) == 0;
    widen = 1'b0;
    alloc = 1'b0;
    target = -1;
    match_count = 0;
    for (int i = 0; i < DEPTH; i++) begin
      if (ref_valid[i] && ref_limit[i] != limit_of(group_limit, int'(ref_desc[i][27:22]))) begin
        seen_stale_limit++;
      end
    end
    if (span_v && !drop) begin
      for (int i = 0; i < DEPTH; i++) begin
        logic [21:0] joined;
        if (ref_valid[i] && ref_limit[i] == 0 && ref_desc[i][63:28] == span_desc[63:28]
            && union_of(ref_desc[i], span_desc, joined)) begin
          seen_skip_flushable++;
        end
        if (ref_valid[i] && ref_limit[i] != 0 && ref_desc[i][63:28] == span_desc[63:28]
            && union_of(ref_desc[i], span_desc, joined)) begin
          match_count++;
          if (target < 0 || ref_seq[i] < ref_seq[target]) begin
            target = i;
            target_union = joined;
          end
        end
      end
      if (target >= 0 && !(fire && target == pick)) begin
        widen = 1'b1;
        if (match_count > 1) begin
          seen_widen_younger++;
        end
        if (target_union[21:8] == ref_desc[target][21:8]) begin
          seen_widen_ahead++;
        end else begin
          seen_widen_behind++;
        end
        if (int'(target_union[21:8]) + int'(target_union[7:0]) >= 16384) begin
          seen_widen_wrap++;
        end
      end else begin
        alloc = 1'b1;
        seen_alloc++;
        if (target >= 0) begin
          seen_widen_pick++;
        end
      end
    end
    if (drop) begin
      seen_drop++;
    end

    // OUTPUTS OF THIS CYCLE
    if (alloc_v !== alloc) begin
      fail($sformatf("alloc_v %0b, expected %0b", alloc_v, alloc));
    end
    if (alloc && (alloc_tag !== free_tag || alloc_desc !== span_desc)) begin
      fail("alloc tag or descriptor");
    end
    if (flush_tags !== flushes) begin
      fail($sformatf("flush_tags %h, expected %h", flush_tags, flushes));
    end
    if (grant_v !== ref_grant_v || pick_v !== ref_grant_v) begin
      fail($sformatf("grant_v %0b, expected %0b", grant_v, ref_grant_v));
    end else if (ref_grant_v) begin
      if (grant_tag !== ref_grant_tag || pick_tag !== ref_grant_tag) begin
        fail($sformatf("grant_tag %0d, expected %0d", grant_tag, ref_grant_tag));
      end
      if (grant_engine !== ref_grant_engine) begin
        fail($sformatf("grant_engine %0d, expected %0d", grant_engine, ref_grant_engine));
      end
      if (grant_desc !== ref_grant_desc) begin
        fail($sformatf("grant_desc %h, expected %h", grant_desc, ref_grant_desc));
      end
    end
    if (widen_v !== ref_widen_v || ev_widen !== ref_widen_v) begin
      fail($sformatf("widen_v %0b, expected %0b", widen_v, ref_widen_v));
    end else if (ref_widen_v) begin
      if (widen_tag !== ref_widen_tag || widen_desc !== ref_widen_desc) begin
        fail($sformatf("widen %0d %h, expected %0d %h", widen_tag, widen_desc, ref_widen_tag, ref_widen_desc));
      end
    end
    if (int'(q_release) != ref_q_release || int'(t_release) != ref_t_release || int'(ev_flush) != ref_ev_flush) begin
      fail($sformatf("releases %0d %0d %0d, expected %0d %0d %0d", q_release, t_release, ev_flush,
                     ref_q_release, ref_t_release, ref_ev_flush));
    end
    if (int'(queued) != ref_queued) begin
      fail($sformatf("queued %0d, expected %0d", queued, ref_queued));
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (int'(credits[4*e +: 4]) != ref_credit[e]) begin
        fail($sformatf("credit of engine %0d is %0d, expected %0d", e, credits[4*e +: 4], ref_credit[e]));
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (int'(outstanding[6*g +: 6]) != ref_count[g]) begin
        fail($sformatf("outstanding of group %0d is %0d, expected %0d", g, outstanding[6*g +: 6], ref_count[g]));
      end
    end

    // NEXT STATE
    valid_count = 0;
    for (int i = 0; i < DEPTH; i++) begin
      valid_count += int'(ref_valid[i]);
    end
    ref_queued = valid_count;
    ref_q_release = flush_count + int'(drop || widen) + int'(fire);
    ref_t_release = flush_count + int'(drop || widen);
    ref_ev_flush = flush_count + int'(drop);

    if (ref_grant_v) begin
      ref_count[int'(ref_grant_desc[27:22])]++;
    end
    if (done_v) begin
      ref_count[int'(done_group)]--;
    end

    for (int e = 0; e < ENGINES; e++) begin
      if (credit_wr && int'(credit_wr_engine) == e) begin
        if ((fire && engine == e) || ref_return[e]) begin
          seen_credit_write_clash++;
        end
        ref_credit[e] = int'(credit_wr_value);
      end else begin
        ref_credit[e] = (ref_credit[e] + int'(ref_return[e]) - int'(fire && engine == e)) & 15;
      end
    end
    ref_return = crd_return;

    ref_grant_v_before = ref_grant_v;
    ref_grant_group_before = ref_grant_desc[27:22];
    ref_grant_v = fire;
    if (fire) begin
      ref_grant_tag = ref_tag[pick];
      ref_grant_engine = 3'(engine);
      ref_grant_desc = ref_desc[pick];
      ref_last = engine;
    end

    ref_widen_v = widen;
    if (widen) begin
      ref_desc[target][21:0] = target_union;
      ref_widen_tag = ref_tag[target];
      ref_widen_desc = ref_desc[target];
    end

    // Entries see a new limit when a span of their group arrives, when their group is granted or judged, and when
    // the group of the refreshed entry is theirs.
    refresh_group = ref_valid[ref_refresh] ? int'(ref_desc[ref_refresh][27:22]) : -1;
    for (int i = 0; i < DEPTH; i++) begin
      int group;
      group = int'(ref_desc[i][27:22]);
      if ((span_v && int'(span_desc[27:22]) == group) || (done_v && int'(done_group) == group)
          || (ref_grant_v_before && int'(ref_grant_group_before) == group) || refresh_group == group) begin
        ref_limit[i] = limit_of(group_limit, group);
      end
    end
    ref_refresh = (ref_refresh + 1) % DEPTH;

    free_slot = -1;
    for (int i = 0; i < DEPTH; i++) begin
      if (!ref_valid[i] && free_slot < 0) begin
        free_slot = i;
      end
    end
    if (flush_slot >= 0) begin
      ref_valid[flush_slot] = 1'b0;
    end
    if (fire) begin
      ref_valid[pick] = 1'b0;
    end
    if (alloc) begin
      if (free_slot < 0) begin
        fail("bench sent a span to a full queue");
      end else begin
        ref_valid[free_slot] = 1'b1;
        ref_desc[free_slot] = span_desc;
        ref_tag[free_slot] = free_tag;
        ref_seq[free_slot] = ref_next_seq;
        ref_limit[free_slot] = limit_of(group_limit, int'(span_desc[27:22]));
        ref_next_seq++;
      end
    end
  endtask

  // ENGINES AND TAGS SEEN BY THE BENCH
  bit        engines_auto = 1'b1;
  int        return_due [ENGINES][$];
  int        verdict_due [$];
  int        verdict_group [$];
  int        verdict_tag [$];
  bit [31:0] tag_used;
  int        tags_in_use;

  task automatic side_reset();
    for (int e = 0; e < ENGINES; e++) begin
      return_due[e].delete();
    end
    verdict_due.delete();
    verdict_group.delete();
    verdict_tag.delete();
    tag_used = '0;
  endtask

  task automatic side_cycle();
    if (alloc_v) begin
      tag_used[alloc_tag] = 1'b1;
    end
    tag_used = tag_used & ~flush_tags;
    if (done_v) begin
      tag_used[verdict_tag[0]] = 1'b0;
      verdict_due.pop_front();
      verdict_group.pop_front();
      verdict_tag.pop_front();
    end
    if (grant_v) begin
      if (engines_auto) begin
        return_due[grant_engine].push_back(cycle + 1 + int'($urandom_range(0, 10)));
      end
      verdict_due.push_back(cycle + 1 + int'($urandom_range(0, 14)));
      verdict_group.push_back(int'(grant_desc[27:22]));
      verdict_tag.push_back(int'(grant_tag));
    end
    tags_in_use = $countones(tag_used);
  endtask

  always @(negedge clk) begin
    if (!rst_n) begin
      ref_reset();
      side_reset();
    end else begin
      ref_cycle();
      side_cycle();
    end
  end

  // DRIVING
  // Inputs change just after the rising edge and are judged at the falling edge.
  task automatic step();
    @(posedge clk);
    #1;
    span_v = 1'b0;
    credit_wr = 1'b0;
    crd_return = '0;
    done_v = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (return_due[e].size() > 0 && return_due[e][0] <= cycle) begin
        crd_return[e] = 1'b1;
        void'(return_due[e].pop_front());
      end
    end
    // Verdicts come in order here, which is enough for the scheduler.
    if (verdict_due.size() > 0 && verdict_due[0] <= cycle) begin
      done_v = 1'b1;
      done_group = 6'(verdict_group[0]);
    end
    free_v = 1'b0;
    for (int k = 0; k < TAGS; k++) begin
      int t;
      t = (k + int'($urandom_range(0, TAGS - 1))) % TAGS;
      if (!free_v && !tag_used[t]) begin
        free_v = 1'b1;
        free_tag = 5'(t);
      end
    end
  endtask

  function automatic int queue_count();
    int n;
    n = 0;
    for (int i = 0; i < DEPTH; i++) begin
      n += int'(ref_valid[i]);
    end
    return n;
  endfunction

  function automatic logic [63:0] make_desc(input int flow, input int rule, input int offset, input int length);
    return {20'(flow), 16'(rule), 6'(rule % 6), 14'(offset), 8'(length)};
  endfunction

  task automatic send(input logic [63:0] desc);
    if (queue_count() >= DEPTH || !free_v) begin
      fail("directed span found no room");
    end
    span_v = 1'b1;
    span_desc = desc;
  endtask

  task automatic set_limit(input int group, input int value);
    group_limit[6*group +: 6] = 6'(value);
  endtask

  task automatic expect_grant(input logic [63:0] desc, input int engine, input string what);
    if (grant_v !== 1'b1 || grant_desc !== desc || int'(grant_engine) != engine) begin
      fail($sformatf("%s: grant_v %0b desc %h engine %0d, expected %h engine %0d", what, grant_v, grant_desc,
                     grant_engine, desc, engine));
    end
  endtask

  task automatic expect_no_grant(input string what);
    if (grant_v !== 1'b0) begin
      fail($sformatf("%s: unexpected grant", what));
    end
  endtask

  task automatic idle(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      step();
    end
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    step();
    step();
    rst_n = 1'b1;
  endtask

  // Random traffic with few flows and rules, so that spans widen often.
  int anchor;

  task automatic random_cycle(input int span_pct, input int ready_pct, input bit tight);
    grant_ready = $urandom_range(0, 99) < ready_pct;
    if ($urandom_range(0, 199) == 0) begin
      anchor = ($urandom_range(0, 1) == 1) ? 16384 - 200 : int'($urandom_range(0, 16383));
    end
    if ($urandom_range(0, 99) < span_pct && queue_count() < DEPTH && free_v) begin
      int rule;
      int offset;
      int length;
      rule = int'($urandom_range(0, 5));
      offset = (anchor + int'($urandom_range(0, 599))) % 16384;
      length = ($urandom_range(0, 1) == 1) ? int'($urandom_range(0, 31)) : int'($urandom_range(0, 255));
      span_v = 1'b1;
      span_desc = make_desc(int'($urandom_range(1, tight ? 2 : 6)), rule, offset, length);
    end
    if ($urandom_range(0, 59) == 0) begin
      credit_wr = 1'b1;
      credit_wr_engine = 3'($urandom_range(0, 7));
      credit_wr_value = 4'($urandom_range(0, 5));
    end
    if ($urandom_range(0, 149) == 0) begin
      engine_enable = ($urandom_range(0, 2) == 0) ? 8'hFF : 8'($urandom_range(1, 255));
    end
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int g = 0; g < GROUPS; g++) begin
      set_limit(g, 16);
    end
    anchor = 1000;

    reset_all();

    // LATENCY: a span in cycle t is granted at t + 2
    grant_ready = 1'b1;
    send(make_desc(1, 0, 100, 20));
    step();
    expect_no_grant("latency");
    step();
    expect_grant(make_desc(1, 0, 100, 20), 0, "latency");
    idle(20);

    // CREDIT LOOP: a return in cycle t is used by the pick in t + 1
    engines_auto = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      credit_wr = 1'b1;
      credit_wr_engine = 3'(e);
      credit_wr_value = 4'd0;
      step();
    end
    send(make_desc(2, 1, 300, 40));
    idle(5);
    expect_no_grant("no credit");
    crd_return[5] = 1'b1;
    step();
    expect_no_grant("credit loop, pick cycle");
    step();
    expect_grant(make_desc(2, 1, 300, 40), 5, "credit loop");

    // A return and a pick of one engine in one cycle both count.
    send(make_desc(3, 1, 900, 10));
    crd_return[5] = 1'b1;
    step();
    send(make_desc(3, 1, 1900, 10));
    crd_return[5] = 1'b1;
    step();
    expect_grant(make_desc(3, 1, 900, 10), 5, "return while picking, first");
    step();
    expect_grant(make_desc(3, 1, 1900, 10), 5, "return while picking, second");
    if (credits[4*5 +: 4] !== 4'd0) begin
      fail("return while picking left a credit");
    end
    for (int e = 0; e < ENGINES; e++) begin
      credit_wr = 1'b1;
      credit_wr_engine = 3'(e);
      credit_wr_value = 4'd4;
      step();
    end
    engines_auto = 1'b1;
    idle(20);

    // ROUND ROBIN with engine 3 disabled
    engine_enable = 8'hF7;
    grant_ready = 1'b0;
    for (int k = 0; k < 9; k++) begin
      send(make_desc(10 + k, 2, 64 * k, 7));
      step();
    end
    grant_ready = 1'b1;
    begin
      int engine;
      engine = ref_last;
      for (int k = 0; k < 9; k++) begin
        engine = (engine + 1) % ENGINES;
        if (engine == 3) begin
          engine = 4;
        end
        step();
        expect_grant(make_desc(10 + k, 2, 64 * k, 7), engine, "round robin");
      end
    end
    engine_enable = 8'hFF;
    idle(30);

    // WIDEN: ahead, behind and across the end of the ring, and the widened span is granted
    grant_ready = 1'b0;
    send(make_desc(4, 3, 16300, 99));
    step();
    send(make_desc(4, 3, 16380, 30));
    step();
    if (widen_v !== 1'b1 || widen_desc !== make_desc(4, 3, 16300, 110)) begin
      fail("widen ahead");
    end
    send(make_desc(4, 3, 16250, 49));
    step();
    if (widen_v !== 1'b1 || widen_desc !== make_desc(4, 3, 16250, 160)) begin
      fail("widen behind");
    end
    send(make_desc(4, 3, 16, 150));
    step();
    if (widen_v !== 1'b0) begin
      fail("widen past 256 bytes");
    end
    grant_ready = 1'b1;
    step();
    expect_grant(make_desc(4, 3, 16250, 160), int'(ref_last), "widen");
    step();
    expect_grant(make_desc(4, 3, 16, 150), int'(ref_last), "no widen past 256 bytes");
    idle(20);

    // WIDEN AGAINST PICK: the pick wins and the span takes its own entry
    grant_ready = 1'b0;
    send(make_desc(5, 4, 2000, 15));
    step();
    grant_ready = 1'b1;
    send(make_desc(5, 4, 2016, 15));
    step();
    if (widen_v !== 1'b0) begin
      fail("widen against pick");
    end
    expect_grant(make_desc(5, 4, 2000, 15), int'(ref_last), "widen against pick, first");
    step();
    expect_grant(make_desc(5, 4, 2016, 15), int'(ref_last), "widen against pick, second");
    idle(20);

    // GROUP LIMIT: limit 1 holds the second span until the verdict
    set_limit(2, 1);
    idle(2);
    send(make_desc(6, 2, 4000, 5));
    step();
    send(make_desc(7, 2, 5000, 5));
    step();
    expect_grant(make_desc(6, 2, 4000, 5), int'(ref_last), "group limit, first");
    step();
    expect_no_grant("group limit, second");
    idle(40);
    set_limit(2, 16);
    idle(20);

    // FLUSH: a disabled group loses its queued spans, one per cycle, and drops new ones
    grant_ready = 1'b0;
    for (int k = 0; k < 5; k++) begin
      send(make_desc(20 + k, 1, 300 * k, 3));
      step();
    end
    set_limit(1, 0);
    step();
    send(make_desc(30, 1, 7000, 3));
    begin
      int flushed;
      flushed = 0;
      for (int k = 0; k < DEPTH + 4; k++) begin
        step();
        flushed += int'(ev_flush);
        if ($countones(flush_tags) > 1) begin
          fail("more than one flush in a cycle");
        end
      end
      if (flushed != 6 || queued != 6'd0) begin
        fail($sformatf("flush and drop counted %0d, expected 6", flushed));
      end
    end
    set_limit(1, 16);
    grant_ready = 1'b1;
    idle(20);

    // RE-ENABLE DURING A FLUSH: a span never widens an entry that waits for its flush
    grant_ready = 1'b0;
    for (int k = 0; k < 6; k++) begin
      send(make_desc(40 + k, 5, 1000 * k, 15));
      step();
    end
    set_limit(5, 0);
    grant_ready = 1'b1;
    step();
    grant_ready = 1'b0;
    step();
    step();
    set_limit(5, 16);
    send(make_desc(45, 5, 5010, 15));
    step();
    if (widen_v !== 1'b0) begin
      fail("widen of an entry waiting for its flush");
    end
    grant_ready = 1'b1;
    idle(40);

    // RANDOM TRAFFIC against the reference
    for (int phase = 0; phase < 8; phase++) begin
      for (int g = 0; g < 6; g++) begin
        set_limit(g, (phase % 2 == 0) ? int'($urandom_range(1, 4)) : int'($urandom_range(1, 63)));
      end
      for (int k = 0; k < 2500; k++) begin
        random_cycle(phase < 4 ? 90 : 50, (phase % 3 == 0) ? 95 : 60, phase % 2 == 1);
        if (k % 300 == 150) begin
          int group;
          group = int'($urandom_range(0, 5));
          set_limit(group, 0);
          step();
          for (int w = 0; w < ((k % 600 == 150) ? 20 : 6); w++) begin
            random_cycle(90, 80, 1'b1);
            step();
          end
          set_limit(group, int'($urandom_range(1, 8)));
        end
        step();
      end
      if (phase == 5) begin
        // Core reset in mid-traffic; the engines are reset with the block.
        reset_all();
      end
    end
    grant_ready = 1'b1;
    engine_enable = 8'hFF;
    idle(200);

    // COVERAGE OF THE RULES
    if (seen_alloc == 0 || seen_widen_ahead == 0 || seen_widen_behind == 0 || seen_widen_wrap == 0
        || seen_widen_younger == 0 || seen_widen_pick == 0 || seen_flush == 0 || seen_flush_many == 0
        || seen_drop == 0 || seen_group_block == 0 || seen_repick_block == 0 || seen_credit_loop == 0
        || seen_credit_block == 0 || seen_credit_write_clash == 0 || seen_rr_skip == 0 || seen_grant_hold == 0
        || seen_done_pick == 0 || seen_stale_limit == 0 || seen_skip_flushable == 0) begin
      fail("a rule was not exercised");
    end
    $display("seen: alloc %0d widen ahead %0d behind %0d wrap %0d younger %0d, widen against pick %0d",
             seen_alloc, seen_widen_ahead, seen_widen_behind, seen_widen_wrap, seen_widen_younger, seen_widen_pick);
    $display("seen: flush %0d (several %0d), drop %0d, group block %0d (after pick %0d), done and pick %0d",
             seen_flush, seen_flush_many, seen_drop, seen_group_block, seen_repick_block, seen_done_pick);
    $display("seen: credit loop %0d, no credit %0d, credit write clash %0d, round robin skip %0d, grant held %0d",
             seen_credit_loop, seen_credit_block, seen_credit_write_clash, seen_rr_skip, seen_grant_hold);
    $display("seen: entries with a limit not yet refreshed %0d, span kept from an entry waiting for its flush %0d",
             seen_stale_limit, seen_skip_flushable);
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
