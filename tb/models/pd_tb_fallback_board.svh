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

  // FLASH AND PHY MANAGEMENT
  // The flash clock reaches its pin through USRMCLK, which only synthesis instantiates, so the
  // flash takes it from inside the image.
  int flash_violations, flash_aborted;
  int mdio_violations [6];

  pd_tb_flash u_flash (.sck(dut.flash_sck), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso),
                       .violations(flash_violations), .aborted(flash_aborted));

  for (genvar p = 0; p < 6; p++) begin : g_mdio
    host_mdio_phy #(.ADDRESS(5'(p))) u_phy (.mdc(phy_mdc), .mdio(phy_mdio));
    assign mdio_violations[p] = u_phy.violations;
  end
