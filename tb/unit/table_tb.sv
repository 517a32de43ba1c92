// Pending table testbench: directed cases and random operation mixes checked against a one-step reference.
`timescale 1ns/1ps
module table_tb;
  import pd_pkg::*;

  parameter byte VARIANT = "A";
  parameter int  RANDOM_OPS = 20000;
  parameter bit  BUDDY_ONLY = 1'b0;       // the buddy cases alone, for the planted run

  localparam bit RANKED  = (VARIANT == "B");
  localparam int NTAPS   = RANKED ? 5 : 4;
  localparam int LATENCY = 7;             // cycles from acceptance to the result pulse
  localparam int SLOTS   = 1 << SLOT_W;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // DUT
  logic                  sweep_start = 1'b0;
  logic                  sweep_busy;
  logic                  op_valid = 1'b0;
  logic                  op_ready, op_hold;
  op_kind_t              op_kind = OP_LOOKUP;
  logic                  op_tracked = 1'b0;
  logic [DIGEST_W-1:0]   op_digest = '0;
  logic [TAP_W-1:0]      op_tap = '0;
  logic [HANDLE_W-1:0]   op_handle = '0;
  logic [LOC_W-1:0]      op_loc = '0;
  entry_t                op_wdata = '0;
  logic [14:0]           pref = 15'b100_011_010_001_000;
  logic [SIDEBAND_W-1:0] op_sideband = '0;
  logic                  res_valid;
  op_kind_t              res_kind;
  logic                  res_match, res_replace, res_insert, res_full;
  logic [LOC_W-1:0]      res_loc;
  logic [SLOT_W-1:0]     res_slot;
  logic [HANDLE_W-1:0]   res_free, res_handle;
  entry_t                res_entry;
  logic [SIDEBAND_W-1:0] res_sideband;

  pd_table #(.VARIANT(VARIANT)) dut (.*);

  // REFERENCE MODEL
  // The table, the frame RAM and the slot counters, each operation applied at once by the
  // specification's rules. A frame RAM word remembers the sweep after which it was written,
  // so a read of a word not written since the last sweep is reported.
  entry_t              model [1 << LOC_W];          // indexed by {subtable, bucket, way}
  logic [HANDLE_W-1:0] handles [SLOTS];
  logic [SLOT_W-1:0]   links [SLOTS];
  int                  handle_epoch [SLOTS], link_epoch [SLOTS];
  int                  epoch = 1;
  int                  next_frame = 0, next_release = 0;
  int                  late_writes = 0, chains = 0, untracked_companions = 0, replacements = 0;
  int                  buddy_companions = 0;
  logic                wrote_late;               // the operation being issued writes late
  logic [LOC_W-1:0]    wrote_late_loc;           // and this is the companion it writes

  // The wheel as the merge keeps it: slots in ring order, each released only after its
  // append has returned.
  typedef struct packed {
    int               slot;
    logic             tracked;
    logic [LOC_W-1:0] loc;
    int               handle;
    int               ready_at;
  } wheel_slot_t;

  logic [$bits(wheel_slot_t)-1:0] ring [$];


  typedef struct packed {
    op_kind_t              kind;
    logic                  match;
    logic                  replace;
    logic                  insert;
    logic                  full;
    logic [LOC_W-1:0]      loc;
    logic [SLOT_W-1:0]     slot;
    logic [HANDLE_W-1:0]   free;
    logic [HANDLE_W-1:0]   handle;
    entry_t                entry;
    logic [SIDEBAND_W-1:0] sideband;
  } result_t;

  int cycle = 0;
  int errors = 0;
  int shown = 0;                           // errors printed, reset at the start of each case

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(input string what);
    errors++;
    shown++;
    if (shown <= 20)
      $display("table_tb %s: cycle %0d: %s", VARIANT == "B" ? "B" : "A", cycle, what);
  endfunction

  function automatic logic [2:0] rank_of(input logic [14:0] p, input logic [TAP_W-1:0] t);
    return (t < 5) ? p[3*t +: 3] : 3'd0;
  endfunction

  function automatic logic [LOC_W-1:0] loc_of(input int s, input logic [9:0] b, input int w);
    return {2'(s), b, 2'(w)};
  endfunction

  function automatic logic [POINTER_W-1:0] pointer(input entry_t e, input int t);
    return e[POINTER_W*t +: POINTER_W];
  endfunction

  function automatic entry_t with_pointer(input entry_t e, input int t, input logic [POINTER_W-1:0] value);
    entry_t r;
    r = e;
    r[POINTER_W*t +: POINTER_W] = value;
    return r;
  endfunction

  function automatic logic [HANDLE_W-1:0] read_handle(input int slot);
    if (handle_epoch[slot] != epoch)
      fail($sformatf("model: handle of slot %0d read before it was written", slot));
    return handles[slot];
  endfunction

  function automatic logic [SLOT_W-1:0] read_link(input int slot);
    if (link_epoch[slot] != epoch)
      fail($sformatf("model: link of slot %0d read before it was written", slot));
    return links[slot];
  endfunction

  function automatic void write_link(input int slot, input int following);
    links[slot] = SLOT_W'(following);
    link_epoch[slot] = epoch;
  endfunction

  function automatic result_t append(input bit tracked, input logic [LOC_W-1:0] l, input logic [HANDLE_W-1:0] h,
                                     input int ready_at, input result_t given);
    result_t     r;
    wheel_slot_t entry;
    r = given;
    entry.slot     = next_frame;
    entry.tracked  = tracked;
    entry.loc      = l;
    entry.handle   = int'(h);
    entry.ready_at = ready_at;
    ring.push_back(entry);
    if (tracked) begin
      handles[next_frame] = h;
      handle_epoch[next_frame] = epoch;
    end
    r.insert = tracked;
    r.full   = !tracked;
    r.loc    = tracked ? l : '0;
    r.slot   = SLOT_W'(next_frame);
    next_frame = (next_frame + 1) % SLOTS;
    return r;
  endfunction

  function automatic result_t matched(input int f, input logic [TAP_W-1:0] t, input logic [HANDLE_W-1:0] h,
                                      input logic [14:0] p, input logic [LOC_W-1:0] l, input result_t given);
    result_t             r;
    logic [HANDLE_W-1:0] held;
    r = given;
    r.match = 1'b1;
    r.loc   = l;
    r.slot  = SLOT_W'(f);
    r.free  = h;
    if (RANKED) begin
      held = read_handle(f);
      if (rank_of(p, t) > rank_of(p, held[HANDLE_W-1 -: TAP_W])) begin
        r.replace  = 1'b1;
        r.free     = held;
        handles[f] = h;
        replacements++;
      end
    end
    return r;
  endfunction

  // the companion named by a chained primary's low bits, bit 2 selecting the buddy
  function automatic logic [LOC_W-1:0] companion_of(input logic [LOC_W-1:0] l, input logic [4:0] low);
    return {l[LOC_W-1:3], l[2] ^ low[2], low[1:0]};
  endfunction

  function automatic logic [LOC_W-1:0] buddy_of(input logic [LOC_W-1:0] l);
    return {l[LOC_W-1:3], !l[2], l[1:0]};
  endfunction

  function automatic int free_way(input logic [LOC_W-1:0] l);
    entry_t e;
    for (int w = 0; w < WAYS; w++) begin
      e = model[{l[LOC_W-1:2], 2'(w)}];
      if (e.kind == KIND_EMPTY)
        return w;
    end
    return -1;
  endfunction

  function automatic int free_ways(input logic [LOC_W-1:0] l);
    entry_t e;
    int     n;
    n = 0;
    for (int w = 0; w < WAYS; w++) begin
      e = model[{l[LOC_W-1:2], 2'(w)}];
      n += (e.kind == KIND_EMPTY);
    end
    return n;
  endfunction

  // singles and chained primaries in the 8 ways of a bucket and its buddy
  function automatic int pair_primaries(input logic [LOC_W-1:0] l);
    entry_t e;
    int     n;
    n = 0;
    for (int w = 0; w < 2 * WAYS; w++) begin
      e = model[{l[LOC_W-1:3], l[2] ^ 1'(w / WAYS), 2'(w % WAYS)}];
      n += (e.kind == KIND_SINGLE || e.kind == KIND_CHAINED);
    end
    return n;
  endfunction

  function automatic result_t model_lookup(input logic [63:0] d, input logic [TAP_W-1:0] t,
                                           input logic [HANDLE_W-1:0] h, input logic [14:0] p, input int ready_at);
    result_t             r;
    entry_t              e, c;
    int                  found, best, count, best_count, way, f;
    logic [LOC_W-1:0]    ploc, cloc;
    logic [POINTER_W-1:0] own;
    logic [4:0]          taps;
    r = '0;
    r.kind = OP_LOOKUP;

    found = -1;
    for (int s = 0; s < SUBTABLES; s++)
      for (int w = 0; w < WAYS; w++) begin
        e = model[loc_of(s, d[10*s +: 10], w)];
        if (found < 0 && (e.kind == KIND_SINGLE || e.kind == KIND_CHAINED) && e.tag == d[63:12])
          found = int'(loc_of(s, d[10*s +: 10], w));
      end

    // a new digest goes to the open candidate whose pair holds the fewest primaries
    if (found < 0) begin
      best = -1;
      best_count = 0;
      for (int s = 0; s < SUBTABLES; s++) begin
        if (free_way(loc_of(s, d[10*s +: 10], 0)) < 0)
          continue;
        count = pair_primaries(loc_of(s, d[10*s +: 10], 0));
        if (best < 0 || count < best_count) begin
          best = s;
          best_count = count;
        end
      end
      if (best < 0) begin
        r = append(1'b0, '0, h, ready_at, r);
        return r;
      end
      ploc = loc_of(best, d[10*best +: 10], free_way(loc_of(best, d[10*best +: 10], 0)));
      model[ploc] = {KIND_SINGLE, d[63:12], SLOT_W'(next_frame), 5'(1) << t};
      r = append(1'b1, ploc, h, ready_at, r);
      return r;
    end

    ploc = LOC_W'(found);
    e = model[ploc];
    taps = e.low;
    if (e.kind == KIND_SINGLE) begin
      if (!taps[t]) begin
        taps[t] = 1'b1;
        e.low = taps;
        model[ploc] = e;
        r = matched(int'(e.newest), t, h, p, ploc, r);
        return r;
      end

      // the second live frame takes the bucket of the pair with more free ways, its own on a tie
      cloc = ploc;
      if (free_ways(buddy_of(ploc)) > free_ways(ploc))
        cloc = buddy_of(ploc);
      way = free_way(cloc);
      if (way < 0) begin
        untracked_companions++;
        r = append(1'b0, '0, h, ready_at, r);
        return r;
      end
      cloc = {cloc[LOC_W-1:2], 2'(way)};
      c = '0;
      c.kind = KIND_COMPANION;
      for (int u = 0; u < MAX_TAPS; u++)
        c = with_pointer(c, u, (u == int'(t)) ? POINTER_NONE
                               : {1'b0, taps[u] ? SLOT_W'(next_frame) : e.newest});
      model[cloc] = c;
      write_link(int'(e.newest), next_frame);
      model[ploc] = {KIND_CHAINED, e.tag, SLOT_W'(next_frame), 2'b00, cloc[2] != ploc[2], 2'(way)};
      chains++;
      buddy_companions += (cloc[2] != ploc[2]);
      r = append(1'b1, ploc, h, ready_at, r);
      return r;
    end

    cloc = companion_of(ploc, e.low);
    c = model[cloc];
    own = pointer(c, int'(t));
    if (!own[SLOT_W]) begin
      f = int'(own[SLOT_W-1:0]);
      if (f == int'(e.newest))
        c = with_pointer(c, int'(t), POINTER_NONE);
      else begin
        c = with_pointer(c, int'(t), {1'b0, read_link(f)});
        late_writes++;
        wrote_late = 1'b1;
        wrote_late_loc = cloc;
      end
      model[cloc] = c;
      r = matched(f, t, h, p, ploc, r);
      return r;
    end

    // every live frame has this tap, so the frame joins the end of the chain
    for (int u = 0; u < MAX_TAPS; u++)
      if (u != int'(t) && pointer(c, u) == POINTER_NONE)
        c = with_pointer(c, u, {1'b0, SLOT_W'(next_frame)});
    model[cloc] = c;
    write_link(int'(e.newest), next_frame);
    e.newest = SLOT_W'(next_frame);
    model[ploc] = e;
    r = append(1'b1, ploc, h, ready_at, r);
    return r;
  endfunction

  function automatic result_t model_release(input wheel_slot_t x);
    result_t          r;
    entry_t           e, c;
    logic [LOC_W-1:0] cloc;
    logic [SLOT_W-1:0] following;
    logic [4:0]       nones;
    r = '0;
    r.kind = OP_RELEASE;
    r.slot = SLOT_W'(x.slot);
    if (x.slot != next_release)
      fail($sformatf("model: slot %0d released, %0d expected", x.slot, next_release));
    next_release = (next_release + 1) % SLOTS;
    if (!x.tracked) begin
      r.handle = HANDLE_W'(x.handle);
      return r;
    end
    r.handle = read_handle(x.slot);
    e = model[x.loc];
    if (e.kind == KIND_SINGLE) begin
      if (int'(e.newest) != x.slot)
        fail($sformatf("model: single frame %0d released before slot %0d", e.newest, x.slot));
      model[x.loc] = '0;
    end else if (e.kind == KIND_CHAINED) begin
      cloc = companion_of(x.loc, e.low);
      c = model[cloc];
      following = read_link(x.slot);
      for (int u = 0; u < MAX_TAPS; u++)
        if (pointer(c, u) == {1'b0, SLOT_W'(x.slot)})
          c = with_pointer(c, u, {1'b0, following});
      if (following == e.newest) begin
        for (int u = 0; u < MAX_TAPS; u++)
          nones[u] = pointer(c, u) == POINTER_NONE;
        model[cloc] = '0;
        model[x.loc] = {KIND_SINGLE, e.tag, e.newest, nones};
      end else
        model[cloc] = c;
    end else
      fail($sformatf("model: slot %0d names no primary", x.slot));
    return r;
  endfunction

  // DRIVER AND SCOREBOARD
  int      accepted_at = -100;
  logic [$bits(result_t)-1:0] expected [$];
  int      due [$];
  result_t last;                           // result of the last completed operation
  logic [$bits(result_t)-1:0] log [$];     // every result, for directed cases to read back
  int      checked = 0;

  // LATE WRITERS AND THEIR FOLLOWERS
  // No operation may be accepted 6 cycles after a late writer. Followers accepted 4 or 5 cycles
  // after one, which take its word from the forward, are counted by whether they read the
  // companion's bucket as their own bucket (0) or as their buddy (1).
  int               late_at = -100;       // acceptance of the last late writer
  logic [LOC_W-1:0] late_loc;
  int               forwarded [4:5][2];
  int               holds = 0;            // offered 6 cycles after a late writer and held one cycle

  function automatic void follow_late(input op_kind_t k, input logic [63:0] d, input logic [LOC_W-1:0] l,
                                      input int at);
    int         s, gap;
    logic [9:0] b;
    gap = at - late_at;
    s   = int'(late_loc[LOC_W-1 -: 2]);
    b   = (k == OP_LOOKUP) ? d[10*s +: 10] : l[11:2];
    if (gap == 6)
      fail("operation accepted 6 cycles after a late writer");
    if (gap == 4 || gap == 5) begin
      if (b == late_loc[11:2])
        forwarded[gap][0]++;
      else if (b == (late_loc[11:2] ^ 10'd1))
        forwarded[gap][1]++;
    end
    if (wrote_late) begin
      late_at  = at;
      late_loc = wrote_late_loc;
    end
  endfunction

  // An operation is presented on a falling edge, at least gap cycles after the one before, and
  // accepted on the next rising edge with op_ready high. The reference applies it at once. With
  // offer_early set it is presented after gap cycles even while op_ready is low, and waited
  // counts the cycles until it is accepted.
  bit offer_early = 1'b0;
  int waited = 0;

  task automatic issue(input op_kind_t k, input logic [63:0] d, input logic [TAP_W-1:0] t,
                       input logic [HANDLE_W-1:0] h, input logic [LOC_W-1:0] l, input logic tracked,
                       input entry_t wd, input int gap);
    result_t     r;
    wheel_slot_t x;
    @(negedge clk);
    while ((!op_ready && !offer_early) || cycle < accepted_at + gap)
      @(negedge clk);
    op_valid    = 1'b1;
    op_kind     = k;
    op_digest   = d;
    op_tap      = t;
    op_handle   = h;
    op_loc      = l;
    op_tracked  = tracked;
    op_wdata    = wd;
    op_sideband = SIDEBAND_W'({$urandom, $urandom});
    waited = 0;
    while (!op_ready) begin
      @(negedge clk);
      waited++;
    end

    wrote_late = 1'b0;
    case (k)
      OP_LOOKUP:
        r = model_lookup(d, t, h, pref, cycle + LATENCY + 1);
      OP_RELEASE: begin
        x = ring.pop_front();
        r = model_release(x);
      end
      OP_DBG_RD: begin
        r = '0;
        r.kind  = k;
        r.entry = model[l];
      end
      default: begin
        r = '0;
        r.kind   = k;
        model[l] = wd;
      end
    endcase
    r.sideband = op_sideband;
    expected.push_back(r);
    due.push_back(cycle + LATENCY);
    follow_late(k, d, l, cycle);
    accepted_at = cycle;
    @(posedge clk);
    #1 op_valid = 1'b0;
  endtask

  task automatic wait_idle;
    while (expected.size() != 0 || sweep_busy)
      @(negedge clk);
  endtask

  function automatic string show(input result_t r);
    return $sformatf("kind %0d match %b replace %b insert %b full %b loc %h slot %0d free %h handle %h entry %h",
                     r.kind, r.match, r.replace, r.insert, r.full, r.loc, r.slot, r.free, r.handle, r.entry);
  endfunction

  always @(negedge clk) begin
    if (!rst) begin
      if (cycle > accepted_at && cycle < accepted_at + 4 && op_ready)
        fail("op_ready high inside an operation");
      if (cycle == accepted_at + 4 && !sweep_busy && !op_ready)
        fail("op_ready low in cycle 4 of an operation");
      if (sweep_busy && op_ready)
        fail("op_ready high while sweeping");
      if (cycle == late_at + 6 && op_ready)
        fail("op_ready high in cycle 5 of a late writer");
      if (cycle == late_at + 7 && accepted_at == late_at && !sweep_busy && !op_ready)
        fail("op_ready low in cycle 6 of a late writer");
    end

    if (due.size() != 0 && due[0] == cycle) begin
      result_t e, a;
      logic    ok;
      e = expected.pop_front();
      void'(due.pop_front());
      a = {res_kind, res_match, res_replace, res_insert, res_full, res_loc, res_slot, res_free, res_handle,
           res_entry, res_sideband};
      ok = res_valid && a.kind == e.kind && a.match == e.match && a.replace == e.replace
           && a.insert == e.insert && a.full == e.full && a.sideband == e.sideband;
      if ((e.insert || e.match) && a.loc != e.loc)
        ok = 1'b0;
      if ((e.kind == OP_LOOKUP || e.kind == OP_RELEASE) && a.slot != e.slot)
        ok = 1'b0;
      if (e.match && a.free != e.free)
        ok = 1'b0;
      if (e.kind == OP_RELEASE && a.handle != e.handle)
        ok = 1'b0;
      if (e.kind == OP_DBG_RD && a.entry != e.entry)
        ok = 1'b0;
      if (!ok)
        fail($sformatf("result mismatch\n  expected %s\n  got      %s (res_valid %b)", show(e), show(a), res_valid));
      last = a;
      log.push_back(a);
      checked++;
    end else if (res_valid)
      fail("res_valid without an operation due");
  end

  // ONE ACCESS PER TABLE RAM PORT
  // Both ports of every table RAM read in cycle 0 of an operation, the cycle after it is
  // accepted, so a write on either port in that cycle is a second access.
  int port_conflicts = 0;

  always @(negedge clk)
    if (!rst && cycle == accepted_at + 1)
      for (int s = 0; s < SUBTABLES; s++)
        for (int w = 0; w < WAYS; w++) begin
          if (dut.a_we[WAYS*s+w]) begin
            port_conflicts++;
            fail($sformatf("table RAM port A of subtable %0d way %0d: a read and a write in one cycle", s, w));
          end
          if (dut.b_we[WAYS*s+w]) begin
            port_conflicts++;
            fail($sformatf("table RAM port B of subtable %0d way %0d: a read and a write in one cycle", s, w));
          end
        end

  // WRITES SEEN AT THE RAM PORTS
  // Every table write is copied into a shadow of the RAMs. Whenever no operation is in flight,
  // each entry written since the last check must equal the reference.
  entry_t           shadow [1 << LOC_W];
  logic [LOC_W-1:0] written_since [$];

  always @(negedge clk)
    for (int s = 0; s < SUBTABLES; s++)
      for (int w = 0; w < WAYS; w++) begin
        if (dut.a_we[WAYS*s+w]) begin
          shadow[{2'(s), dut.a_addr[s][w], 2'(w)}] <= dut.a_data[s];
          written_since.push_back({2'(s), dut.a_addr[s][w], 2'(w)});
        end
        if (dut.b_we[WAYS*s+w]) begin
          shadow[{2'(s), dut.b_addr[s][w], 2'(w)}] <= dut.b_data[s];
          written_since.push_back({2'(s), dut.b_addr[s][w], 2'(w)});
        end
      end

  // after the falling edge, once a driver issuing on it has finished
  always @(negedge clk)
    #2 if (!rst && !op_valid && !sweep_busy && expected.size() == 0 && dut.stage == '0 && !dut.late
           && !dut.late_now)
      while (written_since.size() != 0) begin
        logic [LOC_W-1:0] l;
        l = written_since.pop_front();
        if (shadow[l] != model[l])
          fail($sformatf("entry %h written as %h, reference %h", l, shadow[l], model[l]));
      end

  // OPERATION HELPERS
  function automatic logic [HANDLE_W-1:0] handle_of(input logic [TAP_W-1:0] t, input int r);
    return {t, REC_W'(r)};
  endfunction

  task automatic lookup_at(input logic [63:0] d, input logic [TAP_W-1:0] t, input int r, input int gap);
    issue(OP_LOOKUP, d, t, handle_of(t, r), '0, 1'b0, '0, gap);
  endtask

  task automatic lookup(input logic [63:0] d, input logic [TAP_W-1:0] t, input int r);
    lookup_at(d, t, r, 4);
    wait_idle();
  endtask

  // releases the oldest slot once its append has returned
  task automatic release_at(input int gap);
    wheel_slot_t x;
    x = ring[0];
    while (cycle < x.ready_at)
      @(negedge clk);
    issue(OP_RELEASE, '0, '0, '0, x.tracked ? x.loc : LOC_W'(x.handle), x.tracked, '0, gap);
  endtask

  task automatic release_all;
    while (ring.size() != 0)
      release_at(4);
    wait_idle();
  endtask

  task automatic table_op(input op_kind_t k, input logic [LOC_W-1:0] l, input entry_t wd);
    issue(k, '0, '0, '0, l, 1'b0, wd, 4);
    wait_idle();
  endtask

  task automatic read_entry(input logic [LOC_W-1:0] l, output entry_t e);
    table_op(OP_DBG_RD, l, '0);
    e = last.entry;
  endtask

  task automatic expect_true(input logic cond, input string what);
    if (!cond)
      fail({"directed: ", what});
  endtask

  task automatic expect_bucket_empty(input logic [LOC_W-1:0] l, input string what);
    entry_t e;
    for (int w = 0; w < WAYS; w++) begin
      read_entry({l[LOC_W-1:2], 2'(w)}, e);
      expect_true(e.kind == KIND_EMPTY, $sformatf("%s: way %0d empty", what, w));
    end
  endtask

  task automatic sweep(input logic overlap);
    int busy_cycles;
    // the overlapping lookup would write bucket 0, which the sweep has already passed
    if (overlap)
      issue(OP_LOOKUP, 64'h0123_4500_0000_0000, 3'd1, handle_of(1, 7), '0, 1'b0, '0, 4);
    @(negedge clk);
    sweep_start = 1'b1;
    @(negedge clk);
    sweep_start = 1'b0;
    for (int i = 0; i < (1 << LOC_W); i++) begin
      model[i] = '0;
      shadow[i] = '0;
    end
    written_since.delete();
    ring.delete();
    late_at = -100;
    next_frame = 0;
    next_release = 0;
    epoch++;
    busy_cycles = 0;
    while (sweep_busy) begin
      busy_cycles++;
      @(negedge clk);
    end
    expect_true(busy_cycles == BUCKETS, $sformatf("sweep took %0d cycles", busy_cycles));
    wait_idle();
    for (int s = 0; s < SUBTABLES; s++)
      for (int w = 0; w < WAYS; w++) begin
        table_op(OP_DBG_RD, loc_of(s, 10'd0, w), '0);
        table_op(OP_DBG_RD, loc_of(s, 10'd1, w), '0);
      end
  endtask

  // XORSHIFT, the same sequence in every simulator
  logic [63:0] rng = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] next_random();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng;
  endfunction

  function automatic int below(input int n);
    return int'(next_random() % 64'(n));
  endfunction

  function automatic logic [9:0] bucket_in(input logic [63:0] d, input int s);
    return d[10*s +: 10];
  endfunction

  function automatic logic [63:0] digest_on(input logic [9:0] b0, input logic [9:0] b1, input logic [9:0] b2,
                                            input logic [9:0] b3, input logic [23:0] high);
    return {high, b3, b2, b1, b0};
  endfunction

  // DIRECTED CASES
  int record = 0;

  task automatic directed;
    logic [63:0]      d;
    logic [LOC_W-1:0] first_loc;
    entry_t           e, c;
    result_t          r;
    wheel_slot_t      oldest;
    int               base, fifth;

    // 17 digests on the same four buckets: 16 inserted, then the 17th finds them full
    for (int i = 0; i < 17; i++) begin
      d = digest_on(10'h1a, 10'h2b, 10'h3c, 10'h4d, 24'h5a0000 + 24'(i));
      lookup(d, 3'd0, record++);
      if (i == 5)
        fifth = int'(last.slot);
      if (i < 16)
        expect_true(last.insert && !last.match && last.loc == loc_of(i % 4, d[10*(i%4) +: 10], i / 4),
                    $sformatf("digest %0d of 17 inserted at %h", i, last.loc));
      else
        expect_true(last.full && !last.insert && !last.match, "digest 17 of 17 finds the buckets full");
    end

    // no free way for the companion: the buddy of digest 5's bucket is filled too, so a second
    // frame of digest 5 is untracked, and once another digest of its bucket is released the next
    // repeat gets the companion
    for (int i = 0; i < 4; i++) begin
      d = digest_on(10'h1a, 10'h2a, 10'h3c, 10'h4d, 24'h5b0000 + 24'(i));
      lookup(d, 3'd0, record++);
      expect_true(last.insert && last.loc == loc_of(1, 10'h2a, i), $sformatf("buddy filler %0d at %h", i, last.loc));
    end
    d = digest_on(10'h1a, 10'h2b, 10'h3c, 10'h4d, 24'h5a0005);
    lookup(d, 3'd0, record++);
    expect_true(last.full && !last.match, "second frame with a full bucket is untracked");
    release_at(4);                                 // digest 0, in subtable 0 way 0
    wait_idle();
    release_at(4);                                 // digest 1, in subtable 1 way 0, digest 5's bucket
    wait_idle();
    lookup(d, 3'd0, record++);
    expect_true(last.insert && last.loc == loc_of(1, 10'h2b, 1), "second frame gets the freed way");
    read_entry(loc_of(1, 10'h2b, 0), c);
    expect_true(c.kind == KIND_COMPANION && pointer(c, 0) == POINTER_NONE
                && pointer(c, 1) == {1'b0, SLOT_W'(fifth)},
                "companion in the freed way points the other taps at the first frame");
    release_all();

    // one digest, a copy from every other tap, then a repeat on tap 0 makes a chain
    d = 64'hc0ff_ee00_1234_5678;
    lookup(d, 3'd0, record++);
    first_loc = last.loc;
    oldest = ring[0];
    for (int t = 1; t < NTAPS; t++) begin
      lookup(d, 3'(t), record++);
      expect_true(last.match && last.loc == first_loc && last.slot == SLOT_W'(oldest.slot),
                  $sformatf("copy from tap %0d matches", t));
    end
    read_entry(first_loc, e);
    expect_true(e.kind == KIND_SINGLE && e.low == 5'((1 << NTAPS) - 1), "single primary has seen every tap");
    lookup(d, 3'd0, record++);
    expect_true(last.insert && last.loc == first_loc, "a repeat on tap 0 is a new frame named by the primary");
    base = int'(last.slot);
    read_entry(first_loc, e);
    expect_true(e.kind == KIND_CHAINED && e.newest == SLOT_W'(base), "primary chained, newest is the repeat");
    read_entry(companion_of(first_loc, e.low), c);
    expect_true(c.kind == KIND_COMPANION && pointer(c, 0) == POINTER_NONE
                && pointer(c, 1) == {1'b0, SLOT_W'(base)}, "companion points tap 1 at the repeat");
    release_all();
    expect_bucket_empty(first_loc, "chain of two released");

    // 100 identical frames on tap 0, then their copies on tap 1 back to back, each matching the
    // oldest frame that tap 1 has not matched, and the table empty after the releases
    d = 64'h0bad_cafe_5555_aaaa;
    base = next_frame;
    for (int k = 0; k < 100; k++)
      lookup_at(d, 3'd0, 1000 + k, 4);
    wait_idle();
    oldest = ring[0];
    first_loc = oldest.loc;
    log.delete();
    for (int k = 0; k < 100; k++)
      lookup_at(d, 3'd1, 1200 + k, 4 + k % 4);
    wait_idle();
    for (int k = 0; k < 100; k++) begin
      r = log.pop_front();
      expect_true(r.match && r.slot == SLOT_W'(base + k), $sformatf("copy %0d matches frame %0d", k, k));
      if (RANKED)
        expect_true(r.replace && r.free == handle_of(0, 1000 + k), $sformatf("copy %0d replaces", k));
      else
        expect_true(!r.replace && r.free == handle_of(1, 1200 + k), $sformatf("copy %0d freed", k));
    end
    for (int k = 0; k < 100; k++) begin
      release_at(4);
      wait_idle();
      expect_true(last.handle == (RANKED ? handle_of(1, 1200 + k) : handle_of(0, 1000 + k)),
                  $sformatf("frame %0d released with its held copy", k));
    end
    expect_bucket_empty(first_loc, "100 identical frames released");

    // a match of the oldest frame of a chain, which writes late, then the release of that frame
    // 4, 5, 6 and 7 cycles later
    for (int gap = 4; gap <= 7; gap++) begin
      d = 64'h1357_9bdf_2468_ace0 + 64'(gap << 40);
      for (int k = 0; k < 3; k++)
        lookup(d, 3'd0, record++);
      oldest = ring[0];
      first_loc = oldest.loc;
      lookup_at(d, 3'd1, record++, 4);
      release_at(gap);
      wait_idle();
      expect_true(last.kind == OP_RELEASE && last.slot == SLOT_W'(next_release - 1), "oldest frame released");
      read_entry(first_loc, e);
      read_entry(companion_of(first_loc, e.low), c);
      expect_true(pointer(c, 1) == {1'b0, SLOT_W'(next_release)} && pointer(c, 2) == {1'b0, SLOT_W'(next_release)},
                  $sformatf("late write followed %0d cycles later by the release of the frame it names", gap));
      release_all();
      expect_bucket_empty(first_loc, "chain released");
    end

    // the second frame of a digest, then the release of its only frame 4 cycles later
    d = 64'h2468_ace0_1357_9bdf;
    lookup(d, 3'd2, record++);
    first_loc = last.loc;
    wait_idle();
    lookup_at(d, 3'd2, record++, 4);
    release_at(4);
    wait_idle();
    read_entry(first_loc, e);
    oldest = ring[0];
    expect_true(e.kind == KIND_SINGLE && e.newest == SLOT_W'(oldest.slot) && e.low == 5'b00100,
                "append meeting the release of the newest frame leaves a single primary");
    read_entry({first_loc[LOC_W-1:2], 2'd1}, c);
    expect_true(c.kind == KIND_EMPTY, "companion freed with the chain of two");
    release_all();

    // the release of the only frame, then a repeat 4 cycles later
    lookup(d, 3'd2, record++);
    release_at(4);
    lookup_at(d, 3'd2, record++, 4);
    wait_idle();
    expect_true(last.insert && last.loc == first_loc, "repeat after the release is a new single frame");
    release_all();

    // a variant B copy that replaces the held copy of the oldest frame, then that frame's release
    d = 64'h7777_0000_abcd_0123;
    lookup(d, 3'd0, 1400);
    lookup(d, 3'd0, 1401);
    lookup_at(d, 3'd4 - 3'(!RANKED), 1402, 4);
    release_at(4);
    wait_idle();
    expect_true(last.handle == (RANKED ? handle_of(4, 1402) : handle_of(0, 1400)),
                "release one operation after a replacement hands out the copy that is held");
    release_all();

    // a copy that differs in one tag bit is a new packet
    d = 64'h3c3c_a5a5_0f0f_1234;
    lookup(d, 3'd0, record++);
    first_loc = last.loc;
    for (int k = 12; k < 64; k++) begin
      lookup(d ^ (64'd1 << k), 3'd1, record++);
      expect_true(!last.match, $sformatf("digest bit %0d flipped misses", k));
      release_at(4);
      release_at(4);
      wait_idle();
      lookup(d, 3'd0, record++);
    end
    lookup(d, 3'd1, record++);
    expect_true(last.match && last.loc == first_loc, "the unflipped digest still matches");
    release_all();

    // debug write then debug read, and a lookup that finds the written entry
    d = 64'h6666_0000_abcd_0123;
    e = {KIND_SINGLE, d[63:12], 13'd0, 5'b00100};
    table_op(OP_DBG_WR, loc_of(2, d[29:20], 1), e);
    read_entry(loc_of(2, d[29:20], 1), c);
    expect_true(c == e, "debug read returns the debug write");
    lookup(d, 3'd3, record++);
    expect_true(last.match && last.loc == loc_of(2, d[29:20], 1), "a copy matches the written entry");
    table_op(OP_DBG_WR, loc_of(2, d[29:20], 1), '0);

    // a sweep with an operation in flight clears everything
    sweep(1'b1);
    for (int i = 0; i < 17; i += 4) begin
      d = digest_on(10'h1a, 10'h2b, 10'h3c, 10'h4d, 24'h5a0000 + 24'(i));
      lookup(d, 3'd1, record++);
      expect_true(last.insert && last.slot == SLOT_W'(i / 4) && last.loc == loc_of(0, d[9:0], 0),
                  "lookup after the sweep misses, slots from 0");
      release_all();
    end
  endtask

  // DIGEST GROUPS
  // Digests that share their four candidate buckets are placed round robin while the buddies
  // hold no primary, so the k-th of a group lands in subtable k % 4 at way k / 4. A group of 16
  // fills all four buckets, and way 0 of subtable sub then holds digest sub of the group. A
  // bucket whose pair holds more primaries than another open candidate is filled last, so a
  // digest is aimed at a bucket by giving it full buckets everywhere else.
  logic [9:0] group_bucket [SUBTABLES];

  function automatic logic [63:0] group_digest(input int sub, input logic [9:0] b, input int n);
    logic [9:0] at [SUBTABLES];
    for (int s = 0; s < SUBTABLES; s++)
      at[s] = (s == sub) ? b : group_bucket[s];
    return digest_on(at[0], at[1], at[2], at[3], 24'hb00000 + 24'(n));
  endfunction

  task automatic fill_group(input int sub, input logic [9:0] b, input int first, input int count);
    for (int k = 0; k < count; k++) begin
      lookup(group_digest(sub, b, first + k), 3'd0, record++);
      expect_true(last.insert, $sformatf("group digest %0d inserted", first + k));
    end
  endtask

  // LATE WRITE MET IN OTHER BUCKETS
  // The writer's companion sits at way 2 of bucket 5 in subtable 0. One reader has its companion
  // at way 2 of bucket 5 in subtable 1, the other at way 2 of bucket 9 in subtable 0, so a late
  // word forwarded by way alone would replace the reader's own companion.
  logic [63:0]      chain_digest [3];     // writer, then the readers in subtable 1 and in bucket 9
  logic [LOC_W-1:0] chain_home [3];       // primary of each chain
  int               chain_frame [3][3];

  function automatic logic [63:0] forward_digest(input logic [9:0] b0, input int n);
    return digest_on(b0, 10'd5, 10'h0c2, 10'h0d3, 24'hd30000 + 24'(n));
  endfunction

  task automatic build_chains;
    logic [63:0] d;
    entry_t      e;

    chain_digest[0] = forward_digest(10'd5, 0);
    chain_digest[1] = forward_digest(10'd5, 1);
    chain_digest[2] = forward_digest(10'd9, 2);
    chain_home[0] = loc_of(0, bucket_in(chain_digest[0], 0), 0);
    chain_home[1] = loc_of(1, bucket_in(chain_digest[1], 1), 0);
    chain_home[2] = loc_of(0, bucket_in(chain_digest[2], 0), 0);

    // full buckets that aim the buddy blockers below
    group_bucket = '{10'h3a0, 10'h3a2, 10'h3a4, 10'h3a6};
    fill_group(0, 10'h3a0, 200, 16);

    // primaries at way 0 and other digests at way 1
    for (int i = 0; i < 2; i++) begin
      lookup(chain_digest[i], 3'd0, record++);
      chain_frame[i][0] = int'(last.slot);
      expect_true(last.insert && last.loc == chain_home[i], $sformatf("chain %0d primary at %h", i, last.loc));
    end
    for (int k = 0; k < 4; k++) begin
      d = forward_digest(10'd5, 16 + k);
      lookup(d, 3'd0, record++);
      expect_true(last.insert && last.loc == loc_of((k + 2) % 4, bucket_in(d, (k + 2) % 4), k / 2),
                  $sformatf("filler %0d at %h", k, last.loc));
    end
    lookup(chain_digest[2], 3'd0, record++);
    chain_frame[2][0] = int'(last.slot);
    expect_true(last.insert && last.loc == chain_home[2], $sformatf("chain 2 primary at %h", last.loc));
    d = forward_digest(10'd9, 32);
    lookup(d, 3'd0, record++);
    expect_true(last.insert && last.loc == loc_of(0, bucket_in(d, 0), 1),
                $sformatf("filler of bucket 9 at %h", last.loc));

    // Two ways of each buddy are taken, so a companion finds as many free ways at home as in the
    // buddy and stays at way 2 of its own bucket.
    for (int k = 0; k < 2; k++) begin
      lookup(group_digest(0, 10'd4, 220 + k), 3'd0, record++);
      expect_true(last.insert && last.loc == loc_of(0, 10'd4, k), $sformatf("blocker at %h", last.loc));
      lookup(group_digest(1, 10'd4, 222 + k), 3'd0, record++);
      expect_true(last.insert && last.loc == loc_of(1, 10'd4, k), $sformatf("blocker at %h", last.loc));
      lookup(group_digest(0, 10'd8, 224 + k), 3'd0, record++);
      expect_true(last.insert && last.loc == loc_of(0, 10'd8, k), $sformatf("blocker at %h", last.loc));
    end

    // second frames put the companions at way 2, third frames make chains of three
    for (int k = 1; k < 3; k++)
      for (int i = 0; i < 3; i++) begin
        lookup(chain_digest[i], 3'd0, record++);
        chain_frame[i][k] = int'(last.slot);
        expect_true(last.insert && last.loc == chain_home[i], $sformatf("chain %0d frame %0d appended", i, k));
      end
    for (int i = 0; i < 3; i++) begin
      read_entry(chain_home[i], e);
      expect_true(e.kind == KIND_CHAINED && e.low == 5'd2 && e.newest == SLOT_W'(chain_frame[i][2]),
                  $sformatf("chain %0d primary names its companion at way 2", i));
    end
  endtask

  task automatic forward_by_address;
    entry_t      e, c;
    result_t     r;
    wheel_slot_t oldest;

    for (int gap = 4; gap <= 6; gap++)
      for (int other = 1; other <= 2; other++)
        for (int expiry = 0; expiry <= 1; expiry++) begin
          build_chains();

          // A release must find its frame at the head of the ring, so the older frames go first.
          // The writer is left with a chain of two, whose tap 1 match still writes late.
          if (expiry != 0) begin
            oldest = ring[0];
            while (oldest.slot != chain_frame[other][0]) begin
              release_at(4);
              wait_idle();
              oldest = ring[0];
            end
          end

          // late writer, then the reader
          log.delete();
          lookup_at(chain_digest[0], 3'd1, record++, 4);
          if (expiry != 0)
            release_at(gap);
          else
            lookup_at(chain_digest[other], 3'd1, record++, gap);
          wait_idle();

          r = log.pop_front();
          expect_true(r.match && r.loc == chain_home[0] && r.slot == SLOT_W'(chain_frame[0][expiry]),
                      $sformatf("writer matches frame %0d", chain_frame[0][expiry]));
          r = log.pop_front();
          if (expiry != 0)
            expect_true(r.kind == OP_RELEASE && r.slot == SLOT_W'(chain_frame[other][0]),
                        $sformatf("chain %0d releases its first frame %0d cycles after the late write", other, gap));
          else
            expect_true(r.match && r.loc == chain_home[other] && r.slot == SLOT_W'(chain_frame[other][0]),
                        $sformatf("chain %0d matches its first frame %0d cycles after the late write", other, gap));

          // companions and buckets read back
          read_entry({chain_home[0][LOC_W-1:2], 2'd2}, c);
          expect_true(c.kind == KIND_COMPANION && pointer(c, 1) == {1'b0, SLOT_W'(chain_frame[0][expiry + 1])},
                      $sformatf("writer companion after a reader %0d cycles later", gap));
          read_entry({chain_home[other][LOC_W-1:2], 2'd2}, c);
          expect_true(c.kind == KIND_COMPANION && pointer(c, 0) == POINTER_NONE
                      && pointer(c, 1) == {1'b0, SLOT_W'(chain_frame[other][1])}
                      && pointer(c, 2) == {1'b0, SLOT_W'(chain_frame[other][expiry])},
                      $sformatf("chain %0d keeps its own companion %0d cycles after the late write", other, gap));
          for (int i = 0; i < 3; i++)
            for (int w = 0; w < WAYS; w++)
              read_entry({chain_home[i][LOC_W-1:2], 2'(w)}, e);

          release_all();
          for (int i = 0; i < 3; i++)
            expect_bucket_empty(chain_home[i], $sformatf("chain %0d released", i));
        end
  endtask

  // COMPANION IN THE BUDDY
  task automatic expect_kinds(input logic [LOC_W-1:0] l, input logic [7:0] kinds, input string what);
    entry_t e;
    for (int w = 0; w < WAYS; w++) begin
      read_entry({l[LOC_W-1:2], 2'(w)}, e);
      expect_true(e.kind == kinds[2*w +: 2], $sformatf("%s: way %0d holds kind %0d", what, w, e.kind));
    end
  endtask

  task automatic new_case(output int errors_before);
    sweep(1'b0);
    errors_before = errors;
    shown = 0;
    log.delete();
  endtask

  task automatic end_case(input string name, input int errors_before);
    string outcome;
    outcome = "passed";
    if (errors != errors_before)
      outcome = $sformatf("FAILED, %0d errors", errors - errors_before);
    $display("table_tb %s: case %s: %s", VARIANT == "B" ? "B" : "A", name, outcome);
  endtask

  // Bucket 0x0c6 of subtable 0 is full when P gets its second frame, and its buddy 0x0c7 holds
  // Q at way 0, so P's companion takes way 1 of the buddy. Once the buddy is full and a way of
  // P's bucket is freed, Q's companion takes that way: each primary then has its companion in
  // the other's bucket, and Q's sits at Q's own way index.
  task automatic buddy_placement;
    logic [63:0]      p, q;
    logic [LOC_W-1:0] home, other;
    entry_t           e, c;
    int               start_errors, first_p, second_p, first_q, second_q;

    new_case(start_errors);
    group_bucket = '{10'h000, 10'h101, 10'h102, 10'h103};
    home  = loc_of(0, 10'h0c6, 0);
    other = loc_of(0, 10'h0c7, 0);
    fill_group(0, 10'h0c6, 0, 12);
    p = group_digest(0, 10'h0c6, 12);
    lookup(p, 3'd0, record++);
    first_p = int'(last.slot);
    expect_true(last.insert && last.loc == loc_of(0, 10'h0c6, 3), "P fills way 3 of its bucket");
    fill_group(0, 10'h0c6, 13, 3);
    q = group_digest(0, 10'h0c7, 20);
    lookup(q, 3'd0, record++);
    first_q = int'(last.slot);
    expect_true(last.insert && last.loc == other, "Q at way 0 of the buddy");

    lookup(p, 3'd0, record++);
    second_p = int'(last.slot);
    expect_true(last.insert && !last.full && last.loc == loc_of(0, 10'h0c6, 3), "P's second frame is tracked");
    read_entry(loc_of(0, 10'h0c6, 3), e);
    expect_true(e.kind == KIND_CHAINED && e.newest == SLOT_W'(second_p) && e.low == 5'b00101,
                "P chained with its companion at way 1 of the buddy");
    read_entry(loc_of(0, 10'h0c7, 1), c);
    expect_true(c.kind == KIND_COMPANION && pointer(c, 0) == POINTER_NONE
                && pointer(c, 1) == {1'b0, SLOT_W'(first_p)} && pointer(c, 4) == {1'b0, SLOT_W'(first_p)},
                "P's companion points the other taps at P's first frame");
    expect_kinds(home, 8'b10_01_01_01, "P's bucket unchanged");

    // buddy filled, then the ring head released from P's bucket
    for (int k = 21; k < 23; k++) begin
      lookup(group_digest(0, 10'h0c7, k), 3'd0, record++);
      expect_true(last.insert && last.loc == loc_of(0, 10'h0c7, k - 19), $sformatf("buddy filler at %h", last.loc));
    end
    release_at(4);
    wait_idle();
    expect_kinds(home, 8'b10_01_01_00, "way 0 of P's bucket freed");

    lookup(q, 3'd0, record++);
    second_q = int'(last.slot);
    expect_true(last.insert && last.loc == other, "Q's second frame is tracked");
    read_entry(other, e);
    expect_true(e.kind == KIND_CHAINED && e.low == 5'b00100, "Q chained with its companion at way 0 of P's bucket");
    expect_kinds(home, 8'b10_01_01_11, "P's bucket holds Q's companion");
    expect_kinds(other, 8'b01_01_11_10, "the buddy holds P's companion");

    // copies of both frames of both digests
    lookup(p, 3'd1, record++);
    expect_true(last.match && last.slot == SLOT_W'(first_p), "P's first copy matches its first frame");
    lookup(q, 3'd1, record++);
    expect_true(last.match && last.slot == SLOT_W'(first_q), "Q's first copy matches its first frame");
    lookup(p, 3'd1, record++);
    expect_true(last.match && last.slot == SLOT_W'(second_p), "P's second copy matches its second frame");
    lookup(q, 3'd1, record++);
    expect_true(last.match && last.slot == SLOT_W'(second_q), "Q's second copy matches its second frame");
    lookup(p, 3'd2, record++);
    expect_true(last.match && last.slot == SLOT_W'(first_p), "a copy from tap 2 matches P's first frame");
    lookup(p, 3'd1, record++);
    expect_true(last.insert && !last.match, "a third frame from tap 1 joins P's chain");

    release_all();
    expect_bucket_empty(home, "P's bucket released");
    expect_bucket_empty(other, "buddy released");
    end_case("companion in the buddy", start_errors);
  endtask

  // Both buckets full: P's second frame is untracked, a first copy from tap 1 is caught, and
  // the second copy from tap 1, itself a second live frame, is untracked and passes.
  task automatic buddy_full;
    logic [63:0]      p;
    logic [LOC_W-1:0] home;
    entry_t           e;
    int               start_errors, first_p, count;

    new_case(start_errors);
    group_bucket = '{10'h000, 10'h111, 10'h112, 10'h113};
    fill_group(0, 10'h2e1, 40, 16);
    p = group_digest(0, 10'h2e0, 0);
    home = loc_of(0, 10'h2e0, 0);
    lookup(p, 3'd0, record++);
    first_p = int'(last.slot);
    expect_true(last.insert && last.loc == home, "P at way 0");
    fill_group(0, 10'h2e0, 1, 3);
    expect_kinds(home, 8'b01_01_01_01, "P's bucket full");
    expect_kinds(loc_of(0, 10'h2e1, 0), 8'b01_01_01_01, "buddy full");

    count = untracked_companions;
    lookup(p, 3'd0, record++);
    expect_true(last.full && !last.insert && !last.match, "P's second frame with both buckets full is untracked");
    lookup(p, 3'd1, record++);
    expect_true(last.match && last.slot == SLOT_W'(first_p), "first copy from tap 1 matches P's frame");
    lookup(p, 3'd1, record++);
    expect_true(last.full && !last.insert && !last.match, "second copy from tap 1 is untracked");
    expect_true(untracked_companions == count + 2, "two companions without a way");
    read_entry(home, e);
    expect_true(e.kind == KIND_SINGLE && e.newest == SLOT_W'(first_p) && e.low == 5'b00011,
                "P stays single with taps 0 and 1");
    expect_kinds(home, 8'b01_01_01_01, "P's bucket unchanged");
    expect_kinds(loc_of(0, 10'h2e1, 0), 8'b01_01_01_01, "buddy unchanged");

    release_all();
    expect_bucket_empty(home, "P's bucket released");
    end_case("both buckets full", start_errors);
  endtask

  // P's chain of three sits in subtable sub with its companion in the buddy. A copy from tap 1
  // matches the oldest frame and writes the companion late. A follower offered gap cycles later
  // is a copy from tap 1 (follower 0), the release of the oldest frame (1) or a copy of Q, the
  // buddy's own digest (2). An offer 6 cycles after the writer is held one cycle, every other
  // offer is taken at once.
  task automatic buddy_forward(input int sub, input logic [9:0] b, input int gap, input int follower);
    logic [63:0]      p, q;
    logic [LOC_W-1:0] home, other;
    wheel_slot_t      oldest;
    entry_t           e, c;
    int               frame [3];
    int               writer_at, offered;
    string            what;

    what = $sformatf("subtable %0d bucket %h, follower %0d offered %0d cycles after the late writer",
                     sub, b, follower, gap);
    group_bucket = '{10'h141, 10'h142, 10'h143, 10'h144};
    home  = loc_of(sub, b, 0);
    other = loc_of(sub, b ^ 10'd1, 0);
    fill_group(sub, b, 0, 16);
    p = group_digest(sub, b, sub);
    q = group_digest(sub, b ^ 10'd1, 60);
    lookup(q, 3'd0, record++);
    expect_true(last.insert && last.loc == other, {what, ": Q at way 0 of the buddy"});
    oldest = ring[sub];
    frame[0] = oldest.slot;
    for (int k = 1; k < 3; k++) begin
      lookup(p, 3'd0, record++);
      frame[k] = int'(last.slot);
      expect_true(last.insert && last.loc == home, {what, ": P's chain grows"});
    end
    read_entry(home, e);
    expect_true(e.kind == KIND_CHAINED && e.low == 5'b00101, {what, ": P's companion at way 1 of the buddy"});

    // the oldest frame must be at the ring head to be released
    for (int k = 0; k < sub; k++) begin
      release_at(4);
      wait_idle();
    end

    log.delete();
    lookup_at(p, 3'd1, record++, 4);
    writer_at = accepted_at;
    offer_early = 1'b1;
    case (follower)
      0: lookup_at(p, 3'd1, record++, gap);
      1: release_at(gap);
      default: lookup_at(q, 3'd1, record++, gap);
    endcase
    offer_early = 1'b0;
    offered = accepted_at - waited;
    expect_true(offered == writer_at + gap && waited == (gap == 6 ? 1 : 0),
                $sformatf("%s: offered after %0d cycles, held %0d", what, offered - writer_at, waited));
    holds += (gap == 6 && waited == 1);
    wait_idle();

    void'(log.pop_front());
    case (follower)
      0: expect_true(last.match && last.slot == SLOT_W'(frame[1]), {what, ": second copy matches the second frame"});
      1: expect_true(last.kind == OP_RELEASE && last.slot == SLOT_W'(frame[0]), {what, ": oldest frame released"});
      default: expect_true(last.match && last.loc == other, {what, ": Q's copy matches Q"});
    endcase
    read_entry(loc_of(sub, b ^ 10'd1, 1), c);
    expect_true(c.kind == KIND_COMPANION, {what, ": companion still in the buddy"});
    if (follower == 1)
      expect_true(pointer(c, 1) == {1'b0, SLOT_W'(frame[1])} && pointer(c, 2) == {1'b0, SLOT_W'(frame[1])},
                  {what, ": taps 1 and 2 point at the second frame"});
    else if (follower == 0)
      expect_true(pointer(c, 1) == {1'b0, SLOT_W'(frame[2])} && pointer(c, 2) == {1'b0, SLOT_W'(frame[0])},
                  {what, ": tap 1 points at the newest frame"});
    for (int w = 0; w < WAYS; w++) begin
      read_entry({home[LOC_W-1:2], 2'(w)}, e);
      read_entry({other[LOC_W-1:2], 2'(w)}, e);
    end

    release_all();
    expect_bucket_empty(home, {what, ": P's bucket released"});
    expect_bucket_empty(other, {what, ": buddy released"});
  endtask

  // An offer 6 cycles after an operation that does not write late is taken at once.
  task automatic no_hold_without_late_write;
    logic [63:0] d;
    int          writer_at;

    d = 64'h5eed_0000_0000_1234;
    lookup(d, 3'd0, record++);
    lookup(d, 3'd0, record++);
    lookup(d, 3'd1, record++);
    lookup_at(d, 3'd1, record++, 4);
    writer_at = accepted_at;
    offer_early = 1'b1;
    lookup_at(d, 3'd2, record++, 6);
    offer_early = 1'b0;
    expect_true(accepted_at == writer_at + 6 && waited == 0,
                $sformatf("offer 6 cycles after a match of the newest frame held %0d cycles", waited));
    wait_idle();
    expect_true(last.match, "copy from tap 2 matches the oldest frame");
    release_all();
  endtask

  task automatic buddy_cases;
    int start_errors;

    buddy_placement();
    buddy_full();

    start_errors = errors;
    shown = 0;
    for (int gap = 4; gap <= 7; gap++)
      for (int follower = 0; follower < 3; follower++) begin
        buddy_forward(gap % SUBTABLES, 10'h1c0 + 10'(2 * gap), gap, follower);
        buddy_forward((gap + 1) % SUBTABLES, 10'h1e1 + 10'(2 * gap), gap, follower);
      end
    end_case("late write into the buddy", start_errors);

    start_errors = errors;
    shown = 0;
    no_hold_without_late_write();
    end_case("no hold without a late write", start_errors);
  endtask

  // SPREAD RULE
  // The sinks are four full buckets, one per subtable. A digest aimed at one bucket has the
  // sinks as its other candidates, so it lands there whatever the pair counts are.
  task automatic fill_sinks(input logic [9:0] first_bucket);
    group_bucket = '{first_bucket, first_bucket + 10'd2, first_bucket + 10'd4, first_bucket + 10'd6};
    fill_group(0, first_bucket, 300, 16);
  endtask

  task automatic put(input int sub, input logic [9:0] b, input int n, input int way);
    lookup(group_digest(sub, b, n), 3'd0, record++);
    expect_true(last.insert && last.loc == loc_of(sub, b, way), $sformatf("aimed digest %0d at %h", n, last.loc));
  endtask

  task automatic release_frames(input int count);
    for (int k = 0; k < count; k++) begin
      release_at(4);
      wait_idle();
    end
  endtask

  // Subtable 0 offers an empty bucket whose buddy holds 3 primaries, subtable 1 a bucket with 2
  // primaries and an empty buddy. The pair count wins over the free ways.
  task automatic spread_by_pair;
    logic [63:0] d;
    entry_t      e;
    int          start_errors, first;

    new_case(start_errors);
    fill_sinks(10'h3a0);
    for (int k = 0; k < 3; k++)
      put(0, 10'h051, 400 + k, k);
    for (int k = 0; k < 2; k++)
      put(1, 10'h062, 410 + k, k);

    d = digest_on(10'h050, 10'h062, 10'h3a4, 10'h3a6, 24'hc00001);
    lookup(d, 3'd0, record++);
    first = int'(last.slot);
    expect_true(last.insert && last.loc == loc_of(1, 10'h062, 2), $sformatf("new digest at %h, not in the emptier bucket", last.loc));
    read_entry(loc_of(1, 10'h062, 2), e);
    expect_true(e.kind == KIND_SINGLE && e.tag == d[63:12] && e.newest == SLOT_W'(first), "debug read finds it at way 2");
    expect_bucket_empty(loc_of(0, 10'h050, 0), "emptier bucket left alone");
    lookup(d, 3'd1, record++);
    expect_true(last.match && last.slot == SLOT_W'(first), "copy from tap 1 caught");

    release_all();
    expect_bucket_empty(loc_of(1, 10'h062, 0), "released");
    end_case("placement by pair primaries", start_errors);
  endtask

  // The bucket of subtable 0 is full of two chained primaries and their companions, so its pair
  // holds the fewest primaries. Subtable 1 offers one free way with 3 primaries in the pair and
  // subtable 2 three free ways with 4 in the pair.
  task automatic spread_skips_full;
    logic [63:0] d;
    int          start_errors, first;

    new_case(start_errors);
    fill_sinks(10'h3a0);
    for (int k = 0; k < 3; k++)
      put(0, 10'h071, 420 + k, k);
    put(0, 10'h070, 430, 0);
    put(0, 10'h070, 431, 1);

    // the buddy has one free way, so both companions stay at home
    lookup(group_digest(0, 10'h070, 430), 3'd0, record++);
    lookup(group_digest(0, 10'h070, 431), 3'd0, record++);
    expect_kinds(loc_of(0, 10'h070, 0), 8'b11_11_10_10, "home full of two chains");

    // sinks and buddy released, the chains stay
    release_frames(19);
    expect_bucket_empty(loc_of(0, 10'h071, 0), "buddy released");
    expect_kinds(loc_of(0, 10'h070, 0), 8'b11_11_10_10, "home still full");

    fill_sinks(10'h3b0);
    for (int k = 0; k < 3; k++)
      put(1, 10'h082, 440 + k, k);
    put(2, 10'h093, 450, 0);
    for (int k = 0; k < 3; k++)
      put(2, 10'h092, 451 + k, k);

    d = digest_on(10'h070, 10'h082, 10'h093, 10'h3b6, 24'hc00002);
    lookup(d, 3'd0, record++);
    first = int'(last.slot);
    expect_true(last.insert && last.loc == loc_of(1, 10'h082, 3), $sformatf("new digest at %h, not in the full bucket", last.loc));
    expect_kinds(loc_of(0, 10'h070, 0), 8'b11_11_10_10, "full bucket unchanged");
    lookup(d, 3'd2, record++);
    expect_true(last.match && last.slot == SLOT_W'(first), "copy from tap 2 caught");

    release_all();
    expect_bucket_empty(loc_of(0, 10'h070, 0), "chains released");
    expect_bucket_empty(loc_of(1, 10'h082, 0), "released");
    end_case("full candidate never chosen", start_errors);
  endtask

  // Subtable 0 has 2 primaries in its bucket, subtable 1 has 2 in the buddy of an empty bucket.
  task automatic spread_tie;
    logic [63:0] d;
    int          start_errors;

    new_case(start_errors);
    fill_sinks(10'h3a0);
    put(0, 10'h0a4, 460, 0);
    put(0, 10'h0a4, 461, 1);
    put(1, 10'h0b5, 462, 0);
    put(1, 10'h0b5, 463, 1);

    d = digest_on(10'h0a4, 10'h0b4, 10'h3a4, 10'h3a6, 24'hc00003);
    lookup(d, 3'd0, record++);
    expect_true(last.insert && last.loc == loc_of(0, 10'h0a4, 2), $sformatf("tie goes to subtable 0, got %h", last.loc));
    expect_bucket_empty(loc_of(1, 10'h0b4, 0), "bucket of subtable 1 left empty");
    lookup(d, 3'd3, record++);
    expect_true(last.match && last.loc == loc_of(0, 10'h0a4, 2), "copy from tap 3 caught");

    release_all();
    expect_bucket_empty(loc_of(0, 10'h0a4, 0), "released");
    end_case("pair tie to the lowest subtable", start_errors);
  endtask

  // P at way 1 of bucket 0x0c4 with a filler at way 0 and an empty buddy. Its repeat on tap 0
  // puts the companion at way 0 of the buddy although home still has two free ways.
  task automatic companion_to_buddy(output int first, output int second);
    logic [63:0] p;
    entry_t      e, c;

    fill_sinks(10'h3a0);
    put(0, 10'h0c4, 470, 0);
    put(0, 10'h0c4, 471, 1);
    first = int'(last.slot);
    p = group_digest(0, 10'h0c4, 471);
    lookup(p, 3'd0, record++);
    second = int'(last.slot);
    expect_true(last.insert && last.loc == loc_of(0, 10'h0c4, 1), "repeat tracked by P");
    read_entry(loc_of(0, 10'h0c4, 1), e);
    expect_true(e.kind == KIND_CHAINED && e.newest == SLOT_W'(second) && e.low == 5'b00100,
                $sformatf("P names its companion at way 0 of the buddy, low bits %b", e.low));
    read_entry(loc_of(0, 10'h0c5, 0), c);
    expect_true(c.kind == KIND_COMPANION && pointer(c, 0) == POINTER_NONE && pointer(c, 1) == {1'b0, SLOT_W'(first)},
                "companion in way 0 of the buddy");
    expect_kinds(loc_of(0, 10'h0c4, 0), 8'b00_00_10_01, "two ways still free at home");
  endtask

  task automatic spread_companion;
    int start_errors, first, second;

    new_case(start_errors);
    companion_to_buddy(first, second);
    lookup(group_digest(0, 10'h0c4, 471), 3'd1, record++);
    expect_true(last.match && last.slot == SLOT_W'(first), "copy from tap 1 matches the first frame");
    lookup(group_digest(0, 10'h0c4, 471), 3'd1, record++);
    expect_true(last.match && last.slot == SLOT_W'(second), "second copy from tap 1 matches the repeat");

    release_all();
    expect_bucket_empty(loc_of(0, 10'h0c4, 0), "home released");
    expect_bucket_empty(loc_of(0, 10'h0c5, 0), "buddy released");
    end_case("companion to the emptier buddy", start_errors);
  endtask

  task automatic spread_equal_free;
    entry_t e;
    int     start_errors;

    new_case(start_errors);
    fill_sinks(10'h3a0);
    put(0, 10'h0d4, 480, 0);
    put(0, 10'h0d4, 481, 1);
    put(0, 10'h0d5, 482, 0);
    put(0, 10'h0d5, 483, 1);
    lookup(group_digest(0, 10'h0d4, 481), 3'd0, record++);
    expect_true(last.insert && last.loc == loc_of(0, 10'h0d4, 1), "repeat tracked by P");
    read_entry(loc_of(0, 10'h0d4, 1), e);
    expect_true(e.kind == KIND_CHAINED && e.low == 5'b00010,
                $sformatf("P names its companion at way 2 of its own bucket, low bits %b", e.low));
    expect_kinds(loc_of(0, 10'h0d4, 0), 8'b00_11_10_01, "companion at home");
    expect_kinds(loc_of(0, 10'h0d5, 0), 8'b00_00_01_01, "buddy unchanged");

    release_all();
    expect_bucket_empty(loc_of(0, 10'h0d4, 0), "home released");
    expect_bucket_empty(loc_of(0, 10'h0d5, 0), "buddy released");
    end_case("equal free ways keep the companion home", start_errors);
  endtask

  // The release of P's first frame brings the chain down to the repeat and must empty the
  // companion's way in the buddy.
  task automatic spread_release;
    entry_t e, c;
    int     start_errors, first, second;

    new_case(start_errors);
    companion_to_buddy(first, second);
    lookup(group_digest(0, 10'h0c4, 471), 3'd1, record++);
    expect_true(last.match && last.slot == SLOT_W'(first), "copy from tap 1 matches the first frame");

    release_frames(17);
    release_at(4);
    wait_idle();
    expect_true(last.kind == OP_RELEASE && last.slot == SLOT_W'(first), "first frame released");
    read_entry(loc_of(0, 10'h0c5, 0), c);
    expect_true(c.kind == KIND_EMPTY, "companion's way in the buddy freed");
    read_entry(loc_of(0, 10'h0c4, 1), e);
    expect_true(e.kind == KIND_SINGLE && e.newest == SLOT_W'(second) && e.low == 5'b00001,
                $sformatf("P single on the repeat with tap 0, low bits %b", e.low));
    lookup(group_digest(0, 10'h0c4, 471), 3'd2, record++);
    expect_true(last.match && last.slot == SLOT_W'(second), "copy from tap 2 matches the repeat");

    release_all();
    expect_bucket_empty(loc_of(0, 10'h0c4, 0), "home released");
    expect_bucket_empty(loc_of(0, 10'h0c5, 0), "buddy released");
    end_case("release of a chain of two from the buddy", start_errors);
  endtask

  task automatic spread_cases;
    spread_by_pair();
    spread_skips_full();
    spread_tie();
    spread_companion();
    spread_equal_free();
    spread_release();
  endtask

  // RANDOM MIX
  // Few tags and buckets, so that digests repeat, chains form and buckets fill. Bucket pools
  // share their first index across subtables, so a late write to one subtable meets reads of the
  // same index in another. With buddies set the second bucket of each pool is the first one's
  // buddy, so companions often go to the buddy. Debug writes come only with the wheel empty, as
  // in the engine, and write tags that no lookup uses.
  logic [63:0]      pool_high [4];
  logic [9:0]       pool_bucket [SUBTABLES][3];
  logic [LOC_W-1:0] written [$];

  function automatic logic [63:0] pool_digest();
    logic [63:0] d;
    d = pool_high[below(4)];
    for (int s = 0; s < SUBTABLES; s++)
      d[10*s +: 10] = pool_bucket[s][below(3)];
    return d;
  endfunction

  function automatic logic [LOC_W-1:0] pool_loc();
    int s;
    s = below(SUBTABLES);
    return loc_of(s, pool_bucket[s][below(3)], below(WAYS));
  endfunction

  task automatic random_mix(input int ops, input bit buddies);
    int               pick, gap;
    logic [TAP_W-1:0] t;
    logic [LOC_W-1:0] l;
    entry_t           e;
    wheel_slot_t      head;

    pool_high[0] = next_random() >> 1;
    pool_high[1] = pool_high[0] ^ (64'd1 << (40 + below(23)));
    pool_high[2] = pool_high[0] ^ (64'd1 << (12 + below(28)));
    pool_high[3] = next_random() >> 1;
    pool_bucket[0][0] = 10'(next_random());
    for (int s = 0; s < SUBTABLES; s++) begin
      pool_bucket[s][0] = pool_bucket[0][0];
      pool_bucket[s][1] = pool_bucket[s][0] ^ (buddies ? 10'd1 : 10'd1 << below(10));
      pool_bucket[s][2] = 10'(next_random());
    end

    for (int i = 0; i < ops; i++) begin
      pick = below(100);
      gap  = (below(4) == 0) ? 4 + below(5) : 4;
      if (RANKED && below(64) == 0)
        pref = 15'(next_random());
      if (ring.size() != 0)
        head = ring[0];
      if (i % 2000 == 1999)
        release_all();
      if (ring.size() > 6000)
        release_at(gap);
      else if (pick < 40 && ring.size() != 0 && head.ready_at <= accepted_at + gap) begin
        issue(OP_RELEASE, '0, '0, '0, head.tracked ? head.loc : LOC_W'(head.handle), head.tracked, '0, gap);
      end else if (pick < 88) begin
        t = 3'(below(NTAPS));
        issue(OP_LOOKUP, pool_digest(), t, {t, 11'(next_random())}, LOC_W'(next_random()), 1'(next_random()),
              entry_t'({next_random(), next_random()}), gap);
      end else if (pick < 97 || ring.size() != 0) begin
        issue(OP_DBG_RD, next_random(), 3'(below(8)), 14'(next_random()),
              below(4) != 0 ? pool_loc() : LOC_W'(next_random()), 1'(next_random()), '0, gap);
      end else begin
        wait_idle();
        if (written.size() != 0 && below(2) == 0) begin
          l = written.pop_front();
          e = '0;
        end else begin
          l = pool_loc();
          e = entry_t'({next_random(), next_random()});
          e.tag[TAG_W-1] = 1'b1;
          written.push_back(l);
        end
        issue(OP_DBG_WR, next_random(), 3'(below(8)), 14'(next_random()), l, 1'(next_random()), e, gap);
      end
    end
    release_all();
  endtask

  // whole table read back and compared with the model
  task automatic read_back;
    for (int i = 0; i < (1 << LOC_W); i++)
      issue(OP_DBG_RD, '0, '0, '0, LOC_W'(i), 1'b0, '0, 4);
    wait_idle();
  endtask

  // MAIN
  initial begin
    int busy_cycles;
    for (int gap = 4; gap <= 5; gap++)
      for (int side = 0; side < 2; side++)
        forwarded[gap][side] = 0;
    for (int i = 0; i < (1 << LOC_W); i++) begin
      model[i] = '0;
      shadow[i] = '0;
    end
    for (int i = 0; i < SLOTS; i++) begin
      handle_epoch[i] = 0;
      link_epoch[i] = 0;
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;
    busy_cycles = 0;
    while (sweep_busy) begin
      busy_cycles++;
      @(negedge clk);
    end
    if (busy_cycles != BUCKETS)
      fail($sformatf("first sweep took %0d cycles", busy_cycles));

    if (!BUDDY_ONLY) begin
      directed();
      forward_by_address();
    end
    buddy_cases();
    if (!BUDDY_ONLY) begin
      spread_cases();
      sweep(1'b0);
      random_mix(RANDOM_OPS / 2, 1'b0);
      sweep(1'b0);
      random_mix(RANDOM_OPS / 2, 1'b1);
      read_back();
    end

    if (checked < RANDOM_OPS)
      fail($sformatf("only %0d results checked", checked));
    for (int gap = 4; gap <= 5; gap++)
      for (int side = 0; side < 2; side++)
        if (forwarded[gap][side] == 0)
          fail($sformatf("no operation read a late write's bucket as its %s %0d cycles after the writer",
                         side != 0 ? "buddy" : "own bucket", gap));
    if (holds == 0)
      fail("no operation was held after a late writer");
    $display("table_tb %s: %0d results checked, %0d late writes, %0d/%0d on the bucket and %0d/%0d on the buddy 4/5 cycles after them, %0d held, %0d chains, %0d companions in the buddy, %0d without a way, %0d replacements, %0d table RAM port conflicts, %0d errors",
             VARIANT == "B" ? "B" : "A", checked, late_writes, forwarded[4][0], forwarded[5][0], forwarded[4][1],
             forwarded[5][1], holds, chains, buddy_companions, untracked_companions, replacements, port_conflicts, errors);
    if (errors == 0) $display("1 passed, 0 failed"); else $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #200ms;
    $display("table_tb: timeout");
    $display("0 passed, 1 failed");
    $finish;
  end
endmodule
