package oban_ref_pkg;

  // SIZES
  localparam int RING_BYTES  = 16384;
  localparam int RING_BEATS  = 512;
  localparam int EPOCH_BEATS = 128;
  localparam int AGE_LIMIT   = 192;
  localparam int AGE_DROP    = 196;
  localparam int SETS        = 256;
  localparam int WAYS        = 4;
  localparam int TAGS        = 32;
  localparam int ENGINES     = 8;
  localparam int GROUPS      = 64;
  localparam int SPAN_MAX    = 256;
  localparam int LOCK_MARGIN = 8;
  localparam int QUEUE_ENTRIES = 16;
  localparam int LATENCY_MAX = 12;

  localparam logic [31:0] ID_VALUE = 32'h4F42_0100;

  // REGISTER MAP
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_ENGINE_ENABLE  = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_ENGINE_CREDIT  = 12'h020;
  localparam logic [11:0] REG_HITS_ACCEPTED  = 12'h040;
  localparam logic [11:0] REG_HITS_REPEATED  = 12'h044;
  localparam logic [11:0] REG_HITS_MERGED    = 12'h048;
  localparam logic [11:0] REG_SPANS_WIDENED  = 12'h04C;
  localparam logic [11:0] REG_HITS_DISABLED  = 12'h050;
  localparam logic [11:0] REG_SPANS_FLUSHED  = 12'h054;
  localparam logic [11:0] REG_HIT_AGE_ERRORS = 12'h058;
  localparam logic [11:0] REG_VERDICT_ERRORS = 12'h05C;
  localparam logic [11:0] REG_SPANS_DISPATCHED = 12'h060;
  localparam logic [11:0] REG_REPORTS        = 12'h064;
  localparam logic [11:0] REG_PAYLOAD_BEATS  = 12'h068;
  localparam logic [11:0] REG_GROUP_LIMIT    = 12'h100;
  localparam logic [11:0] REG_GROUP_OUTSTANDING = 12'h200;

  // WINDOW OUTCOMES
  localparam int OUT_DISABLED = 1;
  localparam int OUT_AGE      = 2;
  localparam int OUT_REPEAT   = 4;
  localparam int OUT_MERGE    = 8;
  localparam int OUT_MISS     = 16;
  localparam int OUT_DROPS    = OUT_DISABLED | OUT_AGE | OUT_REPEAT;
  localparam int OUT_SPANS    = OUT_MERGE | OUT_MISS;

  typedef struct packed {
    logic [19:0] flow;
    logic [15:0] rule;
    logic [5:0]  group;
    logic [13:0] offset;
    logic [7:0]  length;
  } hit_t;

  typedef struct packed {
    logic [13:0] offset;
    logic [8:0]  size;                 // bytes, 1 to 256
  } span_t;

  // RING ARITHMETIC
  function automatic logic [7:0] set_of(logic [19:0] flow);
    return flow[7:0] ^ flow[15:8] ^ {4'b0, flow[19:16]};
  endfunction

  function automatic int ring_distance(logic [13:0] to, logic [13:0] from);
    logic [13:0] d;
    d = to - from;
    return d[13] ? int'(d) - RING_BYTES : int'(d);
  endfunction

  function automatic span_t span_of(hit_t h);
    span_t s;
    s.offset = h.offset;
    s.size = 9'(int'(h.length) + 1);
    return s;
  endfunction

  function automatic bit span_contains(span_t outer, span_t inner);
    int d;
    d = ring_distance(inner.offset, outer.offset);
    return d >= 0 && d + int'(inner.size) <= int'(outer.size);
  endfunction

  // Union of e and h when they overlap or abut and the union fits in one span, else size 0.
  function automatic span_t span_join(span_t e, span_t h);
    int d;
    int low;
    int high;
    span_t u;
    u = '0;
    d = ring_distance(h.offset, e.offset);
    if (d < -int'(h.size) || d > int'(e.size))
      return u;
    low = d < 0 ? d : 0;
    high = d + int'(h.size) > int'(e.size) ? d + int'(h.size) : int'(e.size);
    if (high - low > SPAN_MAX)
      return u;
    u.offset = e.offset + 14'(low);
    u.size = 9'(high - low);
    return u;
  endfunction

  function automatic string span_text(span_t s);
    return $sformatf("[0x%04h +%0d]", s.offset, s.size);
  endfunction

  // PAYLOAD
  function automatic logic [63:0] mix64(logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Beat contents depend on the reset generation and the absolute beat number, so a later lap
  // or a beat written before a core reset never matches the current one.
  function automatic logic [255:0] payload_beat(int generation, longint beat);
    logic [255:0] data;
    for (int i = 0; i < 4; i++)
      data[64*i +: 64] = mix64({generation[15:0], beat[45:0], i[1:0]});
    return data;
  endfunction

  // WINDOW MODEL
  typedef struct packed {
    logic        live;
    logic [19:0] flow;
    logic [15:0] rule;
    span_t       range;
    int          stamp;                // epoch of allocation or refresh
    int          order;                // allocation number, for the eviction order
  } way_t;

  typedef way_t [WAYS-1:0] set_state_t;

  typedef struct packed {
    span_t range;
    int    stamp;
  } history_t;

  class window_result;
    int    kinds;
    span_t spans[$];

    function void add_span(span_t s);
      foreach (spans[i])
        if (spans[i] == s)
          return;
      spans.push_back(s);
    endfunction
  endclass

  class window_set;
    set_state_t alternatives[$];
    bit         unknown;
    int         unknown_until;

    function new();
      set_state_t empty;
      empty = '0;
      alternatives.push_back(empty);
      unknown = 0;
      unknown_until = 0;
    endfunction
  endclass

  class span_history;
    history_t items[$];
  endclass

  // The window as the interface rules define it. Where the epoch a hit sees, its group's limit or
  // its age decision is uncertain, every choice is followed and the set keeps each resulting state.
  // A set whose choices grow past state_limit falls back to a bound built from the spans of its
  // flow and rule, until every entry it may hold has certainly expired.
  class window_model;
    window_set   sets[SETS];
    span_history history[longint];
    int          state_limit;

    function new();
      foreach (sets[i])
        sets[i] = new();
      state_limit = 64;
    endfunction

    static function longint key_of(logic [19:0] flow, logic [15:0] rule);
      return {28'b0, flow, rule};
    endfunction

    static function int step(set_state_t state, hit_t h, int epoch, int order,
                             output set_state_t next, output span_t span);
      span_t range;
      span_t merged;
      span_t joined;
      int repeat_way;
      int merge_way;
      int victim;
      range = span_of(h);
      next = state;
      span = '0;
      merged = '0;
      repeat_way = -1;
      merge_way = -1;

      // expire and compare
      for (int w = 0; w < WAYS; w++) begin
        if (!state[w].live || epoch - state[w].stamp > 1) begin
          next[w] = '0;
          continue;
        end
        if (state[w].flow != h.flow || state[w].rule != h.rule)
          continue;
        if (span_contains(state[w].range, range)) begin
          if (repeat_way < 0)
            repeat_way = w;
        end else begin
          joined = span_join(state[w].range, range);
          if (joined.size != 0 && merge_way < 0) begin
            merge_way = w;
            merged = joined;
          end
        end
      end

      if (repeat_way >= 0)
        return OUT_REPEAT;

      if (merge_way >= 0) begin
        next[merge_way].range = merged;
        next[merge_way].stamp = epoch;
        span = merged;
        return OUT_MERGE;
      end

      // allocate
      victim = -1;
      for (int w = 0; w < WAYS; w++)
        if (!next[w].live && victim < 0)
          victim = w;
      if (victim < 0) begin
        victim = 0;
        for (int w = 1; w < WAYS; w++)
          if (next[w].order < next[victim].order)
            victim = w;
      end
      next[victim].live = 1'b1;
      next[victim].flow = h.flow;
      next[victim].rule = h.rule;
      next[victim].range = range;
      next[victim].stamp = epoch;
      next[victim].order = order;
      span = range;
      return OUT_MISS;
    endfunction

    function void record(hit_t h, span_t s, int stamp, int epoch_low);
      longint key;
      span_history list;
      key = key_of(h.flow, h.rule);
      if (!history.exists(key))
        history[key] = new();
      list = history[key];
      list.items.push_back('{range: s, stamp: stamp});
      while (list.items.size() > 0 && list.items[0].stamp < epoch_low - 3)
        void'(list.items.pop_front());
    endfunction

    // Outcomes of a hit in a set whose state is not followed exactly
    function void guess(window_set ws, hit_t h, int epoch_low, int epoch_high, window_result r);
      span_t range;
      span_t joined;
      longint key;
      span_history list;
      range = span_of(h);
      key = key_of(h.flow, h.rule);
      r.kinds |= OUT_MISS;
      r.add_span(range);
      if (history.exists(key)) begin
        list = history[key];
        foreach (list.items[i]) begin
          if (epoch_low - list.items[i].stamp > 1)
            continue;
          if (span_contains(list.items[i].range, range)) begin
            r.kinds |= OUT_REPEAT;
          end else begin
            joined = span_join(list.items[i].range, range);
            if (joined.size != 0) begin
              r.kinds |= OUT_MERGE;
              r.add_span(joined);
            end
          end
        end
      end
      if (ws.unknown_until < epoch_high + 2)
        ws.unknown_until = epoch_high + 2;
    endfunction

    // disabled and age: 0 never, 1 maybe, 2 certainly
    function window_result process(hit_t h, int epoch_low, int epoch_high, int order,
                                   int disabled, int age);
      window_result r;
      window_set ws;
      set_state_t next[$];
      set_state_t state;
      span_t span;
      int kind;
      int latest;
      bit seen;
      r = new();

      // drops ahead of the window
      if (disabled == 2) begin
        r.kinds = OUT_DISABLED;
        return r;
      end
      if (disabled == 1)
        r.kinds |= OUT_DISABLED;
      if (age == 2) begin
        r.kinds |= OUT_AGE;
        return r;
      end
      if (age == 1)
        r.kinds |= OUT_AGE;

      ws = sets[set_of(h.flow)];
      if (ws.unknown && epoch_low >= ws.unknown_until) begin
        ws.unknown = 0;
        ws.alternatives.delete();
        ws.alternatives.push_back('0);
      end

      if (ws.unknown) begin
        guess(ws, h, epoch_low, epoch_high, r);
      end else begin
        if (disabled != 0 || age != 0)
          next = ws.alternatives;
        foreach (ws.alternatives[i])
          for (int e = epoch_low; e <= epoch_high; e++) begin
            kind = step(ws.alternatives[i], h, e, order, state, span);
            r.kinds |= kind;
            if (kind != OUT_REPEAT)
              r.add_span(span);
            seen = 0;
            foreach (next[j])
              if (next[j] == state)
                seen = 1;
            if (!seen)
              next.push_back(state);
          end
        if (next.size() > state_limit) begin
          latest = epoch_high;
          foreach (next[j])
            for (int w = 0; w < WAYS; w++)
              if (next[j][w].live && next[j][w].stamp > latest)
                latest = next[j][w].stamp;
          ws.unknown = 1;
          ws.unknown_until = latest + 2;
        end else begin
          ws.alternatives = next;
        end
      end

      foreach (r.spans[i])
        record(h, r.spans[i], epoch_high, epoch_low);
      return r;
    endfunction

    function void clear_all();
      foreach (sets[i]) begin
        sets[i].unknown = 0;
        sets[i].alternatives.delete();
        sets[i].alternatives.push_back('0);
      end
    endfunction

    // Entries may or may not have been cleared, from now until every one has expired
    function void forget_all(int epoch);
      int latest;
      foreach (sets[i]) begin
        latest = epoch;
        foreach (sets[i].alternatives[j])
          for (int w = 0; w < WAYS; w++)
            if (sets[i].alternatives[j][w].live && sets[i].alternatives[j][w].stamp > latest)
              latest = sets[i].alternatives[j][w].stamp;
        if (!sets[i].unknown || sets[i].unknown_until < latest + 2)
          sets[i].unknown_until = latest + 2;
        sets[i].unknown = 1;
      end
    endfunction
  endclass

endpackage
