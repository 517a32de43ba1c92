// Co-simulation top level of the fallback image, with the FIFO chip, the flash and the PHYs' management.
`timescale 1ns/1ps
module pd_cosim_fallback;
  // BOARD
  logic        clk_ref = 1'b0;
  logic        rst_n   = 1'b0;

  logic [5:0]  phy_rxc = '0, phy_rx_ctl = '0;
  logic [23:0] phy_rxd = '0;
  wire  [5:0]  phy_txc, phy_tx_ctl;
  wire  [23:0] phy_txd;
  wire         phy_mdc, phy_rst_n;
  tri1         phy_mdio;
  wire  [1:0]  sram_clk, sram_cen_n, sram_ce_n, sram_adv_ld, sram_we_n;
  wire  [7:0]  sram_bw_n;
  wire  [37:0] sram_a;
  wire  [71:0] sram_dq;
  wire         usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire  [7:0]  usb_d;
  wire         flash_cs_n, flash_mosi, flash_miso;

  always #20.0 clk_ref = !clk_ref;

  initial #1000.0 rst_n = 1'b1;

  pd_fallback_top dut (.*);

  // MODELS
  int  bridge_errors, flash_violations, flash_aborted;
  int  mdio_violations [6];

  pd_cosim_fifo u_bridge (
    .usb_clk, .usb_d, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .check_en(1'b1), .cyc(64'd0), .trace_fd(0), .errors(bridge_errors)
  );

  pd_cosim_flash u_flash (.sck(dut.flash_sck), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso),
                          .violations(flash_violations), .aborted(flash_aborted));

  for (genvar p = 0; p < 6; p++) begin : g_mdio
    host_mdio_phy #(.ADDRESS(5'(p))) u_phy (.mdc(phy_mdc), .mdio(phy_mdio));
    assign mdio_violations[p] = u_phy.violations;
  end

  // The fallback has no engine to drain, so a finish ends the run at once.
  always @(posedge u_bridge.finish_request) begin
    $display("pd_cosim_fallback: run complete, %0d bridge, %0d flash errors", bridge_errors, flash_violations);
    $finish;
  end

  // CO-SIMULATION ACCESS
  // Frames, tool-port counts and the SRAM window do not exist in this image.
  export "DPI-C" function cosim_mdio_register;
  export "DPI-C" function cosim_set_sram_window;
  export "DPI-C" function cosim_add_frame;
  export "DPI-C" function cosim_tool_count;
  export "DPI-C" function cosim_model_errors;

  function automatic int cosim_mdio_register(input int phy, input int index);
    logic [4:0] r;
    r = index[4:0];
    case (phy)
      0: return int'(g_mdio[0].u_phy.registers[r]);
      1: return int'(g_mdio[1].u_phy.registers[r]);
      2: return int'(g_mdio[2].u_phy.registers[r]);
      3: return int'(g_mdio[3].u_phy.registers[r]);
      4: return int'(g_mdio[4].u_phy.registers[r]);
      5: return int'(g_mdio[5].u_phy.registers[r]);
      default: return -1;
    endcase
  endfunction

  function automatic void cosim_set_sram_window(input real early_ns, input real late_ns);
  endfunction

  function automatic int cosim_add_frame(input int phy, input int length);
    return -1;
  endfunction

  function automatic longint cosim_tool_count(input int phy, input int which);
    return -1;
  endfunction

  function automatic int cosim_model_errors();
    int sum;
    sum = bridge_errors + flash_violations;
    for (int p = 0; p < 6; p++)
      sum += mdio_violations[p];
    return sum;
  endfunction
endmodule
