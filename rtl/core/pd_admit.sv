// Egress admission: record read, virtual backlog per tool port, descriptors and drops.
module pd_admit
  import pd_pkg::*;
#(
  parameter byte VARIANT = "A",
  parameter int  NTOOL   = (VARIANT == "A") ? 2 : 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [TIME_W-1:0]    now,
  input  logic [NTOOL-1:0]     tx_hold,

  // RELEASES
  input  logic                 rel_valid,
  output logic                 rel_ready,
  input  logic [HANDLE_W-1:0]  rel_handle,
  input  logic [TIME_W-1:0]    rel_due,
  input  logic                 rel_tool,
  input  logic [T_REG_W-1:0]   rel_tick,          // T in force at rel_due

  // RECORD READ
  output logic                 read,
  output logic [HANDLE_W-1:0]  read_handle,
  input  recinfo_t             read_data,

  // OUTPUTS
  output logic [NTOOL-1:0]     desc_valid,
  input  logic [NTOOL-1:0]     desc_ready,
  output desc_t                desc_data [NTOOL],
  output logic                 free_valid,
  input  logic                 free_ready,
  output logic [HANDLE_W-1:0]  free_handle,

  /* verilator lint_off PROCASSINIT */
  output logic [NTOOL-1:0]     admitted = '0,   // configuration clears them, and the core's
  output logic [NTOOL-1:0]     rate_drop = '0,  // count of frames in flight takes them from
  output logic [NTOOL-1:0]     tx_drop = '0,    // the first cycle on
  /* verilator lint_on PROCASSINIT */
  output logic                 busy
);
  localparam int Q_W = TIME_W + 2;               // quarter core cycles, modular

  // The backlog is kept as the virtual finish V = 4 t_ref + B, so that B - 4 (d - t_ref)
  // is V - 4 d and one carry chain per test closes the per-port loop. V leads 4 d by at most
  // 4 (T - L) + 3 (len + 20), 169,417 at T = 30,500 and a saturated len of 16,383, well inside
  // the half range of Q_W bits that the sign tests need.

  // RECORD READ
  // The read and its handle are registered before they reach the record RAMs, and the RAM
  // answers two cycles later through a fabric register. A release is taken only when the
  // queue behind the reads has room for every read in flight.
  localparam int QUEUE_LOG2 = 2;

  typedef struct packed {
    logic [HANDLE_W-1:0] handle;
    logic [TIME_W-1:0]   due;
    logic                port;
    logic [T_REG_W-1:0]  span;                   // T - L
    recinfo_t            info;
  } offer_t;

  logic                take, r1_valid, r2_valid;
  offer_t              r0, r1, r2, arriving;
  logic [2:0]          credit;                   // reads in flight and queued offers
  logic                queue_valid, queue_pop;
  offer_t              queue_head;

  assign rel_ready = credit < 3'((1 << QUEUE_LOG2) + 1);
  assign take      = rel_valid && rel_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read     <= 1'b0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      credit   <= '0;
    end else begin
      read     <= take;
      r1_valid <= read;
      r2_valid <= r1_valid;
      credit   <= credit + 3'(take) - 3'(queue_pop);
    end

  always_ff @(posedge clk) begin
    if (take) begin
      read_handle <= rel_handle;
      r0          <= {rel_handle, rel_due, (NTOOL > 1) ? rel_tool : 1'b0,
                      rel_tick - T_REG_W'(L_CYCLES), recinfo_t'(0)};
    end
    r1 <= r0;
    r2 <= r1;
  end

  assign arriving = {r2.handle, r2.due, r2.port, r2.span, read_data};

  pd_queue #(.WIDTH($bits(offer_t)), .DEPTH_LOG2(QUEUE_LOG2)) u_offers (
    .clk, .rst,
    .push(r2_valid), .push_data(arriving), .full(),
    .pop(queue_pop), .head_valid(queue_valid), .head(queue_head),
    .filling(), .empty());

  // STAGE 1: COST TERMS
  logic                s1_valid, s1_go;
  logic [HANDLE_W-1:0] s1_handle;
  recinfo_t            s1_info;
  logic                s1_port;
  logic [Q_W-1:0]      s1_due4, s1_due4_60, s1_limit_at;
  logic [LEN_W+1:0]    s1_len3;

  // STAGE 2: COST AND FRESH FINISH
  logic                s2_valid, s2_go;
  logic [HANDLE_W-1:0] s2_handle;
  recinfo_t            s2_info;
  logic                s2_port;
  logic [Q_W-1:0]      s2_due4, s2_limit_at, s2_fresh_finish;
  logic [LEN_W+2:0]    s2_cost;

  // STAGE 3: DECISION
  logic                s3_valid, s3_admit, s3_port;
  logic [HANDLE_W-1:0] s3_handle;
  recinfo_t            s3_info;

  logic [Q_W-1:0]      finish [NTOOL];           // V
  logic [NTOOL-1:0]    zero;                     // B = 0 and V is stale
  logic [TIME_W-1:0]   t_ref [NTOOL];
  logic                room, admit, hold, stale;
  logic [Q_W-1:0]      behind, over, finish_now;

  assign queue_pop = queue_valid && (!s1_valid || s1_go);
  assign s1_go     = s1_valid && (!s2_valid || s2_go);
  assign s2_go     = s2_valid && room;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      if (!s1_valid || s1_go)
        s1_valid <= queue_valid;
      if (!s2_valid || s2_go)
        s2_valid <= s1_go;
    end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      s1_handle   <= queue_head.handle;
      s1_info     <= queue_head.info;
      s1_port     <= queue_head.port;
      s1_due4     <= {queue_head.due, 2'b00};
      s1_due4_60  <= {queue_head.due, 2'b00} + Q_W'(3 * WIRE_EXTRA);
      s1_limit_at <= {queue_head.due, 2'b00} + {(TIME_W - T_REG_W)'(0), queue_head.span, 2'b00};
      s1_len3     <= {1'b0, queue_head.info.len, 1'b0} + (LEN_W+2)'(queue_head.info.len);
    end
    if (s1_go) begin
      s2_handle       <= s1_handle;
      s2_info         <= s1_info;
      s2_port         <= s1_port;
      s2_due4         <= s1_due4;
      s2_limit_at     <= s1_limit_at;
      s2_cost         <= (LEN_W+3)'(s1_len3) + (LEN_W+3)'(3 * WIRE_EXTRA);
      s2_fresh_finish <= s1_due4_60 + Q_W'(s1_len3);
    end
  end

  // DECISION
  always_comb begin
    finish_now = '0;
    stale      = 1'b0;
    hold       = 1'b0;
    for (int p = 0; p < NTOOL; p++)
      if (s2_port == 1'(p)) begin
        finish_now = finish[p];
        stale      = zero[p];
        hold       = tx_hold[p];
      end
    behind = finish_now - s2_due4;
    over   = s2_limit_at - finish_now;
    stale  = stale || behind[Q_W-1];
    admit  = !hold && (stale || !over[Q_W-1]);
    // A decision is made only when stage 3, its port's descriptor and the free register are
    // all empty, so stage 3 always leaves on the next cycle and no handshake from outside
    // reaches the backlog loop. One survivor in three cycles matches the merge's issue rate.
    room   = !s3_valid && !desc_valid[s2_port] && !free_valid && free_ready;
  end

  // STAGE 3: DECISION, REGISTERED
  // The decision drives only these local registers, and the descriptor and free registers,
  // which are placed near their consumers, load from them.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_go;

  always_ff @(posedge clk)
    if (s2_go) begin
      s3_admit  <= admit;
      s3_port   <= s2_port;
      s3_handle <= s2_handle;
      s3_info   <= s2_info;
    end

  // The queue had room when the decision was made, and nothing else enters it.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      free_valid <= 1'b0;
    else
      free_valid <= s3_valid && !s3_admit;

  always_ff @(posedge clk)
    free_handle <= s3_handle;

  for (genvar p = 0; p < NTOOL; p++) begin : g_port
    logic              mine, idle;
    logic [TIME_W-1:0] since;

    assign mine  = s2_go && s2_port == 1'(p);
    assign since = now - t_ref[p];
    assign idle  = since[TIME_W-1 -: 3] != '0;

    // The events are registered here, so the decision drives only local logic and the
    // counters are placed where they like.
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        admitted[p]  <= 1'b0;
        tx_drop[p]   <= 1'b0;
        rate_drop[p] <= 1'b0;
      end else begin
        admitted[p]  <= mine && admit;
        tx_drop[p]   <= mine && hold;
        rate_drop[p] <= mine && !hold && !admit;
      end

    // A survivor met while tx_hold is high leaves B at zero, because B is reset when it falls.
    // idle still looks at the old t_ref in the cycle of an offer, so it must not set zero then,
    // or the next offer after a long gap would drop the backlog of this one.
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        zero[p]       <= 1'b1;
        t_ref[p]      <= '0;
        finish[p]     <= '0;
        desc_valid[p] <= 1'b0;
      end else begin
        if (mine) begin
          t_ref[p]  <= s2_due4[Q_W-1:2];
          finish[p] <= stale ? (admit ? s2_fresh_finish : s2_due4)
                             : (admit ? finish[p] + Q_W'(s2_cost) : finish[p]);
        end
        zero[p] <= tx_hold[p] || (!mine && (idle || zero[p]));
        if (s3_valid && s3_admit && s3_port == 1'(p))
          desc_valid[p] <= 1'b1;
        else if (desc_ready[p])
          desc_valid[p] <= 1'b0;
      end

    always_ff @(posedge clk)
      if (s3_valid && s3_admit && s3_port == 1'(p))
        desc_data[p] <= {s3_handle, s3_info};
  end

  assign busy = credit != '0 || s1_valid || s2_valid || s3_valid || free_valid || (|desc_valid);
endmodule
