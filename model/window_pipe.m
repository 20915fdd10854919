-- Oban-RCD window pipeline, cycle by cycle, against a table that takes one hit at a time.

const
  RING_BEATS   : 9;     -- 2 * EPOCH_BEATS + AGE_LIMIT + UNION_MAX < RING_BEATS, with no beat to spare
  EPOCH_BEATS  : 2;
  AGE_LIMIT    : 2;     -- start age of a hit when it is accepted, beats
  HIT_MAX      : 2;     -- beats
  UNION_MAX    : 2;     -- beats
  QUEUE_DEPTH  : 1;
  KEYS         : 1;     -- flow and rule pairs
  LOCK_MARGIN  : 1;
  TICK_COPIES  : true;  -- the epoch tick also clears the live bits held in the read data and bypass registers
  LIMIT_SPACED : true;  -- a limit written nonzero comes after every hit kept before the zero has left the window
  AGE_TOP      : 2 * RING_BEATS;

type
  age_t   : 0..AGE_TOP;
  len_t   : 1..UNION_MAX;
  hlen_t  : 1..HIT_MAX;
  way_t   : 0..1;
  bit_t   : 0..1;
  key_t   : scalarset(KEYS);    -- flow and rule together; the window and the queue only test both for equality
  kind_t  : enum { REPEAT, MERGE, MISS };

  -- The design holds the offset, which is the write pointer minus the age modulo RING_BEATS. The model keeps
  -- the age itself, so it also knows the lap.
  entry_t : record
    key  : key_t;
    age  : age_t;
    len  : len_t;
    ok   : boolean;       -- its span entered the queue and no flush came after
  end;

  way_view_t : record
    live  : boolean;
    stamp : bit_t;
    entry : entry_t;
  end;

  set_view_t : record
    way    : array [way_t] of way_view_t;
    oldest : way_t;       -- the way allocated longest ago
  end;

  hit_t : record
    valid : boolean;
    key   : key_t;
    age   : age_t;
    len   : hlen_t;
  end;

  -- A hit's flow, rule and range are first looked at in cycle 3, so the model picks them when the hit
  -- enters cycle 3. Before that it keeps only the payload beats accepted since the hit was taken.
  early_t : record
    valid : boolean;
    pays  : 0..2;
  end;

  bypass_t : record
    valid  : boolean;
    way    : way_t;
    view   : way_view_t;
    oldest : way_t;
  end;

  span_t : record
    valid : boolean;
    key   : key_t;
    age   : age_t;
    len   : len_t;
  end;

  decision_t : record
    kind   : kind_t;
    way    : way_t;
    entry  : entry_t;     -- the entry after a merge or a miss
    oldest : way_t;
  end;

var
  -- WINDOW PIPELINE
  stage1    : early_t;                       -- port register, cycle 1
  stage2    : early_t;                       -- cycle 2
  stage3    : hit_t;                         -- cycle 3
  read_data : set_view_t;                    -- registered read data in cycle 3
  bypass    : array [1..3] of bypass_t;
  stage4    : span_t;                        -- span descriptor in cycle 4

  -- TABLE: macro contents with live, epoch and order flops (one set)
  table     : set_view_t;

  -- EPOCH
  epoch     : bit_t;
  beats     : 0..EPOCH_BEATS-1;

  -- QUEUE AND GROUP
  queue     : array [0..QUEUE_DEPTH-1] of span_t;
  enabled   : boolean;

  -- REFERENCE: one hit at a time
  reference : set_view_t;


-- RANGES
-- d is the design's offset difference of a hit from an entry, read as signed modulo the ring.

function offset_diff(hit_age : age_t; entry_age : age_t) : -RING_BEATS..RING_BEATS;
var d : 0..RING_BEATS-1;
begin
  d := (entry_age - hit_age + AGE_TOP + RING_BEATS) % RING_BEATS;
  return (d >= RING_BEATS / 2) ? d - RING_BEATS : d;
end;

function is_repeat(h : hit_t; e : entry_t) : boolean;
var d : -RING_BEATS..RING_BEATS;
begin
  d := offset_diff(h.age, e.age);
  return d >= 0 & d + h.len <= e.len;
end;

function union_of(h_age : age_t; h_len : len_t; e_age : age_t; e_len : len_t) : 0..2*RING_BEATS;
var d : -RING_BEATS..RING_BEATS; top : -RING_BEATS..2*RING_BEATS; bottom : -RING_BEATS..0;
begin
  d := offset_diff(h_age, e_age);
  top := (e_len > d + h_len) ? e_len : d + h_len;
  bottom := (d < 0) ? d : 0;
  return top - bottom;
end;

function can_merge(h_age : age_t; h_len : len_t; e_age : age_t; e_len : len_t) : boolean;
var d : -RING_BEATS..RING_BEATS;
begin
  d := offset_diff(h_age, e_age);
  return -h_len <= d & d <= e_len & union_of(h_age, h_len, e_age, e_len) <= UNION_MAX;
end;

-- the union starts at the older of the two offsets, placed in the lap of the hit
function union_age(h_age : age_t; e_age : age_t) : age_t;
var d : -RING_BEATS..RING_BEATS;
begin
  d := offset_diff(h_age, e_age);
  return (d > 0) ? h_age + d : h_age;
end;


-- WINDOW RULES

function matches(h : hit_t; w : way_view_t) : boolean;
begin
  return w.live & w.entry.key = h.key;
end;

procedure decide(var h : hit_t; var v : set_view_t; var r : decision_t);
var found : boolean;
begin
  undefine r;
  found := false;

  for w : way_t do
    if !found & matches(h, v.way[w]) & is_repeat(h, v.way[w].entry) then
      r.kind := REPEAT;
      r.way := w;
      r.oldest := v.oldest;
      found := true;
    end;
  end;

  for w : way_t do
    if !found & matches(h, v.way[w])
       & can_merge(h.age, h.len, v.way[w].entry.age, v.way[w].entry.len) then
      r.kind := MERGE;
      r.way := w;
      r.entry := v.way[w].entry;
      r.entry.age := union_age(h.age, v.way[w].entry.age);
      r.entry.len := union_of(h.age, h.len, v.way[w].entry.age, v.way[w].entry.len);
      r.oldest := v.oldest;
      found := true;
    end;
  end;

  if !found then
    r.kind := MISS;
    if !v.way[0].live then
      r.way := 0;
    elsif !v.way[1].live then
      r.way := 1;
    else
      r.way := v.oldest;
    end;
    r.entry.key := h.key;
    r.entry.age := h.age;
    r.entry.len := h.len;
    r.oldest := 1 - r.way;
  end;
end;

-- the pipeline's view in cycle 3: the newest bypass register of each way, else the read data
procedure pipeline_view(var v : set_view_t);
var taken : array [way_t] of boolean; order_taken : boolean;
begin
  v := read_data;
  for w : way_t do
    taken[w] := false;
  end;
  order_taken := false;
  for i := 1 to 3 do
    if bypass[i].valid then
      if !taken[bypass[i].way] then
        v.way[bypass[i].way] := bypass[i].view;
        taken[bypass[i].way] := true;
      end;
      if !order_taken then
        v.oldest := bypass[i].oldest;
        order_taken := true;
      end;
    end;
  end;
end;

procedure age_view(var v : set_view_t);
begin
  for w : way_t do
    if !isundefined(v.way[w].entry.age) then
      assert v.way[w].entry.age < AGE_TOP "entry aged past the model bound";
      v.way[w].entry.age := v.way[w].entry.age + 1;
    end;
  end;
end;

procedure clear_dead(var v : way_view_t);
begin
  if !v.live then
    undefine v.entry;
    undefine v.stamp;
  end;
end;

-- entries stamped in the epoch before the current one die at the tick
procedure tick_view(var v : way_view_t);
begin
  if v.live & v.stamp != epoch then
    v.live := false;
    clear_dead(v);
  end;
end;

procedure clear_view(var v : way_view_t);
begin
  v.live := false;
  clear_dead(v);
end;


-- ONE CLOCK EDGE
-- Everything below a label is what the cycle computes from the registers; the registers then all change
-- at the edge that ends it.

procedure clock(offer : boolean; var entering : hit_t; pay : boolean; pick : boolean; toggle : boolean);
var
  view      : set_view_t;
  got       : decision_t;
  want      : decision_t;
  decided   : boolean;
  new_bp    : bypass_t;
  new_s4    : span_t;
  new_rd    : set_view_t;
  new_s2    : early_t;
  accepted  : boolean;
  widened   : boolean;
  widened_picked : boolean;
  tick      : boolean;
  e         : entry_t;
  u         : len_t;
begin
  decided := false;
  undefine new_bp;
  new_bp.valid := false;
  undefine new_s4;
  new_s4.valid := false;

  -- CYCLE 3: BYPASS, COMPARE, DECISION
  if stage3.valid then
    pipeline_view(view);
    decide(stage3, view, got);
    decide(stage3, reference, want);
    assert got.kind = want.kind & got.way = want.way "pipeline and reference disagree on the hit";
    decided := true;
    cover "repeat" got.kind = REPEAT;
    cover "merge" got.kind = MERGE;
    cover "miss into the oldest live way" got.kind = MISS & view.way[0].live & view.way[1].live;
    cover "decision from the third bypass register"
      bypass[3].valid & !(bypass[2].valid & bypass[2].way = bypass[3].way)
      & !(bypass[1].valid & bypass[1].way = bypass[3].way) & bypass[3].way = got.way;
    cover "two bypass registers hold one way" bypass[1].valid & bypass[2].valid & bypass[1].way = bypass[2].way;

    if got.kind = REPEAT then
      if enabled then
        e := view.way[got.way].entry;
        assert e.age >= stage3.age & e.age - e.len <= stage3.age - stage3.len
          "repeat of a range from another lap";
        assert e.ok "repeat of a range whose span never reached the queue or was flushed";
      end;
    else
      assert got.entry.age = want.entry.age & got.entry.len = want.entry.len
        "pipeline and reference disagree on the entry";
      new_bp.valid := true;
      new_bp.way := got.way;
      new_bp.view.live := true;
      new_bp.view.stamp := epoch;
      new_bp.view.entry := got.entry;
      new_bp.view.entry.ok := true;
      new_bp.oldest := got.oldest;
      new_s4.valid := true;
      new_s4.key := got.entry.key;
      new_s4.age := got.entry.age;
      new_s4.len := got.entry.len;
    end;
  end;

  -- CYCLE 4: QUEUE COMPARE, WIDEN OR WRITE, PICK
  -- A pick of the oldest entry wins over a widen of it. When the span finds both entries taken, the
  -- oldest is picked in the same cycle; the design's queue is deep enough that this is one of its orders.
  accepted := false;
  widened := false;
  widened_picked := false;
  if stage4.valid & enabled then
    accepted := true;
    for i : 0..QUEUE_DEPTH-1 do
      if !widened & queue[i].valid & !(pick & i = 0)
         & queue[i].key = stage4.key
         & can_merge(stage4.age, stage4.len, queue[i].age, queue[i].len) then
        u := union_of(stage4.age, stage4.len, queue[i].age, queue[i].len);
        queue[i].age := union_age(stage4.age, queue[i].age);
        queue[i].len := u;
        widened := true;
        widened_picked := pick & i = 0;
      end;
    end;
    cover "span widened a queued span" widened;
    cover "span not widened into a picked span" pick & !widened & queue[0].valid
      & queue[0].key = stage4.key
      & can_merge(stage4.age, stage4.len, queue[0].age, queue[0].len);
  end;
  if pick | accepted & !widened & queue[QUEUE_DEPTH-1].valid then
    for i : 0..QUEUE_DEPTH-1 do
      if i + 1 < QUEUE_DEPTH then
        queue[i] := queue[i + 1];
      else
        undefine queue[i];
        queue[i].valid := false;
      end;
    end;
  end;
  if accepted & !widened then
    for i : 0..QUEUE_DEPTH-1 do
      if !accepted then
      elsif !queue[i].valid then
        queue[i] := stage4;
        accepted := false;
      end;
    end;
    accepted := true;
  end;
  if !enabled then
    cover "queued span flushed" queue[0].valid;
    for i : 0..QUEUE_DEPTH-1 do
      undefine queue[i];
      queue[i].valid := false;
    end;
  end;

  -- CYCLE 2: READ DATA REGISTER
  -- The macro was read at the edge that ended cycle 1, when the way in the second bypass register was
  -- being written, so that way reads as unknown. Live, epoch and order flops are read in cycle 2.
  undefine new_rd;
  if stage2.valid then
    new_rd.oldest := table.oldest;
    for w : way_t do
      new_rd.way[w].live := table.way[w].live;
      if table.way[w].live then
        new_rd.way[w].stamp := table.way[w].stamp;
        if !(bypass[2].valid & bypass[2].way = w) then
          new_rd.way[w].entry := table.way[w].entry;
        end;
      end;
    end;
  end;

  -- CYCLE 1: GROUP CHECK
  new_s2 := stage1;
  if stage1.valid & !enabled then
    undefine new_s2;
    new_s2.valid := false;
    cover "hit dropped, group disabled" true;
  end;

  -- EDGE: WRITE FROM THE FIRST BYPASS REGISTER
  if bypass[1].valid then
    table.way[bypass[1].way] := bypass[1].view;
    table.way[bypass[1].way].entry.ok := accepted & !widened_picked;
    table.oldest := bypass[1].oldest;
    bypass[1].view.entry.ok := accepted & !widened_picked;
    cover "entry written for a span that was dropped" !accepted;
  end;

  -- EDGE: REFERENCE TAKES THE HIT OF CYCLE 3
  if decided & want.kind != REPEAT then
    reference.way[want.way].live := true;
    reference.way[want.way].stamp := epoch;
    reference.way[want.way].entry := want.entry;
    reference.way[want.way].entry.ok := true;
    reference.oldest := want.oldest;
  end;

  -- EDGE: PIPELINE REGISTERS
  bypass[3] := bypass[2];
  bypass[2] := bypass[1];
  bypass[1] := new_bp;
  stage4 := new_s4;
  stage3 := entering;
  read_data := new_rd;
  stage2 := new_s2;
  undefine stage1;
  stage1.valid := offer;
  if offer then
    stage1.pays := 0;
  end;

  -- EDGE: EPOCH TICK
  tick := false;
  if pay then
    if beats = EPOCH_BEATS - 1 then
      beats := 0;
      tick := true;
    else
      beats := beats + 1;
    end;
  end;
  if tick then
    for w : way_t do
      tick_view(table.way[w]);
      tick_view(reference.way[w]);
      if TICK_COPIES & stage3.valid then
        tick_view(read_data.way[w]);
      end;
    end;
    if TICK_COPIES then
      for i := 1 to 3 do
        if bypass[i].valid then
          tick_view(bypass[i].view);
        end;
      end;
    end;
    epoch := 1 - epoch;
  end;

  -- EDGE: GROUP LIMIT WRITE
  if toggle then
    enabled := !enabled;
    if enabled then
      -- Every copy is marked first, so a copy that the clear misses fails the repeat check.
      for w : way_t do
        if table.way[w].live then
          table.way[w].entry.ok := false;
        end;
        if stage3.valid & read_data.way[w].live & !isundefined(read_data.way[w].entry.ok) then
          read_data.way[w].entry.ok := false;
        end;
      end;
      for i := 1 to 3 do
        if bypass[i].valid then
          bypass[i].view.entry.ok := false;
        end;
      end;
      for w : way_t do
        clear_view(table.way[w]);
        clear_view(reference.way[w]);
        if stage3.valid then
          clear_view(read_data.way[w]);
        end;
      end;
      for i := 1 to 3 do
        if bypass[i].valid then
          clear_view(bypass[i].view);
        end;
      end;
    end;
  end;

  -- EDGE: PAYLOAD BEAT, EVERY AGE GROWS BY ONE
  if pay then
    if stage1.valid then stage1.pays := stage1.pays + 1; end;
    if stage2.valid then stage2.pays := stage2.pays + 1; end;
    if stage3.valid then
      stage3.age := stage3.age + 1;
      age_view(read_data);
    end;
    if stage4.valid then stage4.age := stage4.age + 1; end;
    for i := 1 to 3 do
      if bypass[i].valid & bypass[i].view.live then
        bypass[i].view.entry.age := bypass[i].view.entry.age + 1;
      end;
    end;
    for i : 0..QUEUE_DEPTH-1 do
      if queue[i].valid then
        queue[i].age := queue[i].age + 1;
      end;
    end;
    age_view(table);
    age_view(reference);
  end;
end;

-- payload stops before a queued span's first beat is overwritten
function payload_allowed() : boolean;
begin
  for i : 0..QUEUE_DEPTH-1 do
    if queue[i].valid & queue[i].age >= RING_BEATS - LOCK_MARGIN then
      return false;
    end;
  end;
  return true;
end;

function limit_write_allowed() : boolean;
begin
  return !LIMIT_SPACED | enabled | !stage2.valid & !stage3.valid & !stage4.valid & !bypass[1].valid;
end;


startstate
begin
  undefine stage1;  stage1.valid := false;
  undefine stage2;  stage2.valid := false;
  undefine stage3;  stage3.valid := false;
  undefine stage4;  stage4.valid := false;
  undefine read_data;
  for i := 1 to 3 do
    undefine bypass[i];
    bypass[i].valid := false;
  end;
  for w : way_t do
    undefine table.way[w];
    table.way[w].live := false;
    undefine reference.way[w];
    reference.way[w].live := false;
  end;
  table.oldest := 0;
  reference.oldest := 0;
  epoch := 0;
  beats := 0;
  for i : 0..QUEUE_DEPTH-1 do
    undefine queue[i];
    queue[i].valid := false;
  end;
  enabled := true;
end;


ruleset pay : boolean; pick : boolean; toggle : boolean; offer : boolean do

rule "cycle"
  !stage2.valid & (pay -> payload_allowed()) & (pick -> queue[0].valid) & (toggle -> limit_write_allowed())
==>
var h : hit_t;
begin
  undefine h;
  h.valid := false;
  clock(offer, h, pay, pick, toggle);
end;

-- a is the hit's start age when it was accepted
ruleset k : key_t; a : 1..AGE_LIMIT; l : hlen_t do
rule "cycle, a hit enters cycle 3"
  stage2.valid & l <= a & (pay -> payload_allowed()) & (pick -> queue[0].valid)
  & (toggle -> limit_write_allowed())
==>
var h : hit_t;
begin
  h.valid := true;
  h.key := k;
  h.age := a + stage2.pays;
  h.len := l;
  clock(offer, h, pay, pick, toggle);
end;
end;

end;
