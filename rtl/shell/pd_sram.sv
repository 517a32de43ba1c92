// SRAM arbiter, the two lockstep controllers and the egress readers.
module pd_sram
  import pd_pkg::*;
#(
  parameter int NTAPS = 4,
  parameter int NTOOL = 2
) (
  input  logic                        clk_sram,
  input  logic                        clk_sram_cap,
  input  logic                        rst_sram,

  // BUFFER WRITES, per tap, sram domain
  input  logic [NTAPS-1:0]            wr_valid,
  output logic [NTAPS-1:0]            wr_ready,
  input  bufwrite_t                   wr_data [NTAPS],

  // DESCRIPTORS, core domain write side of the FIFOs
  input  logic                        clk_core,
  input  logic                        rst_core,
  input  logic [NTOOL-1:0]            desc_valid,
  output logic [NTOOL-1:0]            desc_ready,
  input  desc_t                       desc_data [NTOOL],

  // FREES, core domain read side: {tool port index, flushed, handle}
  output logic                        free_valid,
  input  logic                        free_ready,
  output logic [HANDLE_W+1:0]         free_data,

  // TRANSMIT RESET AND FLUSH, per tool port
  input  logic [NTOOL-1:0]            rst_tx,             // tx domain resets, asynchronous
  output logic [NTOOL-1:0]            tx_hold,            // core domain: flush not yet acknowledged
  output logic [NTOOL-1:0]            fw_reset,           // sram domain: frame FIFO write side reset
  input  logic [NTOOL-1:0][7:0]       tx_sent_gray,       // tx domains: frames sent, Gray code
  output logic [NTOOL-1:0]            tx_lost,            // core domain: pulse per frame lost from a frame FIFO

  // FRAME FIFOS, per tool port
  output logic [NTOOL-1:0]            fw_valid,
  output logic [NTOOL-1:0]            fw_sof,
  output logic [NTOOL-1:0]            fw_eof,
  output logic [NTOOL-1:0][3:0]       fw_bytes,
  output logic [NTOOL-1:0][63:0]      fw_data,
  input  logic [NTOOL-1:0][9:0]       fw_space,

  output logic                        parity_err,         // pulse per word with a parity error

  // PINS, SRAM k at bits of index k
  output logic [1:0]                  sram_clk,
  output logic [1:0]                  sram_cen_n,
  output logic [1:0]                  sram_ce_n,
  output logic [1:0]                  sram_adv_ld,
  output logic [1:0]                  sram_we_n,
  output logic [7:0]                  sram_bw_n,
  output logic [37:0]                 sram_a,
  inout  wire  [71:0]                 sram_dq
);
  localparam int READ_LATENCY = 6;                        // issue register to read_word

  typedef struct packed {
    logic       valid;
    logic       port;
    logic       sof;
    logic       eof;
    logic [3:0] bytes;
  } tag_t;

  // RUNNING
  // Each side's pin registers have a reset synchronizer of their own (CONTROLLERS below), and
  // nothing is granted until both sides have left reset. A read is open when the controllers
  // run and no write was granted in the cycle before, and a write when no read was granted in
  // the cycle before, so the bus turns round in an idle cycle either way (doc/pinout.rst, Bus
  // handover).
  logic [1:0] rst_side;
  logic       running, read_open, write_open, grant_write, grant_read;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      running    <= 1'b0;
      read_open  <= 1'b0;
      write_open <= 1'b0;
    end else begin
      running    <= rst_side == '0;
      read_open  <= rst_side == '0 && !grant_write;
      write_open <= rst_side == '0 && !grant_read;
    end

  // WRITE STAGES
  // One word per tap waits here, so the tap FIFOs see a registered ready. A grant empties its
  // stage a cycle late, from a registered copy of the grant kept beside the stage, so no path
  // runs from the arbiter's carry chain to the stage, ready and valid flops beside the taps.
  // The arbiter's request bits are flops of its own that drop with the grant, so a stage that
  // is granted and not yet empty does not request again. A stage therefore takes a word at most
  // every third cycle.
  logic [NTAPS-1:0] stage_valid, stage_hold, write_request, write_grant, granted;
  bufwrite_t [NTAPS-1:0] stage_data;

  // Each tap's ready is ~stage_valid and running a cycle late, kept in two flops of its own, one
  // for the tap FIFO's read logic and one for the stage. A gate shared by both ends sat at one of
  // them and sent the other end's loop across the die and back within an sram cycle, and one
  // running flop for every tap crossed the die too. A third copy enables the 81 data flops, because
  // mapping shared their enable with the stage's next state, and the placer put that LUT among the
  // data flops, away from the stage's control.
  logic [NTAPS-1:0] ready_fifo, ready_stage, ready_load;

  // the stage's next state, without this cycle's grant
  assign stage_hold = stage_valid & ~granted | ~stage_valid & wr_valid & ready_stage;
  assign wr_ready   = ready_fifo;

  for (genvar t = 0; t < NTAPS; t++) begin : g_ready
    logic to_fifo, to_stage, to_load, grant_copy;

    (* keep *) always_ff @(posedge clk_sram or posedge rst_sram)
      if (rst_sram) begin
        to_fifo    <= 1'b0;
        to_stage   <= 1'b0;
        to_load    <= 1'b0;
        grant_copy <= 1'b0;
      end else begin
        to_fifo    <= running && !stage_hold[t];
        to_stage   <= running && !stage_hold[t];
        to_load    <= running && !stage_hold[t];
        grant_copy <= write_grant[t];
      end

    assign ready_fifo[t]  = to_fifo;
    assign ready_stage[t] = to_stage;
    assign ready_load[t]  = to_load;
    assign granted[t]     = grant_copy;
  end

  // The arbiter's requests are kept twice, as they are and masked with the taps after the last
  // grant, so both halves of the carry chain's input come straight from flip-flops.
  logic [NTAPS-1:0] request_after, write_after, write_after_next;
  (* keep *) logic [NTAPS-1:0] write_pick, hold_after;
  (* keep *) logic             no_read;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      stage_valid   <= '0;
      write_request <= '0;
      request_after <= '0;
    end else begin
      stage_valid   <= stage_hold;
      write_request <= stage_hold & ~(write_pick & {NTAPS{no_read}});
      request_after <= hold_after & ~(write_pick & {NTAPS{no_read}});
    end

  // Kept nets bound the logic after the carry chain: the pick, then one LUT into each request.
  // The stage's next state masked with the taps after the last grant is formed off the loop.
  assign hold_after = stage_hold & write_after_next;

  always_ff @(posedge clk_sram)
    for (int t = 0; t < NTAPS; t++)
      if (wr_valid[t] && ready_load[t])
        stage_data[t] <= wr_data[t];

`ifndef SYNTHESIS
  logic running_late;

  always @(posedge clk_sram or posedge rst_sram)
    if (rst_sram)
      running_late <= 1'b0;
    else
      running_late <= running;

  always @(posedge clk_sram)
    if (!rst_sram) begin
      if (ready_fifo != (~stage_valid & {NTAPS{running_late}}) || ready_stage != ready_fifo
          || ready_load != ready_fifo)
        $error("pd_sram: a ready flop differs from ~stage_valid and the late running");
      // a request is a full stage that was not granted in the cycle before
      if (write_request != (stage_valid & ~granted))
        $error("pd_sram: the write requests differ from the full stages not yet granted");
      if (request_after != (write_request & write_after))
        $error("pd_sram: the masked requests differ from the requests after the last grant");
      if ((write_grant & ~write_request) != 0 || $countones(write_grant) > 1)
        $error("pd_sram: a write grant without a request, or more than one");
    end
`endif

  // WRITTEN-UP-TO POINTERS
  // A pointer moves only with the last word of a complete frame. Words of a frame abandoned in a
  // receive reset carry no eof, so the pointer stays at the head from which the packer restarts.
  logic                     cmd_valid, cmd_write, issue_valid, issue_write, issue_write_n, issue_eof;
  logic [SRAM_ADDR_W-1:0]   issue_addr;
  logic [63:0]              issue_data;
  tag_t                     cmd_tag, issue_tag;
  logic [NTAPS-1:0][15:0]   written;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram)
      written <= '0;
    else
      for (int t = 0; t < NTAPS; t++)
        if (issue_valid && issue_write && issue_eof && issue_addr[18:16] == TAP_W'(t))
          written[t] <= issue_addr[15:0] + 1'b1;

  // READERS
  logic [NTOOL-1:0]                    read_req, read_grant, read_sof, read_eof;
  logic [NTOOL-1:0][SRAM_ADDR_W-1:0]   read_addr;
  logic [NTOOL-1:0][3:0]               read_bytes;
  logic [NTOOL-1:0]                    reader_free, free_ack, free_flushed, flushing, word_done;
  logic [NTOOL-1:0][HANDLE_W-1:0]      free_handle;
  logic [NTOOL-1:0][9:0]               space;

  // The frame FIFOs sit with their transmit ports, so their room is registered there and again
  // here. A word leaves the reader's pending count in the fourth cycle after its return tag and
  // shows in space from the fifth, and the room check compares space with the pending count of
  // the cycle before, so every word is counted in one or the other.
  always_ff @(posedge clk_sram)
    space <= fw_space;

  for (genvar p = 0; p < NTOOL; p++) begin : g_reader
    // each reader's own branch of the reset tree
    logic rst_reader;

    pd_reset_stage u_stage (.clk(clk_sram), .rst_in(rst_sram), .rst_out(rst_reader));

    pd_sram_reader #(.NTAPS(NTAPS)) u_reader (
      .clk_sram, .rst_sram(rst_reader), .clk_core, .rst_core,
      .desc_valid(desc_valid[p]), .desc_ready(desc_ready[p]), .desc_data(desc_data[p]),
      .written,
      .read_req(read_req[p]), .read_grant(read_grant[p]), .read_addr(read_addr[p]),
      .read_sof(read_sof[p]), .read_eof(read_eof[p]), .read_bytes(read_bytes[p]),
      .fw_space(space[p]), .word_done(word_done[p]),
      .free_valid(reader_free[p]), .free_ack(free_ack[p]), .free_flushed(free_flushed[p]),
      .free_handle(free_handle[p]),
      .rst_tx(rst_tx[p]), .tx_hold(tx_hold[p]), .fw_reset(fw_reset[p]), .flushing(flushing[p]),
      .sent_gray(tx_sent_gray[p]), .lost(tx_lost[p]));
  end

  // ARBITER
  // Reads go first, round robin within reads and within writes. A read never directly follows
  // a write, because the write data still holds the bus when the read data would arrive, and a
  // write never directly follows a read, because the part may still drive the bus when our
  // drivers come on (by 0.06 ns with every figure at its limit). Each
  // class keeps a mask of the requesters after its last grant, so a pick needs no comparison.
  localparam int READER_W = NTOOL > 1 ? $clog2(NTOOL) : 1;
  localparam int WRITER_W = NTAPS > 1 ? $clog2(NTAPS) : 1;

  // the requesters after a one-hot grant
  function automatic logic [7:0] after_grant(input logic [7:0] grant);
    logic [7:0] after;
    for (int i = 0; i < 8; i++)
      after[i] = |(grant & 8'((1 << i) - 1));
    return after;
  endfunction

  // Each class picks the lowest requester after its last grant, else the lowest requester. For
  // the taps that is the lowest set bit of the doubled request vector, which one carry chain
  // finds, and their mask follows a grant a cycle late, from the command register, to keep it
  // off the arbiter's loop. The tap granted in between no longer requests, so no tap waits more
  // than one round. The one or two readers need only a LUT each.
  logic [NTOOL-1:0]    read_after, read_late, read_pick;
  logic [NTAPS-1:0]    cmd_pick;
  logic [2*NTAPS-1:0]  write_double, write_lowest;
  logic [READER_W-1:0] read_index;

  always_comb begin
    read_late = read_req & read_after;
    for (int p = 0; p < NTOOL; p++)
      read_pick[p] = read_late[p] && (read_late & NTOOL'((1 << p) - 1)) == 0
                     || read_req[p] && read_late == 0 && (read_req & NTOOL'((1 << p) - 1)) == 0;
    write_double = {write_request, request_after};
    write_lowest = write_double & ~(write_double - 1'b1);
    write_pick   = write_lowest[NTAPS-1:0] | write_lowest[2*NTAPS-1:NTAPS];

    read_index = '0;
    for (int p = 0; p < NTOOL; p++)
      if (read_pick[p])
        read_index = READER_W'(p);

    grant_read  = read_open && |read_req;
    grant_write = |write_request && !(|read_req) && write_open;

    // a pick implies a request, so the grant needs only the absence of reads and an open bus
    no_read     = !(|read_req) && write_open;
    read_grant  = grant_read ? read_pick : '0;
    write_grant = write_pick & {NTAPS{no_read}};
  end

  assign write_after_next = cmd_write ? NTAPS'(after_grant(8'(cmd_pick))) : write_after;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      read_after  <= '0;
      write_after <= '0;
    end else begin
      if (grant_read)
        read_after <= NTOOL'(after_grant(8'(read_pick)));
      write_after <= write_after_next;
    end

  // COMMAND AND ISSUE REGISTERS
  // A write's address and data are taken from its stage a cycle after the grant, which keeps the
  // wide multiplexers off the arbiter's path. The stage only refills at the end of that cycle.
  logic [SRAM_ADDR_W-1:0] cmd_read_addr;
  logic [WRITER_W-1:0]    write_index, cmd_writer;

  always_comb begin
    write_index = '0;
    for (int t = 0; t < NTAPS; t++)
      if (write_pick[t])
        write_index = WRITER_W'(t);
  end

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      cmd_valid   <= 1'b0;
      cmd_write   <= 1'b0;
      cmd_tag     <= '0;
      issue_valid   <= 1'b0;
      issue_write   <= 1'b0;
      issue_write_n <= 1'b1;
      issue_tag     <= '0;
    end else begin
      cmd_valid     <= grant_read || grant_write;
      cmd_write     <= grant_write;
      cmd_tag.valid <= grant_read;
      issue_valid   <= cmd_valid;
      issue_write   <= cmd_write;
      issue_write_n <= !cmd_write;
      issue_tag     <= cmd_tag;
      if (grant_read) begin
        cmd_tag.port       <= read_index[0];
        cmd_tag.sof        <= read_sof[read_index];
        cmd_tag.eof        <= read_eof[read_index];
        cmd_tag.bytes      <= read_bytes[read_index];
      end
    end

  always_ff @(posedge clk_sram) begin
    cmd_read_addr <= read_addr[read_index];
    cmd_pick      <= write_pick;
    cmd_writer    <= write_index;
    issue_addr    <= cmd_write ? {TAP_W'(cmd_writer), stage_data[cmd_writer].addr} : cmd_read_addr;
    issue_data    <= stage_data[cmd_writer].data;
    issue_eof     <= stage_data[cmd_writer].eof;
  end

`ifndef SYNTHESIS
  // the bus turns round in an idle cycle between a read and a write, either way
  always @(posedge clk_sram)
    if (!rst_sram && (cmd_valid && !cmd_write && grant_write || cmd_write && grant_read))
      $error("pd_sram: a write directly after a read, or a read directly after a write");
`endif

  // CONTROLLERS
  logic [1:0][35:0] read_word;
  logic [1:0]       read_error;

  for (genvar k = 0; k < 2; k++) begin : g_io
    // placed with the side's pins, so that no reset net crosses the die
    pd_reset_sync u_reset (.clk(clk_sram), .rst_in(rst_sram), .rst_out(rst_side[k]));

    pd_sram_io u_io (
      .clk_sram, .clk_sram_cap, .rst_side(rst_side[k]),
      .cmd_valid(issue_valid), .cmd_write(issue_write), .cmd_write_n(issue_write_n), .cmd_addr(issue_addr),
      .cmd_data(issue_data[32*k +: 32]),
      .read_word(read_word[k]), .read_error(read_error[k]),
      .sram_clk(sram_clk[k]), .sram_cen_n(sram_cen_n[k]), .sram_ce_n(sram_ce_n[k]),
      .sram_adv_ld(sram_adv_ld[k]), .sram_we_n(sram_we_n[k]), .sram_bw_n(sram_bw_n[4*k +: 4]),
      .sram_a(sram_a[19*k +: 19]), .sram_dq(sram_dq[36*k +: 36]));
  end

  // RETURN TAGS
  tag_t tag_pipe [READ_LATENCY];

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram)
      for (int i = 0; i < READ_LATENCY; i++)
        tag_pipe[i] <= '0;
    else begin
      tag_pipe[0] <= issue_tag.valid ? issue_tag : '0;
      for (int i = 1; i < READ_LATENCY; i++)
        tag_pipe[i] <= tag_pipe[i-1];
    end

  // RETURN
  tag_t             back;
  logic [NTOOL-1:0] returned, returned_late;

  assign back = tag_pipe[READ_LATENCY-1];

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      fw_valid      <= '0;
      returned      <= '0;
      returned_late <= '0;
      word_done     <= '0;
      parity_err <= 1'b0;
    end else begin
      for (int p = 0; p < NTOOL; p++) begin
        returned[p] <= back.valid && back.port == 1'(p);
        fw_valid[p] <= back.valid && back.port == 1'(p) && !flushing[p];
      end
      returned_late <= returned;
      word_done     <= returned_late;
      parity_err <= back.valid && (read_error != 0);
    end

  always_ff @(posedge clk_sram)
    for (int p = 0; p < NTOOL; p++) begin
      fw_sof[p]   <= back.sof;
      fw_eof[p]   <= back.eof;
      fw_bytes[p] <= back.bytes;
      fw_data[p]  <= {read_word[1][31:0], read_word[0][31:0]};
    end

  // FREES
  // The chosen free waits in a register, so the free FIFO's write side sees a registered valid,
  // from a copy of the held flag that has no other load.
  logic                last_freer, free_pick, free_found, free_take, free_wready, free_held, free_push;
  logic [HANDLE_W+1:0] free_word;

  always_comb begin
    free_found = 1'b0;
    free_pick  = 1'b0;
    for (int p = 0; p < NTOOL; p++)
      if (!free_found && reader_free[p] && 1'(p) != last_freer) begin
        free_found = 1'b1;
        free_pick  = 1'(p);
      end
    for (int p = 0; p < NTOOL; p++)
      if (!free_found && reader_free[p]) begin
        free_found = 1'b1;
        free_pick  = 1'(p);
      end

    free_take = free_found && (!free_held || free_wready);
    for (int p = 0; p < NTOOL; p++)
      free_ack[p] = free_take && free_pick == 1'(p);
  end

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      last_freer <= 1'b0;
      free_held  <= 1'b0;
      free_push  <= 1'b0;
      free_word  <= '0;
    end else if (free_take) begin
      last_freer <= free_pick;
      free_held  <= 1'b1;
      free_push  <= 1'b1;
      free_word  <= {free_pick, free_flushed[free_pick], free_handle[free_pick]};
    end else if (free_wready) begin
      free_held  <= 1'b0;
      free_push  <= 1'b0;
    end

  pd_async_fifo #(.WIDTH(HANDLE_W + 2), .DEPTH_LOG2(4)) u_free (
    .wclk(clk_sram), .wrst(rst_sram), .wvalid(free_push), .wready(free_wready), .wdata(free_word),
    .wcount(),
    .rclk(clk_core), .rrst(rst_core), .rvalid(free_valid), .rready(free_ready), .rdata(free_data),
    .rcount());
endmodule
