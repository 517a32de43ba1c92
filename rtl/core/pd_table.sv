// Pending table: one primary per digest, its companion in its bucket or the buddy, and a frame RAM by wheel slot.
module pd_table
  import pd_pkg::*;
#(parameter byte VARIANT = "A")
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 sweep_start,
  output logic                 sweep_busy,

  input  logic                 op_valid,
  output logic                 op_ready,
  output logic                 op_hold,           // op_ready will be low in the next cycle for a late write
  input  op_kind_t             op_kind,
  input  logic                 op_tracked,        // release: the slot names a primary
  input  logic [DIGEST_W-1:0]  op_digest,
  input  logic [TAP_W-1:0]     op_tap,
  input  logic [HANDLE_W-1:0]  op_handle,
  input  logic [LOC_W-1:0]     op_loc,            // release: the slot's location or handle
  input  entry_t               op_wdata,
  input  logic [14:0]          pref,
  input  logic [SIDEBAND_W-1:0] op_sideband,       // returned with the result

  output logic                 res_valid,
  output op_kind_t             res_kind,
  output logic                 res_match,         // a copy of a live frame
  output logic                 res_replace,       // variant B: the copy replaced the held one
  output logic                 res_insert,        // a tracked slot is appended
  output logic                 res_full,          // an untracked slot is appended
  output logic [LOC_W-1:0]     res_loc,           // the primary that a tracked slot names
  output logic [SLOT_W-1:0]    res_slot,          // slot appended, matched or released
  output logic [HANDLE_W-1:0]  res_free,          // buffer freed by a match
  output logic [HANDLE_W-1:0]  res_handle,        // buffer released
  output entry_t               res_entry,         // debug read
  output logic [SIDEBAND_W-1:0] res_sideband
);
  localparam bit RANKED   = (VARIANT == "B");
  localparam int ENTRY_W  = $bits(entry_t);
  localparam int SLICES   = ENTRY_W / 18;
  localparam int BUCKET_W = 10;
  localparam int PAIRS    = TAG_W / 2;
  localparam int GROUPS   = (PAIRS + 2) / 3;   // three pairs of one RAM per term
  localparam int TERMS    = GROUPS + 1;
  localparam int S        = SUBTABLES;
  localparam int N        = WAYS;

  function automatic logic [1:0] index_of(input logic [3:0] one_hot);
    return {one_hot[3] || one_hot[2], one_hot[3] || one_hot[1]};
  endfunction

  // Taps 5 to 7 never occur and rank as 0.
  function automatic logic [2:0] rank_of(input logic [14:0] p, input logic [TAP_W-1:0] t);
    return (t < 5) ? p[3*t +: 3] : 3'd0;
  endfunction

  // Counts are kept as thermometer codes (bit k: at least k), so that no adder or carry chain
  // is built and each compare is a few LUTs.
  function automatic logic [4:1] tally(input logic [3:0] b);
    tally[1] = |b;
    tally[2] = b[0] && (b[1] || b[2] || b[3]) || b[1] && (b[2] || b[3]) || b[2] && b[3];
    tally[3] = b[0] && b[1] && (b[2] || b[3]) || b[2] && b[3] && (b[0] || b[1]);
    tally[4] = &b;
  endfunction

  function automatic logic [8:1] add_tallies(input logic [4:1] a, input logic [4:1] b);
    logic [4:0] a0, b0;
    a0 = {a, 1'b1};
    b0 = {b, 1'b1};
    add_tallies = '0;
    for (int k = 1; k <= 8; k++)
      for (int i = 0; i <= 4; i++)
        if (k - i >= 0 && k - i <= 4)
          add_tallies[k] = add_tallies[k] || a0[i] && b0[k - i];
  endfunction

  // a below b
  function automatic logic fewer(input logic [8:1] a, input logic [8:1] b);
    return |(b & ~a);
  endfunction

  function automatic logic fewer4(input logic [4:1] a, input logic [4:1] b);
    return |(b & ~a);
  endfunction

  // SCHEDULE
  // The operation is registered as it is accepted, so the table RAM addresses come from
  // registers: the cycle after the accept is cycle 0.
  // Cycle 0 reads one bucket per subtable on port B and its buddy on port A, and link[x] for
  // a release.
  // Cycle 1 registers the 32 ways with the tag compared in groups of six bits on the 16 of the
  // buckets, and the position of every way's companion as a one-hot of eight.
  // Cycle 2 finds the primary and its companion in every subtable, takes a late write
  // forwarded from the operation before, and places a new digest and a new companion.
  // Cycle 3 picks the subtable, writes the primary on port A and the companion on port B,
  // and reads or writes the frame RAM.
  // Cycle 4 registers the frame RAM data, cycle 5 ranks a variant B copy and builds a late
  // companion word, and cycle 6 makes the late write and the replacement and gives the result.

  logic       accept, go;
  logic [6:0] stage;                      // stage[k]: an operation is in its cycle k

  // An operation takes four cycles of the RAMs, so the next one is accepted in cycle 3 and
  // starts its cycle 0 in cycle 4 of this one. Nothing is accepted in cycle 5 of a late
  // writer, because the buddy read of its follower would meet the late write on port A.
  logic late;                             // cycle 5 of a late writer

`ifdef PD_TABLE_PLANT_NO_HOLD
  // Planted fault for make unit-table-planted, whose port check must catch it: no hold.
  assign op_ready = !(sweep_busy || stage[0] || stage[1] || stage[2]);
`else
  assign op_ready = !(sweep_busy || stage[0] || stage[1] || stage[2] || late);
`endif
  assign accept   = op_valid && op_ready;
  assign go       = stage[0];

  always_ff @(posedge clk or posedge rst)
    if (rst)
      stage <= '0;
    else
      stage <= {stage[5:0], accept};

  // INPUT REGISTERS
  // Loaded every cycle, so that in cycle 0 they hold the operation accepted the cycle before
  // without an enable from the accept. The table RAMs' read addresses are registered the same
  // way, one copy per way next to its four RAMs, and take the bucket of the companion write
  // in cycle 3 instead. The next accept is never in cycle 2, so the two loads never meet.
  op_kind_t              in_kind;
  logic                  in_tracked;
  logic [DIGEST_W-1:0]   in_digest;
  logic [TAP_W-1:0]      in_tap;
  logic [HANDLE_W-1:0]   in_handle;
  logic [LOC_W-1:0]      in_loc;
  entry_t                in_wdata;
  logic [14:0]           in_pref;
  logic [SIDEBAND_W-1:0] in_sideband;

  always_ff @(posedge clk) begin
    in_kind     <= op_kind;
    in_tracked  <= op_tracked;
    in_digest   <= op_digest;
    in_tap      <= op_tap;
    in_handle   <= op_handle;
    in_loc      <= op_loc;
    in_wdata    <= op_wdata;
    in_pref     <= pref;
    in_sideband <= op_sideband;
  end

  // SWEEP
  // One copy of the sweep per subtable drives its write enables, addresses and data, so that
  // the sweep flag does not fan out across all four. Copy S serves the rest of the table.
  logic [S:0]          sweep_copy;
  logic [BUCKET_W-1:0] sweep_copy_addr [S+1];
  logic [S-1:0]        sweep_sub;
  logic [BUCKET_W-1:0] sweep_sub_addr [S];

  // The copies are declared inside the loop, because synthesis merges kept flops of one array.
  for (genvar s = 0; s <= S; s++) begin : g_sweep
    logic                busy;
    logic [BUCKET_W-1:0] addr;

    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) begin
        busy <= 1'b1;
        addr <= '0;
      end else if (sweep_start) begin
        busy <= 1'b1;
        addr <= '0;
      end else if (busy) begin
        busy <= (addr != BUCKET_W'(BUCKETS - 1));
        addr <= addr + 1'b1;
      end

    assign sweep_copy[s]      = busy;
    assign sweep_copy_addr[s] = addr;

    if (s < S) begin : g_sub
      assign sweep_sub[s]      = sweep_copy[s];
      assign sweep_sub_addr[s] = sweep_copy_addr[s];
    end
  end

  assign sweep_busy = sweep_copy[S];

  // SLOT COUNTERS
  // Both restart with the wheel. A lookup that appends a slot, tracked or not, takes the next
  // frame slot in its cycle 3, and every release takes the next release slot when accepted.
  logic [SLOT_W-1:0] frame_slot;          // y of the next new frame
  logic [SLOT_W-1:0] release_slot;        // x of the next release
  logic              appends;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_slot   <= '0;
      release_slot <= '0;
    end else if (sweep_start) begin
      frame_slot   <= '0;
      release_slot <= '0;
    end else begin
      if (appends)
        frame_slot <= frame_slot + 1'b1;
      if (go && in_kind == OP_RELEASE)
        release_slot <= release_slot + 1'b1;
    end

  // CYCLE 0: ACCEPT AND READ
  logic [BUCKET_W-1:0]  rd_addr [S];
  logic [BUCKET_W-1:0]  bucket [S];
  op_kind_t             kind;
  logic                 lookup, expire, tracked;
  logic [TAP_W-1:0]     tap;
  logic [HANDLE_W-1:0]  handle;
  logic [TAG_W-1:0]     tag;
  logic [LOC_W-1:0]     loc;
  entry_t               wdata;
  logic [14:0]          pref_held;
  logic [SIDEBAND_W-1:0] sideband;
  logic [SLOT_W-1:0]    x, y;

  // the bucket that an operation reads in each subtable
  function automatic logic [BUCKET_W-1:0] bucket_of(input op_kind_t k, input logic [DIGEST_W-1:0] d,
                                                    input logic [LOC_W-1:0] l, input int s);
    return (k == OP_LOOKUP) ? d[BUCKET_W*s +: BUCKET_W] : l[BUCKET_W+1:2];
  endfunction

  for (genvar s = 0; s < S; s++) begin : g_rd_addr
    assign rd_addr[s] = bucket_of(in_kind, in_digest, in_loc, s);
  end

  always_ff @(posedge clk)
    if (go) begin
      for (int s = 0; s < S; s++)
        bucket[s] <= rd_addr[s];
      kind      <= in_kind;
      lookup    <= (in_kind == OP_LOOKUP);
      expire    <= (in_kind == OP_RELEASE);
      tracked   <= in_tracked;
      tap       <= in_tap;
      handle    <= in_handle;
      tag       <= in_digest[DIGEST_W-1 -: TAG_W];
      loc       <= in_loc;
      wdata     <= in_wdata;
      pref_held <= in_pref;
      sideband  <= in_sideband;
      x         <= release_slot;
      y         <= frame_slot;
    end

  // Each subtable has its own copy of the operation's kind, tap and slots, next to its compare
  // and word builders, so that no control net spans both RAM rows.
  logic [S-1:0]      lookup_sub, expire_sub, dbg_write_sub;
  logic [4:0]        tap_bit_sub [S];
  logic [SLOT_W-1:0] x_sub [S], y_sub [S], lx_sub [S];   // lx: link[x]

  for (genvar s = 0; s < S; s++) begin : g_copy
    logic              lookup_q, expire_q, dbg_write_q;
    logic [4:0]        tap_bit_q;
    logic [SLOT_W-1:0] x_q, y_q;

    (* keep *) always_ff @(posedge clk)
      if (go) begin
        lookup_q    <= (in_kind == OP_LOOKUP);
        expire_q    <= (in_kind == OP_RELEASE);
        dbg_write_q <= (in_kind == OP_DBG_WR);
        tap_bit_q   <= 5'(1) << in_tap;
        x_q         <= release_slot;
        y_q         <= frame_slot;
      end

    assign lookup_sub[s]    = lookup_q;
    assign expire_sub[s]    = expire_q;
    assign dbg_write_sub[s] = dbg_write_q;
    assign tap_bit_sub[s]   = tap_bit_q;
    assign x_sub[s]         = x_q;
    assign y_sub[s]         = y_q;
  end

  // TABLE RAMS
  logic [ENTRY_W-1:0]  ram_q [S][N], buddy_q [S][N];
  logic [BUCKET_W-1:0] a_addr [S][SLICES], b_addr [S][SLICES];
  entry_t              a_data [S], b_data [S];
  logic [S*N-1:0]      a_we, b_we;
  logic [S-1:0]        b_buddy;           // cycle 2: the companion written in cycle 3 is in the buddy

  // A subtable's RAMs of one slice share an EBR group, so each group has its own copy of the
  // read address. Port B presents it except in cycle 3, when it writes the companion in the
  // bucket or its buddy.
  for (genvar s = 0; s < S; s++) begin : g_sub
    logic [BUCKET_W-1:0] next_read;

    assign next_read = stage[2] ? {bucket[s][BUCKET_W-1:1], bucket[s][0] ^ b_buddy[s]}
                                : bucket_of(op_kind, op_digest, op_loc, s);

    for (genvar k = 0; k < SLICES; k++) begin : g_column
      logic [BUCKET_W-1:0] b_addr_q;

      (* keep *) always_ff @(posedge clk)
        b_addr_q <= next_read;
      assign b_addr[s][k] = b_addr_q;
    end

    for (genvar w = 0; w < N; w++) begin : g_way
      for (genvar k = 0; k < SLICES; k++) begin : g_slice
        pd_table_ram u_ram (
          .clk,
          .a_en   (a_we[N*s+w]),
          .a_addr (a_addr[s][k]),
          .a_data (a_data[s][18*k +: 18]),
          .a_q    (buddy_q[s][w][18*k +: 18]),
          .b_en   (b_we[N*s+w]),
          .b_addr (b_addr[s][k]),
          .b_data (b_data[s][18*k +: 18]),
          .b_q    (ram_q[s][w][18*k +: 18])
        );
      end
    end
  end

  // FRAME RAM
  // The link RAM reads link[x] on port A in cycle 0 and writes it there in cycle 3, and reads
  // link[f] on port B in cycle 3, so the address of the later read needs no multiplexer.
  logic [SLOT_W-1:0]   link_addr, link_raddr, x_link, f_link;
  logic                link_we;
  logic [SLOT_W-1:0]   handle_raddr, handle_waddr;
  logic [HANDLE_W-1:0] handle_q, handle_wdata;
  logic                handle_we;

  pd_frame_ram #(.WIDTH(SLOT_W)) u_link (
    .clk, .a_en(link_we), .a_addr(link_addr), .a_data(y), .a_q(x_link),
    .b_addr(link_raddr), .b_q(f_link));

  pd_frame_ram #(.WIDTH(HANDLE_W)) u_handle (
    .clk, .a_en(handle_we), .a_addr(handle_waddr), .a_data(handle_wdata), .a_q(),
    .b_addr(handle_raddr), .b_q(handle_q));

  // LATE WRITE
  // A match of a chained frame older than the newest learns its new pointer, link[f], in
  // cycle 4 and writes the companion again in cycle 6. An operation accepted 4 or 5 cycles
  // later reads the companion's bucket before that write, as its own bucket or its buddy, so
  // it takes the word from late_word in its cycle 2. late_live marks the writer's cycles 5
  // and 6, when those operations are in cycle 1. None is accepted 6 cycles later (op_ready).
  logic [1:0]          late_live;
  logic [1:0]          late_sub;
  logic [BUCKET_W-1:0] late_bucket;       // the companion's bucket, the primary's or its buddy
  logic [N-1:0]        late_way;          // one-hot
  entry_t              late_word;
  logic                late_next;
  logic                late_now;          // cycle 6 of the writer

  // CYCLE 1: RAM OUTPUT TO FABRIC
  // The block RAM output arrives late in the cycle, so each path to these registers reads one
  // RAM and takes at most two LUTs. The tag compare takes the digest from a copy kept beside
  // each way, and the way that a release or debug access names sets all its terms, so cycle 2
  // finds the hit in two LUTs. The buddy's ways are registered as they are, and no companion is
  // selected before cycle 2.
  entry_t           way [S][N], buddy_way [S][N];
  logic [TERMS-1:0] terms [S][N];         // all set: a primary with the tag, or the way named
  logic [2*N-1:0]   points [S][N];        // the way's low bits as a companion position, one-hot, buddy above
  logic [2*N-1:0]   raw_points [S][N];    // the same, unless it is the way that takes late_word
  logic [2*N-1:0]   forward [S];          // way of the bucket or buddy that takes late_word
  logic [2*N-1:0]   forward_now [S];
  logic [7:0]       outranks;             // rank(tap) > rank(k), indexed by the held tap k
  logic             own_primary [S][N], buddy_primary [S][N];   // kind 01 or 10
  logic             own_empty [S][N], buddy_empty [S][N];
  logic             own_roomier [S][N], buddy_roomier [S][N];   // free in one bucket of the pair only

  for (genvar s = 0; s < S; s++) begin : g_read
    // the tag where it sits in an entry, one copy per slice column
    /* verilator lint_off UNUSEDSIGNAL */
    entry_t      probe;                   // slice 0 holds no tag
    /* verilator lint_on UNUSEDSIGNAL */
    logic [17:0] near_probe [SLICES];
    logic        near_lookup;
    logic [N-1:0] near_named;             // the way a release or debug access names, one-hot

    always_comb begin
      probe     = '0;
      probe.tag = in_digest[DIGEST_W-1 -: TAG_W];
    end

    for (genvar k = 1; k < SLICES; k++) begin : g_probe
      (* keep *) always_ff @(posedge clk)
        near_probe[k] <= probe[18*k +: 18];
    end
    assign near_probe[0] = '0;

    (* keep *) always_ff @(posedge clk) begin
      near_lookup <= (in_kind == OP_LOOKUP);
      near_named  <= (in_kind == OP_LOOKUP || in_kind == OP_RELEASE && !in_tracked || in_loc[LOC_W-1 -: 2] != 2'(s))
                     ? '0 : N'(1) << in_loc[1:0];
    end

    for (genvar w = 0; w < N; w++) begin : g_way
      entry_t            e, m;
      logic [3*GROUPS-1:0] equal;
      logic [TERMS-1:0]  t;

      // No pair or group straddles two RAMs, because the tag starts at bit 18 and each RAM
      // holds nine pairs of it.
      assign e = ram_q[s][w];
      assign m = buddy_q[s][w];
      for (genvar j = 0; j < 3 * GROUPS; j++) begin : g_pair
        localparam int BIT = 18 + 2 * j;
        if (j < PAIRS) begin : g_tag
          (* keep *) logic pair_equal;

          assign pair_equal = (e.tag[2*j +: 2] == near_probe[BIT / 18][BIT % 18 +: 2]);
          assign equal[j]   = pair_equal;
        end else begin : g_pad
          assign equal[j] = 1'b1;
        end
      end
      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        assign t[g] = &equal[3*g +: 3] || near_named[w];
      end
      assign t[GROUPS] = (e.kind[1] ^ e.kind[0]) && near_lookup || near_named[w];

      // Loaded every cycle and used only in cycle 2, so the data path needs no clock enable.
      always_ff @(posedge clk) begin
        way[s][w]       <= e;
        buddy_way[s][w] <= {KIND_EMPTY, buddy_q[s][w][ENTRY_W-3:0]};   // kind from buddy_empty
        terms[s][w]     <= t;

        // kind bits of both ports of one RAM, for the placement and the companion's bucket
        own_primary[s][w]   <= e.kind[1] ^ e.kind[0];
        buddy_primary[s][w] <= m.kind[1] ^ m.kind[0];
        own_empty[s][w]     <= (e.kind == KIND_EMPTY);
        buddy_empty[s][w]   <= (m.kind == KIND_EMPTY);
        own_roomier[s][w]   <= (e.kind == KIND_EMPTY) && (m.kind != KIND_EMPTY);
        buddy_roomier[s][w] <= (m.kind == KIND_EMPTY) && (e.kind != KIND_EMPTY);
        // A companion is never in its primary's own way, so that position is left out.
        for (int c = 0; c < 2 * N; c++) begin
          points[s][w][c]     <= (e.low[2:0] == 3'(c)) && c != w;
          raw_points[s][w][c] <= (e.low[2:0] == 3'(c)) && c != w && !forward_now[s][c];
        end
      end
    end

    logic near_late;                      // the late write is in this bucket or its buddy

    assign near_late      = late_live != '0 && late_sub == 2'(s)
                            && late_bucket[BUCKET_W-1:1] == bucket[s][BUCKET_W-1:1];
    assign forward_now[s] = !near_late ? '0 : (late_bucket[0] == bucket[s][0]) ? {N'(0), late_way} : {late_way, N'(0)};

    always_ff @(posedge clk)
      if (stage[1])
        forward[s] <= forward_now[s];
  end

  for (genvar s = 0; s < S; s++) begin : g_lx
    logic [SLOT_W-1:0] lx_q;

    (* keep *) always_ff @(posedge clk)
      if (stage[1])
        lx_q <= x_link;

    assign lx_sub[s] = lx_q;
  end

`ifndef SYNTHESIS
  // Every copy kept for placement holds what the register it copies holds. Copies load under the
  // same enable from the same expression, so the table's schedule is the one of a single set.
  logic loaded_op = 1'b0, loaded_lx = 1'b0;     // no reset: they start with the first load

  always @(posedge clk) begin
    if (go)
      loaded_op <= 1'b1;
    if (stage[1])
      loaded_lx <= 1'b1;
  end

  always @(posedge clk)
    if (!rst) begin
      if (accept && stage[2])
        $error("pd_table: accept in cycle 2 of the operation before");
      if (accept && late)
        $error("pd_table: accept in cycle 5 of a late writer");
      for (int s = 0; s < S; s++) begin
        if (loaded_op && (lookup_sub[s] != lookup || expire_sub[s] != expire || dbg_write_sub[s] != (kind == OP_DBG_WR)
            || tap_bit_sub[s] != 5'(5'(1) << tap) || x_sub[s] != x || y_sub[s] != y)
            || loaded_lx && lx_sub[s] != lx_sub[0])
          $error("pd_table: an operation copy of subtable %0d differs", s);
        if (sweep_copy[s] != sweep_busy || sweep_copy_addr[s] != sweep_copy_addr[S])
          $error("pd_table: sweep copy %0d differs", s);
      end
    end
`endif

  always_ff @(posedge clk)
    if (stage[1]) begin
      for (int k = 0; k < 8; k++)
        outranks[k] <= rank_of(pref_held, tap) > rank_of(pref_held, TAP_W'(k));
    end

  // CYCLE 2: PRIMARY AND COMPANION IN EACH SUBTABLE
  // A lookup hits the primary with its tag, and a release or debug access hits the way it
  // names. The hit's low bits name the companion in the bucket or its buddy, and the companion
  // is taken from late_word when the operation before writes it late. Every subtable registers
  // what it would write if the subtable priority chose it, so cycle 3 only joins the choice to
  // the write enables.
  entry_t            prim_q [S];
  entry_t            comp_own_q [S], comp_buddy_q [S];  // the companion is their OR
  logic [N-1:0]      prim_way_q [S], free_way_q [S];
  logic [2*N-1:0]    raw_way_q [S];       // companion position unless forwarded, buddy above
  logic [2:0]        spare_low_q [S];     // a second frame's companion reference
  logic [S-1:0]      comp_late_q;
  logic [N-1:0]      a_pick_q [S];        // ways written in cycle 3 if the subtable is chosen
  logic [2*N-1:0]    b_pick_q [S];        // the same for the companion, buddy above
  logic [S-1:0]      hit_q, single_q, chained_q, tap_in_q, free_q, append_q, last_two_q;
  logic [MAX_TAPS-1:0] at_x_own_q [S], at_x_buddy_q [S];  // the companion's pointers that name x
  logic [S-1:0]      new_digest_q, match_one_q, second_q, empty_q, last_two_sel_q;
  logic [S-1:0]      chosen_q;            // subtable priority: the first hit, or the insert subtable
  logic [S-1:0]      own_newest_q;        // the frame RAM address is the base, not the tap's pointer
  logic [SLOT_W-1:0] base_q [S];          // x for a release, the primary's newest slot otherwise
  logic [S-1:0]      prim_late_q;         // the hit way is the late word's way
  logic [SLOT_W-1:0] pointed_own_q [S], pointed_buddy_q [S];  // slot that the tap's pointer names, as an OR
  logic              any_hit_q, full_q;
  (* keep *) logic [2*N:1] crowd [S];     // crowd[k]: at least k primaries in the pair, or the bucket is full
  logic [S-1:0]      open;                // the bucket has a free way
  logic [S-1:0]      hit_any;

  for (genvar s = 0; s < S; s++) begin : g_find
    logic [N-1:0]      valid, single_way, chained_way, tap_in_way, free_way, newest_is_lx, late_points;
    logic [N-1:0]      buddy_valid, buddy_free, second_way;
    logic              buddy_more;        // the buddy has more free ways than the bucket
    logic [2*N-1:0]    spare;             // a second frame's companion way, one-hot
    logic [2*N-1:0]    none;
    logic [N-1:0]      primaries, buddy_primaries, roomier, buddy_roomier_way;
    logic [2*N-1:0]    b_way [N];         // companion write of this way as the primary
    logic [N-1:0]      b_far;             // the same write is in the buddy
    logic [SLOT_W-1:0] pointed [2*N];
    entry_t            source [2*N];      // the bucket's ways, then the buddy's
    entry_t            prim;

    for (genvar w = 0; w < N; w++) begin : g_source
      assign source[w]     = way[s][w];
      assign source[N + w] = buddy_way[s][w];
    end

    // late word seen through the arriving tap, from this subtable's copies of the tap and x
    logic [POINTER_W-1:0] late_pointer;
    logic [MAX_TAPS-1:0]  late_at_x;      // the late word's pointers that name x

    for (genvar u = 0; u < MAX_TAPS; u++) begin : g_late_at_x
      assign late_at_x[u] = (pointer_of(late_word, u) == {1'b0, x_sub[s]});
    end

    always_comb begin
      late_pointer = '0;
      for (int u = 0; u < MAX_TAPS; u++)
        late_pointer |= tap_bit_sub[s][u] ? pointer_of(late_word, u) : '0;
    end

    // Everything taken from the primary is its flag ANDed with the hit in the last level of the
    // compare tree and ORed over the ways. Two primaries with one tag never share a bucket,
    // because a lookup that finds one never inserts another, so no way priority is needed.
    (* keep *) logic [N-1:0] hits, hit_single, hit_chained, hit_tap_in, hit_last_two, hit_late, late_raw;
    (* keep *) logic [N-1:0] hit_second;
    (* keep *) logic [2*N-1:0] hit_raw [N], hit_b [N];
    (* keep *) logic [2*N-1:0] raw_way, b_pick;
    entry_t                  comp_own, comp_buddy;
    logic [2:0]              partial_of [N];
    (* keep *) logic [SLOT_W-1:0] pointed_own, pointed_buddy;
    (* keep *) logic         none_low, none_high;
    (* keep *) logic         comp_late;
    // the companion's none flag for the arriving tap, for each way as the primary
    (* keep *) logic [N-1:0] comp_none;
    // A release moves the pointers that name x. The compare is made on every way here and
    // selected like the companion, so cycle 3 only chooses between link[x] and the old pointer.
    (* keep *) logic [MAX_TAPS-1:0] at_x [2*N];
    (* keep *) logic [MAX_TAPS-1:0] at_x_part [4];

    // TAP POINTERS OF EVERY POSSIBLE COMPANION
    // From copies of the tap and of x kept beside each way
    for (genvar c = 0; c < 2 * N; c++) begin : g_pointer
      logic [MAX_TAPS-1:0]  near_tap;
      logic [SLOT_W-1:0]    near_x;
      logic [POINTER_W-1:0] pointer;

      (* keep *) always_ff @(posedge clk)
        if (go) begin
          near_tap <= 5'(1) << in_tap;
          near_x   <= release_slot;
        end

      always_comb begin
        pointer = '0;
        for (int u = 0; u < MAX_TAPS; u++)
          pointer |= near_tap[u] ? pointer_of(source[c], u) : '0;
      end
      assign none[c]    = pointer[SLOT_W];
      assign pointed[c] = pointer[SLOT_W-1:0];
      for (genvar u = 0; u < MAX_TAPS; u++) begin : g_at_x
        assign at_x[c][u] = (pointer_of(source[c], u) == {1'b0, near_x});
      end
    end

    // BUCKET WAYS AS THE PRIMARY
    for (genvar w = 0; w < N; w++) begin : g_way
      /* verilator lint_off UNUSEDSIGNAL */
      entry_t     stored;                 // kinds, low bits and newest slot only
      /* verilator lint_on UNUSEDSIGNAL */
      (* keep *) logic [2:0] partial;     // the tag compare of slices 1 to 3, the kind with slice 3

      assign stored        = way[s][w];
      assign partial_of[w] = partial;
      assign partial[0]    = &terms[s][w][0 +: 3];
      assign partial[1]    = &terms[s][w][3 +: 3];
      assign partial[2]    = &terms[s][w][6 +: 4];
      assign valid[w]       = !own_empty[s][w];
      assign single_way[w]  = (stored.kind == KIND_SINGLE);
      assign chained_way[w] = (stored.kind == KIND_CHAINED);
      assign tap_in_way[w]  = |(stored.low & tap_bit_sub[s]);
      assign free_way[w]    = !valid[w] && &(valid | ~N'((1 << w) - 1));
      assign late_points[w] = |(points[s][w] & forward[s]);
      assign b_way[w]       = ((lookup_sub[s] || expire_sub[s]) && chained_way[w]) ? points[s][w] : '0;
      assign b_far[w]       = |b_way[w][2*N-1:N];
      assign second_way[w]  = lookup_sub[s] && single_way[w] && tap_in_way[w];

      assign buddy_valid[w] = !buddy_empty[s][w];
      assign primaries[w]         = own_primary[s][w];
      assign buddy_primaries[w]   = buddy_primary[s][w];
      assign roomier[w]           = own_roomier[s][w];
      assign buddy_roomier_way[w] = buddy_roomier[s][w];
      assign buddy_free[w]  = !buddy_valid[w] && &(buddy_valid | ~N'((1 << w) - 1));

      assign newest_is_lx[w] = (stored.newest == lx_sub[s]);
      assign comp_none[w]    = |(raw_points[s][w] & none);

      assign hits[w]         = &partial;
      assign hit_single[w]   = (&partial) && single_way[w];
      assign hit_chained[w]  = (&partial) && chained_way[w];
      assign hit_tap_in[w]   = (&partial) && tap_in_way[w];
      assign hit_last_two[w] = (&partial) && newest_is_lx[w];
      assign hit_late[w]     = (&partial) && forward[s][w];
      assign late_raw[w]     = (&partial) && late_points[w];
      assign hit_second[w]   = (&partial) && second_way[w];
      for (genvar c = 0; c < 2 * N; c++) begin : g_companion
        assign hit_raw[w][c]    = (&partial) && raw_points[s][w][c];
        assign hit_b[w][c]      = (&partial) && b_way[w][c];
      end
    end

    // NEW COMPANION WAY
    // Lowest free way of the bucket of the pair with more free ways, the primary's on a tie.
    // The ways free in one bucket only decide it, from bits registered in cycle 1.
    assign buddy_more = fewer4(tally(roomier), tally(buddy_roomier_way));
    assign spare      = buddy_more ? {buddy_free, N'(0)} : {N'(0), free_way};

    // COMPANION SELECT
    // A second frame's spare way joins in the last level, so the placement logic stays off the
    // compare-to-companion path.
    for (genvar c = 0; c < 2 * N; c++) begin : g_select
      assign raw_way[c]  = |{hit_raw[0][c], hit_raw[1][c], hit_raw[2][c], hit_raw[3][c]};
      assign b_pick[c]   = |{hit_b[0][c], hit_b[1][c], hit_b[2][c], hit_b[3][c]} || (|hit_second) && spare[c];
    end
    // from each way's own flag, so the port B address bit waits for the hit alone
    assign b_buddy[s] = |(hits & b_far) || (|hit_second) && buddy_more;

    for (genvar h = 0; h < 4; h++) begin : g_part
      assign at_x_part[h] = (raw_way[2*h] ? at_x[2*h] : '0) | (raw_way[2*h+1] ? at_x[2*h+1] : '0);
    end

    // Each slice column selects its 18 bits of the primary and the companion with its own copy
    // of the hit, so that no hit net spans the four EBR groups. The companion's bucket and buddy
    // halves are registered apart and joined in cycle 3, so that this select is no deeper than
    // with four ways.
    for (genvar k = 0; k < SLICES; k++) begin : g_column
      (* keep *) logic [N-1:0] near_hits;
      (* keep *) logic [2*N-1:0] near_way;
      (* keep *) logic         near_late;

      for (genvar w = 0; w < N; w++) begin : g_hit
        assign near_hits[w] = &partial_of[w];
      end
      for (genvar c = 0; c < 2 * N; c++) begin : g_position
        assign near_way[c] = |{near_hits[0] && raw_points[s][0][c], near_hits[1] && raw_points[s][1][c],
                               near_hits[2] && raw_points[s][2][c], near_hits[3] && raw_points[s][3][c]};
      end
      assign near_late = |(near_hits & late_points);

      always_comb begin
        prim[18*k +: 18]       = '0;
        comp_own[18*k +: 18]   = near_late ? late_word[18*k +: 18] : '0;
        comp_buddy[18*k +: 18] = '0;
        for (int c = 0; c < N; c++) begin
          prim[18*k +: 18]       |= near_hits[c] ? way[s][c][18*k +: 18] : '0;
          comp_own[18*k +: 18]   |= near_way[c] ? source[c][18*k +: 18] : '0;
          comp_buddy[18*k +: 18] |= near_way[N+c] ? source[N+c][18*k +: 18] : '0;
        end
      end
    end

    assign comp_late    = |late_raw;
    // The tap's pointer is registered in the same two halves as the companion, selected by the
    // companion's position, which the hit gives after two LUTs.
    always_comb begin
      pointed_own   = comp_late ? late_pointer[SLOT_W-1:0] : '0;
      pointed_buddy = '0;
      for (int c = 0; c < N; c++) begin
        pointed_own   |= raw_way[c] ? pointed[c] : '0;
        pointed_buddy |= raw_way[N+c] ? pointed[N+c] : '0;
      end
    end
    assign none_low     = hits[0] && comp_none[0] || hits[1] && comp_none[1];
    assign none_high    = hits[2] && comp_none[2] || hits[3] && comp_none[3];

    assign open[s]    = !(&valid);
    assign crowd[s]   = add_tallies(tally(primaries), tally(buddy_primaries)) | {2*N{!open[s]}};
    assign hit_any[s] = |hits;

    // Loaded every cycle and used only in cycle 3
    always_ff @(posedge clk) begin
      prim_q[s]       <= prim;
      comp_own_q[s]   <= comp_own;
      comp_buddy_q[s] <= comp_buddy;
      at_x_own_q[s]   <= at_x_part[0] | at_x_part[1] | (comp_late ? late_at_x : '0);
      at_x_buddy_q[s] <= at_x_part[2] | at_x_part[3];
      prim_way_q[s]   <= hits;
      raw_way_q[s]    <= raw_way;
      comp_late_q[s]  <= comp_late;
      free_way_q[s]   <= free_way;
      spare_low_q[s]  <= buddy_more ? {1'b1, index_of(buddy_free)} : {1'b0, index_of(free_way)};
      hit_q[s]        <= |hits;
      free_q[s]       <= open[s] || !(&buddy_valid);
      single_q[s]     <= |hit_single;
      chained_q[s]    <= |hit_chained;
      tap_in_q[s]     <= |hit_tap_in;
      last_two_q[s]   <= |hit_last_two;
      own_newest_q[s] <= expire_sub[s] || (|hit_single);
      base_q[s]       <= expire_sub[s] ? x_sub[s] : prim.newest;
      prim_late_q[s]  <= |hit_late;
      append_q[s]     <= none_low || none_high || comp_late && late_pointer[SLOT_W];

      // how cycle 3 rebuilds the primary, one-hot except for the fields they keep
      new_digest_q[s]   <= lookup_sub[s] && !(|hits);
      match_one_q[s]    <= lookup_sub[s] && (|hit_single) && !(|hit_tap_in);
      second_q[s]       <= lookup_sub[s] && (|hit_single) && (|hit_tap_in) && (open[s] || !(&buddy_valid));
      empty_q[s]        <= expire_sub[s] && (|hit_single);
      last_two_sel_q[s] <= expire_sub[s] && (|hit_chained) && (|hit_last_two);
      pointed_own_q[s]   <= pointed_own;
      pointed_buddy_q[s] <= pointed_buddy;

      // A lookup that hits writes its primary whatever it decides, a new digest its free way,
      // and a release or debug write the way it names. The companion is written by a second
      // frame at the spare way and by every lookup or release of a chained primary.
      a_pick_q[s] <= '0;
      b_pick_q[s] <= '0;
      if (stage[2] && !sweep_busy) begin
        if (lookup_sub[s] && !(|hits))
          a_pick_q[s] <= free_way;
        else if (lookup_sub[s] || expire_sub[s] || dbg_write_sub[s])
          a_pick_q[s] <= hits;
        b_pick_q[s] <= b_pick;
      end
    end
  end

  // PLACEMENT OF A NEW DIGEST
  // The open candidate whose pair holds the fewest primaries, ties to the lowest subtable.
  // A full candidate counts as 8, which no open candidate reaches, because an open bucket holds
  // at most 3 primaries, so the compare needs no separate term for it.
  logic nothing_hit;                      // a lookup that inserts

  assign nothing_hit = !(|hit_any);

  for (genvar s = 0; s < S; s++) begin : g_insert
    (* keep *) logic [S-1:0] beats;
    (* keep *) logic place;               // from cycle 1 counts only, off the compare

    for (genvar t = 0; t < S; t++) begin : g_against
      if (t < s) begin : g_lower
        assign beats[t] = fewer(crowd[s], crowd[t]);
      end else if (t > s) begin : g_higher
        assign beats[t] = !fewer(crowd[t], crowd[s]);
      end else begin : g_self
        assign beats[t] = open[s];
      end
    end

    assign place = &beats;

    always_ff @(posedge clk)
      chosen_q[s] <= hit_any[s] && !(|(hit_any & S'((1 << s) - 1))) || lookup_sub[s] && nothing_hit && place;
  end

  always_ff @(posedge clk) begin
    any_hit_q <= |hit_any;
    full_q    <= !(|open);
  end

  // CYCLE 3: DECIDE AND WRITE
  logic [S-1:0]      chosen;
  logic [SLOT_W-1:0] targets [S];
  logic              match;
  logic              do_insert, do_full2, do_match1, do_chain, do_full4, do_match2, do_append;
  logic              single, chained, tap_in, has_free, append;
  logic [SLOT_W-1:0] newest, matched;
  logic [N-1:0]      prim_way, free_way;
  logic [2*N-1:0]    comp_way;
  entry_t            prim_word, comp_word;
  logic              prim_late;
  logic [S-1:0]      past_newest;         // the tap's pointer is not the newest frame

  // A lookup without a primary takes the insert subtable. A release or debug access hits its own.
  for (genvar s = 0; s < S; s++) begin : g_chosen
    /* verilator lint_off UNUSEDSIGNAL */
    entry_t primary;
    /* verilator lint_on UNUSEDSIGNAL */

    assign primary        = prim_q[s];
    assign chosen[s]      = chosen_q[s];
    assign targets[s]     = own_newest_q[s] ? base_q[s] : pointed_own_q[s] | pointed_buddy_q[s];
    assign past_newest[s] = ((pointed_own_q[s] | pointed_buddy_q[s]) != primary.newest);
  end
  assign match = any_hit_q;

  always_comb begin
    single    = 1'b0;
    chained   = 1'b0;
    tap_in    = 1'b0;
    has_free  = 1'b0;
    append    = 1'b0;
    prim_way  = '0;
    comp_way  = '0;
    free_way  = '0;
    prim_word = '0;
    comp_word = '0;
    prim_late = 1'b0;
    for (int s = 0; s < S; s++)
      if (chosen[s]) begin
        single    = single_q[s];
        chained   = chained_q[s];
        tap_in    = tap_in_q[s];
        has_free  = free_q[s];
        append    = append_q[s];
        prim_way  = prim_way_q[s];
        comp_way  = raw_way_q[s] | (comp_late_q[s] ? forward[s] : '0);
        free_way  = free_way_q[s];
        prim_word = prim_q[s];
        comp_word = comp_own_q[s] | comp_buddy_q[s];
        prim_late = prim_late_q[s];
      end
  end

  assign do_insert = lookup && !match && !full_q;
  assign do_full2  = lookup && !match && full_q;
  assign do_match1 = lookup && match && single && !tap_in;
  assign do_chain  = lookup && match && single && tap_in && has_free;
  assign do_full4  = lookup && match && single && tap_in && !has_free;
  assign do_match2 = lookup && match && chained && !append;
  assign do_append = lookup && match && chained && append;
  assign newest    = prim_word.newest;
  assign matched   = (chosen[0] ? targets[0] : '0) | (chosen[1] ? targets[1] : '0)
                     | (chosen[2] ? targets[2] : '0) | (chosen[3] ? targets[3] : '0);
  assign appends   = stage[3] && !sweep_busy && (do_insert || do_full2 || do_chain || do_full4 || do_append);

  // WORDS TO WRITE
  // A lookup rewrites its primary as it is unless it matches its one frame, makes it chained
  // or appends a frame. The companion gets the tap's pointer none for a match (a match of an
  // older frame writes it again late), the other taps' none pointers moved to the new frame
  // for an append, and pointers to x moved on for a release.
  for (genvar s = 0; s < S; s++) begin : g_words
    entry_t              p, c, primary, companion;
    logic [MAX_TAPS-1:0] nones, taps;
    (* keep *) logic     new_digest, match_one, second, append_one, empty, last_two, clear;
    logic                keep_kind, keep_low;

    assign p    = prim_q[s];
    assign c    = comp_own_q[s] | comp_buddy_q[s];
    assign taps = p.low;
    for (genvar u = 0; u < MAX_TAPS; u++) begin : g_nones
      assign nones[u] = c[POINTER_W*u + SLOT_W];
    end

    // The primary keeps its word unless one of these changes it. They exclude each other, so
    // each field is a flat OR of terms rather than a chain of selects.
    assign new_digest = new_digest_q[s];
    assign match_one  = match_one_q[s];
    assign second     = second_q[s];
    assign append_one = lookup_sub[s] && hit_q[s] && chained_q[s] && append_q[s];
    assign empty      = empty_q[s];
    assign last_two   = last_two_sel_q[s];
    assign keep_kind  = !dbg_write_sub[s] && !new_digest && !second && !empty && !last_two;
    assign keep_low   = keep_kind && !match_one;

    assign primary.kind   = (dbg_write_sub[s] ? wdata.kind : '0) | ((new_digest || last_two) ? KIND_SINGLE : '0)
                          | (second ? KIND_CHAINED : '0) | (keep_kind ? p.kind : '0);
    assign primary.tag    = dbg_write_sub[s] ? wdata.tag : lookup_sub[s] ? tag : empty ? '0 : p.tag;
    assign primary.newest = dbg_write_sub[s] ? wdata.newest : (new_digest || second || append_one) ? y_sub[s]
                          : empty ? '0 : p.newest;
    assign primary.low    = (dbg_write_sub[s] ? wdata.low : '0) | (new_digest ? tap_bit_sub[s] : '0)
                          | (match_one ? p.low | tap_bit_sub[s] : '0) | (second ? {2'b00, spare_low_q[s]} : '0)
                          | (last_two ? nones : '0) | (keep_low ? p.low : '0);

    // Each pointer keeps its word, or takes none, y, the first frame or link[x]
    logic [POINTER_W-1:0] next_pointer [MAX_TAPS];

    assign clear = expire_sub[s] && last_two_q[s];
    for (genvar u = 0; u < MAX_TAPS; u++) begin : g_pointer
      logic [POINTER_W-1:0] old;
      logic [SLOT_W-1:0]    moved;
      logic                 to_none, to_y, to_first, keep, to_lx;

      assign old      = c[POINTER_W*u +: POINTER_W];
      assign to_none  = lookup_sub[s] && tap_bit_sub[s][u];
      assign to_y     = lookup_sub[s] && !tap_bit_sub[s][u] && (single_q[s] ? taps[u] : append_q[s] && old[SLOT_W]);
      assign to_first = lookup_sub[s] && !tap_bit_sub[s][u] && single_q[s] && !taps[u];
      assign keep     = !to_none && !to_y && !to_first && !clear;
      assign to_lx    = expire_sub[s] && !clear && (at_x_own_q[s][u] || at_x_buddy_q[s][u]);
      assign moved    = (to_y ? y_sub[s] : '0) | (to_first ? p.newest : '0) | (keep ? old[SLOT_W-1:0] : '0);
      assign next_pointer[u] = to_lx ? {1'b0, lx_sub[s]} : {to_none || keep && old[SLOT_W], moved};
    end
    // A chained primary's companion is always of kind 11, so its kind is never selected.
    assign companion = {clear ? KIND_EMPTY : KIND_COMPANION,
                        next_pointer[4], next_pointer[3], next_pointer[2], next_pointer[1], next_pointer[0]};

    assign a_data[s] = late_now ? late_word : (sweep_sub[s] ? '0 : primary);
    assign b_data[s] = companion;
  end

  // WRITE ENABLES
  // Port A reads the buddy in cycle 0, writes the primary, or the new primary at the free way,
  // in cycle 3 and the late word in cycle 6. Port B writes the companion, or the new companion
  // at the spare way, in the bucket or its buddy.
  logic [N-1:0]        late_pick [S];     // the late word's way, in cycle 6 only

  for (genvar s = 0; s < S; s++) begin : g_enable
    always_ff @(posedge clk)
      late_pick[s] <= (stage[5] && late && !sweep_busy && late_sub == 2'(s)) ? late_way : '0;

    // The buddy of the next operation is loaded in every other cycle. No accept falls in
    // cycle 2 or in cycle 5 of a late writer, so the loads never meet.
    logic [BUCKET_W-1:0] next_buddy;

    assign next_buddy = bucket_of(op_kind, op_digest, op_loc, s) ^ BUCKET_W'(1);

    for (genvar k = 0; k < SLICES; k++) begin : g_column
      logic [BUCKET_W-1:0] a_bucket;

      (* keep *) always_ff @(posedge clk)
        if (stage[2])
          a_bucket <= bucket[s];
        else if (stage[5] && late && late_sub == 2'(s))
          a_bucket <= late_bucket;
        else
          a_bucket <= next_buddy;

      assign a_addr[s][k] = sweep_sub[s] ? sweep_sub_addr[s] : a_bucket;
    end

    for (genvar w = 0; w < N; w++) begin : g_way
      assign a_we[N*s+w] = sweep_sub[s] || late_pick[s][w] || chosen[s] && a_pick_q[s][w];
      assign b_we[N*s+w] = !sweep_sub[s] && chosen[s] && (b_pick_q[s][w] || b_pick_q[s][N+w]);
    end
  end

  // FRAME RAM ACCESSES
  // Cycle 0 reads link[x] for a release. Cycle 3 reads handle[x] or handle[f] and link[f],
  // and writes handle[y] and link[newest] = y. A variant B replacement writes handle[f] in
  // cycle 6. Every lookup writes handle[y], and every one that finds a primary link[newest],
  // so the enables do not wait for the decision. A word written for a frame that is not
  // appended is never read, because y is then taken by the next frame appended, which writes
  // both words again.
  logic                replace;
  logic [SLOT_W-1:0]   late_slot;         // f, kept to cycle 6
  logic [HANDLE_W-1:0] late_handle;

  assign link_addr    = stage[3] ? newest : release_slot;
  assign link_raddr   = matched;
  assign link_we      = stage[3] && !sweep_busy && lookup && match;
  assign handle_raddr = matched;
  assign handle_we    = !sweep_busy && (stage[3] && lookup || stage[6] && replace);
  assign handle_waddr = stage[6] ? late_slot : y;
  assign handle_wdata = stage[6] ? late_handle : handle;

  // CARRIED TO THE RESULT
  typedef struct packed {
    op_kind_t             kind;
    logic                 tracked;
    logic                 match;          // match of the one frame or of a chained frame
    logic                 chained_match;
    logic                 late;           // a chained match of a frame older than the newest
    logic                 insert;
    logic                 full;
    logic [LOC_W-1:0]     loc;
    logic [SLOT_W-1:0]    slot;           // x or y, unless a match takes matched_slot
    logic [HANDLE_W-1:0]  handle;
    logic [HANDLE_W-1:0]  untracked;      // handle of an untracked release
    logic [1:0]           sub;
    logic [N-1:0]         comp_way;
    logic [BUCKET_W-1:0]  comp_bucket;
    logic [TAP_W-1:0]     tap;
    logic [SIDEBAND_W-1:0] sideband;
  } carry_t;

  carry_t carry;                          // loaded in cycle 3, held to cycle 7
  entry_t carry_entry, late_base;
  logic [SLOT_W-1:0] matched_slot, result_slot;

  always_ff @(posedge clk)
    if (stage[3]) begin
      carry.kind          <= kind;
      carry.tracked       <= tracked;
      carry.match         <= do_match1 || do_match2;
      carry.chained_match <= do_match2;
      carry.late          <= do_match2 && |(chosen & past_newest);
      carry.insert        <= do_insert || do_chain || do_append;
      carry.full          <= do_full2 || do_full4;
      carry.loc           <= {index_of(chosen), bucket[index_of(chosen)], index_of(do_insert ? free_way : prim_way)};
      carry.slot          <= expire ? x : y;
      matched_slot        <= matched;
      carry.handle        <= handle;
      carry.untracked     <= loc[HANDLE_W-1:0];
      carry.sub           <= index_of(chosen);
      carry.comp_way      <= comp_way[N-1:0] | comp_way[2*N-1:N];
      carry.comp_bucket   <= bucket[index_of(chosen)] ^ BUCKET_W'(|comp_way[2*N-1:N]);
      carry.tap           <= tap;
      carry.sideband      <= sideband;
      carry_entry         <= prim_late ? late_word : prim_word;
      late_base           <= comp_word;
    end

  // CYCLE 4: FRAME RAM DATA AND THE LATE DECISION
  logic [HANDLE_W-1:0] held;
  logic [SLOT_W-1:0]   following;         // link[f]

  always_ff @(posedge clk)
    if (stage[4]) begin
      held      <= handle_q;
      following <= f_link;
    end

  assign late_next = stage[4] && carry.late && !sweep_start && !sweep_busy;
  assign op_hold   = late_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      late      <= 1'b0;
      late_live <= '0;
    end else if (sweep_start || sweep_busy) begin
      late      <= 1'b0;
      late_live <= '0;
    end else begin
      late      <= late_next;
      late_live <= {late_live[0], late_next};
    end

  always_ff @(posedge clk)
    if (stage[4] && carry.chained_match) begin
      late_sub    <= carry.sub;
      late_bucket <= carry.comp_bucket;
      late_way    <= carry.comp_way;
    end

  // CYCLE 5: RANK AND LATE WORD
  always_ff @(posedge clk)
    if (stage[5] && late) begin
      late_word      <= late_base;
      late_word.kind <= KIND_COMPANION;
      for (int u = 0; u < MAX_TAPS; u++)
        if (3'(u) == carry.tap)
          late_word[POINTER_W*u +: POINTER_W] <= {1'b0, following};
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      replace  <= 1'b0;
      late_now <= 1'b0;
    end else begin
      replace  <= RANKED && stage[5] && carry.match && outranks[held[HANDLE_W-1 -: TAP_W]];
      late_now <= stage[5] && late && !sweep_busy;
    end

  // The matched slot is registered beside the frame RAM addresses that it drives and joins the
  // result here, so no cycle 3 path returns from the frame RAM row.
  assign result_slot = carry.match ? matched_slot : carry.slot;

  always_ff @(posedge clk)
    if (stage[5]) begin
      late_slot   <= result_slot;
      late_handle <= carry.handle;
    end

  // RESULT
  always_ff @(posedge clk or posedge rst)
    if (rst)
      res_valid <= 1'b0;
    else
      res_valid <= stage[5];

  always_ff @(posedge clk)
    if (stage[5]) begin
      res_kind    <= carry.kind;
      res_match   <= carry.match;
      res_replace <= RANKED && carry.match && outranks[held[HANDLE_W-1 -: TAP_W]];
      res_insert  <= carry.insert;
      res_full    <= carry.full;
      res_loc     <= carry.loc;
      res_slot    <= result_slot;
      res_free    <= (RANKED && carry.match && outranks[held[HANDLE_W-1 -: TAP_W]]) ? held : carry.handle;
      res_handle  <= carry.tracked ? held : carry.untracked;
      res_entry   <= carry_entry;
      res_sideband <= carry.sideband;
    end
endmodule
