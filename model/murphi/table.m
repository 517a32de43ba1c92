const
  TAPS: 3;
  SUBS: 2;
  WAYS: 1;
  PER_TAP: 2;
  TOTAL: 4;
  TAGS: 2;
  W: 5;
  D: 2;
  LAT: 1;
  TS_LAST: 7;
  HORIZON: 40;
  SLOTS: 3;
  PLANT: 0;               -- 1 gives lookups class 0, so they beat a release at equal key

type
  tap_t: 0..TAPS-1;
  sub_t: 0..SUBS-1;
  way_t: 0..WAYS-1;
  rec_t: 0..PER_TAP-1;
  count_t: 0..PER_TAP;
  tag_t: scalarset(TAGS);
  time_t: 0..HORIZON;
  slot_t: 0..SLOTS-1;
  fill_t: 0..SLOTS;
  ways_t: 0..WAYS;

  handle_t: record
    tap: tap_t;
    rec: rec_t;
  end;

  entry_t: record
    valid: boolean;
    tag: tag_t;
    seen: array [tap_t] of boolean;
    handle: handle_t;
  end;

  table_t: array [sub_t] of array [way_t] of entry_t;

  wslot_t: record
    tracked: boolean;
    sub: sub_t;
    way: way_t;
    handle: handle_t;
    due: time_t;
  end;

  wheel_t: record
    ring: array [slot_t] of wslot_t;
    head: slot_t;
    fill: fill_t;
  end;

  frame_t: record
    ts: time_t;
    tag: tag_t;
    arrive: time_t;
  end;

  fate_t: enum { UNBORN, WAITING, TRACKED, UNTRACKED, FREED, SENT };
  kind_t: enum { LOOKUP, RELEASE };
  act_t: enum { DROP, REPLACE, INSERT, UNTRACK, WHEELFULL, EXPIRE };

  op_t: record
    kind: kind_t;
    handle: handle_t;
    key: time_t;
    tag: tag_t;
  end;

  decision_t: record
    act: act_t;
    sub: sub_t;
    way: way_t;
    freed: handle_t;
  end;

var
  now: time_t;
  frames: array [tap_t] of array [rec_t] of frame_t;
  made: array [tap_t] of count_t;
  issued: array [tap_t] of count_t;
  total: 0..TOTAL;
  made_now: array [tap_t] of boolean;

  table: table_t;
  wheel: wheel_t;

  busy: boolean;
  issue_cycle: time_t;
  op: op_t;
  snap: table_t;
  slot_read: wslot_t;
  wheel_fill_read: fill_t;

  ref_table: table_t;
  ref_due: array [sub_t] of array [way_t] of time_t;
  ref_inserter: array [sub_t] of array [way_t] of tap_t;
  ref_wheel: wheel_t;
  fate: array [tap_t] of array [rec_t] of fate_t;

  any_issued: boolean;
  last_key: time_t;
  last_class: 0..1;
  last_tap: tap_t;

-- HELPERS
function rank(t: tap_t): tap_t;
begin
  return t;
end;

function class_of(kind: kind_t): 0..1;
begin
  if kind = RELEASE then
    return (PLANT = 1) ? 1 : 0;
  end;
  return (PLANT = 1) ? 0 : 1;
end;

function earlier(k1: time_t; c1: 0..1; t1: tap_t; k2: time_t; c2: 0..1; t2: tap_t): boolean;
begin
  if k1 != k2 then return k1 < k2; end;
  if c1 != c2 then return c1 < c2; end;
  return t1 < t2;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.tag;
  undefine e.seen;
  undefine e.handle;
end;

procedure push(var wh: wheel_t; s: wslot_t);
begin
  assert wh.fill < SLOTS "wheel overflow";
  wh.ring[(wh.head + wh.fill) % SLOTS] := s;
  wh.fill := wh.fill + 1;
end;

procedure pop(var wh: wheel_t);
begin
  assert wh.fill > 0 "pop of an empty wheel";
  undefine wh.ring[wh.head];
  wh.head := (wh.head + 1) % SLOTS;
  wh.fill := wh.fill - 1;
  if wh.fill = 0 then
    wh.head := 0;
  end;
end;

procedure set_fate(h: handle_t; before: fate_t; after: fate_t);
begin
  assert fate[h.tap][h.rec] = before "buffer in an unexpected state";
  fate[h.tap][h.rec] := after;
end;

function same_table(a: table_t; b: table_t): boolean;
begin
  for s1: sub_t do for w1: way_t do
    if a[s1][w1].valid != b[s1][w1].valid then return false; end;
    if a[s1][w1].valid then
      if a[s1][w1].tag != b[s1][w1].tag | a[s1][w1].handle.tap != b[s1][w1].handle.tap
         | a[s1][w1].handle.rec != b[s1][w1].handle.rec then
        return false;
      end;
      for t1: tap_t do
        if a[s1][w1].seen[t1] != b[s1][w1].seen[t1] then return false; end;
      end;
    end;
  end; end;
  return true;
end;

function same_wheel(a: wheel_t; b: wheel_t): boolean;
var i: slot_t;
begin
  if a.fill != b.fill | a.head != b.head then return false; end;
  for n: 0..SLOTS-1 do
    if n < a.fill then
      i := (a.head + n) % SLOTS;
      if a.ring[i].tracked != b.ring[i].tracked | a.ring[i].due != b.ring[i].due then
        return false;
      end;
      if a.ring[i].tracked then
        if a.ring[i].sub != b.ring[i].sub | a.ring[i].way != b.ring[i].way then return false; end;
      else
        if a.ring[i].handle.tap != b.ring[i].handle.tap
           | a.ring[i].handle.rec != b.ring[i].handle.rec then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- A later copy of this entry's packet with ts equal to the release key
function copy_waiting(e: entry_t; key: time_t): boolean;
begin
  for t1: tap_t do
    for r1: rec_t do
      if r1 >= issued[t1] & r1 < made[t1] then
        if frames[t1][r1].ts = key & frames[t1][r1].tag = e.tag & !e.seen[t1] then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- REFERENCE, ONE OPERATION AT A TIME
procedure reference(o: op_t);
var s: sub_t; found: boolean; ms: sub_t; mw: way_t; best: ways_t; bs: sub_t;
    n: ways_t; slot: wslot_t; old: handle_t;
begin
  if o.kind = RELEASE then
    slot := ref_wheel.ring[ref_wheel.head];
    assert slot.due = o.key "release key differs from the head slot";
    if slot.tracked then
      assert ref_table[slot.sub][slot.way].valid "release of an empty way";
      cover "copy on its original's release key" copy_waiting(ref_table[slot.sub][slot.way], o.key);
      cover "release of a replaced entry"
        ref_table[slot.sub][slot.way].handle.tap != ref_inserter[slot.sub][slot.way];
      set_fate(ref_table[slot.sub][slot.way].handle, TRACKED, SENT);
      clear_entry(ref_table[slot.sub][slot.way]);
      undefine ref_due[slot.sub][slot.way];
      undefine ref_inserter[slot.sub][slot.way];
    else
      set_fate(slot.handle, UNTRACKED, SENT);
    end;
    pop(ref_wheel);
    return;
  end;

  -- every entry whose due is not later than the key has been released
  for s1: sub_t do for w1: way_t do
    if ref_table[s1][w1].valid then
      assert ref_due[s1][w1] > o.key "lookup sees an entry at or past its due";
    end;
  end; end;

  found := false;
  for s1: sub_t do for w1: way_t do
    if !found & ref_table[s1][w1].valid & ref_table[s1][w1].tag = o.tag
       & !ref_table[s1][w1].seen[o.handle.tap] then
      found := true; ms := s1; mw := w1;
    end;
  end; end;

  if found then
    ref_table[ms][mw].seen[o.handle.tap] := true;
    old := ref_table[ms][mw].handle;
    if rank(o.handle.tap) > rank(old.tap) then
      cover "replacement one cycle before expiry" o.key + 1 = ref_due[ms][mw];
      ref_table[ms][mw].handle := o.handle;
      set_fate(old, TRACKED, FREED);
      set_fate(o.handle, WAITING, TRACKED);
    else
      set_fate(o.handle, WAITING, FREED);
    end;
    return;
  end;

  if ref_wheel.fill = SLOTS then
    cover "wheel full" true;
    set_fate(o.handle, WAITING, FREED);
    return;
  end;

  best := WAYS; bs := 0;
  for s1: sub_t do
    n := 0;
    for w1: way_t do
      if ref_table[s1][w1].valid then n := n + 1; end;
    end;
    if n < best then best := n; bs := s1; end;
  end;

  slot.due := o.key + W;
  if best = WAYS then
    cover "full bucket" true;
    slot.tracked := false;
    slot.handle := o.handle;
    undefine slot.sub; undefine slot.way;
    set_fate(o.handle, WAITING, UNTRACKED);
  else
    found := false;
    for w1: way_t do
      if !found & !ref_table[bs][w1].valid then found := true; mw := w1; end;
    end;
    ref_table[bs][mw].valid := true;
    ref_table[bs][mw].tag := o.tag;
    for t1: tap_t do ref_table[bs][mw].seen[t1] := (t1 = o.handle.tap); end;
    ref_table[bs][mw].handle := o.handle;
    ref_due[bs][mw] := slot.due;
    ref_inserter[bs][mw] := o.handle.tap;
    slot.tracked := true;
    slot.sub := bs; slot.way := mw;
    undefine slot.handle;
    set_fate(o.handle, WAITING, TRACKED);
  end;
  push(ref_wheel, slot);
end;

-- READ STAGE DECISION
function decide(o: op_t; t: table_t; wheel_fill: fill_t; slot: wslot_t): decision_t;
var d: decision_t; found: boolean; count: ways_t; best: ways_t;
begin
  undefine d;
  if o.kind = RELEASE then
    d.act := EXPIRE;
    if slot.tracked then
      d.sub := slot.sub; d.way := slot.way;
      d.freed := t[slot.sub][slot.way].handle;
    else
      d.freed := slot.handle;
    end;
    return d;
  end;

  found := false;
  for s1: sub_t do for w1: way_t do
    if !found & t[s1][w1].valid & t[s1][w1].tag = o.tag & !t[s1][w1].seen[o.handle.tap] then
      found := true; d.sub := s1; d.way := w1;
    end;
  end; end;
  if found then
    if rank(o.handle.tap) > rank(t[d.sub][d.way].handle.tap) then
      d.act := REPLACE; d.freed := t[d.sub][d.way].handle;
    else
      d.act := DROP; d.freed := o.handle;
    end;
    return d;
  end;

  if wheel_fill = SLOTS then
    d.act := WHEELFULL; d.freed := o.handle;
    return d;
  end;

  best := WAYS + 0;
  for s1: sub_t do
    count := 0;
    for w1: way_t do
      if t[s1][w1].valid then count := count + 1; end;
    end;
    if count < best then best := count; d.sub := s1; end;
  end;
  if best = WAYS then
    d.act := UNTRACK;
    undefine d.sub;
    return d;
  end;
  found := false;
  for w1: way_t do
    if !found & !t[d.sub][w1].valid then found := true; d.way := w1; end;
  end;
  d.act := INSERT;
  return d;
end;

-- WRITE STAGE
procedure write_back();
var d: decision_t; slot: wslot_t;
begin
  d := decide(op, snap, wheel_fill_read, slot_read);
  switch d.act
  case EXPIRE:
    if slot_read.tracked then
      assert table[d.sub][d.way].valid "release finds its way empty";
      clear_entry(table[d.sub][d.way]);
    end;
    pop(wheel);
  case DROP:
    table[d.sub][d.way].seen[op.handle.tap] := true;
  case REPLACE:
    table[d.sub][d.way].seen[op.handle.tap] := true;
    table[d.sub][d.way].handle := op.handle;
  case INSERT:
    table[d.sub][d.way].valid := true;
    table[d.sub][d.way].tag := op.tag;
    for t1: tap_t do table[d.sub][d.way].seen[t1] := (t1 = op.handle.tap); end;
    table[d.sub][d.way].handle := op.handle;
    slot.tracked := true; slot.sub := d.sub; slot.way := d.way;
    undefine slot.handle;
    slot.due := op.key + W;
    push(wheel, slot);
  case UNTRACK:
    slot.tracked := false; slot.handle := op.handle;
    undefine slot.sub; undefine slot.way;
    slot.due := op.key + W;
    push(wheel, slot);
  case WHEELFULL:
  end;
  assert same_table(table, ref_table) "table differs from the one-step reference";
  assert same_wheel(wheel, ref_wheel) "wheel differs from the one-step reference";
  busy := false;
  undefine op; undefine snap; undefine slot_read; undefine wheel_fill_read; undefine issue_cycle;
end;

-- MERGE
procedure merge();
var have: boolean; best: op_t; best_class: 0..1; c: 0..1; k: time_t; h: handle_t;
begin
  have := false;
  undefine best; best_class := 0;
  if wheel.fill > 0 then
    k := wheel.ring[wheel.head].due;
    if k + D <= now then
      have := true;
      best.kind := RELEASE; best.key := k; best_class := class_of(RELEASE);
      best.handle.tap := 0; best.handle.rec := 0;
    end;
  end;
  for t1: tap_t do
    if issued[t1] < made[t1] then
      if frames[t1][issued[t1]].arrive <= now & frames[t1][issued[t1]].ts + D <= now then
        k := frames[t1][issued[t1]].ts;
        c := class_of(LOOKUP);
        if !have | earlier(k, c, t1, best.key, best_class, best.handle.tap) then
          have := true;
          best.kind := LOOKUP; best.key := k; best_class := c;
          best.handle.tap := t1; best.handle.rec := issued[t1];
          best.tag := frames[t1][issued[t1]].tag;
        end;
      end;
    end;
  end;
  if !have then return; end;

  -- issue order must be (key, class, tap) order, the order the reference assumes
  if any_issued then
    cover "lookup after a release at equal key" best.kind = LOOKUP & last_class != best_class & last_key = best.key;
    cover "lookups of two taps at equal key" best.kind = LOOKUP & last_class = best_class & last_key = best.key;
    assert !earlier(best.key, best_class, best.handle.tap, last_key, last_class, last_tap)
      "operation issued out of merge order";
  end;
  any_issued := true;
  last_key := best.key; last_class := best_class; last_tap := best.handle.tap;

  if best.kind = LOOKUP then
    issued[best.handle.tap] := issued[best.handle.tap] + 1;
  else
    undefine best.handle;
    undefine best.tag;
    slot_read := wheel.ring[wheel.head];
  end;
  op := best;
  snap := table;
  wheel_fill_read := wheel.fill;
  busy := true;
  issue_cycle := now;
  reference(best);
end;

-- LATE RECORDS
-- A record must reach the merge before any operation with a later key is issued.
function late(): boolean;
begin
  for t1: tap_t do
    if issued[t1] < made[t1] then
      if any_issued & frames[t1][issued[t1]].ts < last_key then
        return true;
      end;
    end;
  end;
  return false;
end;

function drained(): boolean;
begin
  if busy | wheel.fill > 0 then return false; end;
  for t1: tap_t do
    if issued[t1] < made[t1] then return false; end;
  end;
  return now > TS_LAST;
end;

startstate
begin
  now := 0;
  undefine frames;
  for t1: tap_t do
    made[t1] := 0; issued[t1] := 0; made_now[t1] := false;
    for r1: rec_t do fate[t1][r1] := UNBORN; end;
  end;
  total := 0;
  for s1: sub_t do for w1: way_t do
    clear_entry(table[s1][w1]);
    clear_entry(ref_table[s1][w1]);
    undefine ref_due[s1][w1];
    undefine ref_inserter[s1][w1];
  end; end;
  undefine wheel.ring; wheel.head := 0; wheel.fill := 0;
  undefine ref_wheel.ring; ref_wheel.head := 0; ref_wheel.fill := 0;
  busy := false;
  undefine op; undefine snap; undefine slot_read; undefine wheel_fill_read; undefine issue_cycle;
  any_issued := false;
  undefine last_key; undefine last_class; undefine last_tap;
end;

-- FRAME ARRIVAL
ruleset t: tap_t; g: tag_t; l: 0..LAT do
  rule "frame"
    now <= TS_LAST & !made_now[t] & made[t] < PER_TAP & total < TOTAL
  ==>
  begin
    frames[t][made[t]].ts := now;
    frames[t][made[t]].tag := g;
    frames[t][made[t]].arrive := now + l;
    fate[t][made[t]] := WAITING;
    made[t] := made[t] + 1;
    made_now[t] := true;
    total := total + 1;
  end;
end;

-- CLOCK
rule "cycle"
  !drained() & now < HORIZON
==>
begin
  if busy then
    if now = issue_cycle + 3 then
      write_back();
    end;
  else
    merge();
  end;
  assert !late() "late record";
  now := now + 1;
  for t1: tap_t do made_now[t1] := false; end;
end;

rule "drained"
  drained()
==>
begin
end;

invariant "no stall"
  now < HORIZON | drained();
