// Pins of one SRAM: command registers, forwarded clock, data bus and read capture.
`timescale 1ns/1ps
module pd_sram_io (
  input  logic        clk_sram,
  input  logic        clk_sram_cap,
  input  logic        rst_side,        // this side's own reset, released in clk_sram

  // COMMAND, one per sram cycle
  input  logic        cmd_valid,
  input  logic        cmd_write,       // a write, only ever with cmd_valid
  input  logic        cmd_write_n,     // !cmd_write, from a flip-flop of its own
  input  logic [18:0] cmd_addr,
  input  logic [31:0] cmd_data,
  output logic [35:0] read_word,       // data and byte parity, six cycles after the command
  output logic        read_error,      // with read_word, a byte's parity is odd

  // PINS
  output logic        sram_clk,
  output logic        sram_cen_n,
  output logic        sram_ce_n,
  output logic        sram_adv_ld,
  output logic        sram_we_n,
  output logic [3:0]  sram_bw_n,
  output logic [18:0] sram_a,
  inout  wire  [35:0] sram_dq
);
  // SIDE STAGE
  // One fabric stage next to the bank, so the trip from the arbiter gets a whole cycle. Each
  // flip-flop takes an arbiter register with no LUT between, and each is kept: the two sides'
  // stages hold the same values, and merged into one stage they would have to reach the far
  // side's pad registers across the die, or share one LUT placed beside one side.
  logic        side_valid = 1'b0, side_write;
  logic [18:0] side_addr;

  (* keep *)
  always_ff @(posedge clk_sram or posedge rst_side)
    if (rst_side)
      side_valid <= 1'b0;
    else
      side_valid <= cmd_valid;

  (* keep *)
  always_ff @(posedge clk_sram or posedge rst_side)
    if (rst_side)
      side_write <= 1'b0;
    else
      side_write <= cmd_write;

  // WE# and the four BW# pins each take an inverted copy of the write flag of their own, so
  // the pad register's input is one route from a flop placed next to it, with no LUT.
  logic [4:0] side_write_n;

  for (genvar b = 0; b < 5; b++) begin : g_write_n
    (* keep *)
    always_ff @(posedge clk_sram or posedge rst_side)
      if (rst_side)
        side_write_n[b] <= 1'b1;
      else
        side_write_n[b] <= cmd_write_n;
  end

  for (genvar i = 0; i < 19; i++) begin : g_addr
    (* keep *)
    always_ff @(posedge clk_sram)
      side_addr[i] <= cmd_addr[i];
  end

`ifndef SYNTHESIS
  // The side stage relies on the arbiter's encoding: a write only with a command, and the
  // inverted flag always the inverse.
  logic reset_seen = 1'b0;

  always @(posedge clk_sram) begin
    if (rst_side)
      reset_seen <= 1'b1;
    if (reset_seen && !rst_side && (cmd_write && !cmd_valid || cmd_write_n == cmd_write))
      $error("pd_sram_io: cmd_write %b without cmd_valid %b, or cmd_write_n %b not its inverse",
             cmd_write, cmd_valid, cmd_write_n);
  end
`endif

  // ADDRESS AND CONTROL REGISTERS
  // Each pin has a register of its own, kept apart so that synthesis does not share one between
  // pins. CEN# and ADV/LD# stay low after the first clock edge, in reset too, because a stopped
  // SRAM clock would hold an access in the part's pipeline and finish it after the reset with
  // nobody driving the data. CE# goes high in reset, because the part ignores WE#, BW# and the
  // address while CE# is high. It takes the reset through side_valid at the next clock edge,
  // not asynchronously, so that the pin never changes inside the part's hold time.
  (* syn_useioff *) logic [18:0] addr_q;
  (* syn_useioff *) logic        ce_n_q = 1'b1, we_n_q = 1'b1;
  (* syn_useioff *) logic [3:0]  bw_n_q = '1;
  (* syn_useioff *) logic        cen_n_q = 1'b1, adv_ld_q = 1'b1;

  (* keep *)
  always_ff @(posedge clk_sram)
    ce_n_q <= !side_valid;

  (* keep *)
  always_ff @(posedge clk_sram)
    addr_q <= side_addr;

  (* keep *)
  always_ff @(posedge clk_sram)
    we_n_q <= side_write_n[4];

  for (genvar b = 0; b < 4; b++) begin : g_bw
    (* keep *)
    always_ff @(posedge clk_sram)
      bw_n_q[b] <= side_write_n[b];
  end

  (* keep *)
  always_ff @(posedge clk_sram)
    cen_n_q <= 1'b0;

  (* keep *)
  always_ff @(posedge clk_sram)
    adv_ld_q <= 1'b0;

  // WRITE DATA PIPELINE
  // A write issued before a reset still gets its data, so this path and the data pads have no
  // reset. The bus enable is copied per pad right after the side stage, where a whole cycle is
  // left for its fanout. The last stage runs on the falling edge, half a cycle before the
  // capture clock takes the word into the pad register, which avoids a hold race between the
  // two phases.
  logic [35:0] data_side;

  always_ff @(posedge clk_sram)
    for (int b = 0; b < 4; b++) begin
      data_side[8*b +: 8] <= cmd_data[8*b +: 8];
      data_side[32 + b]   <= ^cmd_data[8*b +: 8];
    end

  // DATA PADS
  // Output, tristate and input registers of a pad share one clock, so the whole bus runs on
  // the capture clock.
  (* syn_useioff *) logic [35:0] dq_out_q, dq_in_q;
  (* syn_useioff *) logic [35:0] dq_tri_q = '1;
  logic [35:0] dq_in;

  for (genvar i = 0; i < 36; i++) begin : g_dq_reg
    logic write_d1 = 1'b0, write_d2 = 1'b0, idle_neg = 1'b1;
    logic data_d1, data_d2, data_neg;

    (* keep *)
    always_ff @(posedge clk_sram) begin
      write_d1 <= side_write;
      write_d2 <= write_d1;
      data_d1  <= data_side[i];
      data_d2  <= data_d1;
    end

    (* keep *)
    always_ff @(negedge clk_sram) begin
      idle_neg <= !write_d2;
      data_neg <= data_d2;
    end

    (* keep *)
    always_ff @(posedge clk_sram_cap) begin
      dq_out_q[i] <= data_neg;
      dq_tri_q[i] <= idle_neg;
      dq_in_q[i]  <= dq_in[i];
    end
  end

  // The parity is checked beside the bank, so only registers cross the die to the arbiter.
  always_ff @(posedge clk_sram) begin
    read_word  <= dq_in_q;
    read_error <= 1'b0;
    for (int b = 0; b < 4; b++)
      if (dq_in_q[32 + b] != ^dq_in_q[8*b +: 8])
        read_error <= 1'b1;
  end

  // CLOCK FORWARDING
  // The SRAM clock is inverted, so its rising edge falls in the middle of each address cycle.
  logic clk_fwd;

  pd_oddr u_clk_fwd (.clk(clk_sram), .d_rise(1'b0), .d_fall(1'b1), .q(clk_fwd));

  // PADS
`ifdef SYNTHESIS
  assign sram_clk    = clk_fwd;
  assign sram_a      = addr_q;
  assign sram_cen_n  = cen_n_q;
  assign sram_ce_n   = ce_n_q;
  assign sram_adv_ld = adv_ld_q;
  assign sram_we_n   = we_n_q;
  assign sram_bw_n   = bw_n_q;

  for (genvar i = 0; i < 36; i++) begin : g_dq
    BB u_pad (.I(dq_out_q[i]), .T(dq_tri_q[i]), .O(dq_in[i]), .B(sram_dq[i]));
  end
`else
  // Typical pad delays of the SRAM budget, so that simulation captures on the same edge as
  // the device.
  localparam real PAD_OUT = 3.0;
  localparam real PAD_CLK = 2.75;
  localparam real PAD_IN  = 0.95;

  assign #(PAD_CLK) sram_clk    = clk_fwd;
  assign #(PAD_OUT) sram_a      = addr_q;
  assign #(PAD_OUT) sram_cen_n  = cen_n_q;
  assign #(PAD_OUT) sram_ce_n   = ce_n_q;
  assign #(PAD_OUT) sram_adv_ld = adv_ld_q;
  assign #(PAD_OUT) sram_we_n   = we_n_q;
  assign #(PAD_OUT) sram_bw_n   = bw_n_q;

  logic [35:0] dq_out_late, dq_tri_late;

  assign #(PAD_OUT) dq_out_late = dq_out_q;
  assign #(PAD_OUT) dq_tri_late = dq_tri_q;

  for (genvar i = 0; i < 36; i++) begin : g_dq
    assign sram_dq[i] = dq_tri_late[i] ? 1'bz : dq_out_late[i];
  end

  assign #(PAD_IN) dq_in = sram_dq;
`endif
endmodule
