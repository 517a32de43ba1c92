// PLLs, per-domain reset synchronizers and the receive clock monitor.
module pd_clocks
  import pd_pkg::*;
(
  input  logic        clk_ref,
  input  logic        rst_n,
  output logic        clk_core,
  output logic        clk_sram,
  output logic        clk_sram_cap,
  output logic        clk_tx,
  output logic        clk_tx90,
  output logic        lock_core,
  output logic        lock_tx,
  output logic        rst_por_core,    // power-up reset in the core domain
  output logic        rst_core,        // engine reset: power-up, RESET.CORE or RESET.SRAM
  output logic        rst_sram,
  output logic        rst_usb_req,     // asserted with the power-up reset, for the usb domain synchronizer
  input  logic        core_reset_pulse,
  input  logic        sram_reset_pulse,

  // CLOCK MONITOR, core domain
  input  logic [5:0]  rx_alive_toggle, // from each rx domain
  output logic [5:0]  rx_down
);
endmodule
