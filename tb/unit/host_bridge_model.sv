// Host side of the synchronous FIFO bridge, with random flag stalls and strobe checks.
`timescale 1ns/1ps
module host_bridge_model (
  `include "pd_tb_fifo_pins.svh"
);
  localparam int ROOM = 64;

  logic [7:0] to_fpga [$];
  logic [7:0] from_fpga [$];
  int         rx_stall_pct = 30;              // chance of usb_rxf_n high at an edge with data
  int         tx_stall_pct = 30;              // chance of usb_txe_n high at an edge
  int         violations = 0;
  int         bytes_in = 0, bytes_out = 0;
  int         reads_refused = 0, writes_refused = 0;  // strobe low while the flag is high
  logic [7:0] data_out = 8'h00;
  logic       oe_n_last = 1'b1;
  logic [7:0] last_taken = 8'h00;
  logic       clock_run = 1'b1;               // cleared to stop usb_clk

  initial begin
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
  end

  // CLOCK
  initial begin
    usb_clk = 1'b0;
    forever #8.333 if (clock_run) usb_clk = !usb_clk;
  end

  assign usb_d = !usb_oe_n ? data_out : 8'bz;

  // STROBES AT EACH EDGE
  // Outputs change through nonblocking assignments, so the FPGA sees them after this edge.
  always @(posedge usb_clk) begin
    if (!usb_rd_n && !usb_rxf_n) begin
      if (usb_oe_n || oe_n_last) begin
        violations++;
        $display("%t bridge: usb_rd_n low without usb_oe_n low for a cycle before", $time);
      end
      last_taken = to_fpga.pop_front();
      bytes_out++;
    end

    if (!usb_wr_n && !usb_txe_n) begin
      if (!usb_oe_n) begin
        violations++;
        $display("%t bridge: usb_wr_n low while usb_oe_n is low", $time);
      end
      if ($isunknown(usb_d)) begin
        violations++;
        $display("%t bridge: unknown byte %h written", $time, usb_d);
      end
      from_fpga.push_back(usb_d);
      bytes_in++;
    end

    reads_refused  += !usb_rd_n && usb_rxf_n;
    writes_refused += !usb_wr_n && usb_txe_n;

    if (!usb_siwu_n) begin
      violations++;
      $display("%t bridge: usb_siwu_n low", $time);
    end

    oe_n_last <= usb_oe_n;
    usb_rxf_n <= !(to_fpga.size() != 0 && $urandom_range(99) >= rx_stall_pct);
    usb_txe_n <= !(from_fpga.size() < ROOM && $urandom_range(99) >= tx_stall_pct);
    if (to_fpga.size() != 0)
      data_out <= to_fpga[0];
  end

  // HOST ACCESS
  task automatic send(input logic [7:0] value);
    to_fpga.push_back(value);
  endtask

  task automatic flush();
    to_fpga.delete();
    from_fpga.delete();
  endtask
endmodule
