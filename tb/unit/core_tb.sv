// Core domain testbench: records in, descriptors, frees, tail and counters checked against a transaction model.
`timescale 1ns/1ps
module core_tb
  import pd_pkg::*;
#(
  parameter byte VARIANT = "A"
);
  localparam int NTAPS     = (VARIANT == "A") ? 4 : 5;
  localparam int NTOOL     = (VARIANT == "A") ? 2 : 1;
  localparam int MAXR      = 40000;      // records over the run
  localparam int MAXOUT    = 4096;       // descriptors held by the reader
  localparam int MAXSEG    = 64;
  localparam int LATENCY   = 160;        // due + D to descriptor, with a burst at one key
  localparam int NCOUNT    = 96;
  localparam int G_DUP = 5, G_REPLACED = 6, G_UNTRACKED = 7, G_SURVIVORS = 8, G_LATE = 9;
  localparam int G_ADMITTED = 10, G_RATE = 11, G_TXRESET = 12, G_TXHELD = 16;
  localparam int C_WHEEL_FULL = 120, C_DOUBLE_FREE = 121, C_PARITY = 122, C_LOOKUPS = 123;
  localparam int C_RELEASES = 124, C_BAD = 125;

  // DUT
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic [TIME_W-1:0]     now;
  logic                  core_ready, wheel_empty;
  logic [NTAPS-1:0]      rec_valid = '0, rec_ready;
  record_t               rec_data [NTAPS];
  tail_t                 tail [NTAPS], next_head [NTAPS];
  logic [NTOOL-1:0]      desc_valid, desc_ready = '1;
  desc_t                 desc_data [NTOOL];
  logic                  free_valid = 1'b0, free_ready;
  logic [HANDLE_W+1:0]   free_data = '0;
  logic [NTOOL-1:0]      tx_hold = '0, tx_lost = '0;
  logic [NTOOL-1:0][7:0] tx_sent_gray = '0;
  logic                  w_req = 1'b0, w_ack;
  logic [W_REG_W-1:0]    w_value = W_REG_W'(W_DEFAULT);
  logic [T_REG_W-1:0]    t_value = T_REG_W'(T_DEFAULT), t_active;
  logic [14:0]           pref = 15'h4688, pref_active;
  logic                  ingest_en = 1'b1;
  logic                  dbg_rd = 1'b0, dbg_wr = 1'b0, dbg_busy, dbg_refused;
  logic [LOC_W-1:0]      dbg_loc = '0;
  entry_t                dbg_wdata = '0, dbg_rdata;
  logic                  parity_err = 1'b0, snap_req = 1'b0, cnt_clear = 1'b0;
  logic [96*64-1:0]      snap_counts;

  pd_core #(.VARIANT(VARIANT)) dut (
    .clk, .rst, .now, .core_ready, .wheel_empty,
    .rec_valid, .rec_ready, .rec_data, .tail, .next_head,
    .desc_valid, .desc_ready, .desc_data,
    .free_valid, .free_ready, .free_data, .tx_hold, .tx_lost, .tx_sent_gray,
    .w_req, .w_value, .w_ack, .t_value, .pref, .t_active, .pref_active, .ingest_en,
    .dbg_rd, .dbg_wr, .dbg_loc, .dbg_wdata, .dbg_busy, .dbg_refused, .dbg_rdata,
    .parity_err, .snap_req, .cnt_clear, .snap_counts);

  // RESULTS
  int passed = 0, failed = 0, errors = 0;
  string phase_name = "reset";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR [%s] %s", phase_name, message);
  endfunction

  // TIME
  longint cyc = 0;                       // unwrapped core cycles since the core's reset stages released
  bit     progress = 1'b0;

  initial progress = $test$plusargs("progress");

  // The reset is unknown until the first edge in a four-state simulator, so only a known low
  // reset starts the count.
  always @(posedge clk)
    if (dut.rst_local !== 1'b0)
      cyc <= 0;
    else begin
      cyc <= cyc + 1;
      if (progress && cyc % 50000 == 0)
        begin $display("cycle %0d, %s", cyc, phase_name); $fflush; end
      if (now !== TIME_W'(cyc))
        fail($sformatf("now %0d at cycle %0d", now, cyc));
    end

  // RECORDS
  int          nrec = 0;
  int          r_tap [MAXR], r_len [MAXR], r_rec [MAXR], r_addr [MAXR];
  longint      r_ts [MAXR], r_send [MAXR];
  longint      r_key [MAXR];                        // order of its lookup, ts unless late
  logic [63:0] r_digest [MAXR];
  bit          r_ok [MAXR], r_fcs [MAXR], r_lenok [MAXR], r_tool [MAXR];
  int          r_place [MAXR];                      // way of the model's new primary or companion, else -1
  int          tap_list [MAX_TAPS][MAXR];
  int          tap_first [MAX_TAPS], tap_count [MAX_TAPS], tap_sent [MAX_TAPS];
  int          packer_rec [MAX_TAPS], packer_addr [MAX_TAPS];
  int          handle_record [MAX_TAPS * 2048];     // latest record of each handle
  bit          offered [MAX_TAPS];

  function automatic int handle_of(input int i);
    return r_tap[i] * 2048 + r_rec[i];
  endfunction

  int last_added;

  // Records are kept in send order per tap, and take their index and address when first offered.
  task automatic add_record(input int tap, input longint ts, input logic [63:0] digest, input int len,
                            input bit fcs, input bit lenok, input bit tool, input longint send);
    int i, k;
    i = nrec++;
    r_tap[i] = tap; r_ts[i] = ts; r_digest[i] = digest; r_len[i] = len;
    r_fcs[i] = fcs; r_lenok[i] = lenok; r_ok[i] = fcs && lenok; r_tool[i] = tool;
    r_send[i] = send;
    r_key[i]  = ts;
    r_rec[i]  = -1;
    r_place[i] = -1;
    k = tap_count[tap];
    tap_count[tap] = k + 1;
    while (k > tap_sent[tap] + int'(rec_valid[tap]) && r_send[tap_list[tap][k-1]] > send) begin
      tap_list[tap][k] = tap_list[tap][k-1];
      k--;
    end
    tap_list[tap][k] = i;
    last_added = i;
  endtask

  task automatic add(input int tap, input longint ts, input logic [63:0] digest, input int len, input bit tool);
    add_record(tap, ts, digest, len, 1'b1, 1'b1, tool, ts + 3);
  endtask

  always @(posedge clk)
    if (rst) begin
      rec_valid <= '0;
      for (int t = 0; t < MAX_TAPS; t++)
        offered[t] = 1'b0;
    end else
      for (int t = 0; t < NTAPS; t++) begin
        if (!core_ready && rec_ready[t])
          fail($sformatf("rec_ready[%0d] before core_ready", t));
        if (rec_valid[t] && rec_ready[t]) begin
          handle_record[handle_of(tap_list[t][tap_sent[t]])] = tap_list[t][tap_sent[t]];
          tap_sent[t] = tap_sent[t] + 1;
        end
        if (tap_sent[t] < tap_count[t] && r_send[tap_list[t][tap_sent[t]]] <= cyc + 1) begin
          int i;
          i = tap_list[t][tap_sent[t]];
          if (r_rec[i] < 0) begin
            r_rec[i]  = packer_rec[t];
            r_addr[i] = packer_addr[t];
            packer_rec[t]  = (packer_rec[t] + 1) % 2048;
            packer_addr[t] = (packer_addr[t] + frame_words(LEN_W'(r_len[i]))) % 65536;
          end
          rec_valid[t] <= 1'b1;
          rec_data[t]  <= {REC_W'(r_rec[i]), RING_ADDR_W'(r_addr[i]), LEN_W'(r_len[i]),
                            frame_words(LEN_W'(r_len[i])), r_digest[i], r_fcs[i], r_lenok[i], TIME_W'(r_ts[i]), r_tool[i]};
        end else
          rec_valid[t] <= 1'b0;
      end

  // EGRESS READER
  int     obs_record [2][MAXR], obs_count [2];
  longint obs_cyc [2][MAXR];
  int     out_handle [MAXOUT], out_port [MAXOUT], out_count = 0;
  longint out_at [MAXOUT];
  bit     in_reader [MAX_TAPS * 2048];
  int     free_delay_min = 4, free_delay_span = 60, ready_percent = 100;
  int     flushed_frees [2];
  int     handed [2] = '{0, 0};            // frames freed as read, counted by the transmit side
  bit     extra_free = 1'b0;
  bit     echo_free = 1'b0;                  // repeat the next reader free on the next cycle
  logic [HANDLE_W+1:0] extra_free_data;

  always @(posedge clk)
    if (rst) begin
      free_valid <= 1'b0;
      desc_ready <= '1;
    end else begin
      for (int p = 0; p < NTOOL; p++) begin
        desc_ready[p] <= ($urandom % 100) < ready_percent;
        if (desc_valid[p] && desc_ready[p]) begin
          int    h, i;
          desc_t desc;
          desc = desc_data[p];
          h = desc.tap * 2048 + desc.rec;
          i = handle_record[h];
          obs_record[p][obs_count[p]] = i;
          obs_cyc[p][obs_count[p]] = cyc;
          obs_count[p] = obs_count[p] + 1;
          if (desc.addr != RING_ADDR_W'(r_addr[i]) || desc.len != LEN_W'(r_len[i]))
            fail($sformatf("descriptor of handle %0h has addr %0h len %0d", h, desc.addr, desc.len));
          if (in_reader[h])
            fail($sformatf("handle %0h sent twice", h));
          in_reader[h] = 1'b1;
          out_handle[out_count] = h;
          out_port[out_count] = p;
          out_at[out_count++] = cyc + free_delay_min + ($urandom % free_delay_span);
        end
      end

      if (free_valid && free_ready)
        free_valid <= 1'b0;
      if (!free_valid || free_ready) begin
        int pick;
        pick = -1;
        for (int k = 0; k < out_count && pick < 0; k++)
          if (out_at[k] <= cyc || tx_hold[out_port[k]])
            pick = k;
        if (extra_free) begin
          free_valid <= 1'b1;
          free_data  <= extra_free_data;
          extra_free = 1'b0;
        end else if (pick >= 0) begin
          bit flushed;
          flushed = tx_hold[out_port[pick]];
          if (flushed)
            flushed_frees[out_port[pick]] = flushed_frees[out_port[pick]] + 1;
          else
            handed[out_port[pick]] = handed[out_port[pick]] + 1;
          free_valid <= 1'b1;
          free_data  <= {1'(out_port[pick]), flushed, HANDLE_W'(out_handle[pick])};
          if (echo_free) begin
            extra_free_data = {1'(out_port[pick]), flushed, HANDLE_W'(out_handle[pick])};
            extra_free = 1'b1;
            echo_free = 1'b0;
          end
          in_reader[out_handle[pick]] = 1'b0;
          out_count--;
          out_handle[pick] = out_handle[out_count];
          out_port[pick]   = out_port[out_count];
          out_at[pick]     = out_at[out_count];
        end
      end
    end

  // TRANSMIT SIDE
  // Every frame freed as read is sent later, one at a time per port, and counted in a Gray count
  // that is never reset, as the tx port keeps it.
  int sent [2] = '{0, 0}, sent_base [2], held_drops [2];
  int send_gap = 8;

  // survivors freed while held, counted in TX_HELD and TX_RESET_DROP but not in ADMITTED
  always @(posedge clk)
    for (int p = 0; p < NTOOL; p++)
      held_drops[p] = held_drops[p] + int'(dut.ev_tx_drop[p]);

  always @(posedge clk)
    for (int p = 0; p < NTOOL; p++)
      if (sent[p] < handed[p] && cyc % send_gap == 0) begin
        sent[p] = sent[p] + 1;
        tx_sent_gray[p] <= 8'(bin2gray(TIME_W'(sent[p] % 256)));
      end

  // RECLAIM MONITOR
  int prev_tail [MAX_TAPS];

  always @(posedge clk)
    if (rst) begin
      for (int t = 0; t < MAX_TAPS; t++)
        prev_tail[t] = 0;
    end else
      for (int t = 0; t < NTAPS; t++) begin
        tail_t now_tail, head;
        now_tail = tail[t];
        head     = next_head[t];
        if (int'(now_tail.rec) != prev_tail[t]) begin
          for (int r = prev_tail[t]; r != int'(now_tail.rec); r = (r + 1) % 2048) begin
            if (in_reader[t * 2048 + r])
              fail($sformatf("tail of tap %0d passed record %0d still read", t, r));
            if (r == int'(head.rec))
              fail($sformatf("tail of tap %0d passed next_rec", t));
          end
          prev_tail[t] = now_tail.rec;
          if (now_tail.rec == head.rec) begin
            if (now_tail.addr != head.addr)
              fail($sformatf("tail addr %0h of tap %0d, next addr %0h", now_tail.addr, t, head.addr));
          end else if (int'(now_tail.addr) != r_addr[handle_record[t * 2048 + now_tail.rec]])
            fail($sformatf("tail addr %0h of tap %0d at record %0d", now_tail.addr, t, now_tail.rec));
        end
      end

  // WINDOW HISTORY, AS SEEN AT w_ack
  longint seg_c [MAXSEG];
  int     seg_start [MAXSEG], seg_new [MAXSEG], nseg = 0;
  int     w_loaded = W_DEFAULT;              // W loaded from w_value when the core leaves reset
  longint last_ack = -1000000;

  function automatic int w_eff(input longint t);
    int k;
    k = -1;
    for (int i = 0; i < nseg; i++)
      if (seg_c[i] <= t)
        k = i;
    if (k < 0)
      return w_loaded;
    if (seg_new[k] >= seg_start[k])
      return seg_new[k];
    return (seg_start[k] - int'((t - seg_c[k]) / 4) > seg_new[k]) ? seg_start[k] - int'((t - seg_c[k]) / 4) : seg_new[k];
  endfunction

  always @(posedge clk)
    if (!rst && w_ack) begin
      if (!w_req)
        fail("w_ack without w_req");
      if (cyc - last_ack < D_CYCLES)
        fail($sformatf("w_ack %0d cycles after the previous one", cyc - last_ack));
      seg_start[nseg] = w_eff(cyc);
      seg_c[nseg]     = cyc;
      seg_new[nseg++] = w_value;
      last_ack        = cyc;
    end

  // T AND PREFERENCE HISTORY, AS SEEN AT THE CORE'S OUTPUTS
  // A value is in force for keys from the first cycle in which the output shows it.
  longint tick_c [MAXSEG], pref_c [MAXSEG];
  int     tick_v [MAXSEG], pref_v [MAXSEG], ntick = 0, npref = 0;
  int     tick_seen = T_DEFAULT, pref_seen = 'h4688;

  always @(posedge clk)
    if (!rst) begin
      if (int'(t_active) != tick_seen) begin
        if (ntick == MAXSEG)
          fail("too many T changes");
        else begin
          tick_c[ntick]   = cyc;
          tick_v[ntick++] = t_active;
        end
      end
      if (int'(pref_active) != pref_seen) begin
        if (npref == MAXSEG)
          fail("too many PREFERENCE changes");
        else begin
          pref_c[npref]   = cyc;
          pref_v[npref++] = pref_active;
        end
      end
      tick_seen = t_active;
      pref_seen = pref_active;
    end

  function automatic int tick_at(input longint t);
    int value;
    value = T_DEFAULT;
    for (int k = 0; k < ntick; k++)
      if (tick_c[k] <= t)
        value = tick_v[k];
    return value;
  endfunction

  function automatic int pref_at(input longint t);
    int value;
    value = 'h4688;
    for (int k = 0; k < npref; k++)
      if (pref_c[k] <= t)
        value = pref_v[k];
    return value;
  endfunction

  // TRANSMIT HOLD HISTORY
  longint hold_cyc [256];
  int     hold_port [256], nhold = 0;
  bit     hold_level [256];

  function automatic bit hold_level_now(input int p);
    bit level;
    level = 1'b0;
    for (int k = 0; k < nhold; k++)
      if (hold_port[k] == p)
        level = hold_level[k];
    return level;
  endfunction

  always @(posedge clk)
    for (int p = 0; p < NTOOL; p++)
      if (!rst && tx_hold[p] != hold_level_now(p)) begin
        hold_cyc[nhold]   = cyc;
        hold_port[nhold]  = p;
        hold_level[nhold++] = tx_hold[p];
      end

  function automatic bit hold_at(input int p, input longint t);
    bit level;
    level = 1'b0;
    for (int k = 0; k < nhold; k++)
      if (hold_port[k] == p && hold_cyc[k] <= t)
        level = hold_level[k];
    return level;
  endfunction

  function automatic bit hold_within(input int p, input longint after, input longint upto);
    for (int k = 0; k < nhold; k++)
      if (hold_port[k] == p && hold_cyc[k] > after && hold_cyc[k] <= upto && hold_level[k])
        return 1'b1;
    return hold_at(p, after);
  endfunction

  // MODEL
  // The table, frame RAM and slot numbers follow the pending-table rules of the specification,
  // with record indices in place of handles.
  entry_t model_table [16384];
  int     model_handle [WHEEL_SLOTS];         // record held by each tracked slot
  int     model_link [WHEEL_SLOTS];
  int     model_slot = 0;                     // slot of the next frame appended
  longint wheel_due [MAXR];
  int     wheel_loc [MAXR], wheel_record [MAXR], wheel_slot [MAXR], wheel_port [MAXR];
  int     wheel_first = 0, wheel_last = 0;
  longint backlog [2], t_ref [2];
  bit     t_ref_valid [2];
  longint expect_count [NCOUNT];
  int     expect_record [2][MAXR], expect_n [2];
  longint expect_due [2][MAXR];

  function automatic int tool_phy(input int p);
    return (VARIANT == "A") ? 4 + p : 5;
  endfunction

  function automatic void bump(input int index);
    expect_count[index - 40] = expect_count[index - 40] + 1;
  endfunction

  function automatic int rank(input int tap, input longint t);
    return (pref_at(t) >> (3 * tap)) & 7;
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

  function automatic int kind_at(input int loc);
    entry_t e;
    e = model_table[loc];
    return int'(e.kind);
  endfunction

  function automatic bit primary_at(input int loc);
    return kind_at(loc) == int'(KIND_SINGLE) || kind_at(loc) == int'(KIND_CHAINED);
  endfunction

  // BUCKETS AND PAIRS
  // A bucket is named by the location of its way 0, and its buddy is that location with bit 2 flipped.
  function automatic int loc_of(input int subtable, input int bucket, input int way);
    return subtable * 4096 + bucket * 4 + way;
  endfunction

  function automatic int free_ways(input int bucket);
    int count;
    count = 0;
    for (int w = 0; w < 4; w++)
      count += (kind_at(bucket + w) == int'(KIND_EMPTY));
    return count;
  endfunction

  function automatic int lowest_free(input int bucket);
    for (int w = 0; w < 4; w++)
      if (kind_at(bucket + w) == int'(KIND_EMPTY))
        return bucket + w;
    return -1;
  endfunction

  function automatic int pair_primaries(input int bucket);
    int count;
    count = 0;
    for (int w = 0; w < 4; w++)
      count += int'(primary_at(bucket + w)) + int'(primary_at((bucket ^ 4) + w));
    return count;
  endfunction

  function automatic int companion_loc(input int primary, input entry_t e);
    return ((primary & ~3) ^ (e.low[2] ? 4 : 0)) | int'(e.low[1:0]);
  endfunction

  function automatic void model_release();
    int     p, i, loc, slot, cloc;
    longint d;
    entry_t e, c;
    logic [4:0] nones;
    d    = wheel_due[wheel_first];
    p    = wheel_port[wheel_first];
    loc  = wheel_loc[wheel_first];
    slot = wheel_slot[wheel_first];
    bump(C_RELEASES);
    if (loc >= 0) begin
      i = model_handle[slot];
      e = model_table[loc];
      if (e.kind == KIND_SINGLE)
        model_table[loc] = '0;
      else begin
        cloc = companion_loc(loc, e);
        c = model_table[cloc];
        for (int u = 0; u < MAX_TAPS; u++)
          if (pointer(c, u) == {1'b0, SLOT_W'(slot)})
            c = with_pointer(c, u, {1'b0, SLOT_W'(model_link[slot])});
        if (model_link[slot] == int'(e.newest)) begin
          for (int u = 0; u < MAX_TAPS; u++)
            nones[u] = (pointer(c, u) == POINTER_NONE);
          model_table[cloc] = '0;
          model_table[loc]  = {KIND_SINGLE, e.tag, e.newest, nones};
        end else
          model_table[cloc] = c;
      end
    end else
      i = wheel_record[wheel_first];
    wheel_first++;

    if (!t_ref_valid[p] || hold_within(p, t_ref[p] + D_CYCLES, d + D_CYCLES))
      backlog[p] = 0;
    else
      backlog[p] = (backlog[p] > 4 * (d - t_ref[p])) ? backlog[p] - 4 * (d - t_ref[p]) : 0;
    t_ref[p] = d;
    t_ref_valid[p] = 1'b1;
    if (hold_at(p, d + D_CYCLES)) begin
      bump(8 * G_TXRESET + tool_phy(p));
      bump(8 * G_TXHELD + tool_phy(p));
    end else if (backlog[p] + 4 * L_CYCLES <= 4 * longint'(tick_at(d))) begin
      backlog[p] += 3 * (r_len[i] + WIRE_EXTRA);
      bump(8 * G_ADMITTED + tool_phy(p));
      expect_record[p][expect_n[p]] = i;
      expect_due[p][expect_n[p]] = d;
      expect_n[p] = expect_n[p] + 1;
    end else
      bump(8 * G_RATE + tool_phy(p));
  endfunction

  // a slot for record i, named by the primary at loc, or untracked with loc -1
  function automatic int append_slot(input int i, input int loc);
    int slot;
    slot = model_slot;
    model_slot = (model_slot + 1) % WHEEL_SLOTS;
    if (loc >= 0)
      model_handle[slot] = i;
    else
      bump(8 * G_UNTRACKED + r_tap[i]);
    bump(8 * G_SURVIVORS + r_tap[i]);
    wheel_due[wheel_last]    = r_ts[i] + w_eff(r_ts[i]);
    wheel_loc[wheel_last]    = loc;
    wheel_record[wheel_last] = i;
    wheel_slot[wheel_last]   = slot;
    wheel_port[wheel_last++] = (VARIANT == "A") ? int'(r_tool[i]) : 0;
    return slot;
  endfunction

  function automatic void model_match(input int i, input int f);
    int tap;
    tap = r_tap[i];
    if (VARIANT == "B" && rank(tap, r_ts[i]) > rank(r_tap[model_handle[f]], r_ts[i])) begin
      model_handle[f] = i;
      bump(8 * G_REPLACED + tap);
    end else
      bump(8 * G_DUP + tap);
  endfunction

  function automatic void model_lookup(input int i);
    int         tap, found, best, best_load, load, bucket, loc, cloc, slot, f;
    bit         buddy;
    entry_t     e, c;
    logic [4:0] taps;
    logic [POINTER_W-1:0] own;
    tap = r_tap[i];
    if (!r_ok[i]) begin
      bump(C_BAD);
      return;
    end
    bump(C_LOOKUPS);
    if (wheel_last - wheel_first >= WHEEL_SLOTS) begin
      bump(C_WHEEL_FULL);
      return;
    end

    // the digest's primary: the first with its tag, subtable 0 to 3 and way 0 to 3
    found = -1;
    for (int s = 0; s < 4 && found < 0; s++)
      for (int w = 0; w < 4 && found < 0; w++) begin
        loc = loc_of(s, int'(r_digest[i][10*s +: 10]), w);
        e = model_table[loc];
        if ((e.kind == KIND_SINGLE || e.kind == KIND_CHAINED) && e.tag == r_digest[i][63:12])
          found = loc;
      end

    // a new digest, in the candidate with a free way whose pair holds the fewest primaries
    if (found < 0) begin
      best = -1;
      best_load = 9;
      for (int s = 0; s < 4; s++) begin
        bucket = loc_of(s, int'(r_digest[i][10*s +: 10]), 0);
        load   = pair_primaries(bucket);
        if (free_ways(bucket) > 0 && load < best_load) begin
          best_load = load;
          best = bucket;
        end
      end
      if (best < 0) begin
        void'(append_slot(i, -1));
        return;
      end
      loc = lowest_free(best);
      r_place[i] = loc;
      slot = append_slot(i, loc);
      model_table[loc] = {KIND_SINGLE, r_digest[i][63:12], SLOT_W'(slot), 5'(1) << tap};
      return;
    end

    e = model_table[found];
    taps = e.low;
    if (e.kind == KIND_SINGLE && !taps[tap]) begin
      taps[tap] = 1'b1;
      e.low = taps;
      model_table[found] = e;
      model_match(i, int'(e.newest));
      return;
    end

    // the second live frame, its companion in the bucket of the pair with more free ways
    if (e.kind == KIND_SINGLE) begin
      bucket = found & ~3;
      buddy  = free_ways(bucket ^ 4) > free_ways(bucket);
      cloc   = lowest_free(buddy ? bucket ^ 4 : bucket);
      if (cloc < 0) begin
        void'(append_slot(i, -1));
        return;
      end
      r_place[i] = cloc;
      slot = append_slot(i, found);
      c = '0;
      c.kind = KIND_COMPANION;
      for (int u = 0; u < MAX_TAPS; u++)
        c = with_pointer(c, u, (u == tap) ? POINTER_NONE : {1'b0, taps[u] ? SLOT_W'(slot) : e.newest});
      model_table[cloc] = c;
      model_link[e.newest] = slot;
      model_table[found] = {KIND_CHAINED, e.tag, SLOT_W'(slot), 2'b00, buddy, 2'(cloc)};
      return;
    end

    cloc = companion_loc(found, e);
    c = model_table[cloc];
    own = pointer(c, tap);
    if (!own[SLOT_W]) begin
      f = int'(own[SLOT_W-1:0]);
      c = with_pointer(c, tap, (f == int'(e.newest)) ? POINTER_NONE : {1'b0, SLOT_W'(model_link[f])});
      model_table[cloc] = c;
      model_match(i, f);
      return;
    end

    // every live frame has this tap, so the frame joins the end of the chain
    slot = append_slot(i, found);
    for (int u = 0; u < MAX_TAPS; u++)
      if (u != tap && pointer(c, u) == POINTER_NONE)
        c = with_pointer(c, u, {1'b0, SLOT_W'(slot)});
    model_table[cloc] = c;
    model_link[e.newest] = slot;
    e.newest = SLOT_W'(slot);
    model_table[found] = e;
  endfunction

  // Lookups in (ts, tap) order, a release first at an equal key
  function automatic void model_run();
    int     next [MAX_TAPS];
    int     tap;
    longint key;
    for (int t = 0; t < NTAPS; t++)
      next[t] = tap_first[t];
    tap = 0;
    while (tap >= 0) begin
      tap = -1;
      key = 0;
      for (int t = 0; t < NTAPS; t++)
        if (next[t] < tap_count[t])
          if (tap < 0 || r_key[tap_list[t][next[t]]] < key) begin
            tap = t;
            key = r_key[tap_list[t][next[t]]];
          end
      if (tap >= 0) begin
        while (wheel_first < wheel_last && wheel_due[wheel_first] <= key)
          model_release();
        next[tap] = next[tap] + 1;
        model_lookup(tap_list[tap][next[tap] - 1]);
      end
    end
    while (wheel_first < wheel_last)
      model_release();
  endfunction

  // SEQUENCING
  int     obs_first [2];
  longint extra_expect [NCOUNT];
  int     worst_latency = 0;

  task automatic tick(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_until(input longint c);
    while (cyc < c)
      @(negedge clk);
  endtask

  task automatic pulse_clear();
    @(negedge clk) cnt_clear = 1'b1;
    @(negedge clk) cnt_clear = 1'b0;
    @(negedge clk);
  endtask

  task automatic begin_phase(input string name);
    phase_name = name;
    errors = 0;
    worst_latency = 0;
    pulse_clear();
    for (int t = 0; t < NTAPS; t++)
      tap_first[t] = tap_count[t];
    for (int p = 0; p < 2; p++) begin
      obs_first[p] = obs_count[p];
      expect_n[p] = 0;
      flushed_frees[p] = 0;
    end
    for (int k = 0; k < NCOUNT; k++) begin
      expect_count[k] = 0;
      extra_expect[k] = 0;
    end
  endtask

  function automatic longint counter(input int index);
    return snap_counts[64 * (index - 40) +: 64];
  endfunction

  // The counters copy one cycle after the request.
  task automatic snapshot();
    @(negedge clk) snap_req = 1'b1;
    @(negedge clk) snap_req = 1'b0;
    @(negedge clk);
  endtask

  // Literal expectations written with each case, independent of the model
  task automatic expect_counter(input string name, input int index, input longint value);
    if (counter(index) != value)
      fail($sformatf("%s (counter %0d) is %0d, expected %0d", name, index, counter(index), value));
  endtask

  // copies caught on a tap: DUP_DROP in A, REPLACED in B
  task automatic expect_caught(input int phy, input longint value);
    expect_counter($sformatf("%s[%0d]", VARIANT == "A" ? "DUP_DROP" : "REPLACED", phy),
                   count_index(VARIANT == "A" ? G_DUP : G_REPLACED, phy), value);
  endtask

  function automatic bit drained();
    for (int t = 0; t < NTAPS; t++)
      if (tap_sent[t] < tap_count[t] || tail[t] != next_head[t])
        return 1'b0;
    return wheel_empty && !(|desc_valid) && out_count == 0 && !free_valid;
  endfunction

  task automatic drain(input longint limit);
    longint start;
    start = cyc;
    while (!drained()) begin
      if (cyc - start > limit) begin
        fail("not drained");
        return;
      end
      @(negedge clk);
    end
    tick(8);
  endtask

  task automatic end_phase(input longint limit);
    drain(limit);
    model_run();
    for (int p = 0; p < NTOOL; p++) begin
      expect_count[8 * G_TXRESET + tool_phy(p) - 40] += flushed_frees[p];
      if (obs_count[p] - obs_first[p] != expect_n[p])
        fail($sformatf("port %0d sent %0d descriptors, expected %0d", p, obs_count[p] - obs_first[p], expect_n[p]));
    end
    worst_latency = 0;
    for (int p = 0; p < NTOOL; p++)
      for (int k = 0; k < expect_n[p] && obs_first[p] + k < obs_count[p]; k++) begin
        int     i;
        longint late_by;
        i = obs_record[p][obs_first[p] + k];
        late_by = obs_cyc[p][obs_first[p] + k] - (expect_due[p][k] + D_CYCLES);
        if (i != expect_record[p][k])
          fail($sformatf("port %0d descriptor %0d is record %0d (tap %0d), expected %0d (tap %0d)",
                         p, k, i, r_tap[i], expect_record[p][k], r_tap[expect_record[p][k]]));
        else if (late_by < 0 || late_by > LATENCY)
          fail($sformatf("port %0d descriptor %0d sent %0d cycles after due + D", p, k, late_by));
        if (late_by > worst_latency)
          worst_latency = int'(late_by);
      end
    snapshot();
    for (int k = 0; k < NCOUNT; k++)
      if (counter(40 + k) != expect_count[k] + extra_expect[k])
        fail($sformatf("counter %0d is %0d, model %0d", 40 + k, counter(40 + k), expect_count[k] + extra_expect[k]));
  endtask

  task automatic verdict();
    if (errors == 0) begin
      passed++;
      $display("PASS %s (latency to descriptor at most due + D + %0d)", phase_name, worst_latency);
    end else begin
      failed++;
      $display("FAIL %s: %0d errors", phase_name, errors);
    end
  endtask

  task automatic write_window(input int value);
    int count_before;
    count_before = nseg;
    @(negedge clk);
    w_req   = 1'b1;
    w_value = W_REG_W'(value);
    while (nseg == count_before)
      @(negedge clk);
    w_req = 1'b0;
  endtask

  task automatic debug_read(input logic [LOC_W-1:0] loc, output entry_t value);
    @(negedge clk);
    dbg_loc = loc;
    dbg_rd  = 1'b1;
    @(negedge clk);
    dbg_rd = 1'b0;
    while (dbg_busy)
      @(negedge clk);
    value = dbg_rdata;
  endtask

  task automatic debug_write(input logic [LOC_W-1:0] loc, input entry_t value);
    @(negedge clk);
    dbg_loc   = loc;
    dbg_wdata = value;
    dbg_wr    = 1'b1;
    @(negedge clk);
    dbg_wr = 1'b0;
    while (dbg_busy)
      @(negedge clk);
    if (!dbg_refused)
      model_table[loc] = value;
  endtask

  function automatic logic [63:0] unique_digest(input int n);
    logic [63:0] d;
    d = {$urandom, $urandom};
    return {d[63:32], 20'(n), d[11:0]};
  endfunction

  localparam logic [39:0] BUDDY_BITS = {4{10'd1}};          // bit 0 of each subtable's bucket index

  function automatic logic [LOC_W-1:0] first_loc(input logic [63:0] digest);
    return {2'd0, digest[9:0], 2'd0};
  endfunction

  // every way of the digest's four candidate pairs empty, read through the debug port
  task automatic expect_table_empty(input logic [63:0] digest);
    entry_t value;
    for (int s = 0; s < 4; s++)
      for (int w = 0; w < 8; w++) begin
        debug_read({2'(s), digest[10*s +: 10] ^ 10'(w / 4), 2'(w)}, value);
        if (value.kind != KIND_EMPTY)
          fail($sformatf("way %0d of subtable %0d bucket %0d not empty: %h", w % 4, s,
                         digest[10*s +: 10] ^ 10'(w / 4), value));
      end
  endtask

  // PLACEMENT AS READ THROUGH THE DEBUG PORT
  function automatic string where(input int loc);
    if (loc < 0)
      return "no way";
    return $sformatf("subtable %0d bucket 0x%03h way %0d", loc / 4096, 10'(loc / 4), loc % 4);
  endfunction

  // Icarus loses an output argument bound to an array element indexed by a loop variable when
  // the task waits, so these tasks leave their result in read_loc.
  int read_loc;

  // the way holding the digest's primary, or -1
  task automatic read_primary(input logic [63:0] digest);
    entry_t value;
    read_loc = -1;
    for (int s = 0; s < 4 && read_loc < 0; s++)
      for (int w = 0; w < 4 && read_loc < 0; w++) begin
        debug_read({2'(s), digest[10*s +: 10], 2'(w)}, value);
        if ((value.kind == KIND_SINGLE || value.kind == KIND_CHAINED) && value.tag == digest[63:12])
          read_loc = loc_of(s, digest[10*s +: 10], w);
      end
  endtask

  // the way of the companion that a chained primary names, or -1
  task automatic read_companion(input int primary);
    entry_t value;
    read_loc = -1;
    if (primary >= 0)
      debug_read(LOC_W'(primary), value);
    if (primary >= 0 && value.kind == KIND_CHAINED) begin
      read_loc = companion_loc(primary, value);
      debug_read(LOC_W'(read_loc), value);
      if (value.kind != KIND_COMPANION)
        read_loc = -1;
    end
  endtask

  // Each placement is checked against the case's own expectation and against the model's choice.
  function automatic void expect_place(input string what, input int i, input int seen, input int wanted);
    if (seen != wanted)
      fail($sformatf("%s at %s, expected %s", what, where(seen), where(wanted)));
    if (seen != r_place[i])
      fail($sformatf("%s at %s, model places it at %s", what, where(seen), where(r_place[i])));
  endfunction

  // CASES
  int digest_count = 0;

  function automatic logic [63:0] fresh_digest();
    logic [9:0] n;
    n = 10'(digest_count++);
    return {24'($urandom), n, n, n, n};
  endfunction

  function automatic longint due_of(input longint ts);
    return ts + w_eff(ts);
  endfunction

  function automatic int count_index(input int group, input int phy);
    return 8 * group + phy;
  endfunction

  // records of uniques() that land on one tap
  function automatic int share(input int count, input int tap);
    return (count - tap + NTAPS - 1) / NTAPS;
  endfunction

  task automatic uniques(input longint first, input int count, input int spacing, input int len);
    for (int k = 0; k < count; k++)
      add(k % NTAPS, first + k * spacing, fresh_digest(), len, 1'($urandom));
  endtask

  // An engine reset loses every record, descriptor and frame in the reader or on its way to
  // the wire, and the core restarts its time.
  task automatic forget_traffic();
    for (int t = 0; t < MAX_TAPS; t++) begin
      tap_first[t] = 0; tap_count[t] = 0; tap_sent[t] = 0; packer_rec[t] = 0; packer_addr[t] = 0;
    end
    for (int h = 0; h < MAX_TAPS * 2048; h++)
      in_reader[h] = 1'b0;
    out_count = 0;
    nseg = 0;
    w_loaded = int'(w_value);
    nhold = 0;
    ntick = 0;
    npref = 0;
    last_ack = -1000000;
    wheel_first = 0;
    wheel_last = 0;
    model_slot = 0;
    for (int p = 0; p < 2; p++)
      t_ref_valid[p] = 1'b0;
    for (int k = 0; k < 16384; k++)
      model_table[k] = '0;
    for (int p = 0; p < 2; p++)
      handed[p] = sent[p];
  endtask

  task automatic run_cases();
    longint      t0, t1, d0, c, c2;
    int          changes;
    logic [63:0] x, y, z, w;
    entry_t      e, value;
    longint      held [NCOUNT];
    int          yi;
    logic [63:0] placed_digest [10];
    int          placed_record [10], placed_at [10], expected_at [10];

    // RESET AND SWEEP
    phase_name = "reset and sweep";
    errors = 0;
    add(0, 2100, fresh_digest(), 64, 1'b0);
    r_send[tap_list[0][0]] = 0;               // offered from the first cycle after reset
    tick(4);
    rst = 1'b0;
    while (!core_ready)
      @(negedge clk);
    if (cyc < 2048 || cyc > 2060)
      fail($sformatf("core_ready at cycle %0d", cyc));
    snapshot();
    for (int k = 40; k < 40 + NCOUNT; k++)
      expect_counter("power-up value", k, 0);
    verdict();

    // DEFAULT WINDOW: COPIES ACROSS TAPS
    begin_phase("copies across taps at the reset window");
    tap_first[0] = 0;                           // the record offered during the sweep
    t0 = cyc + 100;
    x  = fresh_digest();
    add(0, t0, x, 200, 1'b0);
    add(1, t0 + 5000, x, 300, 1'b0);
    add(2, t0 + W_DEFAULT - 1, x, 400, 1'b0);
    uniques(t0 + 10, 24, 3000, 90);
    end_phase(2 * W_DEFAULT + 10000);
    if (VARIANT == "A") begin
      expect_counter("DUP_DROP[1]", count_index(G_DUP, 1), 1);
      expect_counter("DUP_DROP[2]", count_index(G_DUP, 2), 1);
    end else begin
      expect_counter("REPLACED[1]", count_index(G_REPLACED, 1), 1);
      expect_counter("REPLACED[2]", count_index(G_REPLACED, 2), 1);
    end
    expect_counter("SURVIVORS[0]", count_index(G_SURVIVORS, 0), 2 + share(24, 0));
    verdict();

    // IDENTICAL FRAMES AT THE RESET WINDOW
    // Tap 0 sends 100 identical minimum frames 2 us apart, tap 1 their copies 600 us later. All
    // are tracked in one chain with its companion, every copy is caught, and the last release
    // leaves the table empty.
    begin_phase("100 identical frames, copies 600 us later");
    t0 = cyc + 100;
    x  = fresh_digest();
    for (int k = 0; k < 100; k++) begin
      add(0, t0 + 188 * k, x, 64, 1'b0);
      add(1, t0 + 56_250 + 188 * k, x, 64, 1'b0);
    end
    end_phase(2 * W_DEFAULT + 20000);
    expect_counter("SURVIVORS[0]", count_index(G_SURVIVORS, 0), 100);
    expect_counter("SURVIVORS[1]", count_index(G_SURVIVORS, 1), 0);
    expect_counter("UNTRACKED[0]", count_index(G_UNTRACKED, 0), 0);
    expect_caught(1, 100);
    expect_table_empty(x);
    verdict();

    // DECREASE RAMP FROM THE RESET WINDOW TO THE MINIMUM
    begin_phase("window decrease ramp");
    write_window(W_MIN);
    c  = seg_c[nseg-1];
    t0 = c + 1000;
    x  = fresh_digest();
    y  = fresh_digest();
    add(0, t0, x, 100, 1'b0);
    add(1, t0 + 1000, y, 100, 1'b1);
    uniques(t0 + 5, 200, 97, 70);
    add(2, due_of(t0) - 1, x, 100, 1'b0);            // inside the ramped window
    add(3, due_of(t0 + 1000), y, 100, 1'b1);         // at the due time: a new first copy
    end_phase(2 * W_DEFAULT);
    expect_counter("SURVIVORS[3]", count_index(G_SURVIVORS, 3), 1 + share(200, 3));
    if (VARIANT == "A")
      expect_counter("DUP_DROP[2]", count_index(G_DUP, 2), 1);
    else
      expect_counter("REPLACED[2]", count_index(G_REPLACED, 2), 1);
    wait_until(c + 4 * (W_DEFAULT - W_MIN) + 100);
    if (w_eff(cyc) != W_MIN)
      fail("ramp not finished");
    verdict();

    // INCREASE
    begin_phase("window increase");
    t0 = cyc + 100;
    x  = fresh_digest();
    add(0, t0 + 200, x, 100, 1'b0);
    uniques(t0, 12, 15, 80);
    wait_until(t0 + 300);
    write_window(3000);
    c = seg_c[nseg-1];
    if (c > t0 + 303)
      fail("w_ack held without a reason");
    add(1, due_of(t0 + 200) - 1, x, 100, 1'b0);
    add(2, due_of(t0 + 200), x, 100, 1'b0);
    y = fresh_digest();
    add(3, c + 300, y, 100, 1'b1);
    add(0, due_of(c + 300) - 1, y, 100, 1'b1);
    uniques(c + 310, 12, 40, 80);
    end_phase(20000);
    if (due_of(c + 300) != c + 3300)
      fail("increase not immediate");
    expect_counter("SURVIVORS[2]", count_index(G_SURVIVORS, 2), 1 + share(12, 2) * 2);
    expect_counter("DUP_DROP[0]", count_index(G_DUP, 0), 1);
    verdict();

    // TWO DECREASES IN A ROW
    begin_phase("two window writes during a ramp");
    t0 = cyc + 100;
    uniques(t0, 60, 50, 100);
    for (int k = 0; k < 20; k++) begin
      x = fresh_digest();
      add(k % NTAPS, t0 + 3100 + k * 150, x, 100, 1'b0);
      add((k + 1) % NTAPS, t0 + 3100 + k * 150 + 1800 + 60 * (k % 12), x, 100, 1'b0);
    end
    wait_until(t0 + 500);
    write_window(2000);
    write_window(2500);                         // held until the merge passes the first write
    if (seg_c[nseg-1] - seg_c[nseg-2] < D_CYCLES)
      fail("second window write not held");
    end_phase(30000);
    verdict();

    // SAME-TAP REPEATS
    // More identical frames than the 16 candidate ways, all tracked in one chain.
    begin_phase("same-tap repeats in one chain");
    t0 = cyc + 100;
    x  = fresh_digest();
    for (int k = 0; k < 17; k++)
      add(0, t0 + 10 * k, x, 100, 1'b0);
    add(1, t0 + 400, x, 100, 1'b0);
    end_phase(20000);
    expect_counter("SURVIVORS[0]", count_index(G_SURVIVORS, 0), 17);
    expect_counter("UNTRACKED[0]", count_index(G_UNTRACKED, 0), 0);
    expect_caught(1, 1);
    expect_table_empty(x);
    verdict();

    // CHAINED MATCH AND THE RELEASE OF THE FRAME IT NAMES
    // Tap 1 matches the oldest of three frames, which writes the companion late, and the release
    // of that frame follows 1, 5 or 6 keys later, so it reads the bucket before the late write.
    // Both pointers must then have moved on, so tap 2's copy and tap 1's second copy match the
    // second frame and nothing from taps 1 and 2 survives.
    begin_phase("chained match on the release of the frame it names");
    t0 = cyc + 100;
    for (int k = 0; k < 3; k++) begin
      x = fresh_digest();
      t1 = t0 + 1000 * k;
      for (int j = 0; j < 3; j++)
        add(0, t1 + 10 * j, x, 100, 1'b0);
      add(1, due_of(t1) - (k == 0 ? 1 : k + 4), x, 100, 1'b0);
      add(2, due_of(t1) + 3, x, 100, 1'b0);
      add(1, due_of(t1) + 5, x, 100, 1'b0);
    end
    end_phase(20000);
    expect_counter("SURVIVORS[0]", count_index(G_SURVIVORS, 0), 9);
    expect_counter("SURVIVORS[1]", count_index(G_SURVIVORS, 1), 0);
    expect_counter("SURVIVORS[2]", count_index(G_SURVIVORS, 2), 0);
    verdict();

    // APPEND AND RELEASE OF THE NEWEST FRAME
    // A second frame one key before the due time of the only frame, so the release reads the
    // link that the append has just written, and a repeat exactly at the due time, which comes
    // after the release and is a new single frame.
    begin_phase("append meeting the release of the newest frame");
    t0 = cyc + 100;
    x  = fresh_digest();
    y  = fresh_digest();
    add(0, t0, x, 100, 1'b0);
    add(0, due_of(t0) - 1, x, 100, 1'b0);
    add(1, due_of(t0) + 5, x, 100, 1'b0);
    add(2, t0 + 500, y, 100, 1'b0);
    add(2, due_of(t0 + 500), y, 100, 1'b0);
    end_phase(20000);
    expect_counter("SURVIVORS[0]", count_index(G_SURVIVORS, 0), 2);
    expect_counter("SURVIVORS[2]", count_index(G_SURVIVORS, 2), 2);
    expect_caught(1, 1);
    expect_table_empty(x);
    expect_table_empty(y);
    verdict();

    // REPLACEMENT OF THE OLDEST FRAME ONE CYCLE BEFORE ITS DUE TIME
    // Four slots due in four cycles sit in the wheel's read-ahead when the copy of the highest
    // rank replaces the held copy of the oldest frame of a chain. The release must send the new
    // copy, the replaced one is freed once and the new one at its read.
    begin_phase("replacement of the oldest frame before its due time");
    t0 = cyc + 100;
    x  = fresh_digest();
    for (int k = 1; k < 4; k++)
      add(k, t0 + k - 1, fresh_digest(), 100, 1'b0);
    add(0, t0 + 3, x, 100, 1'b0);
    add(0, t0 + 50, x, 100, 1'b0);
    add(NTAPS - 1, due_of(t0 + 3) - 1, x, 100, 1'b0);
    end_phase(20000);
    if (VARIANT == "B") begin
      expect_counter("REPLACED[4]", count_index(G_REPLACED, 4), 1);
      if (obs_count[0] - obs_first[0] < 4 || r_tap[obs_record[0][obs_first[0] + 3]] != 4)
        fail("release did not carry the replacing copy");
    end else
      expect_counter("DUP_DROP[3]", count_index(G_DUP, 3), 1);
    expect_counter("DOUBLE_FREE", C_DOUBLE_FREE, 0);
    verdict();

    // NO FREE WAY FOR THE COMPANION
    // Sixteen digests fill the four candidate buckets and sixteen more their buddies. A repeat
    // of one on its own tap needs a companion in either bucket of its pair and is untracked, and
    // so is a second copy from a tap that has already matched the first frame.
    begin_phase("no free way for the companion");
    t0 = cyc + 100;
    x  = fresh_digest();
    for (int k = 0; k < 32; k++)
      add(k % NTAPS, t0 + 10 * k, {24'(k + 1), k < 16 ? x[39:0] : x[39:0] ^ BUDDY_BITS}, 100, 1'b0);
    y = {24'd6, x[39:0]};
    add(5 % NTAPS, t0 + 400, y, 100, 1'b0);
    add(2, t0 + 500, y, 100, 1'b0);
    add(2, t0 + 600, y, 100, 1'b0);
    end_phase(20000);
    expect_counter("UNTRACKED of the repeat's tap", count_index(G_UNTRACKED, 5 % NTAPS), 1);
    expect_counter("UNTRACKED[2]", count_index(G_UNTRACKED, 2), 1);
    expect_caught(2, 1);
    expect_table_empty(x);
    expect_table_empty(x ^ BUDDY_BITS);
    verdict();

    // PLACEMENT BY THE PAIR
    // Two primaries go to the buddy of subtable 0's candidate and one to the candidate of each
    // other subtable. The next digest then finds subtable 0's bucket empty but its pair holding
    // two primaries, so it is placed in subtable 1, and the one after it in subtable 2. A count
    // of valid ways in the bucket alone would put both in subtable 0.
    begin_phase("new digest placed by the primaries of the pair");
    t0 = cyc + 100;
    for (int k = 0; k < 7; k++) begin
      placed_digest[k] = {24'(k + 1), 10'h0D0, 10'h0C0, 10'h0B0, k < 5 ? 10'h0A1 : 10'h0A0};
      add(0, t0 + 10 * k, placed_digest[k], 100, 1'b0);
      placed_record[k] = last_added;
      add(1, t0 + 1000 + 10 * k, placed_digest[k], 100, 1'b0);
    end
    expected_at[0] = loc_of(0, 'h0A1, 0);
    expected_at[1] = loc_of(1, 'h0B0, 0);
    expected_at[2] = loc_of(2, 'h0C0, 0);
    expected_at[3] = loc_of(3, 'h0D0, 0);
    expected_at[4] = loc_of(0, 'h0A1, 1);
    expected_at[5] = loc_of(1, 'h0B0, 1);
    expected_at[6] = loc_of(2, 'h0C0, 1);
    wait_until(t0 + 60 + D_CYCLES + 20);
    for (int k = 0; k < 7; k++) begin
      read_primary(placed_digest[k]);
      placed_at[k] = read_loc;
    end
    if (cyc >= due_of(t0) + D_CYCLES)
      fail("placement read after the first release");
    end_phase(20000);
    for (int k = 0; k < 7; k++)
      expect_place($sformatf("primary of record %0d", k), placed_record[k], placed_at[k], expected_at[k]);
    expect_counter("UNTRACKED[0]", count_index(G_UNTRACKED, 0), 0);
    expect_caught(1, 7);
    expect_table_empty(placed_digest[0]);
    verdict();

    // COMPANION IN THE BUDDY
    // Digest x takes bucket 0x1E0 of subtable 0, and its repeat puts the companion in the empty
    // buddy, at the primary's way index, although the bucket still has three free ways. Three
    // digests then hold subtables 1 to 3, so digest w is placed in the buddy and its companion
    // goes back to the bucket, which has more free ways. Digests z and u take the two buckets of
    // another pair, and z's companion stays in z's bucket on the tie. Copies from tap 1 match
    // through the companions, and tap 2 follows tap 1 by one key on x, so it meets the late write
    // into the buddy.
    begin_phase("companion in the buddy");
    t0 = cyc + 100;
    x = {24'd1, 10'h3D0, 10'h3C0, 10'h3B0, 10'h1E0};
    w = {24'd5, 10'h2D0, 10'h2C0, 10'h2B0, 10'h1E1};
    z = {24'd6, 10'h2D0, 10'h2C0, 10'h2B0, 10'h1F0};
    placed_digest[0] = x;
    placed_digest[1] = x;
    for (int k = 2; k < 5; k++)
      placed_digest[k] = {24'(k), 10'h2D0, 10'h2C0, 10'h2B0, 10'h1E0};
    placed_digest[5] = w;
    placed_digest[6] = w;
    placed_digest[7] = z;
    placed_digest[8] = {24'd7, 10'h2D0, 10'h2C0, 10'h2B0, 10'h1F1};
    placed_digest[9] = z;
    expected_at[0] = loc_of(0, 'h1E0, 0);
    expected_at[1] = loc_of(0, 'h1E1, 0);
    expected_at[2] = loc_of(1, 'h2B0, 0);
    expected_at[3] = loc_of(2, 'h2C0, 0);
    expected_at[4] = loc_of(3, 'h2D0, 0);
    expected_at[5] = loc_of(0, 'h1E1, 1);
    expected_at[6] = loc_of(0, 'h1E0, 1);
    expected_at[7] = loc_of(0, 'h1F0, 0);
    expected_at[8] = loc_of(0, 'h1F1, 0);
    expected_at[9] = loc_of(0, 'h1F0, 1);
    for (int k = 0; k < 10; k++) begin
      add(0, t0 + 10 * k, placed_digest[k], 100, 1'b0);
      placed_record[k] = last_added;
      add(1, t0 + 1000 + 10 * k, placed_digest[k], 100, 1'b0);
    end
    add(2, t0 + 1001, x, 100, 1'b0);
    add(2, t0 + 1011, x, 100, 1'b0);
    wait_until(t0 + 90 + D_CYCLES + 20);
    for (int k = 0; k < 10; k++) begin
      if (k == 1 || k == 6 || k == 9)
        read_companion(placed_at[k == 9 ? 7 : k - 1]);
      else
        read_primary(placed_digest[k]);
      placed_at[k] = read_loc;
    end
    if (cyc >= due_of(t0) + D_CYCLES)
      fail("placement read after the first release");
    end_phase(20000);
    for (int k = 0; k < 10; k++)
      expect_place($sformatf("new way of record %0d", k), placed_record[k], placed_at[k], expected_at[k]);
    expect_counter("SURVIVORS[0]", count_index(G_SURVIVORS, 0), 10);
    expect_counter("UNTRACKED[0]", count_index(G_UNTRACKED, 0), 0);
    expect_counter("SURVIVORS[1]", count_index(G_SURVIVORS, 1), 0);
    expect_counter("SURVIVORS[2]", count_index(G_SURVIVORS, 2), 0);
    expect_caught(1, 10);
    expect_caught(2, 2);
    expect_table_empty(x);
    expect_table_empty(z);
    verdict();

    // BAD RECORDS
    begin_phase("bad records");
    t0 = cyc + 100;
    x  = fresh_digest();
    add_record(0, t0, x, 100, 1'b0, 1'b1, 1'b0, t0 + 3);
    add(1, t0 + 50, x, 100, 1'b0);
    add_record(2, t0 + 60, x, 1600, 1'b1, 1'b0, 1'b0, t0 + 63);
    add(3, t0 + 70, x, 100, 1'b0);
    add_record(0, t0 + 80, fresh_digest(), 40, 1'b1, 1'b0, 1'b0, t0 + 83);
    end_phase(20000);
    expect_counter("BAD_RECORDS", C_BAD, 3);
    expect_counter("SURVIVORS[1]", count_index(G_SURVIVORS, 1), 1);
    expect_caught(3, 1);
    verdict();

    // REPLACEMENT BEFORE AND AT EXPIRY
    begin_phase("copies before and at the release");
    t0 = cyc + 100;
    x  = fresh_digest();
    d0 = due_of(t0);
    add(0, t0, x, 100, 1'b0);
    add(2, t0 + 100, x, 200, 1'b0);
    add(1, t0 + 200, x, 300, 1'b0);
    if (NTAPS > 4)
      add(4, d0 - 1, x, 400, 1'b0);             // replaces at the last cycle of the window
    add(3, d0, x, 500, 1'b0);                   // meets the release: a new first copy
    end_phase(20000);
    expect_counter("SURVIVORS[3]", count_index(G_SURVIVORS, 3), 1);
    expect_counter("DUP_DROP[1]", count_index(G_DUP, 1), 1);
    if (VARIANT == "A")
      expect_counter("DUP_DROP[2]", count_index(G_DUP, 2), 1);
    else begin
      expect_counter("REPLACED[2]", count_index(G_REPLACED, 2), 1);
      expect_counter("REPLACED[4]", count_index(G_REPLACED, 4), 1);
      if (obs_count[0] > obs_first[0] && r_tap[obs_record[0][obs_first[0]]] != 4)
        fail("release did not carry the replacing handle");
    end
    verdict();

    // OVERSUBSCRIBED PORT
    // At the T floor an idle port takes one 9,600-byte frame with nothing to spare, and the next
    // one only because the backlog has decayed over the 2 cycles between their due times.
    begin_phase("oversubscribed tool port");
    t_value = T_REG_W'(T_MIN);
    t0 = cyc + 100;
    for (int k = 0; k < 10; k++)
      add(k % NTAPS, t0 + 2 * k, fresh_digest(), FRAME_MAX_HIGH, k == 9);
    end_phase(20000);
    if (VARIANT == "A") begin
      expect_counter("ADMITTED[4]", count_index(G_ADMITTED, 4), 2);
      expect_counter("RATE_DROP[4]", count_index(G_RATE, 4), 7);
      expect_counter("ADMITTED[5]", count_index(G_ADMITTED, 5), 1);
    end else begin
      expect_counter("ADMITTED[5]", count_index(G_ADMITTED, 5), 2);
      expect_counter("RATE_DROP[5]", count_index(G_RATE, 5), 8);
    end
    verdict();

    // The two frames admitted above leave 14,428 cycles of backlog, which the next phase must
    // not start against, because the window is far shorter than that here.
    tick(14500);

    // TRANSMIT HOLD
    // The last frame is admitted only because the hold clears the backlog that the first two
    // 9,600-byte frames leave at the T floor.
    begin_phase("transmit hold and backlog reset");
    free_delay_min = 400;
    free_delay_span = 50;
    t0 = cyc + 100;
    d0 = due_of(t0);
    add(0, t0, fresh_digest(), FRAME_MAX_HIGH, 1'b0);
    add(1, t0 + 1, fresh_digest(), FRAME_MAX_HIGH, 1'b0);
    add(2, t0 + 100, fresh_digest(), FRAME_MAX_HIGH, 1'b0);
    if (NTOOL > 1)
      add(1, t0 + 100, fresh_digest(), 200, 1'b1);
    add(3, t0 + 200, fresh_digest(), FRAME_MAX_HIGH, 1'b0);
    wait_until(d0 + D_CYCLES + 50);
    @(negedge clk) tx_hold[0] = 1'b1;
    wait_until(d0 + D_CYCLES + 150);
    @(negedge clk) tx_hold[0] = 1'b0;
    end_phase(20000);
    expect_counter("TX_RESET_DROP", count_index(G_TXRESET, tool_phy(0)), 3);
    expect_counter("TX_HELD", count_index(G_TXHELD, tool_phy(0)), 1);
    expect_counter("ADMITTED", count_index(G_ADMITTED, tool_phy(0)), 3);
    expect_counter("RATE_DROP", count_index(G_RATE, tool_phy(0)), 0);
    free_delay_min = 4;
    free_delay_span = 60;
    t_value = T_REG_W'(T_DEFAULT);
    verdict();
    tick(7300);                                 // last frame's backlog decays

    // T AND PREFERENCE AT THE KEY
    // The ranks are reversed and restored, each change straddled by two copies one cycle apart,
    // and T drops to its floor between the due times of a burst of 3,600-byte frames. The reset T
    // admits the four frames due before the change and the floor none after it. Ranks and T taken
    // at issue, D later, would turn the copy just before each rank change the other way and drop
    // the fourth frame due before the T change.
    begin_phase("T and PREFERENCE taken at the key");
    t0 = cyc + 100;
    x  = fresh_digest();
    y  = fresh_digest();
    z  = fresh_digest();
    w  = fresh_digest();
    add(0, t0 + 200, x, 100, 1'b0);
    add(0, t0 + 210, y, 100, 1'b0);
    add(0, t0 + 220, z, 100, 1'b0);
    add(0, t0 + 230, w, 100, 1'b0);
    wait_until(t0 + 300);
    changes = npref;
    @(negedge clk) pref = 15'h029C;                 // tap t at rank 4 - t
    while (npref == changes)
      @(negedge clk);
    c = pref_c[npref-1];
    add(1, c - 1, x, 100, 1'b0);
    add(1, c, y, 100, 1'b0);
    changes = npref;
    @(negedge clk) pref = 15'h4688;
    while (npref == changes)
      @(negedge clk);
    c2 = pref_c[npref-1];
    if (c2 - c < D_CYCLES)
      fail($sformatf("second PREFERENCE change %0d cycles after the first", c2 - c));
    add(1, c2 - 1, z, 100, 1'b0);
    add(1, c2, w, 100, 1'b0);
    t1 = t0 + 400;
    for (int k = 0; k < 8; k++)
      add(k % NTAPS, t1 + 16 * k, fresh_digest(), 3600, 1'b0);
    wait_until(due_of(t1) + 53);
    changes = ntick;
    @(negedge clk) t_value = T_REG_W'(T_MIN);
    while (ntick == changes)
      @(negedge clk);
    c = tick_c[ntick-1];
    if (c <= due_of(t1 + 48) || c > due_of(t1 + 64))
      fail($sformatf("T changed at %0d, outside (%0d, %0d]", c, due_of(t1 + 48), due_of(t1 + 64)));
    end_phase(20000);
    if (VARIANT == "A")
      expect_counter("DUP_DROP[1]", count_index(G_DUP, 1), 4);
    else begin
      expect_counter("REPLACED[1]", count_index(G_REPLACED, 1), 2);
      expect_counter("DUP_DROP[1]", count_index(G_DUP, 1), 2);
    end
    expect_counter("ADMITTED", count_index(G_ADMITTED, tool_phy(0)), 8);
    expect_counter("RATE_DROP", count_index(G_RATE, tool_phy(0)), 4);
    t_value = T_REG_W'(T_DEFAULT);
    tick(8);
    if (t_active != t_value || pref_active != pref)
      fail("T or PREFERENCE not in force after the engine went idle");
    verdict();

    // RECLAIM
    begin_phase("reclaim with out-of-order frees");
    free_delay_span = 1500;
    ready_percent = 70;
    t0 = cyc + 100;
    uniques(t0, 300, 7, 64);
    for (int k = 0; k < 30; k++) begin
      x = fresh_digest();
      add(k % NTAPS, t0 + 2200 + 13 * k, x, 500, 1'b1);
      add((k + 2) % NTAPS, t0 + 2200 + 13 * k + 900, x, 500, 1'b1);
    end
    // a second free of a held record within the free pipeline's forwarding window
    wait_until(t0 + 2500);
    echo_free = 1'b1;
    drain(30000);
    if (echo_free)
      fail("repeated free not sent");
    @(negedge clk);
    extra_free_data = {2'b00, HANDLE_W'(handle_of(last_added))};
    extra_free = 1'b1;
    tick(4);
    extra_free_data = {2'b00, 3'd0, REC_W'(packer_rec[0] + 100)};
    extra_free = 1'b1;
    tick(10);
    extra_expect[C_DOUBLE_FREE - 40] = 3;
    end_phase(30000);
    free_delay_span = 60;
    ready_percent = 100;
    verdict();

    // TABLE DEBUG
    begin_phase("table debug access");
    t0 = cyc + 100;
    y  = fresh_digest();
    // No other digest of the phase may take the buddy, or the placement would pass subtable 0 by.
    if (!y[0])
      void'(fresh_digest());
    add(1, t0 + 100, y, 100, 1'b0);
    yi = last_added;
    uniques(t0, 150, 20, 100);
    wait_until(t0 + 100 + D_CYCLES + 50);
    debug_read(first_loc(y), value);
    if (value.kind != KIND_SINGLE || value.tag != y[63:12] || value.low != 5'b00010)
      fail($sformatf("debug read during traffic returned %h", value));
    debug_read(first_loc(y) ^ 14'h1, value);
    if (value != '0)
      fail("debug read of an empty way");
    e = {KIND_SINGLE, 52'h1, 13'd5, 5'b01000};
    debug_write(first_loc(y) ^ 14'h1, e);
    if (!dbg_refused)
      fail("debug write accepted during traffic");
    ingest_en = 1'b0;
    debug_write(first_loc(y) ^ 14'h1, e);
    if (!dbg_refused)
      fail("debug write accepted with the wheel not empty");
    drain(20000);
    z = fresh_digest();
    // The written primary names slot 0, whose handle word was written by the first frame after
    // the reset, and tap 0 ranks lowest, so a copy from it never replaces in variant B.
    e = {KIND_SINGLE, z[63:12], 13'd0, 5'b01000};
    debug_write(first_loc(z), e);
    if (dbg_refused)
      fail("debug write refused while idle");
    debug_read(first_loc(z), value);
    if (value != e)
      fail($sformatf("debug read back %h", value));
    ingest_en = 1'b1;
    add(0, cyc + 20, z, 100, 1'b0);
    end_phase(20000);
    expect_counter("DUP_DROP[0]", count_index(G_DUP, 0), 1);
    ingest_en = 1'b0;
    debug_read(first_loc(z), value);
    if (value.low != 5'b01001)
      fail("tap set after the debug-written entry matched");
    debug_write(first_loc(z), '0);
    ingest_en = 1'b1;
    verdict();

    // LATE RECORD
    begin_phase("late record");
    t0 = cyc + 100;
    add(0, t0, fresh_digest(), 100, 1'b0);
    add_record(1, t0 - 40, fresh_digest(), 100, 1'b1, 1'b1, 1'b0, t0 + D_CYCLES + 40);
    r_key[last_added] = t0;                     // looked up after the record of tap 0, so released after it
    extra_expect[count_index(G_LATE, 1) - 40] = 1;
    end_phase(20000);
    expect_counter("LATE[1]", count_index(G_LATE, 1), 1);
    expect_counter("SURVIVORS[1]", count_index(G_SURVIVORS, 1), 1);
    verdict();

    // COUNTERS
    phase_name = "parity count, snapshot and clear";
    errors = 0;
    pulse_clear();
    repeat (3) begin
      @(negedge clk) parity_err = 1'b1;
      @(negedge clk) parity_err = 1'b0;
    end
    snapshot();
    expect_counter("SRAM_PARITY_ERR", C_PARITY, 3);
    @(negedge clk) parity_err = 1'b1;
    @(negedge clk) parity_err = 1'b0;
    tick(2);
    expect_counter("shadow kept", C_PARITY, 3);
    snapshot();
    expect_counter("SRAM_PARITY_ERR", C_PARITY, 4);
    pulse_clear();
    expect_counter("shadow after clear", C_PARITY, 4);
    snapshot();
    expect_counter("cleared", C_PARITY, 0);
    verdict();

    // RANDOM TRAFFIC
    begin_phase("random traffic");
    ready_percent = 80;
    t0 = cyc + 100;
    t1 = t0;
    for (int k = 0; k < 500; k++) begin
      int tap, copies;
      t1 += $urandom % 40;
      tap = $urandom % NTAPS;
      x = fresh_digest();
      if ($urandom % 16 == 0)
        add_record(tap, t1, x, 64 + $urandom % 1460, 1'b0, 1'b1, 1'($urandom), t1 + 3);
      else
        add(tap, t1, x, 64 + $urandom % 1460, 1'($urandom));
      copies = $urandom % 3;
      for (int j = 1; j <= copies; j++)
        add((tap + j) % NTAPS, t1 + j * 700 + $urandom % 1200, x, 64 + $urandom % 1460, 1'($urandom));
    end
    end_phase(60000);
    ready_percent = 100;
    verdict();

    // CORE RESET IN TRAFFIC
    phase_name = "core reset in traffic";
    errors = 0;
    t0 = cyc + 100;
    uniques(t0, 100, 9, 100);
    wait_until(t0 + 600);
    @(negedge clk) rst = 1'b1;
    tick(2);
    snapshot();
    for (int k = 0; k < NCOUNT; k++)
      held[k] = counter(40 + k);
    forget_traffic();
    add(2, 2100, fresh_digest(), 64, 1'b0);
    r_send[tap_list[2][0]] = 0;
    rst = 1'b0;
    @(negedge clk) dbg_loc = first_loc(y);
    dbg_rd = 1'b1;
    @(negedge clk) dbg_rd = 1'b0;
    if (!dbg_busy)
      fail("debug read in the first cycle after reset not taken");
    snapshot();
    for (int k = 0; k < NCOUNT; k++)
      if (counter(40 + k) != held[k])
        fail($sformatf("counter %0d changed across the reset", 40 + k));
    while (!core_ready)
      @(negedge clk);
    if (cyc < 2048 || cyc > 2060)
      fail($sformatf("core_ready at cycle %0d after reset", cyc));
    while (dbg_busy)
      @(negedge clk);
    if (dbg_rdata != '0)
      fail("table not swept");
    if (dut.u_window.w_now != W_REG_W'(2500) || dut.u_window.current.w_new != W_REG_W'(2500))
      fail($sformatf("W is %0d after the reset, the register holds 2500", dut.u_window.w_now));
    begin_phase("core reset in traffic");
    for (int t = 0; t < NTAPS; t++)
      tap_first[t] = 0;
    uniques(cyc + 50, 8, 20, 100);
    end_phase(W_DEFAULT + 10000);
    verdict();

    // FRAMES IN FLIGHT AT ENGINE RESETS
    // The reader holds frames for long and the wire is slow, so the first reset meets frames
    // queued, held by the reader and handed to the wire. One frame is reported lost from the
    // frame FIFO before the reset and one in its first cycle, the last port is held for a
    // transmit reset across it, and a second reset comes while the loss is being counted. Each
    // admitted frame must end up sent or in TX_RESET_DROP.
    phase_name = "frames in flight at engine resets";
    errors = 0;
    while (sent[0] != handed[0] || sent[NTOOL-1] != handed[NTOOL-1])
      @(negedge clk);
    pulse_clear();
    for (int p = 0; p < NTOOL; p++) begin
      sent_base[p] = sent[p];
      held_drops[p] = 0;
    end
    free_delay_min = 300;
    free_delay_span = 300;
    send_gap = 97;
    t0 = cyc + 100;
    c = obs_count[0];
    uniques(t0, 200, 6, 100);
    while (handed[0] - sent[0] < 3 || sent[0] - sent_base[0] < 2 || obs_count[0] - c < 40 || out_count < 10) begin
      if (cyc > t0 + W_DEFAULT + 20000) begin
        fail("frames never in flight");
        break;
      end
      @(negedge clk);
    end
    @(negedge clk) tx_lost[0] = 1'b1;
    handed[0] = handed[0] - 1;
    @(negedge clk) tx_lost[0] = 1'b0;
    if (NTOOL > 1)
      tx_hold[NTOOL-1] = 1'b1;
    tick(20);
    @(negedge clk) rst = 1'b1;
    tx_lost[0] = 1'b1;
    handed[0] = handed[0] - 1;
    forget_traffic();
    @(negedge clk) tx_lost[0] = 1'b0;
    tick(3);
    rst = 1'b0;
    tick(24);
    if (dut.g_flight[0].loss < 4)
      fail($sformatf("%0d frames left to count at the second reset", dut.g_flight[0].loss));
    rst = 1'b1;
    tick(4);
    rst = 1'b0;
    tx_hold = '0;
    while (!core_ready)
      @(negedge clk);
    snapshot();
    for (int p = 0; p < NTOOL; p++) begin
      longint admitted, met_in_hold, dropped;
      admitted    = counter(count_index(G_ADMITTED, tool_phy(p)));
      met_in_hold = counter(count_index(G_TXHELD, tool_phy(p)));
      dropped     = counter(count_index(G_TXRESET, tool_phy(p)));
      if (admitted == 0 || dropped == 0)
        fail($sformatf("port %0d: %0d admitted, %0d in TX_RESET_DROP, the case is not met", p, admitted, dropped));
      $display("port %0d: ADMITTED %0d, TX_HELD %0d, %0d sent, TX_RESET_DROP %0d", p, admitted, met_in_hold,
               sent[p] - sent_base[p], dropped);
      if (met_in_hold != held_drops[p])
        fail($sformatf("port %0d: TX_HELD %0d, but %0d survivors were met in a hold", p, met_in_hold, held_drops[p]));
      if (admitted + met_in_hold != longint'(sent[p] - sent_base[p]) + dropped)
        fail($sformatf("port %0d: ADMITTED %0d + TX_HELD %0d, but %0d sent and TX_RESET_DROP %0d",
                       p, admitted, met_in_hold, sent[p] - sent_base[p], dropped));
    end
    free_delay_min = 4;
    free_delay_span = 60;
    send_gap = 8;
    verdict();
  endtask

  initial begin
    for (int t = 0; t < MAX_TAPS; t++) begin
      tap_first[t] = 0; tap_count[t] = 0; tap_sent[t] = 0; packer_rec[t] = 0; packer_addr[t] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      obs_count[p] = 0; backlog[p] = 0; t_ref_valid[p] = 1'b0;
    end
    for (int k = 0; k < 16384; k++)
      model_table[k] = '0;
    run_cases();
    $display("core_tb variant %s: %0d cycles", VARIANT == "A" ? "A" : "B", cyc);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
