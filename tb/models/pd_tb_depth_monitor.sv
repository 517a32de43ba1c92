// Deepest word FIFO and record use per tap and lowest frame FIFO fill per tool port.
`timescale 1ns/1ps
module pd_tb_depth_monitor #(
  parameter int NTAPS = 4,
  parameter int NTOOL = 2
);
  localparam int NONE = -1;

  int words_deepest [NTAPS];
  int records_most [NTAPS];
  int cuts [NTAPS];                  // frames cut at a full word FIFO
  int fill_lowest [NTOOL];           // at every take but a frame's last
  int fill_lowest_reading [NTOOL];   // at takes while the frame's last word is not yet in the FIFO
  int takes [NTOOL], takes_reading [NTOOL];
  int starved [NTOOL];               // underruns

  // RECEIVE SIDE
  // Both figures are those that the packer's SOF rule compares, sampled on the tap's clock.
  for (genvar t = 0; t < NTAPS; t++) begin : g_tap
    initial begin
      words_deepest[t] = 0;
      records_most[t]  = 0;
      cuts[t]          = 0;
    end

    always @(posedge tb_top.dut.g_rx[t].g_tap.u_rx.rxc)
      if (tb_top.dut.g_rx[t].g_tap.u_rx.rst_rx === 1'b0) begin
        if (int'(tb_top.dut.g_rx[t].g_tap.u_rx.g_tap.word_count) > words_deepest[t])
          words_deepest[t] = int'(tb_top.dut.g_rx[t].g_tap.u_rx.g_tap.word_count);
        if (int'(tb_top.dut.g_rx[t].g_tap.u_rx.g_tap.u_packer.rec_used) > records_most[t])
          records_most[t] = int'(tb_top.dut.g_rx[t].g_tap.u_rx.g_tap.u_packer.rec_used);
        if (tb_top.dut.g_rx[t].g_tap.u_rx.g_tap.u_packer.stop && tb_top.dut.g_rx[t].g_tap.u_rx.g_tap.u_packer.cut)
          cuts[t]++;
      end
  end

  // TRANSMIT SIDE
  // The fill is what the MAC can take behind its staged word: the FIFO's output latch and the
  // RAM words that the read side has seen. The read side sees a write a few cycles late, so
  // the figure can only understate the words written.
  for (genvar p = 0; p < NTOOL; p++) begin : g_tool
    localparam int N = NTAPS + p;
    longint last_written = 0, last_taken = 0;   // frames whose last word entered or left the FIFO
    int     fill;

    initial begin
      fill_lowest[p]         = NONE;
      fill_lowest_reading[p] = NONE;
      takes[p]               = 0;
      takes_reading[p]       = 0;
      starved[p]             = 0;
    end

    always @(posedge tb_top.dut.clk_sram)
      if (tb_top.dut.g_tx[N].g_tool.u_tx.rst_sram === 1'b1)
        last_written = last_taken;
      else if (tb_top.dut.g_tx[N].g_tool.u_tx.g_tool.fw_in_valid && tb_top.dut.g_tx[N].g_tool.u_tx.g_tool.fw_ready
               && tb_top.dut.g_tx[N].g_tool.u_tx.g_tool.fw_in_eof)
        last_written++;

    always @(posedge tb_top.dut.clk_tx)
      if (tb_top.dut.rst_tx[N] === 1'b1) begin
        last_taken = last_written;
      end else if (tb_top.dut.g_tx[N].g_tool.u_tx.g_tool.u_mac.starved === 1'b1) begin
        starved[p]++;
      end else if (tb_top.dut.g_tx[N].g_tool.u_tx.g_tool.u_mac.take === 1'b1
                   && tb_top.dut.g_tx[N].g_tool.u_tx.g_tool.u_mac.drop === 1'b0) begin
        if (!tb_top.dut.g_tx[N].g_tool.u_tx.g_tool.u_mac.stage_eof) begin
          fill = int'(tb_top.dut.g_tx[N].g_tool.u_tx.g_tool.u_fifo.rcount)
               + int'(tb_top.dut.g_tx[N].g_tool.u_tx.g_tool.u_fifo.g_bram.out_valid);
          takes[p]++;
          if (fill_lowest[p] == NONE || fill < fill_lowest[p])
            fill_lowest[p] = fill;
          if (last_written <= last_taken) begin
            takes_reading[p]++;
            if (fill_lowest_reading[p] == NONE || fill < fill_lowest_reading[p])
              fill_lowest_reading[p] = fill;
          end
        end else begin
          last_taken++;
        end
      end
  end

  // REPORT
  // a file beside the trace, named .depth in place of .trace
  final begin
    string path;
    int    fd;
    if ($value$plusargs("trace=%s", path)) begin
      if (path.len() > 6 && path.substr(path.len() - 6, path.len() - 1) == ".trace")
        path = path.substr(0, path.len() - 7);
      fd = $fopen({path, ".depth"}, "w");
      if (fd != 0) begin
        for (int t = 0; t < NTAPS; t++)
          $fdisplay(fd, "WORDS %0d %0d", t, words_deepest[t]);
        for (int t = 0; t < NTAPS; t++)
          $fdisplay(fd, "RECORDS %0d %0d", t, records_most[t]);
        for (int t = 0; t < NTAPS; t++)
          $fdisplay(fd, "CUT %0d %0d", t, cuts[t]);
        for (int p = 0; p < NTOOL; p++)
          $fdisplay(fd, "FILL %0d %0d %0d %0d %0d", NTAPS + p, fill_lowest[p], takes[p],
                    fill_lowest_reading[p], takes_reading[p]);
        for (int p = 0; p < NTOOL; p++)
          $fdisplay(fd, "STARVED %0d %0d", NTAPS + p, starved[p]);
        $fdisplay(fd, "END %0d", tb_top.cyc);
        $fclose(fd);
      end
    end
  end
endmodule
