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
    logic       held;
    logic [7:0] words;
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

  // FREE, CYCLE 0: READ THE HELD BIT
  logic                f0_valid;
  logic [HANDLE_W-1:0] f0_handle;
  logic [TAP_W-1:0]    f0_tap;
  logic [REC_W-1:0]    f0_rec;

  always_comb begin
    f0_handle = '0;
    for (int s = 0; s < SOURCES; s++)
      if (grant[s])
        f0_handle = queue_head[s];
  end

  assign f0_valid = |grant;
  assign {f0_tap, f0_rec} = f0_handle;

  // FREE, CYCLES 1 AND 2: RAM OUTPUT, THEN CLEAR OR COUNT
  logic                f1_valid, f1_arrived, f2_valid, f2_arrived, f2_clear;
  logic [TAP_W-1:0]    f1_tap, f2_tap;
  logic [REC_W-1:0]    f1_rec, f2_rec;
  hold_t               f2_hold;
  logic [1:0]          recent_valid;               // clears of the two previous cycles
  logic [HANDLE_W-1:0] recent [2];
  hold_t               hold_q [NTAPS];             // RAM output registered in fabric
  logic [NTAPS-1:0]    arrived_last;                // the arrival of the previous cycle
  logic [REC_W-1:0]    arrived_rec [NTAPS];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      f1_valid     <= 1'b0;
      f2_valid     <= 1'b0;
      recent_valid <= '0;
    end else begin
      f1_valid     <= f0_valid;
      f2_valid     <= f1_valid;
      recent_valid <= {recent_valid[0], f2_clear};
    end

  always_comb begin
    f1_arrived = 1'b0;
    for (int t = 0; t < NTAPS; t++)
      if (f1_tap == TAP_W'(t))
        f1_arrived = arrived_last[t] && arrived_rec[t] == f1_rec;
  end

  always_ff @(posedge clk) begin
    f1_tap     <= f0_tap;
    f1_rec     <= f0_rec;
    f2_tap     <= f1_tap;
    f2_rec     <= f1_rec;
    f2_arrived <= f1_arrived;
    recent[0]  <= {f2_tap, f2_rec};
    recent[1]  <= recent[0];
  end

  always_comb begin
    f2_hold = '0;
    for (int t = 0; t < NTAPS; t++)
      if (f2_tap == TAP_W'(t))
        f2_hold = hold_q[t];
  end

  // A free whose read met or preceded the clear of the same record, or met the arrival of
  // that record, saw a stale or undefined word, so it is taken as not held.
  assign f2_clear    = f2_valid && f2_hold.held && !f2_arrived
                       && !(recent_valid[0] && recent[0] == {f2_tap, f2_rec})
                       && !(recent_valid[1] && recent[1] == {f2_tap, f2_rec});
  assign double_free = f2_valid && !f2_clear;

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
    recinfo_t         info_mem [1 << REC_W];
    hold_t            hold_mem [1 << REC_W];
    record_t          data;
    recinfo_t         info_out, info_reg;
    hold_t            hold_out, hold_reg;
    logic             hold_we, hold_re, reclaim_read, f0_here, f2_here;
    logic [1:0]       reclaim_pending;
    logic [REC_W-1:0] hold_waddr, hold_raddr;
    hold_t            hold_wdata;
    logic [REC_W-1:0] next_rec, tail_rec, tail_next;
    logic [15:0]      next_addr, tail_addr;

    assign data            = arrive_data[t];
    assign f0_here         = f0_valid && f0_tap == TAP_W'(t);
    assign f2_here         = f2_valid && f2_tap == TAP_W'(t);
    assign arrive_block[t] = f2_here;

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
      hold_wdata = {1'b1, frame_words(data.len)};
      if (clearing) begin
        hold_waddr = clear_addr;
        hold_wdata = '0;
      end else if (f2_here && f2_clear) begin
        hold_waddr = f2_rec;
        hold_wdata = {1'b0, f2_hold.words};
      end else begin
        hold_we = arrive[t];
      end
    end

    // A free clearing the tail record and reclaim reading it never share a cycle, so reclaim
    // sees the record either still held, and retries, or freed.
    assign reclaim_read = reclaim_pending == '0 && tail_rec != next_rec && !clearing && !f0_here && !f2_here;
    assign hold_re      = f0_here || reclaim_read;
    assign hold_raddr   = f0_here ? f0_rec : tail_rec;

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
          next_addr <= data.addr + 16'(frame_words(data.len));
        end
        reclaim_pending <= {reclaim_pending[0], reclaim_read};
        if (reclaim_pending[1] && !hold_reg.held) begin
          tail_rec  <= tail_next;
          tail_addr <= (tail_next == next_rec) ? next_addr : tail_addr + 16'(hold_reg.words);
        end
      end

    assign tail[t]      = {tail_addr, tail_rec};
    assign next_head[t] = {next_addr, next_rec};
  end
endmodule
