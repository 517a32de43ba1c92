// SRAM controller testbench: tap writes, two readers, read-after-write hold, parity, flushes and reset.
`timescale 1ns/1ps
module sram_tb;
  import pd_pkg::*;

  localparam int  NTAPS = 4;
  localparam int  NTOOL = 2;
  localparam real TRACE = 1.0;                  // board trace, each way
  localparam int  FW_DEPTH = 512;

  // CLOCKS AND RESETS
  logic clk_sram = 1'b0, clk_core = 1'b0;
  wire  clk_sram_cap;

  always #(10.0 / 3.0) clk_sram = !clk_sram;
  always #(16.0 / 3.0) clk_core = !clk_core;
  assign #(2.0 / 3.0) clk_sram_cap = clk_sram;  // 36 degrees

  logic reset = 1'b1;
  logic rst_sram, rst_core;

  pd_reset_sync u_sram_reset (.clk(clk_sram), .rst_in(reset), .rst_out(rst_sram));
  pd_reset_sync u_core_reset (.clk(clk_core), .rst_in(reset), .rst_out(rst_core));

  // DEVICE UNDER TEST
  logic [NTAPS-1:0]       wr_valid, wr_ready;
  bufwrite_t              wr_data [NTAPS];
  logic [NTOOL-1:0]       desc_valid, desc_ready;
  desc_t                  desc_data [NTOOL];
  logic                   free_valid, free_ready;
  logic [HANDLE_W+1:0]    free_data;
  logic [NTOOL-1:0]       rst_tx, tx_hold, fw_reset, tx_lost;
  logic [NTOOL-1:0][7:0]  tx_sent_gray;
  logic [NTOOL-1:0]       fw_valid, fw_sof, fw_eof;
  logic [NTOOL-1:0][3:0]  fw_bytes;
  logic [NTOOL-1:0][63:0] fw_data;
  logic [NTOOL-1:0][9:0]  fw_space;
  logic                   parity_err;
  wire  [1:0]             sram_clk, sram_cen_n, sram_ce_n, sram_adv_ld, sram_we_n;
  wire  [7:0]             sram_bw_n;
  wire  [37:0]            sram_a;
  wire  [71:0]            sram_dq;

  pd_sram #(.NTAPS(NTAPS), .NTOOL(NTOOL)) dut (.*);

  // BOARD AND SRAMS
  for (genvar k = 0; k < 2; k++) begin : g_sram
    wire         clk_pin, cen_n_pin, ce_n_pin, adv_ld_pin, we_n_pin;
    wire  [3:0]  bw_n_pin;
    wire  [18:0] a_pin;
    wire  [35:0] dq_pin;
    logic [35:0] dq_out, dq_out_late;
    logic        dq_oe, dq_oe_late;

    assign #(TRACE) clk_pin    = sram_clk[k];
    assign #(TRACE) cen_n_pin  = sram_cen_n[k];
    assign #(TRACE) ce_n_pin   = sram_ce_n[k];
    assign #(TRACE) adv_ld_pin = sram_adv_ld[k];
    assign #(TRACE) we_n_pin   = sram_we_n[k];
    assign #(TRACE) bw_n_pin   = sram_bw_n[4*k +: 4];
    assign #(TRACE) a_pin      = sram_a[19*k +: 19];
    assign #(TRACE) dq_pin     = sram_dq[36*k +: 36];

    assign #(TRACE) dq_out_late = dq_out;
    assign #(TRACE) dq_oe_late  = dq_oe;
    assign sram_dq[36*k +: 36]  = dq_oe_late ? dq_out_late : 'z;

    sram_model #(.BUS(k)) u_model (
      .clk(clk_pin), .cen_n(cen_n_pin), .ce_n(ce_n_pin), .adv_ld(adv_ld_pin), .we_n(we_n_pin),
      .bw_n(bw_n_pin), .a(a_pin), .dq_in(dq_pin), .dq_out, .dq_oe);

    // Both drivers on at once, each at its own pins, is a bus conflict.
    int conflicts = 0;

    always @(dq_oe or dut.g_io[k].u_io.dq_tri_late)
      if (dq_oe && dut.g_io[k].u_io.dq_tri_late != '1) begin
        conflicts++;
        fail($sformatf("SRAM %0d and the controller both drive the data bus", k));
      end
  end

  // BOOKKEEPING
  typedef struct packed {
    logic                   used;
    logic                   port;
    logic                   delivered;
    logic                   sent;            // left by the transmit MAC model
    logic                   cleared;         // owed to its port when its transmit domain was reset
    logic                   held;            // freed by the admission model during a hold
    logic                   last_read;       // its last read was granted
    logic                   read_done;       // the reader freed it after its last read
    logic [1:0]             frees;
    logic                   flushed;
    logic [RING_ADDR_W-1:0] addr;
    logic [LEN_W-1:0]       len;
  } frame_t;

  frame_t      frames [NTAPS * 2048];
  logic [63:0] ref_mem [1 << 19];
  int          errors = 0;
  bit          wrong_expect = 0;

  int error_limit = 20;                 // errors printed, +error_limit=N

  task automatic fail(input string what);
    errors++;
    if (errors <= error_limit)
      $display("ERROR: %0t %s", $realtime, what);
  endtask

  function automatic int frame_index(input int tap, input int rec);
    return tap * 2048 + rec;
  endfunction

  // Fields of the array's elements are changed through a copy, which Icarus needs. A frame
  // owed to a reset is flushed, unless its last read was granted before the reader saw the
  // reset, and then it is freed as read and lost.
  task automatic mark_cleared(input int tap, input int rec);
    frame_t f;
    f = frames[frame_index(tap, rec)];
    f.cleared = 1'b1;
    frames[frame_index(tap, rec)] = f;
  endtask

  // TAP FIFOS
  // Words wait in a per-tap ring and are offered like the read side of the tap's FIFO.
  localparam int WBUF = 1 << 14;

  bufwrite_t  wbuf [NTAPS][WBUF];
  int         whead [NTAPS], wtail [NTAPS];
  int         write_rate [NTAPS];

  initial
    for (int t = 0; t < NTAPS; t++) begin
      whead[t] = 0;
      wtail[t] = 0;
      write_rate[t] = 60;
    end

  // The words of a frame are handed over no earlier than they are written, so a read before its
  // frame's eof word was handed over is a read before the frame's last word was written.
  logic [RING_ADDR_W-1:0] handed_end [NTAPS];

  always @(posedge clk_sram)
    for (int t = 0; t < NTAPS; t++) begin
      bufwrite_t handed;
      handed = wr_data[t];
      if (wr_valid[t] && wr_ready[t] && handed.eof)
        handed_end[t] = handed.addr + 1'b1;
      if (rst_sram)
        handed_end[t] = '0;
      if (wr_valid[t] && wr_ready[t])
        whead[t] = (whead[t] + 1) % WBUF;
      if (rst_sram) begin
        wr_valid[t] <= 1'b0;
      end else if (!(wr_valid[t] && !wr_ready[t])) begin
        wr_valid[t] <= whead[t] != wtail[t] && ($urandom % 100) < write_rate[t];
        wr_data[t]  <= wbuf[t][whead[t]];
      end
      if (rst_sram && wr_ready[t])
        fail($sformatf("tap %0d ready in reset", t));
    end

  // ADMISSION MODEL, core domain
  // Survivors meet a rising tx_hold two cycles late, as in admission, and are freed there while
  // it is high. A descriptor already offered stays until it is taken. Every descriptor taken
  // between a transmit reset and the end of the hold that follows it is owed to the flush.
  desc_t dbuf [NTOOL][4096];
  int    dhead [NTOOL], dtail [NTOOL];
  logic  [1:0] hold_late [NTOOL];
  int    window [NTOOL];                 // 0 none, 1 reset seen, 2 hold raised since
  int    hold_wait [NTOOL];

  initial
    for (int p = 0; p < NTOOL; p++) begin
      dhead[p]     = 0;
      dtail[p]     = 0;
      hold_late[p] = '0;
      window[p]    = 0;
      hold_wait[p] = 0;
    end

  task automatic admission_free(input desc_t d);
    frame_t f;
    f = frames[frame_index(d.tap, d.rec)];
    f.held  = 1'b1;
    f.frees = f.frees + 1'b1;
    frames[frame_index(d.tap, d.rec)] = f;
  endtask

  always @(posedge clk_core)
    for (int p = 0; p < NTOOL; p++) begin
      if (desc_valid[p] && desc_ready[p]) begin
        expect_desc(p, desc_data[p], window[p] != 0);
        dhead[p] = (dhead[p] + 1) % 4096;
      end
      if (rst_core) begin
        desc_valid[p] <= 1'b0;
      end else if (!(desc_valid[p] && !desc_ready[p])) begin
        if (hold_late[p][1] && tx_hold[p] && dhead[p] != dtail[p]) begin
          admission_free(dbuf[p][dhead[p]]);
          dhead[p] = (dhead[p] + 1) % 4096;
          desc_valid[p] <= 1'b0;
        end else begin
          desc_valid[p] <= dhead[p] != dtail[p];
          desc_data[p]  <= dbuf[p][dhead[p]];
        end
      end
      hold_late[p] = {hold_late[p][0], tx_hold[p]};

      // the hold must follow every transmit reset and end only after it
      if (window[p] == 1 && tx_hold[p])
        window[p] = 2;
      else if (window[p] == 2 && !tx_hold[p])
        window[p] = 0;
      hold_wait[p] = (rst_tx[p] && !tx_hold[p] && !rst_core) ? hold_wait[p] + 1 : 0;
      if (hold_wait[p] == 16)
        fail($sformatf("port %0d: transmit reset for 16 core cycles without tx_hold", p));
    end

  // FRAME GENERATOR
  logic [RING_ADDR_W-1:0] next_addr [NTAPS];
  int                     next_rec [NTAPS];
  int                     sent [NTOOL];

  task automatic send_frame(input int tap, input int port, input int len, input bit describe = 1,
                            output int rec);
    int          words;
    logic [63:0] data;
    frame_t      frame;
    bufwrite_t   write;
    words = frame_words(LEN_W'(len));
    rec   = next_rec[tap];
    next_rec[tap] = (next_rec[tap] + 1) % 2048;
    frame = frames[frame_index(tap, rec)];
    if (frame.used)
      fail($sformatf("record %0d of tap %0d reused before its free", rec, tap));
    frame      = '0;
    frame.used = 1'b1;
    frame.port = port[0];
    frame.addr = next_addr[tap];
    frame.len  = LEN_W'(len);
    frames[frame_index(tap, rec)] = frame;
    for (int w = 0; w < words; w++) begin
      data       = {$urandom, $urandom};
      write.eof  = w == words - 1;
      write.addr = next_addr[tap] + 16'(w);
      write.data = data;
      ref_mem[{3'(tap), write.addr}] = data;
      wbuf[tap][wtail[tap]] = write;
      wtail[tap] = (wtail[tap] + 1) % WBUF;
    end
    if (describe)
      describe_frame(tap, rec);
    next_addr[tap] = next_addr[tap] + 16'(words);
  endtask

  // Words of a frame cut by a receive reset, with no eof, from the head on. The packer restarts
  // from the same head, so the head does not move.
  task automatic abandon_words(input int tap, input int count);
    bufwrite_t write;
    for (int w = 0; w < count; w++) begin
      write.eof  = 1'b0;
      write.addr = next_addr[tap] + 16'(w);
      write.data = {$urandom, $urandom};
      ref_mem[{3'(tap), write.addr}] = write.data;
      wbuf[tap][wtail[tap]] = write;
      wtail[tap] = (wtail[tap] + 1) % WBUF;
    end
  endtask

  // The descriptor goes out while the words may still be waiting in the tap FIFO, as a record
  // can overtake its words.
  desc_t expect_buf [NTOOL][4096];
  int    ehead [NTOOL], etail [NTOOL];

  task automatic describe_frame(input int tap, input int rec);
    frame_t f;
    desc_t  d;
    int     port;
    f    = frames[frame_index(tap, rec)];
    port = f.port;
    d.tap  = TAP_W'(tap);
    d.rec  = REC_W'(rec);
    d.addr = f.addr;
    d.len  = f.len;
    dbuf[port][dtail[port]] = d;
    dtail[port] = (dtail[port] + 1) % 4096;
    sent[port]++;
  endtask

  // Frames are expected on a port in the order in which their descriptors were taken.
  task automatic expect_desc(input int port, input desc_t d, input bit owed);
    if (owed)
      mark_cleared(d.tap, d.rec);
    else begin
      expect_buf[port][etail[port]] = d;
      etail[port] = (etail[port] + 1) % 4096;
    end
  endtask

  // FRAME FIFO MODELS AND WORD CHECK
  int    occupancy [NTOOL];
  int    drain_rate [NTOOL];
  bit    in_frame [NTOOL];
  int    word_index [NTOOL];
  desc_t current [NTOOL];
  int    delivered [NTOOL];
  int    words_checked = 0;
  bit    discard [NTOOL];                // words go to a frame FIFO that is, or will be, reset
  bit    fw_reset_seen [NTOOL];

  initial
    for (int p = 0; p < NTOOL; p++) begin
      occupancy[p]     = 0;
      drain_rate[p]    = 30;
      in_frame[p]      = 0;
      ehead[p]         = 0;
      etail[p]         = 0;
      delivered[p]     = 0;
      sent[p]          = 0;
      discard[p]       = 0;
      fw_reset_seen[p] = 0;
    end

  // TRANSMIT MAC MODELS, tx domain
  // A frame whose last word reached the frame FIFO leaves some time later unless its port is
  // reset first. The count of frames sent is Gray-coded and never reset, as in the transmit
  // port. It is cut to 8 bits before the Gray code, because the top bit of a wider code cut
  // afterwards does not step when the count passes 255.
  logic clk_tx = 1'b0;
  int   mac_queue [NTOOL][256];
  int   mac_head [NTOOL], mac_tail [NTOOL], mac_sent [NTOOL], send_rate [NTOOL];

  always #4.0 clk_tx = !clk_tx;

  initial begin
    tx_sent_gray = '0;
    for (int p = 0; p < NTOOL; p++) begin
      mac_head[p]  = 0;
      mac_tail[p]  = 0;
      mac_sent[p]  = 0;
      send_rate[p] = 10;
    end
  end

  always @(posedge clk_tx)
    for (int p = 0; p < NTOOL; p++)
      if (!rst_tx[p] && mac_head[p] != mac_tail[p] && ($urandom % 100) < send_rate[p]) begin
        frame_t f;
        f = frames[mac_queue[p][mac_head[p]]];
        f.sent = 1'b1;
        frames[mac_queue[p][mac_head[p]]] = f;
        mac_head[p] = (mac_head[p] + 1) % 256;
        mac_sent[p]++;
        tx_sent_gray[p] <= 8'(bin2gray(TIME_W'(mac_sent[p] % 256)));
      end

  // LAST READS, seen as they are granted
  longint sram_cycle = 0, last_read_cycle [NTOOL];

  always @(posedge clk_sram) begin
    sram_cycle++;
    for (int p = 0; p < NTOOL; p++)
      if (dut.read_grant[p] && dut.read_eof[p]) begin
        desc_t  d;
        frame_t f;
        d = p == 0 ? dut.g_reader[0].u_reader.frame : dut.g_reader[1].u_reader.frame;
        f = frames[frame_index(d.tap, d.rec)];
        if (f.last_read)
          fail($sformatf("port %0d: second last read of record %0d of tap %0d", p, d.rec, d.tap));
        f.last_read = 1'b1;
        frames[frame_index(d.tap, d.rec)] = f;
        last_read_cycle[p] = sram_cycle;
      end
  end

  // FRAMES LOST FROM THE FRAME FIFOS, core domain
  int lost_pulses [NTOOL];

  initial
    for (int p = 0; p < NTOOL; p++)
      lost_pulses[p] = 0;

  always @(posedge clk_core)
    for (int p = 0; p < NTOOL; p++)
      if (tx_lost[p])
        lost_pulses[p]++;

  // READER FREES, seen as they are raised
  // A free waits only for the one before it to be taken, which the free FIFO does at once.
  localparam int FREE_LATE = 8;

  bit was_free [NTOOL], was_ack [NTOOL];

  initial
    for (int p = 0; p < NTOOL; p++) begin
      was_free[p] = 0;
      was_ack[p]  = 0;
    end

  always @(posedge clk_sram) begin : reader_frees
    logic [NTOOL-1:0][HANDLE_W-1:0] handles;
    logic [NTOOL-1:0]               raised, flushed, taken;
    handles = dut.free_handle;
    raised  = dut.reader_free;
    flushed = dut.free_flushed;
    taken   = dut.free_ack;
    for (int p = 0; p < NTOOL; p++) begin
      if (raised[p] && (!was_free[p] || was_ack[p]) && !flushed[p]) begin
        frame_t              f;
        logic [HANDLE_W-1:0] handle;
        int                  tap, rec;
        handle = handles[p];
        tap    = handle[HANDLE_W-1 -: TAP_W];
        rec    = handle[REC_W-1:0];
        f = frames[frame_index(tap, rec)];
        if (!f.last_read)
          fail($sformatf("port %0d: record %0d of tap %0d freed before its last read", p, rec, tap));
        else if (sram_cycle - last_read_cycle[p] > FREE_LATE)
          fail($sformatf("port %0d: record %0d of tap %0d freed %0d cycles after its last read", p, rec, tap,
                         sram_cycle - last_read_cycle[p]));
        f.read_done = 1'b1;
        frames[frame_index(tap, rec)] = f;
      end
      was_free[p] = raised[p];
      was_ack[p]  = taken[p];
    end
  end

  // A transmit reset makes every frame still owed to the port the flush's to free, and every
  // frame waiting in the frame FIFO is lost.
  task automatic transmit_reset(input int p);
    while (mac_head[p] != mac_tail[p]) begin
      frame_t f;
      f = frames[mac_queue[p][mac_head[p]]];
      f.cleared = 1'b1;
      frames[mac_queue[p][mac_head[p]]] = f;
      mac_head[p] = (mac_head[p] + 1) % 256;
    end
    if (in_frame[p]) begin
      desc_t d;
      d = current[p];
      mark_cleared(d.tap, d.rec);
    end
    while (ehead[p] != etail[p]) begin
      desc_t d;
      d = expect_buf[p][ehead[p]];
      mark_cleared(d.tap, d.rec);
      ehead[p] = (ehead[p] + 1) % 4096;
    end
    in_frame[p]  = 0;
    fifo_clear(p);
    discard[p]   = 1;
    window[p]    = window[p] == 2 ? 2 : 1;
  endtask

  // Pulse the transmit reset of port p for the given time, any length.
  task automatic pulse_tx_reset(input int p, input realtime width);
    transmit_reset(p);
    rst_tx[p] = 1'b1;
    #(width) rst_tx[p] = 1'b0;
  endtask

  // With tx_drain set a port's FIFO drains like the transmit MAC, a word every 9.6 sram cycles
  // from the moment its frame has START_WORDS words in, or all of them, and a word missing
  // inside a frame is an underrun. The model starts without the MAC's crossing delay and needs
  // no gap between frames, so it drains a little earlier than the port.
  localparam int TX_WORD_TENTHS = 96;

  bit fifo_eof [NTOOL][FW_DEPTH];
  int fifo_head [NTOOL], tx_credit [NTOOL], tx_underruns = 0;
  bit tx_drain [NTOOL], tx_sending [NTOOL];

  initial
    for (int p = 0; p < NTOOL; p++) begin
      fifo_head[p]  = 0;
      tx_credit[p]  = 0;
      tx_drain[p]   = 0;
      tx_sending[p] = 0;
    end

  task automatic fifo_pop(input int p);
    if (fifo_eof[p][fifo_head[p]])
      tx_sending[p] = 0;
    fifo_head[p] = (fifo_head[p] + 1) % FW_DEPTH;
    occupancy[p]--;
  endtask

  task automatic fifo_clear(input int p);
    occupancy[p]  = 0;
    tx_sending[p] = 0;
    tx_credit[p]  = 0;
  endtask

  task automatic drain_tx(input int p);
    if (!tx_sending[p]) begin
      int have;
      bit whole;
      have  = 0;
      whole = 0;
      while (have < occupancy[p] && have < START_WORDS && !whole) begin
        whole = fifo_eof[p][(fifo_head[p] + have) % FW_DEPTH];
        have++;
      end
      if (have == START_WORDS || whole) begin
        tx_sending[p] = 1;
        tx_credit[p]  = -TX_WORD_TENTHS;      // the preamble
      end
    end else begin
      tx_credit[p] += 10;
      if (tx_credit[p] >= 0) begin
        tx_credit[p] -= TX_WORD_TENTHS;
        if (occupancy[p] > 0)
          fifo_pop(p);
        else begin
          tx_underruns++;
          fail($sformatf("port %0d: frame FIFO empty inside a frame at the tx rate", p));
          tx_sending[p] = 0;
        end
      end
    end
  endtask

  // BURSTS
  // A burst is one stretch of the reader's request. It may take at most BURST_WORDS grants,
  // exactly min(16, words left) unless a flush stops it, and no more than the FIFO has room
  // for beside the words already read, with the room taken as the burst starts.
  int burst_grants [NTOOL], burst_room [NTOOL], burst_left [NTOOL], in_flight [NTOOL], frame_reads [NTOOL];
  int bursts = 0, full_bursts = 0, tightest_room = 1 << 30;
  bit request_last [NTOOL];

  initial
    for (int p = 0; p < NTOOL; p++) begin
      burst_grants[p] = 0;
      in_flight[p]    = 0;
      frame_reads[p]  = 0;
      request_last[p] = 0;
    end

  task automatic watch_bursts(input int p);
    logic  request, grant, sof;
    desc_t d;
    request = dut.read_req[p];
    grant   = dut.read_grant[p];
    sof     = dut.read_sof[p];
    d       = p == 0 ? dut.g_reader[0].u_reader.frame : dut.g_reader[1].u_reader.frame;
    if (request && !request_last[p]) begin
      burst_grants[p] = 0;
      burst_room[p]   = FW_DEPTH - occupancy[p] - in_flight[p];
      burst_left[p]   = frame_words(d.len) - (sof ? 0 : frame_reads[p]);
    end
    if (grant) begin
      int distance;
      distance = int'(16'(handed_end[d.tap] - d.addr));
      if (distance < frame_words(d.len) || distance >= 32768)
        fail($sformatf("port %0d: read of record %0d of tap %0d before its last word was written",
                       p, d.rec, d.tap));
      burst_grants[p]++;
      in_flight[p]++;
      frame_reads[p] = sof ? 1 : frame_reads[p] + 1;
    end
    if (!request && request_last[p]) begin
      bursts++;
      full_bursts += int'(burst_grants[p] == BURST_WORDS);
      if (burst_room[p] - burst_grants[p] < tightest_room)
        tightest_room = burst_room[p] - burst_grants[p];
      if (burst_grants[p] > BURST_WORDS)
        fail($sformatf("port %0d: burst of %0d reads", p, burst_grants[p]));
      else if (burst_grants[p] > burst_room[p])
        fail($sformatf("port %0d: burst of %0d reads with room for %0d beside the words read", p,
                       burst_grants[p], burst_room[p]));
      else if (!flushing_now(p) && burst_grants[p] != (burst_left[p] < BURST_WORDS ? burst_left[p] : BURST_WORDS))
        fail($sformatf("port %0d: burst of %0d reads with %0d words of the frame left", p, burst_grants[p],
                       burst_left[p]));
    end
    request_last[p] = request;
  endtask

  function automatic bit flushing_now(input int p);
    return p == 0 ? dut.g_reader[0].u_reader.flush : dut.g_reader[1].u_reader.flush;
  endfunction

  always @(posedge clk_sram)
    for (int p = 0; p < NTOOL; p++) begin
      if (fw_valid[p])
        in_flight[p]--;
      if (fw_reset[p]) begin
        fifo_clear(p);
        in_flight[p] = 0;
      end else begin
        if (fw_reset_seen[p])
          discard[p] = 0;
        if (tx_drain[p])
          drain_tx(p);
        else if (occupancy[p] > 0 && ($urandom % 100) < drain_rate[p])
          fifo_pop(p);
        if (fw_valid[p] && !discard[p])
          check_word(p);
      end
      watch_bursts(p);
      fw_space[p] <= 10'(FW_DEPTH - occupancy[p]);
      fw_reset_seen[p] = fw_reset[p];
    end

  task automatic check_word(input int p);
    logic [63:0] expected;
    int          words, last_bytes;
    frame_t      frame;
    desc_t       cur;
    occupancy[p]++;
    if (occupancy[p] > FW_DEPTH)
      fail($sformatf("frame FIFO %0d overflow", p));
    if (!in_frame[p]) begin
      if (ehead[p] == etail[p]) begin
        fail($sformatf("port %0d: word with no frame expected", p));
        return;
      end
      current[p]    = expect_buf[p][ehead[p]];
      ehead[p]      = (ehead[p] + 1) % 4096;
      in_frame[p]   = 1;
      word_index[p] = 0;
    end
    fifo_eof[p][(fifo_head[p] + occupancy[p] - 1) % FW_DEPTH] = fw_eof[p];
    cur        = current[p];
    words      = frame_words(cur.len);
    last_bytes = (cur.len > MAX_STORED ? MAX_STORED : cur.len) - 8 * (words - 1);
    expected   = ref_mem[{cur.tap, cur.addr + 16'(word_index[p])}];
    if (wrong_expect && words_checked == 100)
      expected = ~expected;
    words_checked++;
    if (fw_data[p] !== expected || fw_sof[p] !== (word_index[p] == 0)
        || fw_eof[p] !== (word_index[p] == words - 1)
        || fw_bytes[p] !== 4'(word_index[p] == words - 1 ? last_bytes : 8))
      fail($sformatf("port %0d tap %0d record %0d word %0d: data %h sof %b eof %b bytes %0d, expected %h",
                     p, cur.tap, cur.rec, word_index[p], fw_data[p], fw_sof[p],
                     fw_eof[p], fw_bytes[p], expected));
    word_index[p]++;
    if (fw_eof[p]) begin
      frame = frames[frame_index(cur.tap, cur.rec)];
      frame.delivered = 1'b1;
      frames[frame_index(cur.tap, cur.rec)] = frame;
      delivered[p]++;
      in_frame[p] = 0;
      mac_queue[p][mac_tail[p]] = frame_index(cur.tap, cur.rec);
      mac_tail[p] = (mac_tail[p] + 1) % 256;
    end
  endtask

  // FREES, core domain
  int frees_seen = 0;

  always @(posedge clk_core) begin
    if (free_valid && free_ready) begin : take_free
      int     port, tap, rec;
      frame_t f;
      port = free_data[HANDLE_W+1];
      tap  = free_data[HANDLE_W-1 -: TAP_W];
      rec  = free_data[REC_W-1:0];
      f    = frames[frame_index(tap, rec)];
      frees_seen++;
      if (!f.used)
        fail($sformatf("free of unknown record %0d of tap %0d", rec, tap));
      else if (f.port != port[0])
        fail($sformatf("free of record %0d of tap %0d names port %0d", rec, tap, port));
      f.frees   = f.frees + 1'b1;
      f.flushed = free_data[HANDLE_W];
      if (f.held)
        fail($sformatf("reader free of record %0d of tap %0d, which admission freed", rec, tap));
      frames[frame_index(tap, rec)] = f;
    end
    free_ready <= ($urandom % 4) != 0;
  end

  // PARITY
  int parity_errors = 0;

  always @(posedge clk_sram)
    if (parity_err)
      parity_errors++;

  // PHASES
  int passed = 0, failed = 0;

  task automatic phase_result(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("sram_tb: %s passed", name);
    end else begin
      failed++;
      $display("sram_tb: %s failed", name);
    end
  endtask

  task automatic wait_sram(input int cycles);
    repeat (cycles) @(posedge clk_sram);
  endtask

  // Wait until every frame sent has left or been cleared and every free has come back.
  function automatic bit traffic_pending();
    for (int p = 0; p < NTOOL; p++)
      if (ehead[p] != etail[p] || in_frame[p] || dhead[p] != dtail[p] || mac_head[p] != mac_tail[p])
        return 1;
    for (int t = 0; t < NTAPS; t++)
      if (whead[t] != wtail[t])
        return 1;
    return 0;
  endfunction

  task automatic quiesce(input int limit);
    int cycles;
    cycles = 0;
    while (traffic_pending() && cycles < limit) begin
      wait_sram(1);
      cycles++;
    end
    wait_sram(200);
    if (cycles == limit)
      fail("traffic did not drain");
  endtask

  // The hold that follows a reset must end, which it does only once the flush is acknowledged.
  function automatic bit holding();
    for (int p = 0; p < NTOOL; p++)
      if (window[p] != 0 || tx_hold[p])
        return 1;
    return 0;
  endfunction

  task automatic wait_hold_end(input realtime limit);
    realtime start;
    start = $realtime;
    while (holding() && $realtime - start < limit)
      wait_sram(1);
    if (tx_hold != '0)
      fail("tx_hold did not fall after a transmit reset");
    for (int p = 0; p < NTOOL; p++)
      if (window[p] != 0)
        fail($sformatf("port %0d: transmit reset never raised tx_hold", p));
  endtask

  // Every frame freed after its last read must leave or be counted once in tx_lost. The
  // loss is counted when the flush ends, so the check waits for the last pulses to cross.
  task automatic check_frees(input string name);
    frame_t f;
    int     used, flushed, held, read_owed;
    int     lost [NTOOL];
    wait_sram(300);
    used      = 0;
    flushed   = 0;
    held      = 0;
    read_owed = 0;
    for (int p = 0; p < NTOOL; p++)
      lost[p] = 0;
    for (int i = 0; i < NTAPS * 2048; i++) begin
      f = frames[i];
      if (f.used) begin
        used++;
        flushed += int'(f.flushed);
        held    += int'(f.held);
        read_owed += int'(f.cleared && f.read_done && !f.delivered);
        if (f.read_done && !f.sent)
          lost[f.port]++;
        if (f.frees != 1)
          fail($sformatf("%s: record %0d of tap %0d freed %0d times", name, i % 2048, i / 2048, f.frees));
        else if (f.cleared && !f.flushed && !f.held && !f.last_read)
          fail($sformatf("%s: record %0d of tap %0d owed to a flush but not flushed", name, i % 2048, i / 2048));
        else if (f.flushed && !f.cleared)
          fail($sformatf("%s: record %0d of tap %0d flushed without a reset", name, i % 2048, i / 2048));
        else if (f.flushed && f.last_read)
          fail($sformatf("%s: record %0d of tap %0d flushed after its last read", name, i % 2048, i / 2048));
        else if (f.flushed && f.delivered)
          fail($sformatf("%s: record %0d of tap %0d flushed after it was delivered", name, i % 2048, i / 2048));
        else if (f.read_done && !f.sent && !f.cleared)
          fail($sformatf("%s: record %0d of tap %0d read but never sent, with no reset", name, i % 2048, i / 2048));
        f.used = 1'b0;
        frames[i] = f;
      end
    end
    for (int p = 0; p < NTOOL; p++) begin
      if (lost_pulses[p] != lost[p])
        fail($sformatf("%s: port %0d counted %0d frames lost from the frame FIFO, expected %0d",
                       name, p, lost_pulses[p], lost[p]));
      lost_pulses[p] = 0;
    end
    $display("sram_tb: %s: %0d frames, %0d flushed, %0d freed by admission, %0d and %0d lost in the frame FIFOs (%0d of them read in full but not delivered)",
             name, used, flushed, held, lost[0], lost[1], read_owed);
  endtask

  function automatic int random_len();
    int pick;
    pick = $urandom % 20;
    return pick == 0 ? 1522 : pick == 1 ? MAX_STORED : pick == 2 ? 1523 + $urandom % (MAX_STORED - 1522)
         : pick < 7 ? 64 + $urandom % 1459 : 64 + $urandom % 200;
  endfunction

  function automatic bit on_record(input int p, input int tap, input int rec);
    desc_t d;
    d = current[p];
    return in_frame[p] && d.tap == TAP_W'(tap) && d.rec == REC_W'(rec);
  endfunction

  // True once port p has delivered the given words of a record and is early in a burst
  // (mid_burst) or between two.
  function automatic bit reached(input int p, input int tap, input int rec, input int words, input bit mid_burst);
    return on_record(p, tap, rec) && word_index[p] >= words
           && (mid_burst ? dut.read_req[p] && burst_grants[p] < 4 : !dut.read_req[p]);
  endfunction

  // The waits test their condition in the loop head. Icarus 13 never leaves a loop inside a task
  // by a break when the loop body declares a variable, and stalls at that simulation time.
  task automatic wait_inside(input int p, input int tap, input int rec, input int words, input bit mid_burst);
    realtime start;
    start = $realtime;
    while (!reached(p, tap, rec, words, mid_burst) && $realtime - start <= 400000.0)
      wait_sram(1);
    if (!reached(p, tap, rec, words, mid_burst))
      fail($sformatf("port %0d never reached word %0d of record %0d of tap %0d", p, words, rec, tap));
  endtask

  // ENGINE RESET
  // The bench's queues, frame FIFOs and MACs are emptied with the engine's, the rings restart at
  // word 0, and each tap offers a frame in the first cycle after the reset. The record number
  // goes through a local variable, because Icarus 13 left early_recs unwritten when its
  // elements were passed to send_frame's output from this task.
  int early_recs [NTAPS];

  task automatic engine_reset();
    int rec;
    reset  = 1'b1;
    rst_tx = '1;
    wait_sram(10);
    for (int p = 0; p < NTOOL; p++) begin
      dhead[p] = dtail[p];
      ehead[p] = etail[p];
      in_frame[p] = 0;
      occupancy[p] = 0;
      mac_head[p] = mac_tail[p];
      lost_pulses[p] = 0;
    end
    for (int t = 0; t < NTAPS; t++) begin
      whead[t] = wtail[t];
      next_addr[t] = '0;
    end
    for (int i = 0; i < NTAPS * 2048; i++)
      frames[i] = '0;
    for (int t = 0; t < NTAPS; t++) begin
      send_frame(t, t % NTOOL, 64, 0, rec);
      early_recs[t] = rec;
    end
    reset  = 1'b0;
    rst_tx = '0;
    wait_hold_end(2000.0);
    for (int t = 0; t < NTAPS; t++)
      describe_frame(t, early_recs[t]);
  endtask

  // RUN LIMIT
  // A passing run ends at about 1.7 ms of simulated time, so a run still going at 3 ms has stalled.
  localparam realtime RUN_LIMIT = 3000000.0;

  initial begin : limit
    #(RUN_LIMIT);
    fail("run limit of 3 ms reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "sram_tb timed out");
  end

  initial begin : main
    int first_error, rec, big_rec, parity_rec, hold_rec, read_lost;
    int flush_recs [4], tries, holds, setups, checked;
    bit access, access_before;
    realtime reset_phase;
    realtime start;
    frame_t f;

    wrong_expect = $test$plusargs("wrong_expect");
    void'($value$plusargs("error_limit=%d", error_limit));
    rst_tx = '1;
    free_ready = 1'b0;
    wr_valid = '0;
    desc_valid = '0;
    for (int t = 0; t < NTAPS; t++) begin
      next_addr[t] = '0;
      next_rec[t]  = 0;
    end
    for (int i = 0; i < NTAPS * 2048; i++)
      frames[i] = '0;

    #100;
    reset  = 1'b0;
    rst_tx = '0;
    wait_hold_end(2000.0);

    // Taps write while both readers read frames of every size.
    first_error = errors;
    for (int n = 0; n < 120; n++) begin
      send_frame(n % NTAPS, $urandom % NTOOL, random_len(), 1, rec);
      if (n % 8 == 7)
        wait_sram($urandom % 100);
    end
    quiesce(200000);
    check_frees("traffic");
    phase_result("traffic from four taps to two readers", first_error);

    // A descriptor waits for the last word of its frame to be written.
    first_error = errors;
    write_rate[2] = 2;
    send_frame(2, 1, 1522, 1, hold_rec);
    wait_sram(3000);
    f = frames[frame_index(2, hold_rec)];
    if (f.delivered || in_frame[1])
      fail("frame read before its words were written");
    write_rate[2] = 60;
    quiesce(50000);
    write_rate[3] = 5;
    send_frame(3, 0, MAX_STORED, 1, hold_rec);
    wait_sram(15000);
    f = frames[frame_index(3, hold_rec)];
    if (f.delivered || f.last_read || in_frame[0])
      fail("frame of 1,200 words read before its words were written");
    write_rate[3] = 60;
    quiesce(100000);
    check_frees("hold");
    phase_result("read-after-write hold", first_error);

    // Words of a frame abandoned in a receive reset, then a shorter frame from the same head
    // whose words are held back. Its read must wait for its own last word.
    first_error = errors;
    abandon_words(2, 40);
    while (whead[2] != wtail[2])
      wait_sram(1);
    wait_sram(20);
    write_rate[2] = 0;
    send_frame(2, 1, 100, 1, hold_rec);
    wait_sram(3000);
    f = frames[frame_index(2, hold_rec)];
    if (f.delivered || f.last_read || in_frame[1])
      fail("frame written over abandoned words was read before its own words");
    write_rate[2] = 60;
    quiesce(50000);
    check_frees("abandoned");
    phase_result("written-up-to pointer after abandoned words", first_error);

    // Parity is checked on every word read.
    first_error = errors;
    parity_errors = 0;
    send_frame(1, 0, 200, 0, parity_rec);
    while (whead[1] != wtail[1])
      wait_sram(1);
    wait_sram(20);
    begin
      logic [18:0] word_addr;
      logic [35:0] word;
      f = frames[frame_index(1, parity_rec)];
      word_addr = {3'd1, f.addr + 16'd3};
      word = g_sram[0].u_model.peek(word_addr);
      word[33] = !word[33];
      g_sram[0].u_model.poke(word_addr, word);
      word_addr = word_addr + 19'd5;
      word = g_sram[1].u_model.peek(word_addr);
      word[35] = !word[35];
      g_sram[1].u_model.poke(word_addr, word);
    end
    describe_frame(1, parity_rec);
    quiesce(20000);
    check_frees("parity");
    if (parity_errors != 2)
      fail($sformatf("%0d parity errors counted, 2 expected", parity_errors));
    phase_result("parity errors", first_error);

    // Frames of 1,200 words through the 512-word frame FIFOs, which drain at the tx rate and
    // may never run dry inside a frame, while the taps keep writing.
    first_error = errors;
    bursts      = 0;
    full_bursts = 0;
    tx_drain    = '{1, 1};
    send_frame(0, 0, MAX_STORED, 1, big_rec);
    send_frame(1, 0, 9593, 1, rec);
    send_frame(2, 1, MAX_STORED, 1, rec);
    for (int n = 0; n < 12; n++)
      send_frame(n % NTAPS, n % NTOOL, random_len(), 1, rec);
    send_frame(3, 0, MAX_STORED, 1, rec);
    send_frame(0, 1, 64, 1, rec);
    send_frame(1, 1, MAX_STORED, 1, rec);
    quiesce(400000);
    tx_drain = '{0, 0};
    f = frames[frame_index(0, big_rec)];
    if (!f.delivered || f.frees != 1 || f.flushed)
      fail("frame of 1,200 words not delivered and freed once");
    if (full_bursts < 5 * 74)
      fail($sformatf("%0d bursts of 16 reads for five frames of 1,200 words", full_bursts));
    check_frees("jumbo");
    $display("sram_tb: %0d bursts, %0d of 16 reads, least room left after a burst %0d words", bursts,
             full_bursts, tightest_room);
    phase_result("frames of 1,200 words at the tx rate", first_error);

    // A transmit reset meets a frame of 1,200 words between two bursts and then in a burst.
    // The frame is freed once as flushed, and the words that come back for it are dropped.
    first_error = errors;
    tx_drain[0] = 1;
    for (int k = 0; k < 2; k++) begin
      send_frame(1, 0, MAX_STORED, 1, big_rec);
      for (int i = 0; i < 3; i++)
        send_frame(i, 0, random_len(), 1, flush_recs[i]);
      send_frame(2, 1, MAX_STORED, 1, rec);
      wait_inside(0, 1, big_rec, 600, k == 1);
      pulse_tx_reset(0, 30.0);
      wait_hold_end(5000.0);
      quiesce(100000);
      f = frames[frame_index(1, big_rec)];
      if (!f.flushed || f.frees != 1 || f.last_read || f.delivered)
        fail($sformatf("frame of 1,200 words met %s: flushed %b, %0d frees, last read %b, delivered %b",
                       k == 1 ? "in a burst" : "between bursts", f.flushed, f.frees, f.last_read, f.delivered));
    end
    tx_drain[0] = 0;
    check_frees("jumbo flush");
    phase_result("transmit reset inside a frame of 1,200 words", first_error);

    // A transmit reset lands while a long frame is being read, three frames wait in the frame
    // FIFO ahead of it and four more wait behind it.
    first_error = errors;
    drain_rate[0] = 100;
    send_rate[0]  = 0;
    for (int i = 0; i < 3; i++)
      send_frame(i, 0, 64 + 8 * i, 1, rec);
    send_frame(3, 0, 1522, 1, big_rec);
    for (int i = 0; i < 4; i++)
      send_frame(i, 0, random_len(), 1, flush_recs[i]);
    for (int n = 0; n < 20; n++)
      send_frame(n % NTAPS, 1, random_len(), 1, rec);
    start = $realtime;
    while (!on_record(0, 3, big_rec) && $realtime - start <= 100000.0)
      wait_sram(1);
    wait_sram(8);
    pulse_tx_reset(0, 40 * 20.0 / 3.0);
    send_rate[0] = 10;
    wait_hold_end(2000.0);

    // Resets 0 to 10 cycles after the first read of a lone 64-byte frame, so that one reaches
    // the reader in the cycle of the last read and one just after it. Such a frame is freed as
    // read, never flushed, and lost with its words.
    read_lost = 0;
    for (int offset = 0; offset <= 10; offset++) begin
      quiesce(50000);
      send_frame(1, 0, 64, 1, hold_rec);
      start = $realtime;
      do
        @(posedge clk_sram);
      while (!(dut.read_grant[0] && dut.read_sof[0]) && $realtime - start < 100000.0);
      wait_sram(offset);
      #1 pulse_tx_reset(0, 2.0);
      wait_hold_end(2000.0);
      f = frames[frame_index(1, hold_rec)];
      read_lost += int'(f.read_done && !f.delivered);
    end
    if (read_lost < 2)
      fail($sformatf("%0d resets met a frame read in full but not delivered, 2 or more expected", read_lost));
    for (int n = 0; n < 10; n++)
      send_frame(n % NTAPS, 0, random_len(), 1, rec);
    drain_rate[0] = 30;
    quiesce(100000);
    f = frames[frame_index(3, big_rec)];
    if (!f.flushed || f.frees != 1)
      fail("frame read in part was not freed once as flushed");
    for (int i = 0; i < 4; i++) begin
      f = frames[frame_index(i, flush_recs[i])];
      if (!f.flushed)
        fail($sformatf("queued record %0d of tap %0d not flushed", flush_recs[i], i));
    end
    check_frees("flush");
    phase_result("transmit reset during a partly read frame", first_error);

    // Transmit reset pulses of 1 to 3 ns between two sram edges, so no synchronizer samples
    // them, while both ports read and more survivors follow at once. The MACs send slowly, so
    // that frames wait in the frame FIFOs at each pulse.
    first_error = errors;
    send_rate = '{1, 1};
    for (int k = 0; k < 8; k++) begin
      for (int n = 0; n < 12; n++)
        send_frame(n % NTAPS, n % NTOOL, random_len(), 1, rec);
      wait_sram(20 + $urandom % 600);
      #(0.5 + ($urandom % 16) / 10.0);
      pulse_tx_reset(k % NTOOL, 1.0 + ($urandom % 21) / 10.0);
      for (int n = 0; n < 6; n++)
        send_frame(n % NTAPS, k % NTOOL, random_len(), 1, rec);
    end
    send_rate = '{10, 10};
    quiesce(200000);
    wait_hold_end(2000.0);
    check_frees("pulses");
    phase_result("transmit reset pulses shorter than a clock period", first_error);

    // An engine reset in mid-traffic, and a write offered in the first cycle after it.
    first_error = errors;
    for (int n = 0; n < 40; n++)
      send_frame(n % NTAPS, n % NTOOL, random_len(), 1, rec);
    wait_sram(300);
    @(posedge clk_sram);
    engine_reset();
    for (int n = 0; n < 30; n++)
      send_frame(n % NTAPS, n % NTOOL, random_len(), 1, rec);
    quiesce(100000);
    check_frees("reset");
    phase_result("engine reset in mid-traffic", first_error);

    // Engine resets 0.05 to 6.6 ns after a clk_sram edge in steps of 0.05 ns, each in a cycle
    // with an access on the pins and with traffic running, and a write offered in the first
    // cycle after each. With the typical pad delays a CE# that followed the reset
    // asynchronously would fall in the part's setup window for resets about 1.6 to 3.1 ns
    // after the edge and in its hold window from 3.1 to 3.6 ns, so the sweep covers the whole
    // period.
    first_error = errors;
    for (int step = 1; step <= 132; step++) begin
      reset_phase = 0.05 * step;
      checked     = words_checked;
      for (int n = 0; n < 8; n++)
        send_frame(n % NTAPS, n % NTOOL, random_len(), 1, rec);
      wait_sram(150 + $urandom % 100);
      if (words_checked == checked)
        fail($sformatf("no word delivered before the engine reset at %.2f ns", reset_phase));

      // CE# must be low in the cycle before the reset as well, because the simulated pad delay
      // is inertial and would swallow a pulse on the pin shorter than 3 ns.
      tries  = 0;
      access = 0;
      do begin
        access_before = access;
        @(posedge clk_sram);
        #(reset_phase);
        access = !dut.g_io[0].u_io.ce_n_q;
        tries++;
      end while (!(access_before && access) && tries < 1000);
      if (!(access_before && access))
        fail($sformatf("no access on the SRAM pins for the engine reset at %.2f ns", reset_phase));

      holds  = g_sram[0].u_model.hold_errors + g_sram[1].u_model.hold_errors;
      setups = g_sram[0].u_model.setup_errors + g_sram[1].u_model.setup_errors;
      engine_reset();
      wait_sram(20);
      holds  = g_sram[0].u_model.hold_errors + g_sram[1].u_model.hold_errors - holds;
      setups = g_sram[0].u_model.setup_errors + g_sram[1].u_model.setup_errors - setups;
      if (holds != 0 || setups != 0)
        fail($sformatf("engine reset %.2f ns after an sram edge: %0d hold and %0d setup violations at the SRAM pins",
                       reset_phase, holds, setups));
    end
    for (int n = 0; n < 30; n++)
      send_frame(n % NTAPS, n % NTOOL, random_len(), 1, rec);
    quiesce(100000);
    check_frees("reset phases");
    phase_result("engine reset at 132 phases of the sram clock", first_error);

    $display("sram_tb: %0d words checked, %0d frees, SRAM errors %0d and %0d, %0d reads, %0d writes",
             words_checked, frees_seen, g_sram[0].u_model.errors, g_sram[1].u_model.errors,
             g_sram[0].u_model.reads, g_sram[0].u_model.writes);
    if (g_sram[0].u_model.errors + g_sram[1].u_model.errors != 0) begin
      failed++;
      $display("sram_tb: SRAM pin checks failed");
    end else begin
      passed++;
      $display("sram_tb: SRAM pin checks passed");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "sram_tb failed");
    $finish;
  end
endmodule
