// One PHY's transmit side: frame FIFO read, MAC, RGMII output and counters.
module pd_tx_port
  import pd_pkg::*;
#(
  parameter bit IS_TOOL = 1'b1
) (
  // PINS
  output logic                   txc,
  output logic                   tx_ctl,
  output logic [3:0]             txd,

  // TX DOMAIN
  input  logic                   clk_tx,
  input  logic                   clk_tx90,
  input  logic                   rst_tx,

  // SRAM DOMAIN, frame FIFO write side
  input  logic                   clk_sram,
  input  logic                   rst_sram,          // also asserted while the tx domain is in reset
  input  logic                   fw_valid,
  input  logic                   fw_sof,
  input  logic                   fw_eof,
  input  logic [3:0]             fw_bytes,          // valid bytes in this word, 1 to 8
  input  logic [63:0]            fw_data,
  output logic [9:0]             fw_space,          // free entries, sram domain

  // STATISTICS: TX_FRAMES, TX_BYTES
  input  logic                   clk_core,
  input  logic                   snap_req_tgl,
  input  logic                   clear_req_tgl,
  output logic                   snap_ack_tgl,
  output logic [2*64-1:0]        snap_counts
);
endmodule
