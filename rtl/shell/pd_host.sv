// Host bridge: FIFO bridge protocol, register file, statistics snapshot and MDIO.
module pd_host
  import pd_pkg::*;
#(
  parameter byte VARIANT = "A",
  parameter int  NTAPS   = (VARIANT == "A") ? 4 : 5
) (
  // BRIDGE PINS
  input  logic                        usb_clk,
  input  logic                        rst_usb,
  inout  wire  [7:0]                  usb_d,
  input  logic                        usb_rxf_n,
  input  logic                        usb_txe_n,
  output logic                        usb_rd_n,
  output logic                        usb_wr_n,
  output logic                        usb_oe_n,
  output logic                        usb_siwu_n,

  // MDIO PINS
  output logic                        phy_mdc,
  inout  wire                         phy_mdio,

  // CORE DOMAIN
  input  logic                        clk_core,
  input  logic                        rst_por,           // register file and counters
  output logic [31:0]                 reg_control,       // CONTROL
  output logic [31:0]                 reg_reset,         // RESET, bits 16 and 17 pulse for one cycle
  input  logic [31:0]                 status,            // STATUS as read
  output logic                        w_req,
  output logic [W_REG_W-1:0]          w_value,
  input  logic                        w_ack,
  output logic [T_REG_W-1:0]          t_value,
  output logic [14:0]                 pref,
  output digest_cfg_t                 cfg,
  output logic                        dbg_rd,
  output logic                        dbg_wr,
  output logic [LOC_W-1:0]            dbg_loc,
  output entry_t                      dbg_wdata,
  input  logic                        dbg_busy,
  input  logic                        dbg_refused,
  input  entry_t                      dbg_rdata,

  // STATISTICS SNAPSHOT: rx ports 0-5, tx, core
  input  logic [5:0]                  rx_down,           // core domain, from the clock monitor
  input  logic                        tx_down,
  output logic                        snap_req_tgl,      // to every rx and tx domain
  output logic                        clear_req_tgl,
  input  logic [5:0]                  rx_snap_ack_tgl,   // rx domains
  input  logic [5:0][5*64-1:0]        rx_snap_counts,
  input  logic [5:0]                  tx_snap_ack_tgl,   // tx domain
  input  logic [5:0][2*64-1:0]        tx_snap_counts,
  output logic                        core_snap_req,     // pulse
  output logic                        core_cnt_clear,    // pulse
  input  logic [88*64-1:0]            core_snap_counts
);
endmodule
