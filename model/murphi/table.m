const
  TAPS: 3;
  SUBS: 1;
  BUCKETS: 1;
  WAYS: 3;
  SLOTS: 4;
  TAGS: 2;
  PER_TAP: 3;
  TOTAL: 6;
  RESETS: 1;
  FORWARD: 1;             -- 0 drops the late-write forwarding
  FORWARD_ADDRESS: 1;     -- 0 forwards on the way alone, whatever subtable and bucket
  OWN_HANDLE: 1;          -- 0 makes a release hand out the handle copied into the read-ahead
  UNTRACKED_PIPE: 1;      -- 0 sends an untracked release straight to admission
  HOLD: 1;                -- 0 accepts an operation 6 cycles after a late writer
  FORWARD_BUDDY: 1;       -- 0 compares a forward with the operation's own bucket only
  BUDDY_FREE: 1;          -- 0 puts a companion in way 0 of the buddy without looking for a free way

type
  tap_t: 0..TAPS-1;
  sub_t: 0..SUBS-1;
  index_t: 0..BUCKETS-1;
  way_t: 0..WAYS-1;
  ways_t: 0..WAYS;
  slot_t: 0..SLOTS-1;
  fill_t: 0..SLOTS;
  rec_t: 0..PER_TAP-1;
  count_t: 0..PER_TAP;
  total_t: 0..TOTAL;
  tag_t: scalarset(TAGS);
  cycle_t: 0..6;
  age_t: 6..7;

  kind_t: enum { EMPTY, SINGLE, CHAINED, COMPANION };
  opkind_t: enum { LOOKUP, RELEASE };
  act_t: enum { INSERT, UNTRACK, MATCH, CHAIN, APPEND, EXPIRE, PASS };
  fate_t: enum { UNBORN, PENDING, TRACKED, UNTRACKED, FREED, SENT, SWEPT };

  handle_t: record
    tap: tap_t;
    rec: rec_t;
  end;

  -- Fields by kind: single has tag, newest and taps, chained has tag, newest, companion and
  -- buddy, a companion has none and ptr. Every other field is left undefined.
  entry_t: record
    kind: kind_t;
    tag: tag_t;
    newest: slot_t;
    taps: array [tap_t] of boolean;
    companion: way_t;
    buddy: boolean;
    none: array [tap_t] of boolean;
    ptr: array [tap_t] of slot_t;
  end;

  bucket_t: array [way_t] of entry_t;
  row_t: array [sub_t] of bucket_t;               -- one bucket of each subtable
  table_t: array [sub_t] of array [index_t] of bucket_t;

  place_t: record
    sub: sub_t;
    way: way_t;
  end;

  wslot_t: record
    tracked: boolean;
    index: index_t;         -- tracked: the primary's location
    place: place_t;
    handle: handle_t;       -- untracked, and tracked too with OWN_HANDLE = 0
  end;

  op_t: record
    valid: boolean;
    kind: opkind_t;
    tracked: boolean;       -- release: a tracked slot
    handle: handle_t;       -- lookup: the record. Untracked release: the slot's handle.
    tag: tag_t;
    index: index_t;         -- the bucket index in every subtable
    x: slot_t;              -- release: its slot and the slot's primary
    place: place_t;
    copy: handle_t;         -- release: the read-ahead's handle (OWN_HANDLE = 0)
    row: row_t;             -- read in cycle 0, registered in cycle 1
    pair: row_t;            -- the buddies, read with the row
    link_x: slot_t;         -- release: link[x], read in cycle 0
    act: act_t;             -- decided in cycle 2
    primary: place_t;
    companion: way_t;
    cbucket: index_t;       -- the companion's bucket, the operation's own or its buddy
    primary_word: entry_t;  -- write data
    companion_word: entry_t;
    write_primary: boolean;
    write_companion: boolean;
    late: boolean;
    f: slot_t;              -- matched frame
    y: slot_t;              -- new frame
    newest: slot_t;         -- frame whose link a new frame writes
    held: handle_t;         -- handle[x] or handle[f], read in cycle 3
    link_f: slot_t;         -- link[f], read in cycle 3
    replace: boolean;       -- cycle 5
    want_act: act_t;        -- what the one-step reference did
    want_slot: slot_t;
    want_handle: handle_t;
    want_replace: boolean;
  end;

var
  -- PIPELINE
  pipe: array [cycle_t] of op_t;
  table: table_t;
  handles: array [slot_t] of handle_t;
  links: array [slot_t] of slot_t;
  late_valid: boolean;
  late_age: age_t;
  late_index: index_t;
  late_place: place_t;
  late_word: entry_t;
  late_frame: slot_t;
  counter: slot_t;        -- next new frame
  release_counter: slot_t;

  -- WHEEL
  ring: array [slot_t] of wslot_t;
  stored: array [slot_t] of boolean;
  ahead: array [slot_t] of wslot_t;
  copied: array [slot_t] of boolean;
  head: slot_t;
  tail: slot_t;
  fill: fill_t;           -- slots stored or promised
  out_next: slot_t;       -- next slot due at admission

  -- ONE-STEP REFERENCE
  ref_table: table_t;
  ref_handles: array [slot_t] of handle_t;
  ref_links: array [slot_t] of slot_t;
  ref_head: slot_t;
  ref_fill: fill_t;
  ref_tracked: array [slot_t] of boolean;
  ref_index: array [slot_t] of index_t;
  ref_place: array [slot_t] of place_t;
  ref_handle: array [slot_t] of handle_t;
  frame_tag: array [slot_t] of tag_t;
  frame_seen: array [slot_t] of array [tap_t] of boolean;
  shrunk: array [sub_t] of array [index_t] of array [way_t] of boolean;  -- chained before, single now

  -- BUFFERS
  fate: array [tap_t] of array [rec_t] of fate_t;
  made: array [tap_t] of count_t;
  total: total_t;
  resets: 0..RESETS;

-- HELPERS
function rank(t: tap_t): tap_t;
begin
  return t;
end;

procedure wipe(var e: entry_t);
begin
  undefine e;
  e.kind := EMPTY;
end;

function is_primary(e: entry_t): boolean;
begin
  return e.kind = SINGLE | e.kind = CHAINED;
end;

function same_handle(a: handle_t; b: handle_t): boolean;
begin
  return a.tap = b.tap & a.rec = b.rec;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.kind != b.kind then return false; end;
  switch a.kind
  case SINGLE:
    if a.tag != b.tag | a.newest != b.newest then return false; end;
    for u: tap_t do
      if a.taps[u] != b.taps[u] then return false; end;
    end;
  case CHAINED:
    return a.tag = b.tag & a.newest = b.newest & a.companion = b.companion & a.buddy = b.buddy;
  case COMPANION:
    for u: tap_t do
      if a.none[u] != b.none[u] then return false; end;
      if !a.none[u] then
        if a.ptr[u] != b.ptr[u] then return false; end;
      end;
    end;
  else
  end;
  return true;
end;

procedure set_fate(h: handle_t; before: fate_t; after: fate_t);
begin
  assert fate[h.tap][h.rec] = before "buffer in an unexpected state";
  fate[h.tap][h.rec] := after;
end;

function busy(): boolean;
begin
  for c: cycle_t do
    if pipe[c].valid then return true; end;
  end;
  return false;
end;

function buddy_of(i: index_t): index_t;
begin
  assert BUCKETS > 1 "buddy of the only bucket";
  return (i % 2 = 0) ? i + 1 : i - 1;
end;

function companion_bucket(e: entry_t; i: index_t): index_t;
begin
  return e.buddy ? buddy_of(i) : i;
end;

-- The table accepts an operation no earlier than cycle 4 of the one before, and not 6 cycles
-- after a late writer, whose write would meet the operation's buddy read on port A.
function held(): boolean;
begin
  return HOLD = 1 & pipe[6].valid & pipe[6].late;
end;

function ready(): boolean;
begin
  for c: 0..3 do
    if pipe[c].valid then return false; end;
  end;
  return !held();
end;

function copying(): boolean;
begin
  for s: slot_t do
    if stored[s] & !copied[s] then return true; end;
  end;
  return false;
end;

-- The primary of a digest: the first primary with its tag, subtable 0 up, then way 0 up.
function find_primary(row: row_t; g: tag_t; var at: place_t): boolean;
begin
  for s: sub_t do
    for w: way_t do
      if is_primary(row[s][w]) then
        if row[s][w].tag = g then
          at.sub := s; at.way := w;
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- A new digest goes to the lowest free way of the least-loaded bucket, ties to the lowest subtable.
function find_insert(row: row_t; var at: place_t): boolean;
var best: ways_t; count: ways_t;
begin
  best := WAYS;
  for s: sub_t do
    count := 0;
    for w: way_t do
      if row[s][w].kind != EMPTY then count := count + 1; end;
    end;
    if count < best then
      best := count;
      at.sub := s;
    end;
  end;
  if best = WAYS then return false; end;
  for w: way_t do
    if row[at.sub][w].kind = EMPTY then
      at.way := w;
      return true;
    end;
  end;
  return false;
end;

function find_free(b: bucket_t; var at: way_t): boolean;
begin
  for w: way_t do
    if b[w].kind = EMPTY then
      at := w;
      return true;
    end;
  end;
  return false;
end;

-- REFERENCE, ONE OPERATION AT A TIME
-- The oldest live tracked frame of the digest that the tap has not matched, as slot + 1, or 0.
function oldest_lacking(g: tag_t; i: index_t; t: tap_t): 0..SLOTS;
var s: slot_t;
begin
  for k: 0..SLOTS-1 do
    if k < ref_fill then
      s := (ref_head + k) % SLOTS;
      if ref_tracked[s] then
        if frame_tag[s] = g & ref_index[s] = i & !frame_seen[s][t] then return s + 1; end;
      end;
    end;
  end;
  return 0;
end;

procedure ref_append(var o: op_t; tracked: boolean; at: place_t);
var y: slot_t;
begin
  y := (ref_head + ref_fill) % SLOTS;
  o.want_slot := y;
  ref_tracked[y] := tracked;
  if tracked then
    ref_index[y] := o.index;
    ref_place[y] := at;
    ref_handles[y] := o.handle;
    frame_tag[y] := o.tag;
    for u: tap_t do frame_seen[y][u] := (u = o.handle.tap); end;
  else
    ref_handle[y] := o.handle;
  end;
  ref_fill := ref_fill + 1;
end;

procedure ref_lookup(var o: op_t);
var t: tap_t; i: index_t; row: row_t; p: place_t; c: way_t; at: place_t; f: slot_t;
    lacking: 0..SLOTS; y: slot_t; first: slot_t; cb: index_t; free: boolean;
begin
  t := o.handle.tap;
  i := o.index;
  y := (ref_head + ref_fill) % SLOTS;
  lacking := oldest_lacking(o.tag, i, t);
  o.want_replace := false;
  for s: sub_t do row[s] := ref_table[s][i]; end;
  undefine at;

  if !find_primary(row, o.tag, p) then
    assert lacking = 0 "live frame of a digest without a primary";
    if !find_insert(row, at) then
      o.want_act := UNTRACK;
      ref_append(o, false, at);
    else
      o.want_act := INSERT;
      alias e: ref_table[at.sub][i][at.way] do
        undefine e;
        e.kind := SINGLE;
        e.tag := o.tag;
        e.newest := y;
        for u: tap_t do e.taps[u] := (u = t); end;
      end;
      ref_append(o, true, at);
    end;
    return;
  end;

  alias b: ref_table[p.sub][i] do
    if b[p.way].kind = SINGLE & !b[p.way].taps[t] then
      o.want_act := MATCH;
      f := b[p.way].newest;
      b[p.way].taps[t] := true;
    elsif b[p.way].kind = SINGLE then
      assert lacking = 0 "a tap in the set lacks the frame";
      cb := i;
      free := find_free(b, c);
      if !free & BUCKETS > 1 then
        cb := buddy_of(i);
        free := find_free(ref_table[p.sub][cb], c);
      end;
      if !free then
        o.want_act := UNTRACK;
        ref_append(o, false, at);
        return;
      end;
      o.want_act := CHAIN;
      cover "chain that came down to one frame grows again" shrunk[p.sub][i][p.way];
      shrunk[p.sub][i][p.way] := false;
      first := b[p.way].newest;
      alias e: ref_table[p.sub][cb][c] do
        undefine e;
        e.kind := COMPANION;
        for u: tap_t do
          e.none[u] := (u = t);
          if u != t then
            e.ptr[u] := b[p.way].taps[u] ? y : first;
          end;
        end;
      end;
      b[p.way].kind := CHAINED;
      undefine b[p.way].taps;
      b[p.way].newest := y;
      b[p.way].companion := c;
      b[p.way].buddy := (cb != i);
      ref_links[first] := y;
      ref_append(o, true, p);
      return;
    else
      c := b[p.way].companion;
      alias k: ref_table[p.sub][companion_bucket(b[p.way], i)][c] do
        if !k.none[t] then
          o.want_act := MATCH;
          f := k.ptr[t];
          if f = b[p.way].newest then
            k.none[t] := true;
            undefine k.ptr[t];
          else
            k.ptr[t] := ref_links[f];
          end;
        else
          assert lacking = 0 "a tap with no pointer lacks a frame";
          o.want_act := APPEND;
          for u: tap_t do
            if u != t & k.none[u] then
              k.none[u] := false;
              k.ptr[u] := y;
            end;
          end;
          ref_links[b[p.way].newest] := y;
          b[p.way].newest := y;
          ref_append(o, true, p);
          return;
        end;
      end;
    end;
  end;

  -- a match of frame f
  assert lacking = f + 1 "copy did not take the oldest live frame that its tap has not matched";
  frame_seen[f][t] := true;
  o.want_slot := f;
  if rank(t) > rank(ref_handles[f].tap) then
    o.want_replace := true;
    o.want_handle := ref_handles[f];
    ref_handles[f] := o.handle;
  end;
end;

procedure ref_release(var o: op_t);
var x: slot_t; p: place_t; c: way_t; following: slot_t;
begin
  x := ref_head;
  o.want_slot := x;
  if ref_tracked[x] then
    o.want_act := EXPIRE;
    o.want_handle := ref_handles[x];
    p := ref_place[x];
    alias b: ref_table[p.sub][ref_index[x]] do
      if b[p.way].kind = SINGLE then
        assert b[p.way].newest = x "single frame released before it is the newest";
        wipe(b[p.way]);
        shrunk[p.sub][ref_index[x]][p.way] := false;
      else
        following := ref_links[x];
        c := b[p.way].companion;
        alias k: ref_table[p.sub][companion_bucket(b[p.way], ref_index[x])][c] do
          for u: tap_t do
            if !k.none[u] then
              if k.ptr[u] = x then k.ptr[u] := following; end;
            end;
          end;
          if following = b[p.way].newest then
            shrunk[p.sub][ref_index[x]][p.way] := true;
            b[p.way].kind := SINGLE;
            undefine b[p.way].companion;
            undefine b[p.way].buddy;
            for u: tap_t do b[p.way].taps[u] := k.none[u]; end;
            wipe(k);
          end;
        end;
      end;
    end;
    undefine ref_handles[x];
    undefine ref_links[x];
    undefine frame_tag[x];
    undefine frame_seen[x];
  else
    o.want_act := PASS;
    o.want_handle := ref_handle[x];
  end;
  undefine ref_tracked[x];
  undefine ref_index[x];
  undefine ref_place[x];
  undefine ref_handle[x];
  ref_head := (ref_head + 1) % SLOTS;
  ref_fill := ref_fill - 1;
end;

-- The reference table must hold exactly what its live frames say.
procedure audit();
var count: 0..SLOTS; first: slot_t; prev: slot_t; s: slot_t; found: boolean; p: place_t;
    c: way_t; entries: 0..2*TAGS*BUCKETS; used: 0..SUBS*BUCKETS*WAYS; lacking: 0..SLOTS;
    row: row_t;
begin
  entries := 0;
  for i: index_t do
    for s1: sub_t do row[s1] := ref_table[s1][i]; end;
    for g: tag_t do
      count := 0;
      undefine first; undefine prev;
      for k: 0..SLOTS-1 do
        if k < ref_fill then
          s := (ref_head + k) % SLOTS;
          if ref_tracked[s] then
            if frame_tag[s] = g & ref_index[s] = i then
              if count > 0 then
                assert ref_links[prev] = s "link does not name the next live frame";
                for u: tap_t do
                  assert frame_seen[prev][u] | !frame_seen[s][u] "tap sets not nested";
                end;
              else
                first := s;
              end;
              prev := s;
              count := count + 1;
            end;
          end;
        end;
      end;

      found := false;
      for s1: sub_t do
        for w: way_t do
          if is_primary(row[s1][w]) then
            if row[s1][w].tag = g then
              assert !found "two primaries for one digest";
              found := true;
              p.sub := s1; p.way := w;
            end;
          end;
        end;
      end;

      if count = 0 then
        assert !found "primary with no live frame";
      else
        assert found "live frame with no primary";
        alias b: row[p.sub] do
          assert b[p.way].newest = prev "primary does not name the newest frame";
          for k: 0..SLOTS-1 do
            if k < ref_fill then
              s := (ref_head + k) % SLOTS;
              if ref_tracked[s] then
                if frame_tag[s] = g & ref_index[s] = i then
                  assert ref_place[s].sub = p.sub & ref_place[s].way = p.way "slot does not name its primary";
                end;
              end;
            end;
          end;
          if count = 1 then
            assert b[p.way].kind = SINGLE "one live frame and a chained primary";
            for u: tap_t do
              assert b[p.way].taps[u] = frame_seen[first][u] "tap set of a single primary";
            end;
            entries := entries + 1;
          else
            assert b[p.way].kind = CHAINED "several live frames and a single primary";
            c := b[p.way].companion;
            assert b[p.way].buddy | c != p.way "chained primary names itself as its companion";
            alias k: ref_table[p.sub][companion_bucket(b[p.way], i)][c] do
              assert k.kind = COMPANION "chained primary without its companion";
              for u: tap_t do
                lacking := oldest_lacking(g, i, u);
                if lacking = 0 then
                  assert k.none[u] "pointer of a tap that has matched every frame";
                else
                  assert !k.none[u] "tap with a frame to match has no pointer";
                  assert k.ptr[u] + 1 = lacking "pointer does not name the oldest unmatched frame";
                end;
              end;
            end;
            entries := entries + 2;
          end;
        end;
      end;
    end;
  end;

  used := 0;
  for s1: sub_t do
    for i: index_t do
      for w: way_t do
        if ref_table[s1][i][w].kind != EMPTY then used := used + 1; end;
      end;
    end;
  end;
  assert used = entries "way held by no live digest";
end;

-- PIPELINE, CYCLE 2
procedure decide(var o: op_t);
var view: row_t; pview: row_t; t: tap_t; found: boolean; p: place_t; free: boolean; at: place_t;
    c: way_t; cb: index_t; y: slot_t; first: slot_t; forwarded: boolean;
begin
  o.write_primary := false;
  o.write_companion := false;
  o.late := false;

  if o.kind = RELEASE & !o.tracked then
    o.act := PASS;
    return;
  end;

  -- cycle 1 compares tags and counts ways on the registered copy, and the free-way search
  -- takes the buddy when the primary's bucket is full
  if o.kind = LOOKUP then
    found := find_primary(o.row, o.tag, p);
    if found then
      cb := o.index;
      free := find_free(o.row[p.sub], c);
      if !free & BUCKETS > 1 then
        cb := buddy_of(o.index);
        if BUDDY_FREE = 1 then
          free := find_free(o.pair[p.sub], c);
        else
          free := true;
          c := 0;
        end;
      end;
    else
      free := find_insert(o.row, at);
    end;
  end;

  view := o.row;
  pview := o.pair;
  forwarded := false;
  if late_valid then
    cover "late write meets an operation on another bucket" BUCKETS = 1 | late_index != o.index;
    if FORWARD = 1 & FORWARD_ADDRESS = 1 & late_index = o.index then
      view[late_place.sub][late_place.way] := late_word;
      forwarded := true;
    elsif FORWARD = 1 & FORWARD_ADDRESS = 1 & FORWARD_BUDDY = 1 & BUCKETS > 1 then
      if late_index = buddy_of(o.index) then
        pview[late_place.sub][late_place.way] := late_word;
        forwarded := true;
      end;
    elsif FORWARD = 1 & FORWARD_ADDRESS = 0 then
      for s: sub_t do view[s][late_place.way] := late_word; end;
      forwarded := true;
    end;
  end;
  if forwarded then
    cover "late write forwarded 4 cycles after it" late_age = 6;
    cover "late write forwarded 5 cycles after it" late_age = 7;
  end;
  for s: sub_t do
    for w: way_t do
      assert view[s][w].kind = o.row[s][w].kind "late write changed the kind of a way";
      if BUCKETS > 1 then
        assert pview[s][w].kind = o.pair[s][w].kind "late write changed the kind of a way";
      end;
    end;
  end;
  undefine o.row;
  undefine o.pair;
  y := counter;

  if o.kind = RELEASE then
    o.act := EXPIRE;
    p := o.place;
    o.primary := p;
    alias b: view[p.sub] do
      assert is_primary(b[p.way]) "release finds no primary at its slot's location";
      if b[p.way].kind = SINGLE then
        assert b[p.way].newest = o.x "release of a single frame that is not the newest";
        wipe(o.primary_word);
        o.write_primary := true;
        -- with one tag, a bucket of two ways holds no other digest beside a chain
        cover "single frame released after a late write to its bucket" TAGS = 1 | forwarded;
      else
        assert !isundefined(o.link_x) "link of a released frame used before it was written";
        c := b[p.way].companion;
        o.companion := c;
        o.cbucket := companion_bucket(b[p.way], o.index);
        if b[p.way].buddy then o.companion_word := pview[p.sub][c]; else o.companion_word := b[c]; end;
        assert o.companion_word.kind = COMPANION "chained primary without its companion";
        for u: tap_t do
          if !o.companion_word.none[u] then
            if o.companion_word.ptr[u] = o.x then o.companion_word.ptr[u] := o.link_x; end;
          end;
        end;
        o.write_companion := true;
        o.primary_word := b[p.way];
        o.write_primary := true;
        if o.link_x = b[p.way].newest then
          undefine o.primary_word;
          o.primary_word.kind := SINGLE;
          o.primary_word.tag := b[p.way].tag;
          o.primary_word.newest := b[p.way].newest;
          for u: tap_t do o.primary_word.taps[u] := o.companion_word.none[u]; end;
          wipe(o.companion_word);
        end;
        if forwarded then
          cover "chained match meets the release of the frame it names" late_frame = o.x;
        end;
      end;
    end;
    if pipe[6].valid then
      if pipe[6].kind = LOOKUP & (pipe[6].act = CHAIN | pipe[6].act = APPEND) then
        cover "append meets the release of the newest frame" pipe[6].newest = o.x;
      end;
      if pipe[6].kind = LOOKUP & pipe[6].act = MATCH & !isundefined(pipe[6].companion) then
        if pipe[6].replace then
          cover "variant B replacement in a chain meets expiry" pipe[6].f = o.x;
        end;
      end;
    end;
    undefine o.link_x;
    return;
  end;

  t := o.handle.tap;
  if !found then
    o.y := y;
    if !free then
      o.act := UNTRACK;
    else
      o.act := INSERT;
      o.primary := at;
      undefine o.primary_word;
      o.primary_word.kind := SINGLE;
      o.primary_word.tag := o.tag;
      o.primary_word.newest := y;
      for u: tap_t do o.primary_word.taps[u] := (u = t); end;
      o.write_primary := true;
      if pipe[6].valid then
        if pipe[6].kind = RELEASE & pipe[6].tracked & isundefined(pipe[6].companion) then
          cover "new frame right behind the release of the last frame of its digest"
            pipe[6].primary.sub = at.sub & pipe[6].primary.way = at.way;
        end;
      end;
    end;
    return;
  end;

  o.primary := p;
  alias b: view[p.sub] do
    o.newest := b[p.way].newest;
    if b[p.way].kind = SINGLE then
      if !b[p.way].taps[t] then
        o.act := MATCH;
        o.f := b[p.way].newest;
        o.primary_word := b[p.way];
        o.primary_word.taps[t] := true;
        o.write_primary := true;
        return;
      end;
      o.y := y;
      if !free then
        o.act := UNTRACK;
        o.primary_word := b[p.way];
        o.write_primary := true;
        return;
      end;
      o.act := CHAIN;
      o.companion := c;
      o.cbucket := cb;
      first := b[p.way].newest;
      undefine o.companion_word;
      o.companion_word.kind := COMPANION;
      for u: tap_t do
        o.companion_word.none[u] := (u = t);
        if u != t then
          o.companion_word.ptr[u] := b[p.way].taps[u] ? y : first;
        end;
      end;
      undefine o.primary_word;
      o.primary_word.kind := CHAINED;
      o.primary_word.tag := o.tag;
      o.primary_word.newest := y;
      o.primary_word.companion := c;
      o.primary_word.buddy := (cb != o.index);
      o.write_primary := true;
      o.write_companion := true;
      return;
    end;

    c := b[p.way].companion;
    o.companion := c;
    o.cbucket := companion_bucket(b[p.way], o.index);
    if b[p.way].buddy then o.companion_word := pview[p.sub][c]; else o.companion_word := b[c]; end;
    assert o.companion_word.kind = COMPANION "chained primary without its companion";
    o.primary_word := b[p.way];
    o.write_primary := true;
    o.write_companion := true;
    if !o.companion_word.none[t] then
      o.act := MATCH;
      o.f := o.companion_word.ptr[t];
      o.companion_word.none[t] := true;
      undefine o.companion_word.ptr[t];
      if o.f != b[p.way].newest then
        -- the pointer is none until the late write puts link[f] in its place
        o.late := true;
        cover "match of a frame older than the newest" true;
      end;
      return;
    end;

    o.act := APPEND;
    o.y := y;
    for u: tap_t do
      if u != t & o.companion_word.none[u] then
        o.companion_word.none[u] := false;
        o.companion_word.ptr[u] := y;
      end;
    end;
    o.primary_word := b[p.way];
    o.primary_word.newest := y;
    o.write_primary := true;
    o.write_companion := true;
    cover "third live frame of a digest" true;
  end;
end;

-- The buddy run (two buckets of one way) must reach each of these, and the other runs pass
-- them trivially. known: the lookup found its primary. beside: a primary of the buddy has its
-- companion in this bucket.
procedure buddy_covers(o: op_t; known: boolean; beside: boolean);
var run: boolean; chained: boolean; intobuddy: boolean; sameway: boolean; step2: boolean;
    step4: boolean; forward4: boolean; forward5: boolean; emptied: boolean;
begin
  run := BUCKETS > 1 & WAYS = 1;
  chained := false; intobuddy := false; sameway := false; step2 := false; step4 := false;
  forward4 := false; forward5 := false; emptied := false;
  if o.act = CHAIN then
    intobuddy := o.cbucket != o.index;
    sameway := intobuddy & o.companion = o.primary.way;
  end;
  if o.act = UNTRACK & o.kind = LOOKUP then
    step2 := !known & beside;
    step4 := known;
  end;
  if o.act = MATCH | o.act = APPEND | o.act = EXPIRE then
    chained := !isundefined(o.cbucket);
  end;
  if chained & late_valid then
    if o.cbucket = late_index & o.companion = late_place.way & o.cbucket != o.index then
      forward4 := late_age = 6;
      forward5 := late_age = 7;
    end;
  end;
  if chained & o.act = EXPIRE then
    emptied := o.companion_word.kind = EMPTY & o.cbucket != o.index;
  end;
  cover "companion in the buddy" !run | intobuddy;
  cover "companion in the buddy at the primary's way" !run | sameway;
  cover "new digest untracked behind a companion from the buddy" !run | step2;
  cover "repeat untracked with its bucket and buddy full" !run | step4;
  cover "late write into the buddy forwarded 4 cycles after it" !run | forward4;
  cover "late write into the buddy forwarded 5 cycles after it" !run | forward5;
  cover "chain of two released with its companion in the buddy" !run | emptied;
end;

procedure check_decision(o: op_t);
begin
  assert o.act = o.want_act "pipeline took another action than the reference";
  switch o.act
  case MATCH:
    assert o.f = o.want_slot "pipeline matched another frame than the reference";
  case INSERT, CHAIN, APPEND, UNTRACK:
    assert o.y = o.want_slot "new frame numbered differently from the reference";
  case EXPIRE, PASS:
    assert o.x = o.want_slot "release of another slot than the reference";
  end;
end;

-- A release reaches admission, in ring order and with the frame's current handle.
procedure send(x: slot_t; sent: handle_t; want: handle_t; tracked: boolean);
begin
  assert !isundefined(sent.tap) "handle used before it was written";
  assert same_handle(sent, want) "release hands out a handle other than the frame's current one";
  assert x = out_next "release reaches admission out of ring order";
  out_next := (out_next + 1) % SLOTS;
  set_fate(sent, tracked ? TRACKED : UNTRACKED, SENT);
end;

-- PIPELINE, ONE CORE CYCLE
procedure step();
var quiet: boolean; port_a: array [sub_t] of array [way_t] of 0..3;
    port_b: array [sub_t] of array [way_t] of 0..3; handle_reads: 0..2;
    handle_writes: 0..2; link_reads: 0..2; link_writes: 0..2; loaded: boolean;
    slot: wslot_t; promised: 0..2; known: boolean; p: place_t; beside: boolean; behind: boolean;
begin
  for s: sub_t do
    for w: way_t do
      port_a[s][w] := 0;
      port_b[s][w] := 0;
    end;
  end;
  handle_reads := 0; handle_writes := 0;
  link_reads := 0; link_writes := 0;
  loaded := false;

  -- read-ahead copies every slot one cycle after it is stored
  for s: slot_t do
    if stored[s] & !copied[s] then
      ahead[s] := ring[s];
      copied[s] := true;
    end;
  end;

  -- CYCLE 0: one bucket of every subtable on port B and its buddy on port A, and link[x] for
  -- a tracked release. An untracked release has nothing to read, but the RTL reads at an
  -- address taken from its handle, so its ports are counted too.
  if pipe[0].valid then
    alias o: pipe[0] do
      if o.kind = LOOKUP | o.tracked then
        for s: sub_t do
          o.row[s] := table[s][o.index];
          if BUCKETS > 1 then o.pair[s] := table[s][buddy_of(o.index)]; end;
        end;
      end;
      behind := false;
      if late_valid & (o.kind = LOOKUP | o.tracked) then
        behind := late_age = 7 & late_index != o.index;
      end;
      cover "operation 7 cycles behind a late write into its buddy" BUCKETS = 1 | WAYS > 1 | behind;
      for s: sub_t do
        for w: way_t do
          port_a[s][w] := port_a[s][w] + 1;
          port_b[s][w] := port_b[s][w] + 1;
        end;
      end;
      if o.kind = RELEASE & o.tracked then
        if isundefined(links[o.x]) then undefine o.link_x; else o.link_x := links[o.x]; end;
        link_reads := link_reads + 1;
      end;
    end;
  end;

  -- CYCLE 2: compare finished, late word forwarded, write data built
  if pipe[2].valid then
    known := false;
    beside := false;
    if pipe[2].kind = LOOKUP then
      known := find_primary(pipe[2].row, pipe[2].tag, p);
      if BUCKETS > 1 then
        for s: sub_t do
          for w: way_t do
            if pipe[2].pair[s][w].kind = CHAINED then
              if pipe[2].pair[s][w].buddy then beside := true; end;
            end;
          end;
        end;
      end;
    end;
    decide(pipe[2]);
    buddy_covers(pipe[2], known, beside);
    check_decision(pipe[2]);
    undefine pipe[2].want_act;
    undefine pipe[2].want_slot;
    undefine pipe[2].tag;
    undefine pipe[2].place;
  end;

  -- CYCLE 3: table write, frame RAM reads and writes, slot counter
  if pipe[3].valid then
    alias o: pipe[3] do
      if o.write_primary then
        table[o.primary.sub][o.index][o.primary.way] := o.primary_word;
        port_a[o.primary.sub][o.primary.way] := port_a[o.primary.sub][o.primary.way] + 1;
      end;
      if o.write_companion then
        table[o.primary.sub][o.cbucket][o.companion] := o.companion_word;
        port_b[o.primary.sub][o.companion] := port_b[o.primary.sub][o.companion] + 1;
      end;
      undefine o.primary_word;
      if !o.late then undefine o.companion_word; end;

      -- Every lookup writes handle[y], and every one that finds a primary link[newest],
      -- whatever it decides. A word written for a frame that is not appended is left
      -- unknown here, so that any use of it fails.
      switch o.act
      case INSERT, CHAIN, APPEND:
        handles[o.y] := o.handle;
        handle_writes := handle_writes + 1;
        if o.act != INSERT then
          links[o.newest] := o.y;
          link_writes := link_writes + 1;
        end;
        counter := (counter + 1) % SLOTS;
        fill := fill + 1;
      case UNTRACK:
        undefine handles[o.y];
        handle_writes := handle_writes + 1;
        if !isundefined(o.newest) then
          undefine links[o.newest];
          link_writes := link_writes + 1;
        end;
        undefine o.newest;
        counter := (counter + 1) % SLOTS;
        fill := fill + 1;
      case MATCH:
        o.held := handles[o.f];
        handle_reads := handle_reads + 1;
        if o.late then
          if isundefined(links[o.f]) then undefine o.link_f; else o.link_f := links[o.f]; end;
          link_reads := link_reads + 1;
        end;
        undefine handles[counter];
        handle_writes := handle_writes + 1;
        undefine links[o.newest];
        link_writes := link_writes + 1;
        undefine o.newest;
      case EXPIRE:
        o.held := handles[o.x];
        handle_reads := handle_reads + 1;
        -- the released slot's words are dead, so any later use of them is flagged
        undefine handles[o.x];
        undefine links[o.x];
      case PASS:
      end;
    end;
  end;

  -- CYCLE 5: rank compare, late companion word built
  if pipe[5].valid then
    alias o: pipe[5] do
      if o.act = MATCH then
        assert !isundefined(o.held.tap) "handle used before it was written";
        o.replace := rank(o.handle.tap) > rank(o.held.tap);
        assert o.replace = o.want_replace "replacement decided differently from the reference";
        if o.replace then
          assert same_handle(o.held, o.want_handle) "replaced handle differs from the reference";
        else
          undefine o.held;
        end;
        undefine o.want_replace;
        undefine o.want_handle;
        if o.late then
          assert !isundefined(o.link_f) "link used before it was written";
          o.companion_word.none[o.handle.tap] := false;
          o.companion_word.ptr[o.handle.tap] := o.link_f;
          undefine o.link_f;
          late_word := o.companion_word;
          late_index := o.cbucket;
          late_place.sub := o.primary.sub;
          late_place.way := o.companion;
          late_frame := o.f;
          loaded := true;
        end;
        if !o.replace then undefine o.f; end;
      end;
    end;
  end;

  -- CYCLE 6: late companion write, variant B handle write, result
  if pipe[6].valid then
    alias o: pipe[6] do
      if o.late then
        table[o.primary.sub][o.cbucket][o.companion] := o.companion_word;
        port_a[o.primary.sub][o.companion] := port_a[o.primary.sub][o.companion] + 1;
      end;

      switch o.act
      case INSERT, CHAIN, APPEND, UNTRACK:
        assert o.y = tail "slot appended out of result order";
        undefine slot;
        slot.tracked := (o.act != UNTRACK);
        if o.act = UNTRACK then
          slot.handle := o.handle;
          set_fate(o.handle, PENDING, UNTRACKED);
        else
          slot.index := o.index;
          slot.place := o.primary;
          if OWN_HANDLE = 0 then slot.handle := o.handle; end;
          set_fate(o.handle, PENDING, TRACKED);
        end;
        ring[tail] := slot;
        stored[tail] := true;
        tail := (tail + 1) % SLOTS;
      case MATCH:
        if o.replace then
          handles[o.f] := o.handle;
          handle_writes := handle_writes + 1;
          cover "handle replaced while its slot sits in the read-ahead" copied[o.f];
          set_fate(o.held, TRACKED, FREED);
          set_fate(o.handle, PENDING, TRACKED);
        else
          set_fate(o.handle, PENDING, FREED);
        end;
      case EXPIRE:
        send(o.x, (OWN_HANDLE = 1) ? o.held : o.copy, o.want_handle, true);
      case PASS:
        send(o.x, o.handle, o.want_handle, false);
      end;
    end;
  end;

  -- PORTS
  for s: sub_t do
    for w: way_t do
      assert port_a[s][w] <= 1 & port_b[s][w] <= 1 "two accesses on one table RAM port in a cycle";
    end;
  end;
  assert handle_reads <= 1 & handle_writes <= 1 "two handle RAM accesses of one kind in a cycle";
  assert link_reads <= 1 & link_writes <= 1 "two link RAM accesses of one kind in a cycle";

  -- at most one slot is promised and not yet stored
  promised := 0;
  for c: 3..5 do
    if pipe[c].valid then
      if pipe[c].kind = LOOKUP & pipe[c].act != MATCH then promised := promised + 1; end;
    end;
  end;
  assert promised <= 1 "two slots promised to lookups in flight";

  -- With every write of the operations in flight made, the table equals the reference.
  quiet := true;
  for c: cycle_t do
    if pipe[c].valid then
      if c < 3 then
        quiet := false;
      elsif c < 6 & (pipe[c].late | pipe[c].act = MATCH) then
        quiet := false;
      end;
    end;
  end;
  if quiet then
    for s: sub_t do
      for i: index_t do
        for w: way_t do
          assert same_entry(table[s][i][w], ref_table[s][i][w]) "table differs from the one-step reference";
        end;
      end;
    end;
    for s: slot_t do
      assert isundefined(handles[s].tap) = isundefined(ref_handles[s].tap) "handle RAM differs from the reference";
      if !isundefined(ref_handles[s].tap) then
        assert same_handle(handles[s], ref_handles[s]) "handle RAM differs from the reference";
      end;
      assert isundefined(links[s]) = isundefined(ref_links[s]) "link RAM differs from the reference";
      if !isundefined(ref_links[s]) then
        assert links[s] = ref_links[s] "link RAM differs from the reference";
      end;
    end;
  end;

  -- SHIFT
  for k: 0..5 do
    pipe[6 - k] := pipe[5 - k];
  end;
  undefine pipe[0];
  pipe[0].valid := false;

  -- LATE-WRITE REGISTER, held until cycle 7 of its writer
  if late_valid then
    if late_age = 7 then
      late_valid := false;
    else
      late_age := late_age + 1;
    end;
  end;
  if loaded then
    late_valid := true;
    late_age := 6;
  end;
  if !late_valid then
    undefine late_age; undefine late_index; undefine late_place; undefine late_word;
    undefine late_frame;
  end;
end;

procedure pop();
begin
  undefine ring[head];
  undefine ahead[head];
  stored[head] := false;
  copied[head] := false;
  head := (head + 1) % SLOTS;
  fill := fill - 1;
end;

procedure sweep();
begin
  for c: cycle_t do
    undefine pipe[c];
    pipe[c].valid := false;
  end;
  for s: sub_t do
    for i: index_t do
      for w: way_t do
        wipe(table[s][i][w]);
        wipe(ref_table[s][i][w]);
        shrunk[s][i][w] := false;
      end;
    end;
  end;
  -- the frame RAM keeps its contents, which no operation may use after the sweep
  undefine handles; undefine links;
  undefine ref_handles; undefine ref_links;
  late_valid := false;
  undefine late_age; undefine late_index; undefine late_place; undefine late_word;
  undefine late_frame;
  undefine ring; undefine ahead;
  for s: slot_t do
    stored[s] := false;
    copied[s] := false;
  end;
  head := 0; tail := 0; counter := 0; release_counter := 0; fill := 0; out_next := 0;
  ref_head := 0; ref_fill := 0;
  undefine ref_tracked; undefine ref_index; undefine ref_place; undefine ref_handle;
  undefine frame_tag; undefine frame_seen;
end;

startstate
begin
  sweep();
  for t: tap_t do
    made[t] := 0;
    for r: rec_t do fate[t][r] := UNBORN; end;
  end;
  total := 0;
  resets := 0;
end;

-- MERGE
ruleset t: tap_t; g: tag_t; i: index_t do
  rule "lookup"
    ready() & made[t] < PER_TAP & total < TOTAL & fill < SLOTS
  ==>
  var o: op_t; row: row_t; p: place_t; known: boolean;
  begin
    assert ref_fill = fill & ref_head = head "merge and reference disagree on the wheel";
    undefine o;
    o.valid := true;
    o.kind := LOOKUP;
    o.handle.tap := t;
    o.handle.rec := made[t];
    o.tag := g;
    o.index := i;
    set_fate(o.handle, UNBORN, PENDING);
    made[t] := made[t] + 1;
    total := total + 1;
    for s: sub_t do row[s] := ref_table[s][i]; end;
    known := find_primary(row, g, p);
    ref_lookup(o);
    -- two subtables or buckets of two ways hold no full bucket with 2 tags
    cover "second frame finds its bucket full" SUBS * BUCKETS > 1 | known & o.want_act = UNTRACK;
    audit();
    pipe[0] := o;
    step();
  end;
end;

-- The merge frees the record without a lookup, because the wheel has no room.
ruleset t: tap_t do
  rule "wheel full"
    ready() & made[t] < PER_TAP & total < TOTAL & fill = SLOTS
  ==>
  var h: handle_t;
  begin
    cover "wheel full" true;
    h.tap := t;
    h.rec := made[t];
    set_fate(h, UNBORN, FREED);
    made[t] := made[t] + 1;
    total := total + 1;
    step();
  end;
end;

rule "release"
  ready() & fill > 0 & copied[head]
==>
var o: op_t;
begin
  assert ref_fill >= 1 & ref_head = head "merge and reference disagree on the wheel";
  assert release_counter = head "release counter differs from the wheel head";
  assert ahead[head].tracked = ref_tracked[head] "read-ahead slot differs from the reference";
  undefine o;
  o.valid := true;
  o.kind := RELEASE;
  o.x := release_counter;
  o.tracked := ahead[head].tracked;
  if o.tracked then
    assert ahead[head].index = ref_index[head] & ahead[head].place.sub = ref_place[head].sub
      & ahead[head].place.way = ref_place[head].way "read-ahead slot differs from the reference";
    o.index := ahead[head].index;
    o.place := ahead[head].place;
    if OWN_HANDLE = 0 then o.copy := ahead[head].handle; end;
  else
    o.handle := ahead[head].handle;
  end;
  cover "untracked release right behind a tracked one" SUBS * BUCKETS > 1 | !o.tracked & busy();
  ref_release(o);
  audit();
  release_counter := (release_counter + 1) % SLOTS;
  pop();
  if UNTRACKED_PIPE = 0 & !o.tracked then
    send(o.x, o.handle, o.want_handle, false);
  else
    pipe[0] := o;
  end;
  step();
end;

rule "idle"
  busy() | copying()
==>
var waiting: boolean;
begin
  waiting := false;
  if held() then
    waiting := !pipe[0].valid & !pipe[1].valid & !pipe[2].valid & !pipe[3].valid
      & pipe[6].cbucket != pipe[6].index & total < TOTAL;
  end;
  cover "operation held 6 cycles behind a late write into the buddy" BUCKETS = 1 | WAYS > 1 | waiting;
  step();
end;

rule "core reset"
  resets < RESETS & total > 0
==>
begin
  cover "core reset with an operation in flight" busy();
  for t: tap_t do
    for r: rec_t do
      if fate[t][r] = PENDING | fate[t][r] = TRACKED | fate[t][r] = UNTRACKED then
        fate[t][r] := SWEPT;
      end;
    end;
  end;
  sweep();
  resets := resets + 1;
end;

rule "drained"
  !busy() & fill = 0
==>
begin
end;

invariant "every buffer freed or sent once the engine is empty"
  busy() | fill > 0 |
  forall t: tap_t do forall r: rec_t do
    fate[t][r] != PENDING & fate[t][r] != TRACKED & fate[t][r] != UNTRACKED
  end end;
