// Ingress merge: issues lookups, releases and debug accesses to the table in (key, class, tap) order.
module pd_merge
  import pd_pkg::*;
#(
  parameter byte VARIANT = "A",
  parameter int  NTAPS   = (VARIANT == "A") ? 4 : 5
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [TIME_W-1:0]    now,

  // REGISTERS
  input  logic [T_REG_W-1:0]   t_value,
  input  logic [14:0]          pref,
  output logic [T_REG_W-1:0]   t_active,          // in force for keys from the cycle it changes
  output logic [14:0]          pref_active,

  // RECORDS
  input  logic [NTAPS-1:0]     push,
  input  record_t              push_data [NTAPS],
  output logic [NTAPS-1:0]     queue_full,

  // WHEEL
  input  logic                 wheel_head_valid,
  input  slot_t                wheel_head,
  input  logic                 wheel_waiting,
  output logic                 wheel_pop,
  output logic                 wheel_append,
  output slot_t                wheel_slot,

  // WINDOW
  output logic                 passed,
  output logic [TIME_W-1:0]    passed_key,
  output logic                 due_start,
  output logic [TIME_W-1:0]    due_ts,
  input  logic [TIME_W-1:0]    due,

  // TABLE
  output logic                 op_valid,
  input  logic                 op_ready,
  input  logic                 op_hold,
  output op_kind_t             op_kind,
  output logic                 op_tracked,
  output logic [DIGEST_W-1:0]  op_digest,
  output logic [TAP_W-1:0]     op_tap,
  output logic [HANDLE_W-1:0]  op_handle,
  output logic [LOC_W-1:0]     op_loc,
  output entry_t               op_wdata,
  output logic [14:0]          op_pref,
  output logic [SIDEBAND_W-1:0] op_sideband,       // returned with the table's result
  input  logic                 res_valid,
  input  op_kind_t             res_kind,
  input  logic                 res_match,
  input  logic                 res_replace,
  input  logic                 res_insert,
  input  logic                 res_full,
  input  logic [LOC_W-1:0]     res_loc,
  input  logic [HANDLE_W-1:0]  res_free,
  input  logic [HANDLE_W-1:0]  res_handle,
  input  entry_t               res_entry,
  input  logic [SIDEBAND_W-1:0] res_sideband,

  // RELEASES
  output logic                 rel_valid,
  input  logic                 rel_ready,
  output logic [HANDLE_W-1:0]  rel_handle,
  output logic [TIME_W-1:0]    rel_due,
  output logic                 rel_tool,
  output logic [T_REG_W-1:0]   rel_tick,

  // FREES
  output logic                 merge_free_valid,
  input  logic                 merge_free_ready,
  output logic [HANDLE_W-1:0]  merge_free_handle,
  output logic                 table_free_valid,
  output logic [HANDLE_W-1:0]  table_free_handle,

  // TABLE DEBUG
  input  logic                 dbg_rd,
  input  logic                 dbg_wr,
  input  logic [LOC_W-1:0]     dbg_loc,
  input  entry_t               dbg_wdata,
  input  logic                 dbg_write_ok,      // ingest off, admission idle, no record offered
  output logic                 dbg_busy,
  output logic                 dbg_refused,
  output entry_t               dbg_rdata,
  output logic                 idle,              // no slot, no release and no operation pending

  // EVENTS
  output logic                 ev_lookup,
  output logic                 ev_release,
  output logic                 ev_bad,
  output logic                 ev_wheel_full,
  output logic [NTAPS-1:0]     ev_late,
  output logic [NTAPS-1:0]     ev_dup,
  output logic [NTAPS-1:0]     ev_replaced,
  output logic [NTAPS-1:0]     ev_survivor,
  output logic [NTAPS-1:0]     ev_untracked
);
  localparam int N = NTAPS + 1;                   // candidate 0 is the wheel head, then the taps
  localparam int RELEASE_DEPTH_LOG2 = 3;
  localparam logic [14:0] PREF_RESET = 15'h4688;  // tap t at rank t, as in the register file

  typedef struct packed {
    logic [DIGEST_W-1:0] digest;
    logic [TIME_W-1:0]   ts;
    logic                tool;
    logic [REC_W-1:0]    rec;
    logic                ok;
  } queued_t;

  function automatic logic not_before(input logic [TIME_W-1:0] a, input logic [TIME_W-1:0] b);
    logic [TIME_W-1:0] d;
    d = b - a;
    return !d[TIME_W-1];                          // a <= b
  endfunction

  // RECORD QUEUES
  logic [NTAPS-1:0] head_valid, filling, empty, pop;
  logic             queues_empty;
  queued_t          head [NTAPS];

  for (genvar t = 0; t < NTAPS; t++) begin : g_queue
    record_t data;
    queued_t entry;

    assign data  = push_data[t];
    assign entry = {data.digest, data.ts, data.tool, data.rec, data.fcs_ok && data.len_ok};

    pd_queue #(.WIDTH($bits(queued_t)), .DEPTH_LOG2(4)) u_queue (
      .clk, .rst,
      .push(push[t]), .push_data(entry), .full(queue_full[t]),
      .pop(pop[t]), .head_valid(head_valid[t]), .head(head[t]),
      .filling(filling[t]), .empty(empty[t]));
  end

  assign queues_empty = &empty;

  // T AND PREFERENCE
  // Both are taken at an operation's key, as the model takes them, so an operation keyed before
  // config_since gets the values that were in force before it. A further change waits until the
  // merge has passed config_since, so no operation still to be issued needs an older value.
  // The register values are sampled once on the way in, because they come from the host unit.
  logic [T_REG_W-1:0] tick_written, tick_before;
  logic [14:0]        pref_written, pref_before;
  logic [TIME_W-1:0]  config_since, config_age;
  logic               config_differs, config_passed, config_switch;

  assign config_age    = passed_key - config_since;
  assign config_switch = config_passed && config_differs;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tick_written   <= T_REG_W'(T_DEFAULT);
      pref_written   <= PREF_RESET;
      config_differs <= 1'b0;
      config_passed  <= 1'b1;
      config_since   <= '0;
      t_active       <= T_REG_W'(T_DEFAULT);
      tick_before    <= T_REG_W'(T_DEFAULT);
      pref_active    <= PREF_RESET;
      pref_before    <= PREF_RESET;
    end else begin
      tick_written   <= t_value;
      pref_written   <= pref;
      config_differs <= tick_written != t_active || pref_written != pref_active;
      if (config_switch) begin
        config_passed <= 1'b0;
        config_since  <= now + 1'b1;              // the first cycle with the new values
        t_active      <= tick_written;
        tick_before   <= t_active;
        pref_active   <= pref_written;
        pref_before   <= pref_active;
      end else if (passed && !config_age[TIME_W-1]) begin
        config_passed <= 1'b1;
      end
    end

  // SELECTION
  // Keys are compared by their distance, so wrap never matters while pending keys lie
  // within half the time range of each other.
  logic [TIME_W-1:0] horizon;                     // now - D
  logic [TIME_W-1:0] last_key;                    // latest key issued
  logic              last_valid;
  logic [N-1:0]      valid, win, eligible, late, fresh, pick;
  logic [TIME_W-1:0] key [N];
  logic              waiting;

  always_comb begin
    queued_t candidate;
    valid[0] = wheel_head_valid;
    key[0]   = wheel_head.due;
    for (int t = 0; t < NTAPS; t++) begin
      candidate  = head[t];
      valid[t+1] = head_valid[t];
      key[t+1]   = candidate.ts;
    end
    waiting = wheel_waiting || (|filling);

    // Ties go to the lower index, so a release beats a lookup at its due time and a copy
    // arriving exactly at its original's due misses and becomes a new first copy.
    for (int i = 0; i < N; i++) begin
      win[i] = valid[i];
      for (int j = 0; j < N; j++)
        if (j != i && valid[j])
          win[i] = win[i] && ((i < j) ? not_before(key[i], key[j]) : !not_before(key[j], key[i]));
      eligible[i] = not_before(key[i], horizon);
      late[i]     = last_valid && key[i] != last_key && not_before(key[i], last_key);
      fresh[i]    = not_before(config_since, key[i]);
    end
    pick = waiting ? '0 : (win & eligible);
  end

  logic [N-1:0]      sel_pick, sel_late, sel_fresh;
  logic              sel_ok, sel_idle;
  logic [TIME_W-1:0] sel_horizon;
  logic              issue, issued;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      horizon   <= TIME_W'(-D_CYCLES);
      sel_pick  <= '0;
      sel_late  <= '0;
      sel_fresh <= '0;
      sel_ok    <= 1'b0;
      sel_idle  <= 1'b0;
      issued    <= 1'b0;
    end else begin
      horizon     <= horizon + 1'b1;
      sel_pick    <= pick;
      sel_late    <= late;
      sel_fresh   <= config_switch ? '0 : fresh;
      sel_idle    <= !waiting && !(|pick);
      sel_horizon <= horizon;
      sel_ok      <= !issue && !issued;           // heads change two cycles after an issue
      issued      <= issue;
    end


  // CHOSEN CANDIDATE
  // The pick is registered once more with its fields, so the table address starts from flops.
  // The pops are registered too, and the next pick waits for the heads to settle, one issue
  // at most in four cycles, the table's own rate.
  queued_t             record, chosen;
  logic [TAP_W-1:0]    record_tap, chosen_tap;
  logic [NTAPS-1:0]    chosen_here;               // chosen_tap, one-hot
  logic                record_late, chosen_late;
  logic                record_fresh, chosen_fresh;
  logic                chosen_ok, chosen_release, chosen_record, chosen_idle;
  slot_t               chosen_slot;
  logic [TIME_W-1:0]   chosen_horizon;

  always_comb begin
    record       = '0;
    record_tap   = '0;
    record_late  = sel_late[0];
    record_fresh = sel_fresh[0];
    for (int t = 0; t < NTAPS; t++)
      if (sel_pick[t+1]) begin
        record       = head[t];
        record_tap   = TAP_W'(t);
        record_late  = sel_late[t+1];
        record_fresh = sel_fresh[t+1];
      end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      chosen_ok <= 1'b0;
    else
      chosen_ok <= sel_ok && !issue;

  always_ff @(posedge clk) begin
    chosen_release <= sel_pick[0];
    chosen_record  <= |sel_pick[N-1:1];
    chosen_idle    <= sel_idle;
    chosen         <= record;
    chosen_tap     <= record_tap;
    chosen_here    <= sel_pick[N-1:1];
    chosen_late    <= record_late;
    chosen_fresh   <= record_fresh && !config_switch;
    chosen_slot    <= wheel_head;
    chosen_horizon <= sel_horizon;
  end

  // ISSUE
  logic                pick_release, pick_record;
  logic                inflight, dbg_rd_pending, dbg_wr_pending;
  logic [13:0]         reserved;                  // slots stored or promised to lookups in flight
  logic [RELEASE_DEPTH_LOG2:0] release_count;     // releases issued and not yet taken by admission
  logic                release_room, wheel_room;
  logic                do_dbg_wr, do_release, do_bad, do_wheel_full, do_lookup, do_dbg_rd;
  logic                release_issue, record_issue;
  logic [LOC_W-1:0]    dbg_loc_q;
  entry_t              dbg_wdata_q;

  assign pick_release = chosen_ok && chosen_release;
  assign pick_record  = chosen_ok && chosen_record;
  assign release_room = release_count < (RELEASE_DEPTH_LOG2 + 1)'(1 << RELEASE_DEPTH_LOG2);
  assign wheel_room   = reserved < 14'(WHEEL_SLOTS);

  // TABLE READY
  // The table's ready flag is rebuilt here one cycle ahead from the operations issued, so an
  // issue never waits on a path from the table. Only the end of the sweep is seen a cycle late.
  // The table warns with op_hold a cycle before it refuses the cycle 5 of a late writer.
  logic       table_ready;
  logic [2:0] table_busy;                         // table stages 1 to 3 of the last operation
  logic       table_held;                         // the table's cycle 5 of a late writer

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      table_ready <= 1'b0;
      table_busy  <= '0;
      table_held  <= 1'b0;
    end else begin
      table_ready <= !op_valid && !table_busy[0] && !table_busy[1] && !op_hold
                     && (op_ready || table_busy[2] || table_held);
      table_busy  <= {table_busy[1:0], op_valid};
      table_held  <= op_hold;
    end

`ifndef SYNTHESIS
  // After the first operation the copy must match exactly, or the table loses capacity.
  bit issued_once;

  always @(posedge clk)
    if (rst)
      issued_once <= 1'b0;
    else begin
      if (op_valid)
        issued_once <= 1'b1;
      if (table_ready && !op_ready || issued_once && table_ready != op_ready)
        $error("pd_merge: table_ready %b, op_ready %b", table_ready, op_ready);
    end
`endif

  assign do_dbg_wr     = dbg_wr_pending && table_ready;
  // An untracked release passes through the table too, so releases reach admission in ring order.
  assign do_release    = !dbg_wr_pending && pick_release && table_ready && release_room;
  assign do_bad        = !dbg_wr_pending && pick_record && !chosen.ok && merge_free_ready;
  assign do_wheel_full = !dbg_wr_pending && pick_record && chosen.ok && !wheel_room && merge_free_ready;
  assign do_lookup     = !dbg_wr_pending && pick_record && chosen.ok && wheel_room && table_ready;
  // A debug read goes only when nothing is eligible, so its order against traffic is free.
  assign do_dbg_rd     = !dbg_wr_pending && chosen_ok && chosen_idle && dbg_rd_pending && table_ready;

  assign issue         = do_dbg_wr || do_release || do_bad || do_wheel_full || do_lookup || do_dbg_rd;
  assign release_issue = do_release;
  assign record_issue  = do_bad || do_wheel_full || do_lookup;

  // The record queues and the wheel are placed apart from the merge, so their pops are
  // registered on the way.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wheel_pop <= 1'b0;
      pop       <= '0;
    end else begin
      wheel_pop <= release_issue;
      pop       <= record_issue ? chosen_here : '0;
    end

  // table operation
  assign op_valid   = do_dbg_wr || do_release || do_lookup || do_dbg_rd;
  assign op_tracked = chosen_slot.tracked;

  assign op_digest = chosen.digest;
  assign op_tap    = chosen_tap;
  assign op_handle = {chosen_tap, chosen.rec};
  assign op_wdata  = dbg_wdata_q;
  assign op_pref   = chosen_fresh ? pref_active : pref_before;

  // The kind and location select the table's read address, which fans out to every table RAM
  // across the device. Both are registered from the next values of the flops they depend on,
  // so the address is one LUT after a flop. They follow the pick whether or not it will be
  // issued, because they only matter with an issue, and so stay clear of the issue logic.
  logic             wr_pending_next;
  logic [LOC_W-1:0] dbg_loc_next;
  logic             dbg_take, dbg_wr_take;

  assign dbg_take        = !dbg_busy && (dbg_rd || dbg_wr);
  assign wr_pending_next = (dbg_wr_pending && !do_dbg_wr) || dbg_wr_take;
  assign dbg_loc_next    = dbg_take ? dbg_loc : dbg_loc_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      op_kind <= OP_DBG_RD;
      op_loc  <= '0;
    end else begin
      if (wr_pending_next)
        op_kind <= OP_DBG_WR;
      else if (sel_pick[0])
        op_kind <= OP_RELEASE;
      else if (|sel_pick[N-1:1])
        op_kind <= OP_LOOKUP;
      else
        op_kind <= OP_DBG_RD;
      op_loc <= (wr_pending_next || !sel_pick[0]) ? dbg_loc_next : wheel_head.loc_or_handle;
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && op_valid) begin
      if (op_kind != (dbg_wr_pending ? OP_DBG_WR : pick_release ? OP_RELEASE : pick_record ? OP_LOOKUP : OP_DBG_RD))
        $error("pd_merge: registered op_kind differs");
      if (op_loc != ((dbg_wr_pending || !pick_release) ? dbg_loc_q : chosen_slot.loc_or_handle))
        $error("pd_merge: registered op_loc differs");
    end
`endif

  // The merge has passed a key once it issues it, or once nothing is left at or before the horizon.
  assign passed     = do_release || do_lookup || do_wheel_full || (chosen_ok && chosen_idle);
  assign passed_key = pick_release ? chosen_slot.due : pick_record ? chosen.ts : chosen_horizon;

  assign due_start = do_lookup;
  assign due_ts    = chosen.ts;

  // The free is registered on its way to the free queues. A free is made only while the queue
  // has room, and the next issue is at least three cycles later, so the queue still has room
  // when the registered free reaches it.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      merge_free_valid <= 1'b0;
    else
      merge_free_valid <= do_bad || do_wheel_full;

  always_ff @(posedge clk)
    merge_free_handle <= {chosen_tap, chosen.rec};

  // The latest key only moves forward, so a late record leaves it in place.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      last_valid <= 1'b0;
      last_key   <= '0;
    end else if (do_release && !chosen_late) begin
      last_valid <= 1'b1;
      last_key   <= chosen_slot.due;
    end else if ((do_lookup || do_wheel_full) && !chosen_late) begin
      last_valid <= 1'b1;
      last_key   <= chosen.ts;
    end

  // OPERATION IN FLIGHT
  logic [TAP_W-1:0]   fl_tap;
  logic [REC_W-1:0]   fl_rec;
  logic               fl_tool;
  logic [TIME_W-1:0]  fl_due;
  logic [T_REG_W-1:0] fl_tick, chosen_tick;

  assign chosen_tick = chosen_fresh ? t_active : tick_before;

  // The table returns these with the result, because a second operation can be issued before
  // the first one's result.
  logic [1:0] inflight_count;

  assign op_sideband = {chosen_tap, chosen.rec, chosen_release ? chosen_slot.tool : chosen.tool, chosen_slot.due,
                        chosen_tick};
  assign {fl_tap, fl_rec, fl_tool, fl_due, fl_tick} = res_sideband;
  assign inflight = (inflight_count != '0);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      inflight_count <= '0;
    else
      inflight_count <= inflight_count + 2'(op_valid) - 2'(res_valid);

  // RESULTS
  logic result_lookup, result_release;

  assign result_lookup  = res_valid && res_kind == OP_LOOKUP;
  assign result_release = res_valid && res_kind == OP_RELEASE;

  assign table_free_valid  = result_lookup && res_match;
  assign table_free_handle = res_free;

  // The window gives a lookup's due time three cycles after its issue and holds it only
  // until three cycles after the next one, which can come before the table's result, so it
  // is taken here in the fourth cycle and held.
  logic [3:0]        due_wait;
  logic [TIME_W-1:0] due_held;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      due_wait <= '0;
    else
      due_wait <= {due_wait[2:0], due_start};

  always_ff @(posedge clk)
    if (due_wait[3])
      due_held <= due;

`ifndef SYNTHESIS
  // Each lookup's result must see its own due time.
  logic [TIME_W-1:0] due_issued [$];

  always @(posedge clk)
    if (rst)
      due_issued.delete();
    else begin
      if (result_lookup && (due_issued.size() == 0 || due_held != due_issued.pop_front()))
        $error("pd_merge: a lookup result met another lookup's due time");
      if (due_wait[3])
        due_issued.push_back(due);
    end
`endif

  assign wheel_append = result_lookup && (res_insert || res_full);
  assign wheel_slot   = {res_insert, fl_tool, due_held, res_insert ? res_loc : {fl_tap, fl_rec}};

  // RELEASE QUEUE
  logic                 release_push;
  logic [HANDLE_W-1:0]  release_handle;
  logic [TIME_W+HANDLE_W+T_REG_W:0] release_head;

  // A release takes the handle that the table holds when it runs, so a variant B replacement
  // with a key before the due time is released in place of the original, and one at the
  // due time comes after the release and is looked up as a new first copy.
  assign release_push   = result_release;
  assign release_handle = res_handle;

  pd_queue #(.WIDTH(TIME_W + HANDLE_W + T_REG_W + 1), .DEPTH_LOG2(RELEASE_DEPTH_LOG2)) u_release (
    .clk, .rst,
    .push(release_push),
    .push_data({release_handle, fl_due, fl_tool, fl_tick}),
    .full(),
    .pop(rel_valid && rel_ready), .head_valid(rel_valid), .head(release_head),
    .filling(), .empty());

  assign {rel_handle, rel_due, rel_tool, rel_tick} = release_head;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reserved      <= '0;
      release_count <= '0;
    end else begin
      reserved      <= reserved + 14'(do_lookup) - 14'(release_issue) - 14'(result_lookup && res_match);
      release_count <= release_count + (RELEASE_DEPTH_LOG2 + 1)'(do_release)
                                     - (RELEASE_DEPTH_LOG2 + 1)'(rel_valid && rel_ready);
    end

  assign idle = reserved == '0 && release_count == '0 && !inflight;

  // TABLE DEBUG
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dbg_rd_pending <= 1'b0;
      dbg_wr_pending <= 1'b0;
      dbg_busy       <= 1'b0;
      dbg_refused    <= 1'b0;
      dbg_rdata      <= '0;
    end else begin
      if (do_dbg_rd)
        dbg_rd_pending <= 1'b0;
      if (do_dbg_wr)
        dbg_wr_pending <= 1'b0;
      if (res_valid && res_kind == OP_DBG_RD)
        dbg_rdata <= res_entry;
      if (res_valid && (res_kind == OP_DBG_RD || res_kind == OP_DBG_WR))
        dbg_busy <= 1'b0;

      if (!dbg_busy && dbg_rd) begin
        dbg_rd_pending <= 1'b1;
        dbg_busy       <= 1'b1;
      end else if (!dbg_busy && dbg_wr) begin
        if (dbg_write_ok && queues_empty && idle) begin
          dbg_busy       <= 1'b1;
          dbg_refused    <= 1'b0;
        end else begin
          dbg_refused    <= 1'b1;
        end
      end
      if (dbg_wr_take)
        dbg_wr_pending <= 1'b1;
    end

  // A write is accepted on the values sampled with its pulse and goes pending a cycle later,
  // so the acceptance stays out of the table address. Nothing can be issued in that cycle,
  // because the merge was idle and no debug read was pending.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      dbg_wr_take <= 1'b0;
    else
      dbg_wr_take <= !dbg_busy && !dbg_rd && dbg_wr && dbg_write_ok && queues_empty && idle;

  always_ff @(posedge clk)
    if (dbg_take) begin
      dbg_loc_q   <= dbg_loc;
      dbg_wdata_q <= dbg_wdata;
    end

  // EVENTS
  assign ev_lookup     = do_lookup || do_wheel_full;
  assign ev_release    = release_issue;
  assign ev_bad        = do_bad;
  assign ev_wheel_full = do_wheel_full;

  for (genvar t = 0; t < NTAPS; t++) begin : g_event
    logic result_here;

    assign result_here     = result_lookup && fl_tap == TAP_W'(t);
    assign ev_late[t]      = (do_lookup || do_wheel_full) && chosen_tap == TAP_W'(t) && chosen_late;
    assign ev_dup[t]       = result_here && res_match && !res_replace;
    assign ev_replaced[t]  = result_here && res_replace;
    assign ev_survivor[t]  = result_here && (res_insert || res_full);
    assign ev_untracked[t] = result_here && res_full;
  end
endmodule
