// SRAM arbiter, the two lockstep controllers and the egress readers.
module pd_sram
  import pd_pkg::*;
#(
  parameter int NTAPS = 4,
  parameter int NTOOL = 2
) (
  input  logic                        clk_sram,
  input  logic                        clk_sram_cap,
  input  logic                        rst_sram,

  // BUFFER WRITES, per tap, sram domain
  input  logic [NTAPS-1:0]            wr_valid,
  output logic [NTAPS-1:0]            wr_ready,
  input  bufwrite_t                   wr_data [NTAPS],

  // DESCRIPTORS, core domain write side of the FIFOs
  input  logic                        clk_core,
  input  logic                        rst_core,
  input  logic [NTOOL-1:0]            desc_valid,
  output logic [NTOOL-1:0]            desc_ready,
  input  desc_t                       desc_data [NTOOL],

  // FREES, core domain read side: {tool port index, flushed, handle}
  output logic                        free_valid,
  input  logic                        free_ready,
  output logic [HANDLE_W+1:0]         free_data,

  // TRANSMIT RESET AND FLUSH, per tool port
  input  logic [NTOOL-1:0]            tx_reset_sram,      // tx domain in reset, synchronized to sram
  output logic [NTOOL-1:0]            flush_busy,         // sram domain: queue not yet flushed

  // FRAME FIFOS, per tool port
  output logic [NTOOL-1:0]            fw_valid,
  output logic [NTOOL-1:0]            fw_sof,
  output logic [NTOOL-1:0]            fw_eof,
  output logic [NTOOL-1:0][3:0]       fw_bytes,
  output logic [NTOOL-1:0][63:0]      fw_data,
  input  logic [NTOOL-1:0][9:0]       fw_space,

  output logic                        parity_err,         // pulse per word with a parity error

  // PINS, SRAM k at bits of index k
  output logic [1:0]                  sram_clk,
  output logic [1:0]                  sram_cen_n,
  output logic [1:0]                  sram_ce_n,
  output logic [1:0]                  sram_adv_ld,
  output logic [1:0]                  sram_we_n,
  output logic [7:0]                  sram_bw_n,
  output logic [37:0]                 sram_a,
  inout  wire  [71:0]                 sram_dq
);
endmodule
