// Transmit port testbench: frames through the frame FIFO out on RGMII, with counters.
`timescale 1ns/1ps
module tx_port_tb;
  import pd_pkg::*;

  localparam int MAX_FRAMES = 256;
  localparam int BYTE_SPACE = 1 << 18;

  // CLOCKS
  logic clk_tx = 1'b0, clk_tx90 = 1'b0, clk_sram = 1'b0, clk_core = 1'b0;
  always #4 clk_tx = ~clk_tx;
  initial begin
    #2;
    forever #4 clk_tx90 = ~clk_tx90;
  end
  always #3.333 clk_sram = ~clk_sram;
  always #5.333 clk_core = ~clk_core;

  // DUTS
  logic         rst_tx = 1'b1, rst_sram = 1'b1;
  logic         txc, tx_ctl;
  logic [3:0]   txd;
  logic         fw_valid = 1'b0, fw_sof = 1'b0, fw_eof = 1'b0;
  logic [3:0]   fw_bytes = '0;
  logic [63:0]  fw_data = '0;
  logic [9:0]   fw_space, idle_fw_space;
  logic         snap_req_tgl = 1'b0, clear_req_tgl = 1'b0, snap_ack_tgl, idle_snap_ack_tgl;
  logic [191:0] snap_counts, idle_snap_counts;
  logic         idle_txc, idle_tx_ctl;
  logic [3:0]   idle_txd;
  logic [7:0]   sent_gray, idle_sent_gray;

  pd_tx_port #(.IS_TOOL(1'b1)) dut (
    .txc, .tx_ctl, .txd, .clk_tx, .clk_tx90, .rst_tx, .sent_gray,
    .clk_sram, .rst_sram, .fw_valid, .fw_sof, .fw_eof, .fw_bytes, .fw_data, .fw_space,
    .clk_core, .snap_req_tgl, .clear_req_tgl, .snap_ack_tgl, .snap_counts);

  pd_tx_port #(.IS_TOOL(1'b0)) dut_idle (
    .txc(idle_txc), .tx_ctl(idle_tx_ctl), .txd(idle_txd), .clk_tx, .clk_tx90, .rst_tx,
    .sent_gray(idle_sent_gray),
    .clk_sram, .rst_sram, .fw_valid, .fw_sof, .fw_eof, .fw_bytes, .fw_data, .fw_space(idle_fw_space),
    .clk_core, .snap_req_tgl, .clear_req_tgl, .snap_ack_tgl(idle_snap_ack_tgl),
    .snap_counts(idle_snap_counts));

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("%t ERROR %s", $realtime, what);
  endtask

  // The room that the feeder reserves must cover every word, so the FIFO never refuses one.
  always @(posedge clk_sram)
    if (!rst_sram && dut.g_tool.fw_in_valid && !dut.g_tool.fw_ready)
      fail("frame FIFO full at a write");

  // FRAMES
  logic [7:0] fbyte [BYTE_SPACE];
  int         f_base [MAX_FRAMES];
  int         f_len [MAX_FRAMES];
  int         f_word_gap [MAX_FRAMES];      // sram cycles between words
  realtime    f_written [MAX_FRAMES];       // EOF word written
  logic       f_cut [MAX_FRAMES];           // cut by a reset, may end early and is not counted
  int         nframes = 0, byte_top = 0, whole_frames = 0;
  logic [63:0] exp_frames = '0, exp_bytes = '0;

  task automatic queue_frame(input int len, input int word_gap);
    int f;
    f = nframes;
    f_base[f]     = byte_top;
    f_len[f]      = len;
    f_word_gap[f] = word_gap;
    f_cut[f]      = 1'b0;
    byte_top += len;
    for (int i = 0; i < len; i++)
      fbyte[f_base[f] + i] = 8'($urandom);
    nframes++;
  endtask

  // FEEDER, sram domain
  // Three writes are in flight when fw_space is sampled (the input register, the FIFO's
  // count and fw_space itself), so a word is sent only with four free.
  int  feed_frame = 0, feed_word = 0, feed_wait = 0;
  logic feed_stop = 1'b0;

  always @(posedge clk_sram) begin
    fw_valid <= 1'b0;
    if (fw_valid && fw_eof)
      f_written[feed_frame - 1] = $realtime;
    if (rst_sram || feed_stop) begin
      feed_wait = 0;
    end else if (feed_wait > 0)
      feed_wait--;
    else if (feed_frame < nframes && fw_space > 10'd3) begin
      int f, words;
      f     = feed_frame;
      words = (f_len[f] + 7) / 8;
      fw_valid <= 1'b1;
      fw_sof   <= feed_word == 0;
      fw_eof   <= feed_word == words - 1;
      fw_bytes <= (feed_word == words - 1) ? 4'(f_len[f] - 8 * feed_word) : 4'd8;
      for (int k = 0; k < 8; k++)
        fw_data[8*k +: 8] <= (8 * feed_word + k < f_len[f]) ? fbyte[f_base[f] + 8 * feed_word + k] : 8'hEE;
      feed_wait = f_word_gap[f];
      if (feed_word == words - 1) begin
        feed_word = 0;
        feed_frame++;
      end else
        feed_word++;
    end
  end

  // RGMII MONITOR
  // TXC is centred in each half of the data, so it samples both nibbles directly.
  logic       low_en;
  logic [3:0] low_nibble;
  logic [7:0] seen [2048];
  int         seen_len = 0, idle_bytes = 0, frames_seen = 0, min_gap = 1 << 30;
  logic       in_frame = 1'b0;
  realtime    frame_start;

  always @(posedge txc) begin
    low_en     = tx_ctl;
    low_nibble = txd;
  end

  always @(negedge txc) begin
    if (tx_ctl !== low_en)
      fail("TX_CTL differs between the halves of a byte");
    if (low_en === 1'b1) begin
      if (!in_frame) begin
        in_frame    = 1'b1;
        seen_len    = 0;
        frame_start = $realtime;
        if (frames_seen > 0 && idle_bytes < min_gap)
          min_gap = idle_bytes;
      end
      if (seen_len < 2048)
        seen[seen_len] = {txd, low_nibble};
      seen_len++;
    end else begin
      if (in_frame)
        check_frame();
      in_frame = 1'b0;
      idle_bytes++;
    end
  end

  task automatic check_frame;
    int f, len;
    f   = frames_seen;
    len = seen_len - 8;
    if (f >= nframes) begin
      fail($sformatf("unexpected frame of %0d bytes", seen_len));
      return;
    end
    for (int i = 0; i < 8; i++)
      if (seen[i] !== ((i == 7) ? 8'hD5 : 8'h55))
        fail($sformatf("frame %0d: preamble byte %0d is %h", f, i, seen[i]));
    if (f_cut[f] ? len > f_len[f] : len != f_len[f])
      fail($sformatf("frame %0d: %0d bytes, expected %0d", f, len, f_len[f]));
    for (int i = 0; i < len && i < f_len[f]; i++)
      if (seen[8 + i] !== fbyte[f_base[f] + i]) begin
        fail($sformatf("frame %0d: byte %0d is %h, expected %h", f, i, seen[8 + i], fbyte[f_base[f] + i]));
        break;
      end
    if (frame_start < f_written[f])
      fail($sformatf("frame %0d started at %t before its last word was written at %t", f, frame_start,
                     f_written[f]));
    if (!f_cut[f]) begin
      exp_frames += 1;
      exp_bytes  += 64'(f_len[f]);
      whole_frames++;
    end
    frames_seen++;
    idle_bytes = 0;
  endtask

  // FRAMES SENT COUNT
  // sent_gray steps by one Gray code for each frame that leaves whole, and neither a tx reset
  // nor a counter clear moves it.
  logic [7:0] sent_last = '0;
  int         sent_steps = 0;

  always @(negedge clk_tx) begin
    if (sent_gray !== sent_last) begin
      if (8'(gray2bin(TIME_W'(sent_gray))) != 8'(gray2bin(TIME_W'(sent_last)) + 1))
        fail($sformatf("sent_gray moved from %h to %h", sent_last, sent_gray));
      sent_steps++;
      sent_last = sent_gray;
    end
    if (idle_sent_gray !== '0)
      fail("IS_TOOL 0 port counts frames sent");
  end

  // QUIET WHILE THE WRITE SIDE IS HELD
  // After a short tx reset the frame FIFO's write side stays in reset until the flush ends, and
  // the port must send nothing in that time.
  logic quiet = 1'b0;

  always @(posedge clk_tx)
    if (quiet && tx_ctl !== 1'b0)
      fail("TX_CTL raised while the frame FIFO's write side was held in reset");

  // IDLE PORT
  int idle_txc_edges = 0;

  always @(posedge idle_txc)
    idle_txc_edges++;

  always @(posedge clk_tx)
    if (!rst_tx && (idle_tx_ctl !== 1'b0 || idle_txd !== 4'd0 || idle_fw_space !== 10'd0))
      fail("IS_TOOL 0 port drives TX_CTL, TXD or fw_space");

  // STATISTICS
  task automatic check_counts(input string when);
    logic ack, idle_ack;
    ack      = snap_ack_tgl;
    idle_ack = idle_snap_ack_tgl;
    @(posedge clk_core);
    snap_req_tgl <= !snap_req_tgl;
    wait (snap_ack_tgl != ack && idle_snap_ack_tgl != idle_ack);
    if (snap_counts[63:0] !== exp_frames || snap_counts[127:64] !== exp_bytes)
      fail($sformatf("%s: TX_FRAMES %0d TX_BYTES %0d, expected %0d and %0d", when, snap_counts[63:0],
                     snap_counts[127:64], exp_frames, exp_bytes));
    if (idle_snap_counts !== '0)
      fail($sformatf("%s: IS_TOOL 0 port counts %h", when, idle_snap_counts));
    if (sent_steps != whole_frames)
      fail($sformatf("%s: sent_gray stepped %0d times for %0d whole frames", when, sent_steps, whole_frames));
    $display("%t %s: frames %0d bytes %0d", $realtime, when, snap_counts[63:0], snap_counts[127:64]);
  endtask

  task automatic wait_sent;
    wait (frames_seen == nframes);
    #1000;
  endtask

  // SEQUENCE
  initial begin
    int cut;
    #100;
    rst_tx   = 1'b0;
    rst_sram = 1'b0;
    #200;

    // BACK-TO-BACK FRAMES
    queue_frame(64, 0);
    queue_frame(65, 0);
    queue_frame(71, 0);
    queue_frame(1518, 0);
    queue_frame(1528, 0);
    for (int i = 0; i < 30; i++)
      queue_frame(64 + $urandom % 600, $urandom % 2);
    wait_sent;
    if (min_gap != 12)
      fail($sformatf("smallest gap %0d bytes, expected 12", min_gap));

    // SLOW WRITES: a frame waits until its last word is in
    queue_frame(600, 40);
    queue_frame(64, 0);
    queue_frame(300, 25);
    wait_sent;
    check_counts("after the first frames");

    // RESET IN MID-FRAME, then a write in the first cycle after it
    queue_frame(1500, 0);
    cut = nframes - 1;
    f_cut[cut] = 1'b1;
    wait (frames_seen == cut && in_frame && seen_len > 400);
    rst_tx    = 1'b1;
    rst_sram  = 1'b1;
    feed_stop = 1'b1;
    #100;
    @(posedge clk_sram);
    rst_sram <= 1'b0;
    rst_tx   <= 1'b0;
    feed_stop <= 1'b0;
    queue_frame(200, 0);
    queue_frame(64, 0);
    wait_sent;
    check_counts("after the reset");

    // SHORT TX RESET IN MID-FRAME, write side held until the flush ends
    // The tx reset lasts from an arbitrary time to the next tx edge, where its synchronizer
    // releases it. The write side is reset at the same moment, as the reader's catch does, and
    // released 60 sram cycles later.
    queue_frame(1500, 0);
    cut = nframes - 1;
    f_cut[cut] = 1'b1;
    wait (frames_seen == cut && in_frame && seen_len > 400);
    #1.3;
    rst_tx    = 1'b1;
    rst_sram  = 1'b1;
    feed_stop = 1'b1;
    @(posedge clk_tx);
    rst_tx <= 1'b0;
    repeat (3) @(posedge clk_tx);
    quiet = 1'b1;
    repeat (60) @(posedge clk_sram);
    quiet = 1'b0;
    rst_sram  <= 1'b0;
    feed_stop <= 1'b0;
    queue_frame(300, 0);
    queue_frame(64, 0);
    wait_sent;
    check_counts("after a short reset");

    // CLEAR
    @(posedge clk_core);
    clear_req_tgl <= !clear_req_tgl;
    #500;
    exp_frames = '0;
    exp_bytes  = '0;
    queue_frame(100, 0);
    wait_sent;
    check_counts("after the clear");

    if (idle_txc_edges < 1000)
      fail($sformatf("IS_TOOL 0 port gave %0d TXC edges", idle_txc_edges));
    $display("tx_port_tb: %0d frames, smallest gap %0d bytes, %0d errors", frames_seen, min_gap, errors);
    if (errors == 0) $display("1 passed, 0 failed"); else $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #2ms;
    $display("tx_port_tb: timeout");
    $display("0 passed, 1 failed");
    $finish;
  end
endmodule
