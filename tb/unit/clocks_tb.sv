// Clock and reset testbench: simulated clock periods and phases, reset release and the clock monitor.
`timescale 1ns/1fs
module clocks_tb;
  logic       clk_ref = 1'b0, rst_n = 1'b0;
  logic       core_reset_pulse = 1'b0, sram_reset_pulse = 1'b0;
  logic [5:0] rx_alive_toggle = '0;
  logic       clk_core, clk_sram, clk_sram_cap, clk_tx, clk_tx90, lock_core, lock_tx;
  logic       rst_por_core, rst_core, rst_sram, rst_usb_req;
  logic [5:0] rx_down;

  always #20 clk_ref = !clk_ref;

  pd_clocks dut (.*);

  int passed = 0, failed = 0, errors = 0;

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
    check(!rst_por_core && !rst_core && !rst_usb_req, "core resets not released after lock");
    check(!rst_sram, "sram reset not released after lock");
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
    check(rx_down == '1, "PHYs up before 4,096 steady cycles");
    wait (rx_down == '0);
    check($realtime < 4200 * 10.667 + 500.0, $sformatf("PHYs up at %0.1f ns", $realtime));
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

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "clocks_tb failed");
    $finish;
  end
endmodule
