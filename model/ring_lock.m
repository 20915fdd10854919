-- Replay ring locks, tracker and dispatch of Oban-RCD as messages.

const
  RING_BEATS   : 8;     -- two banks, bank = beat bit 0
  AGE_TOP      : 15;    -- ages are kept, not positions, so states repeat as the ring turns
  HIT_MAX      : 2;     -- beats in a hit
  SPAN_MAX     : 2;     -- beats in a merged or widened span
  AGE_LIMIT    : 2;     -- beats, when a hit is first offered
  AGE_DROP     : 4;     -- beats, when a hit is accepted
  FLIGHT_BEATS : 1;     -- beats accepted while a hit goes from the port register to the queue
  LOCK_MARGIN  : 2;
  STOP_LAG     : 2;     -- beats accepted after pay_ready was last computed
  WRITE_PIPE   : 2;     -- accepted beats on their way to the ring
  QUEUE_DEPTH  : 2;
  TAGS         : 2;
  ENGINES      : 2;
  CREDITS      : 1;
  GRANTS       : 2;     -- picked spans held by the replay unit
  LIMIT_ON     : 2;     -- limits 0 to LIMIT_ON can be written

type
  age_t    : 0..AGE_TOP;
  hlen_t   : 1..HIT_MAX;
  slen_t   : 1..SPAN_MAX;
  tag_t    : scalarset(TAGS);
  engine_t : 0..ENGINES-1;
  limit_t  : 0..LIMIT_ON;
  seq_t    : 0..1;

  tag_state_t : enum { FREE, QUEUED, PICKED, OUTSTANDING, REPORTING };

  hit_t : record
    start : age_t;
    len   : hlen_t;
  end;

  flight_t : record
    start : age_t;
    len   : hlen_t;
    beats : 0..FLIGHT_BEATS;
  end;

  entry_t : record
    state : tag_state_t;
    start : age_t;
    len   : slen_t;
  end;

  grant_t : record
    tag    : tag_t;
    engine : engine_t;
    seq    : seq_t;          -- pick order, checked on dsp_*
  end;

var
  -- PAYLOAD AND RING
  wptr_bit   : 0..1;         -- bit 0 of the write pointer
  write_pipe : 0..WRITE_PIPE;
  write_buf  : boolean;
  buf_age    : age_t;
  stop_q     : boolean;      -- registered pay_ready hold
  since      : 0..STOP_LAG;

  -- HITS
  port_valid : boolean;
  port       : hit_t;
  flight     : array [0..1] of flight_t;
  flights    : 0..2;
  q_tokens   : 0..QUEUE_DEPTH;
  t_tokens   : 0..TAGS;

  -- QUEUE AND TRACKER
  queue       : array [0..QUEUE_DEPTH-1] of tag_t;
  queued      : 0..QUEUE_DEPTH;
  tracker     : array [tag_t] of entry_t;
  limit       : limit_t;
  outstanding : 0..TAGS;
  traffic     : boolean;     -- the prefilter and the register master are still active

  -- SCHEDULER, REPLAY AND ENGINES
  credit      : array [engine_t] of 0..CREDITS;
  owed        : array [engine_t] of 0..CREDITS;
  last_engine : engine_t;
  grants      : array [0..GRANTS-1] of grant_t;
  granted     : 0..GRANTS;
  read_index  : 0..SPAN_MAX-1;
  next_seq    : seq_t;
  held        : array [tag_t] of boolean;   -- the engine owes a verdict for this tag
  reports     : array [0..TAGS-1] of tag_t;
  reported    : 0..TAGS;

  -- DISPATCH PORT
  dsp_open    : boolean;
  dsp_tag     : tag_t;
  dsp_seq     : seq_t;


-- AGES
-- The age of a beat is the write pointer minus its beat index, so the beat just accepted has age 1. Beats
-- of ages 1 to write_pipe, and the buffered beat, are still on their way to the ring.

function unwritten(a : age_t) : boolean;
begin
  return a >= 1 & (a <= write_pipe | write_buf & a = buf_age);
end;

function bank(a : age_t) : 0..1;
begin
  return (wptr_bit + a) % 2;
end;

-- the ring holds the bytes of this lap for the beat of age a
function in_ring(a : age_t) : boolean;
begin
  return !unwritten(a) & (a <= RING_BEATS | unwritten(a - RING_BEATS));
end;

function idle() : boolean;
begin
  return !port_valid & flights = 0 & granted = 0 & !write_buf & write_pipe = 0
         & forall t : tag_t do tracker[t].state = FREE end;
end;

function locked(t : tag_t) : boolean;
begin
  return tracker[t].state != FREE;
end;

-- pay_ready falls while a hit waits or the write pointer is near a locked span
function stop_wanted() : boolean;
begin
  if port_valid then
    return true;
  end;
  for t : tag_t do
    if locked(t) & RING_BEATS - tracker[t].start < LOCK_MARGIN then
      return true;
    end;
  end;
  return false;
end;

function flight_full() : boolean;
begin
  for i : 0..1 do
    if i < flights & flight[i].beats = FLIGHT_BEATS then
      return true;
    end;
  end;
  return false;
end;

-- ranges given by start age and length overlap or abut
function touches(a1 : age_t; l1 : slen_t; a2 : age_t; l2 : slen_t) : boolean;
begin
  return a2 - l2 <= a1 & a1 - l1 <= a2;
end;

function union_len(a1 : age_t; l1 : slen_t; a2 : age_t; l2 : slen_t) : 0..AGE_TOP+SPAN_MAX;
var top : age_t; bottom : -SPAN_MAX..AGE_TOP;
begin
  top := (a1 > a2) ? a1 : a2;
  bottom := (a1 - l1 < a2 - l2) ? a1 - l1 : a2 - l2;
  return top - bottom;
end;

-- RING WRITE

-- A write of the beat of age a lands on the ring beat that the beat of age a + RING_BEATS had.
procedure write_beat(a : age_t);
begin
  for t : tag_t do
    cover "write lands next to a locked beat" locked(t) & tracker[t].start = a + RING_BEATS - 1;
    if locked(t) then
      for i := 0 to tracker[t].len - 1 do
        assert tracker[t].start - i != a + RING_BEATS "locked beat overwritten";
      end;
    end;
  end;
  if port_valid then
    for i := 0 to port.len - 1 do
      assert port.start - i != a + RING_BEATS "beat of a waiting hit overwritten";
    end;
  end;
  for f : 0..1 do
    if f < flights then
      for i := 0 to flight[f].len - 1 do
        assert flight[f].start - i != a + RING_BEATS "beat of a hit in flight overwritten";
      end;
    end;
  end;
end;

-- RING READ AND DISPATCH BEAT

procedure read_beat();
var g : grant_t; first : boolean; last : boolean;
begin
  g := grants[0];
  assert tracker[g.tag].state = PICKED "read of a span that is not picked";
  assert in_ring(tracker[g.tag].start - read_index) "dispatched beat holds another lap";
  first := read_index = 0;
  last := read_index = tracker[g.tag].len - 1;

  if first then
    assert !dsp_open "spans interleave on dsp";
    assert g.seq = dsp_seq "span left out of pick order";
    dsp_seq := 1 - dsp_seq;
    dsp_tag := g.tag;
  else
    assert dsp_open & dsp_tag = g.tag "beat of another span on dsp";
  end;
  dsp_open := !last;
  if !dsp_open then
    undefine dsp_tag;
  end;

  if last then
    tracker[g.tag].state := OUTSTANDING;
    assert !held[g.tag] "engine already holds this tag";
    held[g.tag] := true;
    assert owed[g.engine] < CREDITS "engine took more spans than credits";
    owed[g.engine] := owed[g.engine] + 1;
    for i : 0..GRANTS-1 do
      if i + 1 < granted then
        grants[i] := grants[i + 1];
      else
        undefine grants[i];
      end;
    end;
    granted := granted - 1;
    read_index := 0;
  else
    read_index := read_index + 1;
  end;
end;

procedure free_tag(t : tag_t);
begin
  undefine tracker[t];
  tracker[t].state := FREE;
  t_tokens := t_tokens + 1;
end;


startstate
begin
  wptr_bit := 0;
  write_pipe := 0;
  write_buf := false;
  undefine buf_age;
  stop_q := false;
  since := 0;
  port_valid := false;
  undefine port;
  undefine flight;
  flights := 0;
  q_tokens := QUEUE_DEPTH;
  t_tokens := TAGS;
  undefine queue;
  queued := 0;
  for t : tag_t do
    undefine tracker[t];
    tracker[t].state := FREE;
    held[t] := false;
  end;
  limit := LIMIT_ON;
  outstanding := 0;
  traffic := true;
  for e : engine_t do
    credit[e] := CREDITS;
    owed[e] := 0;
  end;
  last_engine := ENGINES - 1;
  undefine grants;
  granted := 0;
  read_index := 0;
  next_seq := 0;
  undefine reports;
  reported := 0;
  dsp_open := false;
  undefine dsp_tag;
  dsp_seq := 0;
end;


-- PAYLOAD

rule "payload beat accepted"
  traffic & !stop_q & since < STOP_LAG & write_pipe < WRITE_PIPE & !flight_full()
==>
begin
  wptr_bit := 1 - wptr_bit;
  write_pipe := write_pipe + 1;
  since := since + 1;
  if write_buf then
    buf_age := buf_age + 1;
  end;
  if port_valid then
    port.start := port.start + 1;
  end;
  for i : 0..1 do
    if i < flights then
      flight[i].start := flight[i].start + 1;
      flight[i].beats := flight[i].beats + 1;
    end;
  end;
  for t : tag_t do
    if locked(t) then
      assert tracker[t].start < AGE_TOP "locked span aged past the model bound";
      tracker[t].start := tracker[t].start + 1;
    end;
  end;
end;

rule "pay_ready recomputed"
  stop_q != stop_wanted() | since > 0
==>
begin
  cover "payload held by a lock" stop_wanted() & !port_valid;
  stop_q := stop_wanted();
  since := 0;
end;

-- One ring cycle. A buffered write always goes and stalls a read of its bank. A read beats an incoming
-- write to its bank, which then waits in the buffer.
ruleset incoming : boolean; reading : boolean do
rule "ring cycle"
  (incoming -> write_pipe > 0) & (reading -> granted > 0) & (incoming | reading | write_buf)
==>
var read_go : boolean; read_bank : 0..1; in_age : age_t; buf_wrote : boolean; buf_bank : 0..1;
begin
  read_go := reading;
  if reading then
    read_bank := bank(tracker[grants[0].tag].start - read_index);
  end;
  in_age := write_pipe;
  buf_wrote := false;

  if write_buf then
    buf_bank := bank(buf_age);
    if reading & read_bank = buf_bank then
      read_go := false;
      cover "read stalled by a buffered write" true;
    end;
    write_beat(buf_age);
    write_buf := false;
    undefine buf_age;
    buf_wrote := true;
  end;

  if incoming then
    if read_go & read_bank = bank(in_age) then
      assert !write_buf "write buffer overflow";
      write_buf := true;
      buf_age := in_age;
      cover "write buffered behind a read" true;
    else
      cover "buffered and incoming beat written together" buf_wrote;
      assert !(buf_wrote & buf_bank = bank(in_age)) "two writes to one bank";
      write_beat(in_age);
    end;
    write_pipe := write_pipe - 1;
  end;

  if read_go then
    read_beat();
  end;
end;
end;


-- HIT PORT

ruleset p : 1..AGE_LIMIT; l : hlen_t do
rule "hit offered"
  traffic & !port_valid & p >= l & forall a : age_t do unwritten(a) -> a > p - l + 1 end
==>
begin
  port_valid := true;
  port.start := p;
  port.len := l;
end;
end;

rule "hit accepted"
  port_valid & q_tokens > 0 & t_tokens > 0
==>
begin
  assert port.start <= AGE_DROP "legal hit too old at acceptance";
  cover "hit accepted at the drop age" port.start = AGE_DROP;
  cover "hit dropped at the intake, group disabled" limit = 0;
  if limit != 0 then
    flight[flights].start := port.start;
    flight[flights].len := port.len;
    flight[flights].beats := 0;
    flights := flights + 1;
    q_tokens := q_tokens - 1;
    t_tokens := t_tokens - 1;
  end;
  port_valid := false;
  undefine port;
end;


-- WINDOW AND QUEUE
-- The window is free to end a hit as a repeat, to pass its own range, or to merge it with an older
-- live range just behind it. The queue then widens the oldest queued span it touches, or takes an entry.

ruleset outcome : 0..SPAN_MAX do
rule "span reaches the queue"
  flights > 0
  & (outcome = 0 | flight[0].len + outcome - 1 <= SPAN_MAX & in_ring(flight[0].start + outcome - 1))
==>
var s : age_t; l : slen_t; t : tag_t; widened : boolean; free_found : boolean;
begin
  cover "span dropped at the queue, group disabled" outcome != 0 & limit = 0;
  cover "span merged with an older range" outcome > 1 & limit != 0;
  if outcome = 0 | limit = 0 then
    q_tokens := q_tokens + 1;
    t_tokens := t_tokens + 1;
  else
    s := flight[0].start + outcome - 1;
    l := flight[0].len + outcome - 1;
    widened := false;
    for i : 0..QUEUE_DEPTH-1 do
      if i < queued then
        t := queue[i];
      end;
      if i < queued & !widened & touches(s, l, tracker[t].start, tracker[t].len)
         & union_len(s, l, tracker[t].start, tracker[t].len) <= SPAN_MAX then
        l := union_len(s, l, tracker[t].start, tracker[t].len);
        if s < tracker[t].start then
          s := tracker[t].start;
        end;
        tracker[t].start := s;
        tracker[t].len := l;
        widened := true;
      end;
    end;
    cover "span widened a queued span" widened;
    if widened then
      q_tokens := q_tokens + 1;
      t_tokens := t_tokens + 1;
    else
      assert queued < QUEUE_DEPTH "span found the queue full";
      free_found := false;
      for u : tag_t do
        if !free_found & tracker[u].state = FREE then
          t := u;
          free_found := true;
        end;
      end;
      assert free_found "span found no free tag";
      tracker[t].state := QUEUED;
      tracker[t].start := s;
      tracker[t].len := l;
      queue[queued] := t;
      queued := queued + 1;
    end;
  end;

  if flights = 2 then
    flight[0] := flight[1];
  else
    undefine flight[0];
  end;
  undefine flight[1];
  flights := flights - 1;
end;
end;

rule "queued spans flushed"
  limit = 0 & queued > 0
==>
begin
  cover "two spans flushed" queued = 2;
  for i : 0..QUEUE_DEPTH-1 do
    if i < queued then
      free_tag(queue[i]);
      q_tokens := q_tokens + 1;
    end;
  end;
  undefine queue;
  queued := 0;
end;


-- SCHEDULER

rule "span picked"
  queued > 0 & outstanding < limit & granted < GRANTS
  & exists e : engine_t do credit[e] > 0 end
==>
var e : engine_t; t : tag_t; found : boolean;
begin
  found := false;
  for i := 1 to ENGINES do
    if !found & credit[(last_engine + i) % ENGINES] > 0 then
      e := (last_engine + i) % ENGINES;
      found := true;
    end;
  end;
  t := queue[0];
  for i : 0..QUEUE_DEPTH-1 do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    end;
  end;
  queued := queued - 1;
  q_tokens := q_tokens + 1;

  cover "span picked while another waits for the ring" granted = 1;
  tracker[t].state := PICKED;
  outstanding := outstanding + 1;
  credit[e] := credit[e] - 1;
  last_engine := e;
  grants[granted].tag := t;
  grants[granted].engine := e;
  grants[granted].seq := next_seq;
  next_seq := 1 - next_seq;
  granted := granted + 1;
end;


-- ENGINES

ruleset e : engine_t do
rule "credit returned"
  owed[e] > 0
==>
begin
  assert credit[e] < CREDITS "credit return beyond the engine count";
  owed[e] := owed[e] - 1;
  credit[e] := credit[e] + 1;
end;
end;

ruleset t : tag_t; match : boolean do
rule "verdict"
  held[t]
==>
begin
  held[t] := false;
  assert tracker[t].state = OUTSTANDING "verdict for a tag that is not outstanding";
  cover "span held back by its group limit" queued > 0 & outstanding = limit & limit > 0;
  cover "verdicts out of order" exists u : tag_t do u != t & held[u] end;
  cover "matched verdict behind a waiting report" match & reported > 0;
  outstanding := outstanding - 1;
  if match then
    tracker[t].state := REPORTING;
    reports[reported] := t;
    reported := reported + 1;
  else
    free_tag(t);
  end;
end;
end;

rule "report taken"
  reported > 0
==>
var t : tag_t;
begin
  t := reports[0];
  assert tracker[t].state = REPORTING "report of a tag that is not reporting";
  for i : 0..TAGS-1 do
    if i + 1 < reported then
      reports[i] := reports[i + 1];
    else
      undefine reports[i];
    end;
  end;
  reported := reported - 1;
  free_tag(t);
end;


-- GROUP LIMIT WRITES

ruleset v : limit_t do
rule "group limit written"
  traffic & limit != v
==>
begin
  limit := v;
end;
end;

-- Once traffic stops, every hit in the block must drain. A state where that is left undone and no rule
-- can fire is a deadlock, which the verifier reports.
rule "traffic stops"
  traffic
==>
begin
  traffic := false;
end;

rule "idle"
  !traffic & idle()
==>
begin
end;


-- PROPERTIES

function tags_in_use() : 0..TAGS;
var n : 0..TAGS;
begin
  n := 0;
  for t : tag_t do
    if tracker[t].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function tags_outstanding() : 0..TAGS;
var n : 0..TAGS;
begin
  n := 0;
  for t : tag_t do
    if tracker[t].state = PICKED | tracker[t].state = OUTSTANDING then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_queue(t : tag_t) : boolean;
begin
  for i : 0..QUEUE_DEPTH-1 do
    if i < queued & queue[i] = t then
      return true;
    end;
  end;
  return false;
end;

function grants_of(e : engine_t) : 0..GRANTS;
var n : 0..GRANTS;
begin
  n := 0;
  for i : 0..GRANTS-1 do
    if i < granted & grants[i].engine = e then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "queue tokens balance"
  q_tokens + flights + queued = QUEUE_DEPTH;

invariant "tracker tokens balance"
  t_tokens + flights + tags_in_use() = TAGS;

invariant "queue holds exactly the queued tags"
  forall t : tag_t do (tracker[t].state = QUEUED) = in_queue(t) end;

invariant "outstanding count"
  outstanding = tags_outstanding();

invariant "credits balance"
  forall e : engine_t do credit[e] + owed[e] + grants_of(e) = CREDITS end;

