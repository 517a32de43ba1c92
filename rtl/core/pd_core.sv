// Core domain: ingress merge, pending table, timing wheel, records and admission.
module pd_core
  import pd_pkg::*;
#(
  parameter byte VARIANT = "A",
  parameter int  NTAPS   = (VARIANT == "A") ? 4 : 5,
  parameter int  NTOOL   = (VARIANT == "A") ? 2 : 1
) (
  input  logic                        clk,
  input  logic                        rst,               // engine reset, core domain

  output logic [TIME_W-1:0]           now,
  output logic                        core_ready,        // sweep finished
  output logic                        wheel_empty,

  // RECORDS, per tap
  input  logic [NTAPS-1:0]            rec_valid,
  output logic [NTAPS-1:0]            rec_ready,
  input  record_t                     rec_data [NTAPS],
  output tail_t                       tail [NTAPS],
  output tail_t                       next_head [NTAPS],

  // DESCRIPTORS, per tool port; variant A port 0 is PHY 4, port 1 is PHY 5
  output logic [NTOOL-1:0]            desc_valid,
  input  logic [NTOOL-1:0]            desc_ready,
  output desc_t                       desc_data [NTOOL],

  // FREES from the egress reader: {tool port index, flushed, handle}
  input  logic                        free_valid,
  output logic                        free_ready,
  input  logic [HANDLE_W+1:0]         free_data,

  input  logic [NTOOL-1:0]            tx_hold,           // tx in reset or flush busy, synchronized

  // REGISTERS
  input  logic                        w_req,             // WINDOW write, held until w_ack
  input  logic [W_REG_W-1:0]          w_value,           // already clamped
  output logic                        w_ack,
  input  logic [T_REG_W-1:0]          t_value,           // already clamped
  input  logic [14:0]                 pref,              // rank of tap t at [3t+2:3t]
  input  logic                        ingest_en,

  // TABLE DEBUG
  input  logic                        dbg_rd,            // pulse
  input  logic                        dbg_wr,            // pulse
  input  logic [LOC_W-1:0]            dbg_loc,
  input  entry_t                      dbg_wdata,
  output logic                        dbg_busy,
  output logic                        dbg_refused,       // last write refused
  output entry_t                      dbg_rdata,

  // STATISTICS: counters 40 to 127, index i at [64(i-40)+63 : 64(i-40)]
  input  logic                        parity_err,        // pulse, already in core domain
  input  logic                        snap_req,          // pulse
  input  logic                        cnt_clear,         // pulse
  output logic [88*64-1:0]            snap_counts
);
endmodule
