// Pending table testbench: directed cases and random operation mixes checked against a reference model.
`timescale 1ns/1ps
module table_tb;
  import pd_pkg::*;

  parameter byte VARIANT = "A";
  parameter int  RANDOM_OPS = 20000;

  localparam bit RANKED = (VARIANT == "B");
  localparam int NTAPS  = RANKED ? 5 : 4;
  localparam int LATENCY = 4;             // cycles from acceptance to the result pulse

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // DUT
  logic                sweep_start = 1'b0;
  logic                sweep_busy;
  logic                op_valid = 1'b0;
  logic                op_ready;
  op_kind_t            op_kind = OP_LOOKUP;
  logic [DIGEST_W-1:0] op_digest = '0;
  logic [TAP_W-1:0]    op_tap = '0;
  logic [HANDLE_W-1:0] op_handle = '0;
  logic [LOC_W-1:0]    op_loc = '0;
  entry_t              op_wdata = '0;
  logic [14:0]         pref = 15'b100_011_010_001_000;
  logic                res_valid;
  op_kind_t            res_kind;
  logic                res_match, res_replace, res_insert, res_full;
  logic [LOC_W-1:0]    res_loc;
  logic [HANDLE_W-1:0] res_free;
  entry_t              res_entry;

  pd_table #(.VARIANT(VARIANT)) dut (.*);

  // REFERENCE MODEL
  entry_t model [1 << LOC_W];              // indexed by {subtable, bucket, way}

  typedef struct packed {
    op_kind_t            kind;
    logic                match;
    logic                replace;
    logic                insert;
    logic                full;
    logic [LOC_W-1:0]    loc;
    logic [HANDLE_W-1:0] free;
    entry_t              entry;
  } result_t;

  function automatic logic [2:0] rank_of(input logic [14:0] p, input logic [TAP_W-1:0] t);
    return (t < 5) ? p[3*t +: 3] : 3'd0;
  endfunction

  function automatic logic [LOC_W-1:0] loc_of(input int s, input logic [9:0] b, input int w);
    return {2'(s), b, 2'(w)};
  endfunction

  function automatic result_t model_apply(input op_kind_t k, input logic [63:0] d, input logic [TAP_W-1:0] t,
                                          input logic [HANDLE_W-1:0] h, input logic [LOC_W-1:0] l,
                                          input entry_t wd, input logic [14:0] p);
    result_t r;
    entry_t  e;
    int      found, best, count, best_count;
    r = '0;
    r.kind = k;
    case (k)
      OP_LOOKUP: begin
        found = -1;
        for (int s = 0; s < SUBTABLES; s++)
          for (int w = 0; w < WAYS; w++) begin
            e = model[loc_of(s, d[10*s +: 10], w)];
            if (found < 0 && e.valid && e.tag == d[63:12] && (e.taps & (5'(1) << t)) == '0)
              found = int'(loc_of(s, d[10*s +: 10], w));
          end
        if (found >= 0) begin
          e = model[found];
          e.taps = e.taps | (5'(1) << t);
          r.match = 1'b1;
          r.loc   = LOC_W'(found);
          r.free  = h;
          if (RANKED && rank_of(p, t) > rank_of(p, TAP_W'(e.handle >> REC_W))) begin
            r.replace = 1'b1;
            r.free    = e.handle;
            e.handle  = h;
          end
          model[found] = e;
        end else begin
          best = 0;
          best_count = 5;
          for (int s = 0; s < SUBTABLES; s++) begin
            count = 0;
            for (int w = 0; w < WAYS; w++) begin
              e = model[loc_of(s, d[10*s +: 10], w)];
              count += e.valid;
            end
            if (count < best_count) begin
              best = s;
              best_count = count;
            end
          end
          if (best_count == WAYS)
            r.full = 1'b1;
          else begin
            found = -1;
            for (int w = WAYS - 1; w >= 0; w--) begin
              e = model[loc_of(best, d[10*best +: 10], w)];
              if (!e.valid)
                found = w;
            end
            r.insert = 1'b1;
            r.loc    = loc_of(best, d[10*best +: 10], found);
            model[r.loc] = {1'b1, d[63:12], 5'(1) << t, h};
          end
        end
      end
      OP_RELEASE: begin
        r.loc   = l;
        e = model[l];
        r.entry = e;
        e.valid = 1'b0;
        model[l] = e;
      end
      OP_DBG_RD: begin
        r.loc   = l;
        r.entry = model[l];
      end
      default: begin
        r.loc    = l;
        model[l] = wd;
      end
    endcase
    return r;
  endfunction

  // DRIVER AND SCOREBOARD
  int      cycle = 0;
  int      errors = 0;
  int      checked = 0;
  int      accepted_at = -100;
  logic [$bits(result_t)-1:0] expected [$];
  int      due [$];
  result_t last;                           // result of the last completed operation

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("table_tb %s: cycle %0d: %s", VARIANT == "B" ? "B" : "A", cycle, what);
  endtask

  // An operation is presented on a falling edge and accepted on the next rising edge.
  task automatic issue(input op_kind_t k, input logic [63:0] d, input logic [TAP_W-1:0] t,
                       input logic [HANDLE_W-1:0] h, input logic [LOC_W-1:0] l, input entry_t wd);
    @(negedge clk);
    while (!op_ready)
      @(negedge clk);
    op_valid  = 1'b1;
    op_kind   = k;
    op_digest = d;
    op_tap    = t;
    op_handle = h;
    op_loc    = l;
    op_wdata  = wd;
    expected.push_back(model_apply(k, d, t, h, l, wd, pref));
    due.push_back(cycle + LATENCY);
    accepted_at = cycle;
    @(posedge clk);
    #1 op_valid = 1'b0;
  endtask

  task automatic wait_idle;
    while (expected.size() != 0 || sweep_busy)
      @(negedge clk);
  endtask

  function automatic string show(input result_t r);
    return $sformatf("kind %0d match %b replace %b insert %b full %b loc %h free %h entry %h",
                     r.kind, r.match, r.replace, r.insert, r.full, r.loc, r.free, r.entry);
  endfunction

  always @(negedge clk) begin
    if (!rst) begin
      if (cycle > accepted_at && cycle < accepted_at + LATENCY && op_ready)
        fail("op_ready high inside an operation");
      if (cycle == accepted_at + LATENCY && !sweep_busy && !op_ready)
        fail("op_ready low after an operation");
      if (sweep_busy && op_ready)
        fail("op_ready high while sweeping");
    end

    if (due.size() != 0 && due[0] == cycle) begin
      result_t e, a;
      logic    ok;
      e = expected.pop_front();
      void'(due.pop_front());
      a = {res_kind, res_match, res_replace, res_insert, res_full, res_loc, res_free, res_entry};
      ok = res_valid && a.kind == e.kind && a.match == e.match && a.replace == e.replace
           && a.insert == e.insert && a.full == e.full;
      if (!e.full && a.loc != e.loc)
        ok = 1'b0;
      if (e.match && a.free != e.free)
        ok = 1'b0;
      if ((e.kind == OP_RELEASE || e.kind == OP_DBG_RD) && a.entry != e.entry)
        ok = 1'b0;
      if (!ok)
        fail($sformatf("result mismatch\n  expected %s\n  got      %s (res_valid %b)", show(e), show(a), res_valid));
      last = a;
      checked++;
    end else if (res_valid)
      fail("res_valid without an operation due");
  end

  // OPERATION HELPERS
  function automatic logic [HANDLE_W-1:0] handle_of(input logic [TAP_W-1:0] t, input int r);
    return {t, REC_W'(r)};
  endfunction

  task automatic lookup(input logic [63:0] d, input logic [TAP_W-1:0] t, input logic [HANDLE_W-1:0] h);
    issue(OP_LOOKUP, d, t, h, '0, '0);
    wait_idle();
  endtask

  task automatic table_op(input op_kind_t k, input logic [LOC_W-1:0] l, input entry_t wd);
    issue(k, '0, '0, '0, l, wd);
    wait_idle();
  endtask

  task automatic expect_true(input logic cond, input string what);
    if (!cond)
      fail({"directed: ", what});
  endtask

  task automatic sweep_and_check(input logic overlap);
    int busy_cycles;
    // the overlapping lookup would write bucket 0, which the sweep has already passed
    if (overlap)
      issue(OP_LOOKUP, 64'h0123_4500_0000_0000, 3'd1, handle_of(1, 7), '0, '0);
    @(negedge clk);
    sweep_start = 1'b1;
    @(negedge clk);
    sweep_start = 1'b0;
    for (int i = 0; i < (1 << LOC_W); i++)
      model[i] = '0;
    busy_cycles = 0;
    while (sweep_busy) begin
      busy_cycles++;
      @(negedge clk);
    end
    expect_true(busy_cycles == BUCKETS, $sformatf("sweep took %0d cycles", busy_cycles));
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

  // DIRECTED CASES
  task automatic directed;
    logic [63:0]         d;
    logic [LOC_W-1:0]    first_loc;
    entry_t              e;

    // 17 entries on the same four buckets
    for (int i = 0; i < 17; i++) begin
      d = {24'h5a0000 + 24'(i), 40'h12_3456_789a};
      lookup(d, 3'd0, handle_of(0, i));
      if (i < 16)
        expect_true(last.insert && !last.match && last.loc == loc_of(i % 4, d[10*(i%4) +: 10], i / 4),
                    $sformatf("entry %0d of 17 inserted at %h", i, last.loc));
      else
        expect_true(last.full && !last.insert && !last.match, "entry 17 of 17 finds the buckets full");
    end

    // the same digest from the same tap twice
    d = 64'hfeed_beef_0000_1111;
    lookup(d, 3'd2, handle_of(2, 100));
    first_loc = last.loc;
    expect_true(last.insert, "first copy from tap 2 inserted");
    lookup(d, 3'd2, handle_of(2, 101));
    expect_true(last.insert && !last.match && last.loc != first_loc, "second copy from tap 2 gets its own entry");

    // a copy from each other tap
    d = 64'hc0ff_ee00_1234_5678;
    lookup(d, 3'd0, handle_of(0, 200));
    first_loc = last.loc;
    for (int t = 1; t < NTAPS; t++) begin
      lookup(d, 3'(t), handle_of(3'(t), 200 + t));
      expect_true(last.match && last.loc == first_loc, $sformatf("copy from tap %0d matches", t));
      if (!RANKED)
        expect_true(last.free == handle_of(3'(t), 200 + t) && !last.replace, $sformatf("copy from tap %0d freed", t));
    end
    table_op(OP_DBG_RD, first_loc, '0);
    expect_true(last.entry.taps == 5'((1 << NTAPS) - 1), "entry has seen every tap");
    lookup(d, 3'd0, handle_of(0, 210));
    expect_true(last.insert && last.loc != first_loc, "a further copy from tap 0 is a new entry");

    // preference
    if (RANKED) begin
      pref = 15'b100_011_010_001_000;
      d = 64'h0bad_cafe_5555_aaaa;
      lookup(d, 3'd2, handle_of(2, 300));
      first_loc = last.loc;
      lookup(d, 3'd4, handle_of(4, 301));
      expect_true(last.match && last.replace && last.free == handle_of(2, 300), "tap 4 replaces tap 2");
      lookup(d, 3'd3, handle_of(3, 302));
      expect_true(last.match && !last.replace && last.free == handle_of(3, 302), "tap 3 does not replace tap 4");
      pref = 15'b100_011_010_100_000;
      lookup(d, 3'd1, handle_of(1, 303));
      expect_true(last.match && !last.replace && last.free == handle_of(1, 303), "equal rank does not replace");
      lookup(d, 3'd0, handle_of(0, 304));
      expect_true(last.match && !last.replace && last.free == handle_of(0, 304), "lower rank does not replace");
      table_op(OP_DBG_RD, first_loc, '0);
      expect_true(last.entry.handle == handle_of(4, 301) && last.entry.taps == 5'b11111, "entry holds tap 4");
      pref = 15'b100_011_010_001_000;
    end

    // a copy that differs in one tag bit is a new packet
    d = 64'h3c3c_a5a5_0f0f_1234;
    lookup(d, 3'd0, handle_of(0, 350));
    first_loc = last.loc;
    for (int k = 12; k < 64; k++) begin
      lookup(d ^ (64'd1 << k), 3'd1, handle_of(1, 351));
      expect_true(!last.match, $sformatf("digest bit %0d flipped misses", k));
      if (last.insert)
        table_op(OP_RELEASE, last.loc, '0);
    end
    lookup(d, 3'd1, handle_of(1, 352));
    expect_true(last.match && last.loc == first_loc, "the unflipped digest still matches");
    table_op(OP_RELEASE, first_loc, '0);

    // release then lookup
    d = 64'h1357_9bdf_2468_ace0;
    lookup(d, 3'd1, handle_of(1, 400));
    first_loc = last.loc;
    table_op(OP_RELEASE, first_loc, '0);
    expect_true(last.entry.valid && last.entry.handle == handle_of(1, 400), "release returns the entry");
    lookup(d, 3'd2, handle_of(2, 401));
    expect_true(last.insert && !last.match && last.loc == first_loc, "lookup after release misses");

    // debug write then debug read, and a lookup that finds the written entry
    d = 64'h7777_0000_abcd_0123;
    e = {1'b1, d[63:12], 5'b00100, handle_of(2, 500)};
    table_op(OP_DBG_WR, loc_of(2, d[29:20], 1), e);
    table_op(OP_DBG_RD, loc_of(2, d[29:20], 1), '0);
    expect_true(last.entry == e, "debug read returns the debug write");
    lookup(d, 3'd3, handle_of(3, 501));
    expect_true(last.match && last.loc == loc_of(2, d[29:20], 1), "lookup matches the written entry");

    // a sweep with an operation in flight clears everything
    sweep_and_check(1'b1);
    for (int i = 0; i < 17; i += 4) begin
      d = {24'h5a0000 + 24'(i), 40'h12_3456_789a};
      lookup(d, 3'd1, handle_of(1, 600 + i));
      expect_true(last.insert && last.loc == loc_of(0, d[9:0], 0), "lookup after the sweep misses");
      table_op(OP_RELEASE, last.loc, '0);
    end
  endtask

  // RANDOM MIX
  logic [63:0]      pool_high [4];
  logic [9:0]       pool_bucket [SUBTABLES][3];
  logic [LOC_W-1:0] inserted [$];
  result_t          last_issued;

  function automatic logic [63:0] pool_digest();
    logic [63:0] d;
    if (below(50) == 0)
      return next_random();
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

  task automatic random_mix(input int ops);
    int               pick, n, sub;
    logic [63:0]      d;
    logic [TAP_W-1:0] t;
    logic [LOC_W-1:0] l;
    entry_t           e;

    // tags one bit apart, above and inside the bucket fields, and buckets shared across digests
    pool_high[0] = next_random();
    pool_high[1] = pool_high[0] ^ (64'd1 << (40 + below(24)));
    pool_high[2] = pool_high[0] ^ (64'd1 << (40 + below(24)));
    pool_high[3] = next_random();
    for (int s = 0; s < SUBTABLES; s++) begin
      pool_bucket[s][0] = 10'(next_random());
      pool_bucket[s][1] = pool_bucket[s][0] ^ (10'd1 << below(10));
      pool_bucket[s][2] = 10'(next_random());
    end

    for (int i = 0; i < ops; i++) begin
      pick = below(100);
      if (RANKED && below(64) == 0)
        pref = 15'(next_random());
      if (pick < 55) begin
        t = 3'(below(NTAPS));
        d = pool_digest();
        issue(OP_LOOKUP, d, t, {t, 11'(next_random())}, LOC_W'(next_random()), entry_t'(next_random()));
        // keep the location of an insert for a later release
        last_issued = expected[$];
        if (last_issued.insert)
          inserted.push_back(last_issued.loc);
      end else if (pick < 85) begin
        if (inserted.size() != 0 && below(8) != 0) begin
          n = below(inserted.size());
          l = inserted[n];
          inserted.delete(n);
        end else
          l = pool_loc();
        issue(OP_RELEASE, next_random(), 3'(below(8)), 14'(next_random()), l, entry_t'(next_random()));
      end else if (pick < 95)
        issue(OP_DBG_RD, next_random(), 3'(below(8)), 14'(next_random()), below(4) != 0 ? pool_loc() : LOC_W'(next_random()), '0);
      else begin
        d = pool_digest();
        t = 3'(below(NTAPS));
        sub = below(SUBTABLES);
        e = {1'(below(2)), d[63:12], 5'(next_random()) & 5'((1 << NTAPS) - 1), t, 11'(next_random())};
        issue(OP_DBG_WR, next_random(), 3'(below(8)), 14'(next_random()), loc_of(sub, d[10*sub +: 10], below(WAYS)), e);
      end
    end
    wait_idle();
  endtask

  // whole table read back and compared with the model
  task automatic read_back;
    for (int i = 0; i < (1 << LOC_W); i++)
      issue(OP_DBG_RD, '0, '0, '0, LOC_W'(i), '0);
    wait_idle();
  endtask

  // MAIN
  initial begin
    int busy_cycles;
    for (int i = 0; i < (1 << LOC_W); i++)
      model[i] = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    busy_cycles = 0;
    while (sweep_busy) begin
      busy_cycles++;
      @(negedge clk);
    end
    if (busy_cycles != BUCKETS)
      fail($sformatf("first sweep took %0d cycles", busy_cycles));

    directed();
    random_mix(RANDOM_OPS / 2);
    sweep_and_check(1'b0);
    random_mix(RANDOM_OPS / 2);
    read_back();

    if (checked < RANDOM_OPS)
      fail($sformatf("only %0d results checked", checked));
    $display("table_tb %s: %0d results checked, %0d errors", VARIANT == "B" ? "B" : "A", checked, errors);
    if (errors == 0) $display("1 passed, 0 failed"); else $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #50ms;
    $display("table_tb: timeout");
    $display("0 passed, 1 failed");
    $finish;
  end
endmodule
