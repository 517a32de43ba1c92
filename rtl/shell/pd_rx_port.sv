// One PHY's receive side: RGMII input, MAC, parser, packer and counters.
module pd_rx_port
  import pd_pkg::*;
#(
  parameter bit IS_TAP = 1'b1,
  parameter int TAP    = 0
) (
  // PINS
  input  logic                   rxc,
  input  logic                   rx_ctl,
  input  logic [3:0]             rxd,

  // CORE DOMAIN
  input  logic                   clk_core,
  input  logic                   rst_core,
  input  logic                   rx_hold,          // hold the rx domain in reset (level)
  input  logic [TIME_W-1:0]      now_gray,
  input  tail_t                  tail,             // changes as reclaim runs
  input  tail_t                  restart_head,     // stable while rx_hold is set
  input  logic                   core_ready,       // sweep done
  input  logic                   ingest_en,
  input  digest_cfg_t            cfg,
  output logic                   rec_valid,
  input  logic                   rec_ready,
  output record_t                rec_data,
  output logic                   rec_empty,        // record FIFO empty, core side
  output logic                   alive_toggle,     // rx domain, toggles every 8 rx cycles

  // SRAM DOMAIN
  input  logic                   clk_sram,
  input  logic                   rst_sram,
  output logic                   wr_valid,
  input  logic                   wr_ready,
  output bufwrite_t              wr_data,

  // STATISTICS: RX_FRAMES, RX_BYTES, RX_FCS_ERR, RX_LEN_ERR, RX_SOF_DROP
  input  logic                   snap_req_tgl,     // core domain
  input  logic                   clear_req_tgl,    // core domain
  output logic                   snap_ack_tgl,     // rx domain
  output logic [5*64-1:0]        snap_counts       // rx domain, stable after the ack
);
endmodule
