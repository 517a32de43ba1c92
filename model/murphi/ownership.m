const
  TAPS: 2;
  RECS: 3;                -- records per tap, one always unused
  SLOTS: 2;
  RECQ: 1;
  WORDQ: 2;
  DESCQ: 1;
  FREEQ: 1;
  FRAMEQ: 1;
  LIVE: 4;                -- TAPS * (RECS - 1)
  PTR_FIX: 1;             -- 0 lets abandoned words move the written-up-to pointer
  PLANT: 0;               -- 1 frees a frame at its first read instead of its last

type
  tap_t: scalarset(TAPS);
  rec_t: 0..RECS-1;

  handle_t: record
    tap: tap_t;
    rec: rec_t;
  end;

  word_t: record
    rec: rec_t;
    final: boolean;
    stale: boolean;       -- ghost, the buffer was allocated again since
  end;

  rxrec_t: record
    rec: rec_t;
    ok: boolean;
  end;

  recq_t: record
    item: array [0..RECQ-1] of rxrec_t;
    n: 0..RECQ;
  end;

  wordq_t: record
    item: array [0..WORDQ-1] of word_t;
    n: 0..WORDQ;
  end;

  handleq_t: record
    item: array [0..LIVE-1] of handle_t;
    n: 0..LIVE;
  end;

  wheel_t: record
    item: array [0..SLOTS-1] of handle_t;
    n: 0..SLOTS;
  end;

  tailmsg_t: record
    valid: boolean;
    value: rec_t;
  end;

  -- ghost state of one buffer
  buf_t: enum { FREE, FILLING, SENT, HELD, DEAD };

var
  -- RECEIVE DOMAINS
  up: array [tap_t] of boolean;
  in_frame: array [tap_t] of boolean;
  partial: array [tap_t] of boolean;
  head: array [tap_t] of rec_t;
  cur: array [tap_t] of rec_t;
  tail_seen: array [tap_t] of rec_t;
  recq: array [tap_t] of recq_t;
  wordq: array [tap_t] of wordq_t;

  -- SRAM DOMAIN
  written: array [tap_t] of array [rec_t] of boolean;
  covered: array [tap_t] of array [rec_t] of boolean;
  part_rec: array [tap_t] of rec_t;       -- last word written was inside this buffer, not its end
  descq: handleq_t;
  freeq: handleq_t;
  reading: boolean;
  rd: handle_t;
  flush_req: boolean;
  done: boolean;

  -- CORE DOMAIN
  next_rec: array [tap_t] of rec_t;
  tail_rec: array [tap_t] of rec_t;
  tail_msg: array [tap_t] of tailmsg_t;
  tail_posted: array [tap_t] of rec_t;
  wheel: wheel_t;
  core_tx: boolean;
  blocked: boolean;

  -- TRANSMIT DOMAIN
  tx_reset: boolean;
  frameq: handleq_t;

  -- GHOST
  buf: array [tap_t] of array [rec_t] of buf_t;
  read_due: array [tap_t] of array [rec_t] of boolean;
  read_old: array [tap_t] of array [rec_t] of boolean;
  order: handleq_t;

-- QUEUES
procedure hq_push(var q: handleq_t; h: handle_t; depth: 0..LIVE);
begin
  assert q.n < depth "queue overflow";
  q.item[q.n] := h;
  q.n := q.n + 1;
end;

procedure hq_pop(var q: handleq_t);
begin
  assert q.n > 0 "pop of an empty queue";
  for i: 0..LIVE-1 do
    if i + 1 < q.n then q.item[i] := q.item[i + 1]; end;
  end;
  q.n := q.n - 1;
  undefine q.item[q.n];
end;

function same(a: handle_t; b: handle_t): boolean;
begin
  return a.tap = b.tap & a.rec = b.rec;
end;

-- GHOST CHECKS
-- Every admitted frame leaves the tool port or is discarded in admission order.
procedure leave(h: handle_t);
begin
  assert order.n > 0 & same(order.item[0], h) "frame leaves out of order";
  hq_pop(order);
end;

-- Any of the free paths: merge, table, admission, reader, flush
procedure core_free(h: handle_t);
begin
  assert buf[h.tap][h.rec] = HELD "free of a buffer that is not held";
  assert !read_due[h.tap][h.rec] "free with a read still to issue";
  buf[h.tap][h.rec] := DEAD;
end;

procedure reader_free(h: handle_t);
begin
  hq_push(freeq, h, FREEQ);
end;

function readable(h: handle_t): boolean;
begin
  return written[h.tap][h.rec] | covered[h.tap][h.rec];
end;

function distance(a: rec_t; b: rec_t): rec_t;
begin
  return (a + RECS - b) % RECS;
end;

function tap_idle(t: tap_t): boolean;
begin
  return !in_frame[t] & recq[t].n = 0 & wordq[t].n = 0 & tail_rec[t] = next_rec[t]
         & !tail_msg[t].valid;
end;

function drained(): boolean;
begin
  for t: tap_t do
    if !tap_idle(t) then return false; end;
  end;
  return wheel.n = 0 & descq.n = 0 & freeq.n = 0 & frameq.n = 0 & !reading & !blocked
         & !tx_reset & !core_tx & !flush_req & !done;
end;

startstate
begin
  for t: tap_t do
    up[t] := true; in_frame[t] := false; partial[t] := false;
    head[t] := 0; undefine cur[t]; tail_seen[t] := 0;
    recq[t].n := 0; undefine recq[t].item; undefine part_rec[t];
    wordq[t].n := 0; undefine wordq[t].item;
    next_rec[t] := 0; tail_rec[t] := 0; tail_posted[t] := 0;
    tail_msg[t].valid := false; undefine tail_msg[t].value;
    for r: rec_t do
      written[t][r] := false; covered[t][r] := false;
      buf[t][r] := FREE; read_due[t][r] := false; read_old[t][r] := false;
    end;
  end;
  descq.n := 0; undefine descq.item;
  freeq.n := 0; undefine freeq.item;
  frameq.n := 0; undefine frameq.item;
  order.n := 0; undefine order.item;
  wheel.n := 0; undefine wheel.item;
  reading := false; undefine rd;
  flush_req := false; done := false;
  core_tx := false; blocked := false;
  tx_reset := false;
end;

-- RECEIVE: SOF ALLOCATION, WORDS, EOF RECORD
ruleset t: tap_t do
  rule "sof"
    up[t] & !in_frame[t] & distance(head[t], tail_seen[t]) != RECS - 1
  ==>
  begin
    assert buf[t][head[t]] = FREE "allocation of a buffer still in use";
    buf[t][head[t]] := FILLING;
    written[t][head[t]] := false;
    if !isundefined(part_rec[t]) then
      if part_rec[t] = head[t] then
        covered[t][head[t]] := true;
      end;
    end;
    read_old[t][head[t]] := read_due[t][head[t]];
    for i: 0..WORDQ-1 do
      if i < wordq[t].n then
        if wordq[t].item[i].rec = head[t] then wordq[t].item[i].stale := true; end;
      end;
    end;
    cur[t] := head[t];
    head[t] := (head[t] + 1) % RECS;
    in_frame[t] := true;
    partial[t] := false;
  end;

  -- Only the words of an abandoned frame matter, and only to the pointer.
  rule "words"
    PTR_FIX = 0 & up[t] & in_frame[t] & !partial[t] & wordq[t].n < WORDQ
  ==>
  begin
    wordq[t].item[wordq[t].n].rec := cur[t];
    wordq[t].item[wordq[t].n].final := false;
    wordq[t].item[wordq[t].n].stale := false;
    wordq[t].n := wordq[t].n + 1;
    partial[t] := true;
  end;

  ruleset ok: boolean do
    rule "eof"
      up[t] & in_frame[t] & wordq[t].n < WORDQ & recq[t].n < RECQ
    ==>
    begin
      wordq[t].item[wordq[t].n].rec := cur[t];
      wordq[t].item[wordq[t].n].final := true;
      wordq[t].item[wordq[t].n].stale := false;
      wordq[t].n := wordq[t].n + 1;
      recq[t].item[recq[t].n].rec := cur[t];
      recq[t].item[recq[t].n].ok := ok;
      recq[t].n := recq[t].n + 1;
      buf[t][cur[t]] := SENT;
      in_frame[t] := false;
      partial[t] := false;
      undefine cur[t];
    end;
  end;

  -- RXC lost: the rx domain is reset and an allocation never reported is abandoned
  rule "tap down"
    up[t]
  ==>
  begin
    up[t] := false;
    cover "tap lost mid-frame" in_frame[t];
    if in_frame[t] then
      buf[t][cur[t]] := FREE;
      in_frame[t] := false;
      partial[t] := false;
      undefine cur[t];
    end;
    undefine head[t];
    undefine tail_seen[t];
    tail_msg[t].valid := false;
    undefine tail_msg[t].value;
  end;

  -- The core hands over its next record and tail once the record FIFO is empty.
  rule "rejoin"
    !up[t] & recq[t].n = 0
  ==>
  begin
    up[t] := true;
    cover "rejoin with buffers still held" exists r: rec_t do buf[t][r] = HELD | buf[t][r] = DEAD end;
    head[t] := next_rec[t];
    tail_seen[t] := tail_rec[t];
    tail_posted[t] := tail_rec[t];
  end;

  rule "tail delivered"
    up[t] & tail_msg[t].valid
  ==>
  begin
    assert distance(head[t], tail_msg[t].value) <= distance(head[t], tail_seen[t])
      "tail moves backwards or past the head";
    tail_seen[t] := tail_msg[t].value;
    tail_msg[t].valid := false;
    undefine tail_msg[t].value;
  end;

  -- SRAM WRITE OF BUFFER WORDS
  rule "sram write"
    wordq[t].n > 0
  ==>
  var w: word_t;
  begin
    w := wordq[t].item[0];
    -- Words of an abandoned frame may still be queued ahead of the next frame in the same buffer.
    assert w.stale | !read_old[t][w.rec] "buffer rewritten before its last read is issued";
    if w.final then
      undefine part_rec[t];
      if !w.stale then
        written[t][w.rec] := true;
        covered[t][w.rec] := false;
      end;
    else
      part_rec[t] := w.rec;
    end;
    for i: 0..WORDQ-1 do
      if i + 1 < wordq[t].n then wordq[t].item[i] := wordq[t].item[i + 1]; end;
    end;
    wordq[t].n := wordq[t].n - 1;
    undefine wordq[t].item[wordq[t].n];
  end;

  -- CORE: RECORD ARRIVAL AND LOOKUP, WITH EVERY TABLE OUTCOME
  -- 0 bad record or copy dropped, 1 survivor, 2 and up copy replacing the one in slot outcome - 2
  ruleset outcome: 0..SLOTS+1 do
    rule "record arrives"
      recq[t].n > 0
      & (outcome != 1 | (recq[t].item[0].ok & wheel.n < SLOTS))
      & (outcome < 2 | (recq[t].item[0].ok & outcome - 2 < wheel.n))
    ==>
    var h: handle_t;
    begin
      h.tap := t;
      h.rec := recq[t].item[0].rec;
      assert h.rec = next_rec[t] "record out of sequence";
      assert buf[t][h.rec] = SENT "record for a buffer not sent";
      buf[t][h.rec] := HELD;
      next_rec[t] := (next_rec[t] + 1) % RECS;
      for i: 0..RECQ-1 do
        if i + 1 < recq[t].n then recq[t].item[i] := recq[t].item[i + 1]; end;
      end;
      recq[t].n := recq[t].n - 1;
      undefine recq[t].item[recq[t].n];

      if outcome = 0 then
        core_free(h);
      elsif outcome = 1 then
        wheel.item[wheel.n] := h;
        wheel.n := wheel.n + 1;
      else
        cover "held copy replaced" true;
        core_free(wheel.item[outcome - 2]);
        wheel.item[outcome - 2] := h;
      end;
    end;
  end;

  rule "reclaim"
    tail_rec[t] != next_rec[t] & buf[t][tail_rec[t]] != HELD
  ==>
  begin
    assert buf[t][tail_rec[t]] = DEAD "reclaim passes a buffer still in use";
    assert !read_due[t][tail_rec[t]] "reclaim passes a buffer with a read to issue";
    buf[t][tail_rec[t]] := FREE;
    tail_rec[t] := (tail_rec[t] + 1) % RECS;
  end;

  rule "tail sent"
    up[t] & !tail_msg[t].valid & tail_rec[t] != tail_posted[t]
  ==>
  begin
    tail_msg[t].valid := true;
    tail_msg[t].value := tail_rec[t];
    tail_posted[t] := tail_rec[t];
  end;
end;

-- RELEASE AND ADMISSION
ruleset admit: boolean do
  rule "release"
    wheel.n > 0 & (blocked | !admit | descq.n < DESCQ)
  ==>
  var h: handle_t;
  begin
    h := wheel.item[0];
    for i: 0..SLOTS-1 do
      if i + 1 < wheel.n then wheel.item[i] := wheel.item[i + 1]; end;
    end;
    wheel.n := wheel.n - 1;
    undefine wheel.item[wheel.n];
    if blocked | !admit then
      cover "survivor freed during a transmit reset" blocked;
      core_free(h);
    else
      read_due[h.tap][h.rec] := true;
      hq_push(descq, h, DESCQ);
      hq_push(order, h, LIVE);
    end;
  end;
end;

rule "free arrives at the core"
  freeq.n > 0
==>
begin
  core_free(freeq.item[0]);
  hq_pop(freeq);
end;

-- EGRESS READER
rule "first read"
  !reading & !flush_req & descq.n > 0 & freeq.n < FREEQ & readable(descq.item[0])
==>
var h: handle_t;
begin
  h := descq.item[0];
  assert written[h.tap][h.rec] "read issued before the frame is written";
  hq_pop(descq);
  reading := true;
  rd := h;
  if PLANT = 1 then
    reader_free(h);
  end;
end;

rule "last read"
  reading & !flush_req & freeq.n < FREEQ & (tx_reset | frameq.n < FRAMEQ)
==>
begin
  read_due[rd.tap][rd.rec] := false;
  read_old[rd.tap][rd.rec] := false;
  if PLANT = 0 then
    reader_free(rd);
  end;
  if tx_reset then
    leave(rd);
  else
    hq_push(frameq, rd, FRAMEQ);
  end;
  reading := false;
  undefine rd;
end;

-- Flush on the core's request, including a frame partly read
rule "flush"
  flush_req & (reading | descq.n > 0) & freeq.n < FREEQ
==>
begin
  if reading then
    cover "partly read frame flushed" true;
    read_due[rd.tap][rd.rec] := false;
    read_old[rd.tap][rd.rec] := false;
    if PLANT = 0 then
      reader_free(rd);
    end;
    leave(rd);
    reading := false;
    undefine rd;
  else
    read_due[descq.item[0].tap][descq.item[0].rec] := false;
    read_old[descq.item[0].tap][descq.item[0].rec] := false;
    reader_free(descq.item[0]);
    leave(descq.item[0]);
    hq_pop(descq);
  end;
end;

rule "flush done"
  flush_req & !reading & descq.n = 0
==>
begin
  flush_req := false;
  done := true;
end;

-- TRANSMIT
rule "frame sent"
  !tx_reset & frameq.n > 0
==>
begin
  leave(frameq.item[0]);
  hq_pop(frameq);
end;

rule "tx reset asserted"
  !tx_reset
==>
begin
  tx_reset := true;
  while frameq.n > 0 do
    leave(frameq.item[0]);
    hq_pop(frameq);
  end;
end;

-- The reset lasts until the core has seen it.
rule "tx reset released"
  tx_reset & core_tx
==>
begin
  tx_reset := false;
end;

rule "core sees tx reset"
  core_tx != tx_reset
==>
begin
  core_tx := tx_reset;
  if tx_reset then
    blocked := true;
    flush_req := true;
    done := false;
  end;
end;

rule "admission resumes"
  blocked & !core_tx & done
==>
begin
  blocked := false;
  done := false;
end;

-- DEADLOCK
-- Some rule other than the traffic, clock loss and reset sources can fire, or nothing is left in flight.
function internal_enabled(): boolean;
begin
  for t: tap_t do
    if up[t] & tail_msg[t].valid then return true; end;
    if wordq[t].n > 0 | recq[t].n > 0 then return true; end;
    if tail_rec[t] != next_rec[t] & buf[t][tail_rec[t]] != HELD then return true; end;
    if up[t] & !tail_msg[t].valid & tail_rec[t] != tail_posted[t] then return true; end;
  end;
  if wheel.n > 0 | freeq.n > 0 then return true; end;
  if !reading & !flush_req & descq.n > 0 & freeq.n < FREEQ then
    if readable(descq.item[0]) then return true; end;
  end;
  if reading & !flush_req & freeq.n < FREEQ & (tx_reset | frameq.n < FRAMEQ) then return true; end;
  if flush_req & (reading | descq.n > 0) & freeq.n < FREEQ then return true; end;
  if flush_req & !reading & descq.n = 0 then return true; end;
  if !tx_reset & frameq.n > 0 then return true; end;
  if core_tx != tx_reset then return true; end;
  if blocked & !core_tx & done then return true; end;
  return false;
end;

function quiescent(): boolean;
begin
  for t: tap_t do
    for r: rec_t do
      if buf[t][r] != FREE & buf[t][r] != FILLING then return false; end;
    end;
  end;
  return wheel.n = 0 & descq.n = 0 & freeq.n = 0 & frameq.n = 0 & !reading & (!blocked | tx_reset);
end;

invariant "no deadlock" internal_enabled() | quiescent();

cover "ring full with a read pending"
  exists t: tap_t do up[t] & distance(head[t], tail_seen[t]) = RECS - 1
                     & exists r: rec_t do read_due[t][r] end end;
