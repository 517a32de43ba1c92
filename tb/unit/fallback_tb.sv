// Fallback image testbench: identification, idle pins, snapshot, window write and a flash read.
`timescale 1ns/1ps
module fallback_tb;
  import pd_pkg::*;

  localparam int TIMEOUT = 20000;          // usb cycles for one response

  `include "pd_tb_fallback_board.svh"

  host_bridge_model bridge (.*);

  // CHECKS
  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("%t FAIL %s", $time, what);
    end
  endtask

  logic [7:0] request [$];
  logic [7:0] response [$];

  task automatic transact(input int length);
    int waited;
    foreach (request[k])
      bridge.send(request[k]);
    request.delete();
    waited = 0;
    while (bridge.from_fpga.size() < length && waited < TIMEOUT) begin
      @(posedge usb_clk);
      waited++;
    end
    check(waited < TIMEOUT, "response in time");
    response.delete();
    while (response.size() < length)
      response.push_back(bridge.from_fpga.size() != 0 ? bridge.from_fpga.pop_front() : 8'hXX);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    request = '{8'h52, address[15:8], address[7:0]};
    transact(5);
    check(response[0] == 8'h72 && {response[1], response[2], response[3], response[4]} === expected,
          $sformatf("read %h: %h %h%h%h%h, expected %h", address, response[0], response[1], response[2],
                    response[3], response[4], expected));
  endtask

  task automatic expect_flash(input logic [7:0] control, input logic [7:0] data, input logic [7:0] expected);
    request = '{8'h46, control, data};
    transact(2);
    check(response[0] == 8'h66 && response[1] === expected,
          $sformatf("flash transfer of %h: %h %h, expected 66 %h", data, response[0], response[1], expected));
  endtask

  initial begin
    wait (rst_n);
    wait (!dut.rst_usb);
    repeat (10) @(posedge usb_clk);

    // IDLE PINS
    check(phy_rst_n === 1'b1, "PHY reset released");
    check(phy_txc === '0 && phy_tx_ctl === '0 && phy_txd === '0, "PHY transmit pins low");
    check(sram_ce_n === '1 && sram_cen_n === '1 && sram_we_n === '1 && sram_bw_n === '1,
          "SRAMs deselected with writes off");
    check(sram_clk === '0 && sram_adv_ld === '0 && sram_a === '0, "SRAM clock, ADV/LD and address low");
    check(sram_dq === 'z, "SRAM data released");

    // REGISTERS
    expect_read(16'h0000, {8'h46, VERSION});
    expect_read(16'h000C, 32'h0004_0000);
    request = '{8'h57, 8'h00, 8'h10, 8'h00, 8'h00, 8'h20, 8'h00};
    transact(2);
    check(response[0] == 8'h77 && response[1] == 8'h00, "WINDOW write answered at once");
    request = '{8'h53};
    transact(2);
    check(response[0] == 8'h73 && response[1] == 8'h7F, "snapshot flags every domain down");
    expect_read(16'h1000, 32'h0);
    expect_read(16'h1000 + 8 * 40, 32'h0);
    expect_read(16'h1400 + 8 * 4, 32'h0);
    expect_read(16'h1400 + 8 * 5 + 4, 32'h0);

    // CAPTURE PHASE, stepped as in the variants
    expect_read(16'h0038, 32'h0000_0404);
    request = '{8'h57, 8'h00, 8'h38, 8'h00, 8'h00, 8'h00, 8'h02};
    transact(2);
    check(response[0] == 8'h77 && response[1] == 8'h00, "CAPTURE_PHASE write accepted");
    wait (dut.capture_phase == 3'd2 && !dut.capture_busy);
    expect_read(16'h0038, 32'h0000_0202);
    check(dut.u_clocks.pll_steps == 2, "capture clock two steps after the sram clock");

    // FLASH
    expect_flash(8'h00, 8'h9F, 8'hFF);
    expect_flash(8'h00, 8'h00, 8'hEF);
    expect_flash(8'h00, 8'h00, 8'h40);
    expect_flash(8'h01, 8'h00, 8'h18);
    check(flash_violations == 0 && flash_aborted == 0, "flash timing and framing");
    check(bridge.violations == 0, "bridge rules");

    $display("fallback_tb: %0d checks passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #2ms;
    $display("fallback_tb: time-out after %0d checks passed, %0d failed", passed, failed);
    $display("0 passed, 1 failed");
    $finish;
  end
endmodule
