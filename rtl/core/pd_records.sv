// Record RAMs, held bits, frees and reclaim of every tap.
module pd_records
  import pd_pkg::*;
#(
  parameter int NTAPS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  output logic                 clearing,          // held bits being cleared after reset

  // ARRIVALS
  input  logic [NTAPS-1:0]     arrive,
  input  record_t              arrive_data [NTAPS],
  output logic [NTAPS-1:0]     arrive_block,      // the held-bit write port is taken this cycle
  output tail_t                tail [NTAPS],
  output tail_t                next_head [NTAPS],

  // RELEASE PATH READ
  input  logic                 read,
  input  logic [HANDLE_W-1:0]  read_handle,
  output recinfo_t             read_data,         // the cycle after read, kept until the next

  // FREES: 0 merge, 1 table, 2 admission, 3 egress reader
  input  logic [3:0]           free_valid,
  input  logic [HANDLE_W-1:0]  free_handle [4],
  output logic [3:0]           free_ready,
  output logic                 double_free
);
  localparam int SOURCES = 4;

  typedef struct packed {
    logic               held;
    logic [WORDS_W-1:0] words;
  } hold_t;

  // CLEAR AFTER RESET
  logic [REC_W-1:0] clear_addr;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clearing   <= (clear_addr != '1);
      clear_addr <= clear_addr + 1'b1;
    end

  // FREE QUEUES
  logic [SOURCES-1:0]  queued, full, grant;
  logic [HANDLE_W-1:0] queue_head [SOURCES];
  logic [1:0]          turn;

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    pd_queue #(.WIDTH(HANDLE_W), .DEPTH_LOG2(2)) u_queue (
      .clk, .rst,
      .push(free_valid[s]), .push_data(free_handle[s]), .full(full[s]),
      .pop(grant[s]), .head_valid(queued[s]), .head(queue_head[s]),
      .filling(), .empty());
  end

  assign free_ready = ~full;

  always_comb begin
    grant = '0;
    if (!clearing)
      for (int k = SOURCES - 1; k >= 0; k--)
        if (queued[2'(turn + 2'(k))])
          grant = SOURCES'(1) << 2'(turn + 2'(k));
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      turn <= '0;
    else
      for (int s = 0; s < SOURCES; s++)
        if (grant[s])
          turn <= 2'(s + 1);

  // FREE PIPELINE
  // The grant and then each tap's read address are registered, so the held-bit RAM is
  // addressed from flops. Stage 0 holds the grant, 1 reads, 2 is the RAM output, 3 its fabric
  // register and the decision, and 4 writes the clear.
  logic [HANDLE_W-1:0] granted;
  logic [TAP_W-1:0]    granted_tap;

  always_comb begin
    granted = '0;
    for (int s = 0; s < SOURCES; s++)
      if (grant[s])
        granted = queue_head[s];
  end

  assign granted_tap = granted[HANDLE_W-1 -: TAP_W];

  logic [4:0]          stage_valid;
  logic [NTAPS-1:0]    here [5];                  // stage holds a free of tap t
  logic [TAP_W-1:0]    stage_tap [5];
  logic [REC_W-1:0]    stage_rec [5];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_valid <= '0;
      for (int k = 0; k < 5; k++)
        here[k] <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], |grant};
      for (int t = 0; t < NTAPS; t++)
        here[0][t] <= (|grant) && granted_tap == TAP_W'(t);
      for (int k = 1; k < 5; k++)
        here[k] <= here[k-1];
    end

  always_ff @(posedge clk) begin
    {stage_tap[0], stage_rec[0]} <= granted;
    for (int k = 1; k < 5; k++) begin
      stage_tap[k] <= stage_tap[k-1];
      stage_rec[k] <= stage_rec[k-1];
    end
  end

  // FORWARDING
  // A free does not see the clears written in its read cycle and the two cycles after it.
  // When it decides in stage 3 these are the clear in stage 4 and the two before it. The
  // handles are compared in stage 2, so stage 3 only joins the valid bits.
  logic [2:0]          recent_valid;               // stage 4, then the two clears before
  logic [HANDLE_W-1:0] recent [2];
  logic [2:0]          same;                       // stage 3 equals stage 4, recent[0], recent[1]
  logic                arrived;                    // the arrival met the stage 1 read
  logic [NTAPS-1:0]    arrived_last;               // the arrival of the previous cycle
  logic [REC_W-1:0]    arrived_rec [NTAPS];
  logic                met_arrival;
  hold_t               hold_q [NTAPS];             // RAM output registered in fabric
  hold_t               decided;
  logic                clear;
  logic [WORDS_W-1:0]  clear_words;

  always_comb begin
    met_arrival = 1'b0;
    for (int t = 0; t < NTAPS; t++)
      if (here[2][t])
        met_arrival = arrived_last[t] && arrived_rec[t] == stage_rec[2];
  end

  always_ff @(posedge clk) begin
    same[0]   <= {stage_tap[2], stage_rec[2]} == {stage_tap[3], stage_rec[3]};
    same[1]   <= {stage_tap[2], stage_rec[2]} == {stage_tap[4], stage_rec[4]};
    same[2]   <= {stage_tap[2], stage_rec[2]} == recent[0];
    arrived   <= met_arrival;
    recent[0] <= {stage_tap[4], stage_rec[4]};
    recent[1] <= recent[0];
  end

  always_comb begin
    decided = '0;
    for (int t = 0; t < NTAPS; t++)
      if (here[3][t])
        decided = hold_q[t];
  end

  // A free whose read met or preceded the clear of the same record, or met the arrival of
  // that record, saw a stale or undefined word, so it is taken as not held.
  assign clear = stage_valid[3] && decided.held && !arrived
                 && !(same[0] && recent_valid[0]) && !(same[1] && recent_valid[1])
                 && !(same[2] && recent_valid[2]);

  logic [NTAPS-1:0] write_clear;                  // stage 4 clears a held bit of tap t

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      recent_valid <= '0;
      double_free  <= 1'b0;
      write_clear  <= '0;
    end else begin
      recent_valid <= {recent_valid[1:0], clear};
      double_free  <= stage_valid[3] && !clear;
      write_clear  <= clear ? here[3] : '0;
    end

  always_ff @(posedge clk)
    clear_words <= decided.words;

  // RAMS AND RECLAIM, PER TAP
  logic [TAP_W-1:0] read_tap1, read_tap2;
  recinfo_t         info_q [NTAPS];

  always_ff @(posedge clk) begin
    if (read)
      read_tap1 <= read_handle[HANDLE_W-1 -: TAP_W];
    read_tap2 <= read_tap1;
  end

  always_comb begin
    read_data = '0;
    for (int t = 0; t < NTAPS; t++)
      if (read_tap2 == TAP_W'(t))
        read_data = info_q[t];
  end

  for (genvar t = 0; t < NTAPS; t++) begin : g_tap
    recinfo_t               info_mem [1 << REC_W];
    hold_t                  hold_mem [1 << REC_W];
    record_t                data;
    recinfo_t               info_out, info_reg;
    hold_t                  hold_out, hold_reg;
    logic                   hold_we, hold_re, reclaim_start, reclaim_read;
    logic [1:0]             reclaim_pending;
    logic [REC_W-1:0]       hold_waddr, hold_raddr;
    hold_t                  hold_wdata;
    logic [REC_W-1:0]       next_rec, tail_rec, tail_next;
    logic [RING_ADDR_W-1:0] next_addr, tail_addr;

    assign data            = arrive_data[t];
    assign arrive_block[t] = write_clear[t];

    // record RAM
    always_ff @(posedge clk)
      if (arrive[t])
        info_mem[data.rec] <= {data.addr, data.len};

    always_ff @(posedge clk)
      if (read && read_handle[HANDLE_W-1 -: TAP_W] == TAP_W'(t))
        info_out <= info_mem[read_handle[REC_W-1:0]];

    // held bits: writes by the clear, a free, an arrival; reads by a free, then reclaim
    always_comb begin
      hold_we    = 1'b1;
      hold_waddr = data.rec;
      hold_wdata = {1'b1, data.words};
      if (clearing) begin
        hold_waddr = clear_addr;
        hold_wdata = '0;
      end else if (write_clear[t]) begin
        hold_waddr = stage_rec[4];
        hold_wdata = {1'b0, clear_words};
      end else begin
        hold_we = arrive[t];
      end
    end

    // Reclaim reads only when no free reads this tap and no clear is written in its read
    // cycle, so it sees the tail record either still held, and retries, or freed.
    assign reclaim_start = !reclaim_read && reclaim_pending == '0 && tail_rec != next_rec
                           && !clearing && !here[0][t] && !here[3][t];

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        hold_re      <= 1'b0;
        reclaim_read <= 1'b0;
      end else begin
        hold_re      <= here[0][t] || reclaim_start;
        reclaim_read <= reclaim_start;
      end

    always_ff @(posedge clk)
      hold_raddr <= here[0][t] ? stage_rec[0] : tail_rec;

    always_ff @(posedge clk)
      if (hold_we)
        hold_mem[hold_waddr] <= hold_wdata;

    always_ff @(posedge clk)
      if (hold_re)
        hold_out <= hold_mem[hold_raddr];

    always_ff @(posedge clk) begin
      hold_reg        <= hold_out;
      info_reg        <= info_out;
      arrived_last[t] <= arrive[t];
      arrived_rec[t]  <= data.rec;
    end

    assign hold_q[t] = hold_reg;
    assign info_q[t] = info_reg;

    // head and tail
    assign tail_next = tail_rec + 1'b1;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        next_rec        <= '0;
        next_addr       <= '0;
        tail_rec        <= '0;
        tail_addr       <= '0;
        reclaim_pending <= '0;
      end else begin
        if (arrive[t]) begin
          next_rec  <= data.rec + 1'b1;
          next_addr <= data.addr + RING_ADDR_W'(data.words);
        end
        reclaim_pending <= {reclaim_pending[0], reclaim_read};
        if (reclaim_pending[1] && !hold_reg.held) begin
          tail_rec  <= tail_next;
          tail_addr <= (tail_next == next_rec) ? next_addr : tail_addr + RING_ADDR_W'(hold_reg.words);
        end
      end

    assign tail[t]      = {tail_addr, tail_rec};
    assign next_head[t] = {next_addr, next_rec};
  end
endmodule
