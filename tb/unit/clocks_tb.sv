// Clock and reset testbench: clock periods and phases, reset release, the clock monitor and capture phase steps.
`timescale 1ns/1fs
module clocks_tb;
  logic       clk_ref = 1'b0, rst_n = 1'b0;
  logic       core_reset_pulse = 1'b0, sram_reset_pulse = 1'b0;
  logic [5:0] rx_alive_toggle = '0;
  logic       usb_clk = 1'b0, usb_run = 1'b1;
  logic       clk_core, clk_sram, clk_sram_cap, clk_tx, clk_tx90, lock_core, lock_tx;
  logic       rst_por_core, rst_core, rst_sram, rst_usb_req;
  logic [5:0] rx_down;
  logic [2:0] capture_target, capture_phase;
  logic       capture_busy;

  always #20 clk_ref = !clk_ref;
  always #8.333 if (usb_run) usb_clk = !usb_clk;

  pd_clocks dut (.*);

  // REGISTER FILE, driven with commands in the core domain as the bridge would
  logic        req_valid = 1'b0, rsp_valid, rsp_ready = 1'b0;
  logic [49:0] req_data = '0;
  logic [31:0] rsp_data;

  pd_regs #(.VARIANT("A")) u_regs (
    .clk(clk_core), .rst(rst_por_core),
    .req_valid, .req_data, .rsp_valid, .rsp_ready, .rsp_data,
    .reg_control(), .reg_reset(), .status('0), .w_req(), .w_value(), .w_ack(1'b0), .t_value(),
    .pref(), .cfg(), .frame_max(), .capture_target, .capture_phase, .capture_busy,
    .dbg_rd(), .dbg_wr(), .dbg_loc(), .dbg_wdata(), .dbg_busy(1'b0), .dbg_refused(1'b0), .dbg_rdata('0),
    .snap_start(), .snap_done(1'b0), .snap_flags('0), .stats_clear(), .cnt_index(), .cnt_word('0),
    .mdio_start(), .mdio_op(), .mdio_phy(), .mdio_reg(), .mdio_wdata(), .mdio_busy(1'b0), .mdio_rdata('0));

  localparam logic [15:0] CAPTURE_PHASE = 16'h0038;

  task automatic command(input logic [1:0] op, input logic [15:0] addr, input logic [31:0] data,
                         output logic [31:0] answer);
    @(posedge clk_core);
    req_valid <= 1'b1;
    req_data  <= {op, addr, data};
    @(posedge clk_core);
    req_valid <= 1'b0;
    while (!rsp_valid)
      @(posedge clk_core);
    answer    = rsp_data;
    rsp_ready <= 1'b1;
    @(posedge clk_core);
    rsp_ready <= 1'b0;
  endtask

  task automatic write_phase(input int target);
    logic [31:0] answer;
    command(2'd1, CAPTURE_PHASE, 32'hFFFF_FFF8 | 32'(target), answer);
  endtask

  task automatic read_phase(output logic [31:0] value);
    command(2'd0, CAPTURE_PHASE, '0, value);
  endtask

  // PLL STEP PULSES
  // Counted at the PLL's inputs, each with its high time and the time PHASEDIR had been steady.
  int      pulses_up = 0, pulses_down = 0;
  realtime step_rise = 0.0, dir_steady = 0.0, last_fall = -1000.0;

  always @(dut.phase_dir)
    dir_steady = $realtime;

  always @(posedge dut.phase_step) begin
    step_rise = $realtime;
    check($realtime - dir_steady > 21.3, $sformatf("PHASEDIR steady %0.3f ns before PHASESTEP rose",
                                                   $realtime - dir_steady));
    check($realtime - last_fall > 6 * 10.666, $sformatf("PHASESTEP rose %0.3f ns after the last step",
                                                        $realtime - last_fall));
  end

  always @(negedge dut.phase_step) begin
    check($realtime - step_rise > 21.3, $sformatf("PHASESTEP high for %0.3f ns", $realtime - step_rise));
    last_fall = $realtime;
    if (dut.phase_dir)
      pulses_down++;
    else
      pulses_up++;
  end

  // CAPTURE EDGES
  // Every capture edge follows its sram edge by 0 to 7 steps and by at most one step more or
  // less than the edge before, and agrees with the count of steps reached.
  localparam realtime STEP = 1000.0 / 750.0 / 8.0;

  realtime sram_rise = 0.0, capture_delay = -1.0;
  int      capture_steps = -1, step_changes = 0;

  always @(posedge clk_sram)
    sram_rise = $realtime;

  always @(posedge clk_sram_cap) begin : capture_edge
    realtime delay;
    int      steps;
    delay = $realtime - sram_rise;
    steps = $rtoi(delay / STEP + 0.5);
    check(delay > -0.001 && delay < 7 * STEP + 0.001 && delay - steps * STEP < 0.001 && steps * STEP - delay < 0.001,
          $sformatf("capture edge %0.4f ns after the sram edge", delay));
    if (capture_steps >= 0 && steps != capture_steps) begin
      step_changes++;
      check(steps == capture_steps + 1 || steps == capture_steps - 1,
            $sformatf("capture phase jumped from %0d to %0d steps", capture_steps, steps));
    end
    capture_delay = delay;
    capture_steps = steps;
  end

  // Waits out any step in progress and compares the register, the count and the clock.
  task automatic settle_and_compare(input int target, input string what);
    logic [31:0] value;
    wait (!capture_busy);
    repeat (2) @(posedge clk_sram_cap);
    read_phase(value);
    check(value == {15'd0, 1'b0, 5'd0, 3'(target), 5'd0, 3'(target)},
          $sformatf("%s: CAPTURE_PHASE reads %08x", what, value));
    check(capture_steps == target, $sformatf("%s: capture edge %0d steps after the sram edge, count %0d",
                                              what, capture_steps, capture_phase));
  endtask

  int passed = 0, failed = 0, errors = 0;

  // The usb domain's reset, as the top level synchronizes it
  logic    rst_usb;
  realtime usb_edge = 0.0;

  pd_reset_sync u_usb_reset (.clk(usb_clk), .rst_in(rst_usb_req), .rst_out(rst_usb));

  always @(usb_clk)
    usb_edge = $realtime;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("ERROR: %0t %s", $realtime, what);
    end
  endtask

  task automatic result(input string name, input int first_error);
    if (errors == first_error) begin
      passed++;
      $display("clocks_tb: %s passed", name);
    end else begin
      failed++;
      $display("clocks_tb: %s failed", name);
    end
  endtask

  // ALIVE TOGGLES
  // PHY n toggles every 8 cycles of its own 125 MHz clock while running[n] is set.
  logic [5:0] running = '1;

  for (genvar n = 0; n < 6; n++) begin : g_rx
    logic rxc = 1'b0;
    int   count = 0;
    always #(4.0 + 0.0001 * n) rxc = !rxc;
    always @(posedge rxc)
      if (running[n]) begin
        count = count + 1;
        if (count % 8 == 0)
          rx_alive_toggle[n] <= !rx_alive_toggle[n];
      end
  end


  task automatic measure(input int which, output realtime period, output realtime rise);
    realtime first;
    case (which)
      0: begin @(posedge clk_core);     first = $realtime; @(posedge clk_core);     end
      1: begin @(posedge clk_sram);     first = $realtime; @(posedge clk_sram);     end
      2: begin @(posedge clk_sram_cap); first = $realtime; @(posedge clk_sram_cap); end
      3: begin @(posedge clk_tx);       first = $realtime; @(posedge clk_tx);       end
      default: begin @(posedge clk_tx90); first = $realtime; @(posedge clk_tx90); end
    endcase
    period = $realtime - first;
    rise   = $realtime;
  endtask

  initial begin : main
    int first_error;
    logic [31:0] value;
    realtime period, rise_sram, rise_cap, rise_tx, rise_tx90, start;

    // Power-up: resets held until lock, released in order after it.
    first_error = errors;
    #100;
    check(rst_por_core && rst_core && rst_sram && rst_usb_req, "resets not held before rst_n");
    check(rx_down == '1, "PHYs not down at power-up");
    rst_n = 1'b1;
    wait (lock_core && lock_tx);
    check($realtime >= 7 * 40.0 && $realtime < 12 * 40.0, "lock not after eight reference cycles");
    repeat (4) @(posedge clk_core);
    check(!rst_por_core && !rst_core, "core resets not released after lock");
    check(!rst_sram, "sram reset not released after lock");
    check(rst_usb_req && rst_usb, "usb reset released before its clock was steady");
    check(rx_down == '1, "PHYs up before 4,096 steady cycles");
    start = $realtime;
    wait (rx_down == '0);
    check($realtime - start > 4090 * 10.666 && $realtime - start < 4200 * 10.667,
          $sformatf("PHYs up %0.1f ns after lock", $realtime - start));
    wait (!rst_usb_req);
    check($realtime - start > 4090 * 10.666 && $realtime - start < 4200 * 10.667,
          $sformatf("usb reset released %0.1f ns after lock", $realtime - start));
    @(negedge rst_usb);
    check($realtime - start < 4200 * 10.667 + 3 * 16.667, "usb domain left reset two usb cycles later");
    result("power-up and lock", first_error);

    // Periods and phases
    first_error = errors;
    measure(0, period, rise_sram);
    check(period > 10.666 && period < 10.667, $sformatf("core period %0.4f", period));
    measure(1, period, rise_sram);
    check(period > 6.666 && period < 6.667, $sformatf("sram period %0.4f", period));
    @(posedge clk_sram_cap) rise_cap = $realtime;
    check(rise_cap - rise_sram > 0.666 && rise_cap - rise_sram < 0.667,
          $sformatf("capture phase %0.4f ns", rise_cap - rise_sram));
    measure(3, period, rise_tx);
    check(period == 8.0, $sformatf("tx period %0.4f", period));
    @(posedge clk_tx90) rise_tx90 = $realtime;
    check(rise_tx90 - rise_tx == 2.0, $sformatf("tx90 phase %0.4f ns", rise_tx90 - rise_tx));
    @(posedge clk_core) start = $realtime;
    repeat (3000) @(posedge clk_core);
    period = $realtime - start;
    check(period > 31999.99 && period < 32000.01, $sformatf("3,000 core cycles last %0.3f ns", period));
    result("clock periods and phases", first_error);

    // Clock monitor: up after 4,096 steady cycles, down after a gap of 64
    first_error = errors;
    check(rx_down == '0, "PHYs down before a clock stopped");
    running[2] = 1'b0;
    start = $realtime;
    wait (rx_down[2]);
    check($realtime - start > 64 * 10.666 - 64.0 && $realtime - start < 70 * 10.667,
          $sformatf("PHY 2 marked down %0.1f ns after its clock stopped", $realtime - start));
    check(rx_down == 6'b000100, "another PHY marked down");
    #(5000 * 10.667);
    check(rx_down[2], "stopped PHY came back up");
    running[2] = 1'b1;
    start = $realtime;
    wait (!rx_down[2]);
    check($realtime - start > 4096 * 10.666 && $realtime - start < 4200 * 10.667,
          $sformatf("PHY 2 up %0.1f ns after its clock restarted", $realtime - start));
    check(!rst_usb_req, "usb reset requested by a receive clock");

    // A usb gap of 20 core cycles only pauses, one of 64 resets the usb domain alone.
    usb_run = 1'b0;
    #(20 * 10.667);
    usb_run = 1'b1;
    repeat (200) @(posedge clk_core);
    check(!rst_usb_req && !rst_usb, "usb reset after a gap of 20 core cycles");
    usb_run = 1'b0;
    start = $realtime;
    wait (rst_usb_req);
    check($realtime - start > 64 * 10.666 - 64.0 && $realtime - start < 70 * 10.667,
          $sformatf("usb reset requested %0.1f ns after usb_clk stopped", $realtime - start));
    check($realtime - usb_edge > 64 * 10.666 - 64.0, "usb reset requested within 64 core cycles of a usb edge");
    #1;
    check(rst_usb, "usb domain not reset at once while its clock is stopped");
    check(rx_down == '0 && !rst_core && !rst_sram && !rst_por_core, "usb clock loss reached another domain");
    #(5000 * 10.667);
    check(rst_usb_req, "usb reset ended while the clock was stopped");
    usb_run = 1'b1;
    start = $realtime;
    wait (!rst_usb_req);
    check($realtime - start > 4096 * 10.666 && $realtime - start < 4200 * 10.667,
          $sformatf("usb reset ended %0.1f ns after its clock restarted", $realtime - start));
    check(rst_usb, "usb domain left reset in the same cycle as the request");
    @(negedge rst_usb);
    check($realtime - start < 4200 * 10.667 + 3 * 16.667, "usb domain left reset two usb cycles later");
    result("clock monitor", first_error);

    // Engine reset pulse from the register block
    first_error = errors;
    @(posedge clk_core);
    core_reset_pulse <= 1'b1;
    @(posedge clk_core);
    core_reset_pulse <= 1'b0;
    #1;
    check(rst_core && rst_sram, "engine reset not asserted at once");
    check(!rst_por_core && rx_down == '0, "engine reset touched the power-up domain");
    repeat (8) @(posedge clk_core);
    check(!rst_core && !rst_sram, "engine reset not released");
    @(posedge clk_core);
    sram_reset_pulse <= 1'b1;
    @(posedge clk_core);
    sram_reset_pulse <= 1'b0;
    #1;
    check(rst_core && rst_sram, "SRAM reset pulse did not reset the engine");
    result("engine reset pulses", first_error);

    // Capture phase at its reset value, then up by three steps
    first_error = errors;
    read_phase(value);
    check(value == 32'h0000_0404, $sformatf("CAPTURE_PHASE reads %08x after power-up", value));
    check(capture_steps == 4, $sformatf("capture edge %0d steps after the sram edge at power-up", capture_steps));
    pulses_up   = 0;
    pulses_down = 0;
    write_phase(7);
    read_phase(value);
    check(value[16] && value[2:0] == 3'd7 && value[10:8] < 3'd7,
          $sformatf("CAPTURE_PHASE reads %08x just after a write of 7", value));
    settle_and_compare(7, "up to 7");
    check(pulses_up == 3 && pulses_down == 0, $sformatf("%0d steps up and %0d down from 4 to 7", pulses_up, pulses_down));
    result("capture phase up", first_error);

    // Down by six steps, read while busy on the way
    first_error = errors;
    pulses_up   = 0;
    pulses_down = 0;
    step_changes = 0;
    write_phase(1);
    @(negedge dut.phase_step);
    @(negedge dut.phase_step);
    read_phase(value);
    check(value[16] && value[2:0] == 3'd1 && (value[10:8] == 3'd5 || value[10:8] == 3'd4),
          $sformatf("CAPTURE_PHASE reads %08x after two steps down", value));
    settle_and_compare(1, "down to 1");
    check(pulses_up == 0 && pulses_down == 6, $sformatf("%0d steps up and %0d down from 7 to 1", pulses_up, pulses_down));
    check(step_changes == 6, $sformatf("capture edge changed %0d times from 7 to 1", step_changes));
    result("capture phase down", first_error);

    // A write while busy: the step in progress ends, then the logic turns round
    first_error = errors;
    pulses_up   = 0;
    pulses_down = 0;
    write_phase(6);
    @(posedge dut.phase_step);
    @(negedge dut.phase_step);
    @(posedge dut.phase_step);
    fork
      write_phase(0);
      begin
        @(negedge dut.phase_step);
        #1;
        check(pulses_up == 2, $sformatf("%0d steps up before the step in progress ended", pulses_up));
      end
    join
    settle_and_compare(0, "6 then 0 while busy");
    check(pulses_up == 2 && pulses_down == 3, $sformatf("%0d steps up and %0d down for 1, 6 then 0", pulses_up, pulses_down));

    // Writes of the target it stands at, and of the upper bits, change nothing
    pulses_up   = 0;
    pulses_down = 0;
    write_phase(0);
    repeat (40) @(posedge clk_core);
    check(pulses_up == 0 && pulses_down == 0 && !capture_busy, "a write of the current phase stepped the PLL");
    result("capture phase write while busy", first_error);

    // A board reset returns the target to 4, and the phase steps back from where it stands
    first_error = errors;
    pulses_up   = 0;
    pulses_down = 0;
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    wait (!rst_por_core);
    settle_and_compare(4, "after a board reset");
    check(pulses_up == 4 && pulses_down == 0, $sformatf("%0d steps up and %0d down after a board reset at 0", pulses_up, pulses_down));
    result("capture phase after a board reset", first_error);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "clocks_tb failed");
    $finish;
  end

  initial begin
    #1ms;
    $display("%0d passed, %0d failed, time-out in a wait", passed, failed + 1);
    $fatal(1, "clocks_tb timed out");
  end
endmodule
