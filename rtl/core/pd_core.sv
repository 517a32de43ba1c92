// Core domain: ingress merge, pending table, timing wheel, records and admission.
module pd_core
  import pd_pkg::*;
#(
  parameter byte VARIANT = "A",
  parameter int  NTAPS   = (VARIANT == "A") ? 4 : 5,
  parameter int  NTOOL   = (VARIANT == "A") ? 2 : 1
) (
  input  logic                        clk,
  input  logic                        rst,               // engine reset, core domain

  output logic [TIME_W-1:0]           now,
  output logic                        core_ready,        // sweep finished
  output logic                        wheel_empty,

  // RECORDS, per tap
  input  logic [NTAPS-1:0]            rec_valid,
  output logic [NTAPS-1:0]            rec_ready,
  input  record_t                     rec_data [NTAPS],
  output tail_t                       tail [NTAPS],
  output tail_t                       next_head [NTAPS],

  // DESCRIPTORS, per tool port; variant A port 0 is PHY 4, port 1 is PHY 5
  output logic [NTOOL-1:0]            desc_valid,
  input  logic [NTOOL-1:0]            desc_ready,
  output desc_t                       desc_data [NTOOL],

  // FREES from the egress reader: {tool port index, flushed, handle}
  input  logic                        free_valid,
  output logic                        free_ready,
  input  logic [HANDLE_W+1:0]         free_data,

  input  logic [NTOOL-1:0]            tx_hold,           // tx in reset or flush busy, synchronized
  input  logic [NTOOL-1:0]            tx_lost,           // pulse per frame lost from a frame FIFO
  input  logic [NTOOL-1:0][7:0]       tx_sent_gray,      // tx domain: frames sent, Gray code, never reset

  // REGISTERS
  input  logic                        w_req,             // WINDOW write, held until w_ack
  input  logic [W_REG_W-1:0]          w_value,           // already clamped
  output logic                        w_ack,
  input  logic [T_REG_W-1:0]          t_value,           // already clamped
  input  logic [14:0]                 pref,              // rank of tap t at [3t+2:3t]
  output logic [T_REG_W-1:0]          t_active,          // T and PREFERENCE in force for keys
  output logic [14:0]                 pref_active,       // from the cycle each changes
  input  logic                        ingest_en,

  // TABLE DEBUG
  input  logic                        dbg_rd,            // pulse
  input  logic                        dbg_wr,            // pulse
  input  logic [LOC_W-1:0]            dbg_loc,
  input  entry_t                      dbg_wdata,
  output logic                        dbg_busy,
  output logic                        dbg_refused,       // last write refused
  output entry_t                      dbg_rdata,

  // STATISTICS: counters 40 to 135, index i at [64(i-40)+63 : 64(i-40)]
  input  logic                        parity_err,        // pulse, already in core domain
  input  logic                        snap_req,          // pulse
  input  logic                        cnt_clear,         // pulse
  output logic [96*64-1:0]            snap_counts
);
  localparam int FIRST_COUNTER = 40;
  localparam int COUNTERS      = 96;

  function automatic int tool_phy(input int port);
    return (VARIANT == "A") ? 4 + port : 5;
  endfunction

  // RESET TREE
  // Each unit takes its own register stage of the engine reset, as every other consumer of the
  // core reset does at the top level, so the whole domain leaves reset in one cycle.
  logic rst_local, rst_table, rst_merge, rst_window, rst_wheel, rst_admit, rst_records, rst_seen;

  pd_reset_stage u_stage_local   (.clk, .rst_in(rst), .rst_out(rst_local));
  pd_reset_stage u_stage_table   (.clk, .rst_in(rst), .rst_out(rst_table));
  pd_reset_stage u_stage_merge   (.clk, .rst_in(rst), .rst_out(rst_merge));
  pd_reset_stage u_stage_window  (.clk, .rst_in(rst), .rst_out(rst_window));
  pd_reset_stage u_stage_wheel   (.clk, .rst_in(rst), .rst_out(rst_wheel));
  pd_reset_stage u_stage_admit   (.clk, .rst_in(rst), .rst_out(rst_admit));
  pd_reset_stage u_stage_records (.clk, .rst_in(rst), .rst_out(rst_records));
  pd_reset_stage u_stage_seen    (.clk, .rst_in(rst), .rst_out(rst_seen));

  // TIME
  always_ff @(posedge clk or posedge rst_local)
    if (rst_local)
      now <= '0;
    else
      now <= now + 1'b1;

  // UNITS
  logic                sweep_busy, clearing;
  logic                op_valid, op_ready, op_hold, res_valid, res_match, res_replace, res_insert, res_full;
  op_kind_t            op_kind, res_kind;
  logic [DIGEST_W-1:0] op_digest;
  logic [TAP_W-1:0]    op_tap;
  logic [HANDLE_W-1:0] op_handle, res_free, res_handle;
  logic [LOC_W-1:0]    op_loc, res_loc;
  entry_t              op_wdata, res_entry;
  logic [14:0]         op_pref;
  logic                op_tracked;
  logic [SIDEBAND_W-1:0] op_sideband, res_sideband;

  logic [NTAPS-1:0]    arrive, arrive_block, queue_full;
  logic                merge_idle;
  logic                wheel_head_valid, wheel_waiting, wheel_pop, wheel_append;
  slot_t               wheel_head, wheel_slot;
  logic                passed, due_start;
  logic [TIME_W-1:0]   passed_key, due_ts, due;

  logic                rel_valid, rel_ready, rel_tool;
  logic [HANDLE_W-1:0] rel_handle;
  logic [TIME_W-1:0]   rel_due;
  logic [T_REG_W-1:0]  rel_tick;
  logic                read;
  logic [HANDLE_W-1:0] read_handle;
  recinfo_t            read_data;
  logic                admit_busy;

  logic [3:0]          free_valid_all, free_ready_all;
  logic [HANDLE_W-1:0] free_handle_all [4];
  logic                double_free;

  logic                ev_lookup, ev_release, ev_bad, ev_wheel_full;
  logic [NTAPS-1:0]    ev_late, ev_dup, ev_replaced, ev_survivor, ev_untracked;
  logic [NTOOL-1:0]    ev_admitted, ev_rate_drop, ev_tx_drop, ev_flushed;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local)
      core_ready <= 1'b0;
    else
      core_ready <= !clearing && !sweep_busy;

  assign arrive      = rec_valid & rec_ready;
  assign rec_ready   = {NTAPS{core_ready}} & ~queue_full & ~arrive_block;
  assign wheel_empty = merge_idle && !admit_busy;

  pd_table #(.VARIANT(VARIANT)) u_table (
    .clk, .rst(rst_table),
    .sweep_start(1'b0), .sweep_busy,
    .op_valid, .op_ready, .op_hold, .op_kind, .op_tracked, .op_digest, .op_tap, .op_handle, .op_loc, .op_wdata,
    .pref(op_pref), .op_sideband,
    .res_valid, .res_kind, .res_match, .res_replace, .res_insert, .res_full,
    .res_loc, .res_slot(), .res_free, .res_handle, .res_entry, .res_sideband);

  pd_merge #(.VARIANT(VARIANT), .NTAPS(NTAPS)) u_merge (
    .clk, .rst(rst_merge), .now, .t_value, .pref, .t_active, .pref_active,
    .push(arrive), .push_data(rec_data), .queue_full,
    .wheel_head_valid, .wheel_head, .wheel_waiting, .wheel_pop, .wheel_append, .wheel_slot,
    .passed, .passed_key, .due_start, .due_ts, .due,
    .op_valid, .op_ready, .op_hold, .op_kind, .op_tracked, .op_digest, .op_tap, .op_handle, .op_loc, .op_wdata,
    .op_pref, .op_sideband,
    .res_valid, .res_kind, .res_match, .res_replace, .res_insert, .res_full, .res_loc, .res_free, .res_handle,
    .res_entry, .res_sideband,
    .rel_valid, .rel_ready, .rel_handle, .rel_due, .rel_tool, .rel_tick,
    .merge_free_valid(free_valid_all[0]), .merge_free_ready(free_ready_all[0]),
    .merge_free_handle(free_handle_all[0]),
    .table_free_valid(free_valid_all[1]), .table_free_handle(free_handle_all[1]),
    .dbg_rd, .dbg_wr, .dbg_loc, .dbg_wdata,
    .dbg_write_ok(!ingest_en && !admit_busy && rec_valid == '0),
    .dbg_busy, .dbg_refused, .dbg_rdata, .idle(merge_idle),
    .ev_lookup, .ev_release, .ev_bad, .ev_wheel_full,
    .ev_late, .ev_dup, .ev_replaced, .ev_survivor, .ev_untracked);

  pd_window u_window (
    .clk, .rst(rst_window), .now, .w_req, .w_value, .w_ack,
    .passed, .passed_key, .start(due_start), .ts(due_ts), .due);

  pd_wheel u_wheel (
    .clk, .rst(rst_wheel),
    .append(wheel_append), .append_slot(wheel_slot),
    .pop(wheel_pop), .head_valid(wheel_head_valid), .head(wheel_head),
    .waiting(wheel_waiting));

  pd_admit #(.VARIANT(VARIANT), .NTOOL(NTOOL)) u_admit (
    .clk, .rst(rst_admit), .now, .tx_hold,
    .rel_valid, .rel_ready, .rel_handle, .rel_due, .rel_tool, .rel_tick,
    .read, .read_handle, .read_data,
    .desc_valid, .desc_ready, .desc_data,
    .free_valid(free_valid_all[2]), .free_ready(free_ready_all[2]), .free_handle(free_handle_all[2]),
    .admitted(ev_admitted), .rate_drop(ev_rate_drop), .tx_drop(ev_tx_drop), .busy(admit_busy));

  pd_records #(.NTAPS(NTAPS)) u_records (
    .clk, .rst(rst_records), .clearing,
    .arrive, .arrive_data(rec_data), .arrive_block, .tail, .next_head,
    .read, .read_handle, .read_data,
    .free_valid(free_valid_all), .free_handle(free_handle_all), .free_ready(free_ready_all),
    .double_free);

  // EGRESS READER FREES
  assign free_valid_all[3]  = free_valid;
  assign free_handle_all[3] = free_data[HANDLE_W-1:0];
  assign free_ready         = free_ready_all[3];

  for (genvar p = 0; p < NTOOL; p++) begin : g_flushed
    assign ev_flushed[p] = free_valid && free_ready && free_data[HANDLE_W] && free_data[HANDLE_W+1] == 1'(p);
  end

`ifndef SYNTHESIS
  // The table queue takes at most one free per table operation and is served at least
  // once in four cycles, so it never fills. The merge and admission register their frees
  // after checking for room, so they never meet a full queue either.
  always @(posedge clk) begin
    if (free_valid_all[0] && !free_ready_all[0])
      $error("pd_core: merge free lost");
    if (free_valid_all[1] && !free_ready_all[1])
      $error("pd_core: table free lost");
    if (free_valid_all[2] && !free_ready_all[2])
      $error("pd_core: admission free lost");
  end

  // A lookup holds a promised slot from its issue to its result in cycle 6, and the next one
  // can be issued in cycle 4, so the occupancy margin allows two.
  int promised = 0;

  always @(posedge clk)
    if (rst_local)
      promised <= 0;
    else begin
      promised <= promised + int'(op_valid && op_ready && op_kind == OP_LOOKUP)
                           - int'(res_valid && res_kind == OP_LOOKUP);
      if (promised > 2)
        $error("pd_core: %0d lookups hold promised slots", promised);
    end
`endif

  // FRAMES IN FLIGHT
  // Admitted frames that are not yet counted as sent or dropped. An engine reset loses whatever
  // is in flight with the descriptor queue, the reader and the frame FIFO, and clears the reader's
  // own count of frames owed, so these counts are kept here and only power-up initialises them.
  // Each count changes on the same events that the counters take.
  /* verilator lint_off PROCASSINIT */
  logic [4:0]            since_reset = '1;
  /* verilator lint_on PROCASSINIT */
  logic [NTOOL-1:0][7:0] sent_sync;
  logic                  move;

  pd_sync #(.WIDTH(8*NTOOL)) u_sent_sync (.clk, .rst(1'b0), .d(tx_sent_gray), .q(sent_sync));

  // The move waits 16 cycles after the reset, by when every frame sent before it has crossed.
  // Nothing is admitted again until the sweep has ended.
  always_ff @(posedge clk)
    if (rst_seen)
      since_reset <= '0;
    else if (since_reset != '1)
      since_reset <= since_reset + 1'b1;

  assign move = since_reset == 5'd15;

  logic [NTOOL-1:0] engine_lost;

  // The flushed frees come straight from the free FIFO's distributed RAM, which the sram clock
  // writes, so they are registered before the adders to keep that crossing inside its bound. The
  // counter takes the same events through its own register.
  /* verilator lint_off PROCASSINIT */
  logic [NTOOL-1:0] flushed_seen = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    flushed_seen <= ev_flushed;

  for (genvar p = 0; p < NTOOL; p++) begin : g_flight
    /* verilator lint_off PROCASSINIT */
    logic [10:0] in_flight = '0, loss = '0;
    logic [7:0]  sent_now = '0, sent_seen = '0;
    logic        lost_here = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic [7:0]  sent_step;
    logic [10:0] flight_next;

    // the sent count is never reset, so only its steps are used
    always_ff @(posedge clk) begin
      sent_now  <= 8'(gray2bin(TIME_W'(sent_sync[p])));
      sent_seen <= sent_now;
    end

    assign sent_step   = sent_now - sent_seen;
    assign flight_next = in_flight + 11'(ev_admitted[p]) - 11'(flushed_seen[p]) - 11'(tx_lost[p])
                         - 11'(sent_step);

    always_ff @(posedge clk) begin
      lost_here <= loss != '0;
      if (move) begin
        in_flight <= '0;
        loss      <= loss - 11'(loss != '0) + flight_next;
      end else begin
        in_flight <= flight_next;
        loss      <= loss - 11'(loss != '0);
      end
    end

    assign engine_lost[p] = lost_here;
  end

  // COUNTERS
  logic [2:0] increment [COUNTERS];

  always_comb begin
    for (int i = 0; i < COUNTERS; i++)
      increment[i] = '0;
    for (int t = 0; t < NTAPS; t++) begin
      increment[8*5 + t - FIRST_COUNTER] = 3'(ev_dup[t]);
      increment[8*6 + t - FIRST_COUNTER] = 3'(ev_replaced[t]);
      increment[8*7 + t - FIRST_COUNTER] = 3'(ev_untracked[t]);
      increment[8*8 + t - FIRST_COUNTER] = 3'(ev_survivor[t]);
      increment[8*9 + t - FIRST_COUNTER] = 3'(ev_late[t]);
    end
    for (int p = 0; p < NTOOL; p++) begin
      increment[8*10 + tool_phy(p) - FIRST_COUNTER] = 3'(ev_admitted[p]);
      increment[8*11 + tool_phy(p) - FIRST_COUNTER] = 3'(ev_rate_drop[p]);
      increment[8*12 + tool_phy(p) - FIRST_COUNTER] = 3'(ev_tx_drop[p]) + 3'(ev_flushed[p]) + 3'(tx_lost[p])
                                                      + 3'(engine_lost[p]);
      increment[8*16 + tool_phy(p) - FIRST_COUNTER] = 3'(ev_tx_drop[p]);
    end
    increment[8*15 + 0 - FIRST_COUNTER] = 3'(ev_wheel_full);
    increment[8*15 + 1 - FIRST_COUNTER] = 3'(double_free);
    increment[8*15 + 2 - FIRST_COUNTER] = 3'(parity_err);
    increment[8*15 + 3 - FIRST_COUNTER] = 3'(ev_lookup);
    increment[8*15 + 4 - FIRST_COUNTER] = 3'(ev_release);
    increment[8*15 + 5 - FIRST_COUNTER] = 3'(ev_bad);
  end

  function automatic bit counted(input int index);
    int group, phy;
    group = index / 8;
    phy   = index % 8;
    if (group >= 5 && group <= 9)
      return phy < NTAPS;
    if ((group >= 10 && group <= 12) || group == 16)
      return phy == tool_phy(0) || (NTOOL > 1 && phy == tool_phy(1));
    return group == 15 && phy < 6;
  endfunction

  // Counters have no reset, because a core reset must keep the statistics.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    if (counted(FIRST_COUNTER + i)) begin : g_live
      /* verilator lint_off PROCASSINIT */
      logic [63:0] value  = '0;
      logic [63:0] shadow = '0;
      /* verilator lint_on PROCASSINIT */

      logic [2:0] step;
      logic       clear_here, snap_here;

      // Events are registered once, so no event path runs into the carry chain. The clear and
      // the snapshot are registered per counter too, to avoid two nets of 2,000 loads, so every
      // counter clears and copies one cycle after the request. The host learns of the snapshot
      // by a status read over the bridge, which takes far longer than that cycle.
      always_ff @(posedge clk)
        step <= increment[i];

      (* keep *) always_ff @(posedge clk) begin
        clear_here <= cnt_clear;
        snap_here  <= snap_req;
      end

      always_ff @(posedge clk)
        if (clear_here)
          value <= '0;
        else
          value <= value + 64'(step);

      always_ff @(posedge clk)
        if (snap_here)
          shadow <= value;

      assign snap_counts[64*i +: 64] = shadow;
    end else begin : g_none
      assign snap_counts[64*i +: 64] = '0;
    end
  end
endmodule
