// FIFO chip in synchronous FIFO mode, with both of its buffers kept by the co-simulation host.
`timescale 1ns/1ps
module pd_cosim_fifo (
  input  logic       check_en,
  input  longint     cyc,
  input  int         trace_fd,
  output int         errors,
  `include "pd_tb_fifo_pins.svh"
);
  import "DPI-C" function void cosim_fifo_edge(input bit took_byte, input bit gave_byte, input byte value);
  import "DPI-C" function int cosim_fifo_flags();
  import "DPI-C" function longint cosim_usb_stop();
  import "DPI-C" function void cosim_usb_restart();
  import "DPI-C" function void cosim_host_send(input byte value);
  import "DPI-C" function int cosim_host_receive();
  import "DPI-C" function bit cosim_finish_requested();

  localparam real HALF_NS = 1000.0 / 120.0;
  localparam real T_CO    = 3.0;            // clock to flags and data

  initial begin
    errors    = 0;
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("ERROR: %0.1f ns FIFO chip: %s", $realtime, what);
  endtask

  // CLOCK
  // A stop asked for by the host holds the clock low from its next rising edge. The chip
  // leaves synchronous FIFO mode there, which purges both buffers.
  initial begin : clock
    longint half, hold_ps;
    real    origin;
    usb_clk = 1'b0;
    half    = 0;
    origin  = 1.1;
    forever begin
      #(origin + real'(half + 1) * HALF_NS - $realtime);
      if (!usb_clk) begin
        hold_ps = cosim_usb_stop();
        if (hold_ps > 0) begin
          #(real'(hold_ps) / 1000.0);
          cosim_usb_restart();
          origin = $realtime - real'(half) * HALF_NS;
          #(HALF_NS);
        end
      end
      usb_clk = !usb_clk;
      half++;
    end
  end

  // TRANSFERS
  logic [7:0] present = 8'd0;
  int         flags;

  assign usb_d = (usb_oe_n === 1'b0) ? present : 'z;

  always @(posedge usb_clk) begin
    if (check_en && `PD_UNKNOWN({usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n}))
      fail("unknown strobe");
    if (usb_rxf_n === 1'b0 && usb_rd_n === 1'b0 && usb_oe_n !== 1'b0)
      fail("RD# asserted without OE#");
    if (usb_txe_n === 1'b0 && usb_wr_n === 1'b0 && usb_oe_n === 1'b0)
      fail("WR# asserted with OE#");
    if (usb_siwu_n === 1'b0)
      fail("SIWU# asserted");

    cosim_fifo_edge(usb_rxf_n === 1'b0 && usb_rd_n === 1'b0, usb_txe_n === 1'b0 && usb_wr_n === 1'b0, usb_d);

    #(T_CO);
    flags     = cosim_fifo_flags();
    usb_rxf_n = flags[0];
    usb_txe_n = flags[1];
    present   = flags[15:8];
  end

  // FINAL COMMANDS
  // The end of a run reads the counters through the same buffers, once the host has let go.
  bit finish_request = 0;

  always @(posedge usb_clk)
    if (!finish_request && cosim_finish_requested())
      finish_request = 1;

  task automatic receive(output logic [7:0] value);
    int got;
    got = -1;
    while (got < 0) begin
      @(posedge usb_clk);
      got = cosim_host_receive();
    end
    value = got[7:0];
  endtask

  task automatic expect_code(input logic [7:0] code);
    logic [7:0] value;
    receive(value);
    if (value != code)
      fail($sformatf("response %02x where %02x was due", value, code));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic [7:0] value;
    cosim_host_send(8'h52);
    cosim_host_send(addr[15:8]);
    cosim_host_send(addr[7:0]);
    expect_code(8'h72);
    data = '0;
    for (int i = 0; i < 4; i++) begin
      receive(value);
      data = {data[23:0], value};
    end
  endtask

  task automatic snapshot(output logic [7:0] flags_seen);
    cosim_host_send(8'h53);
    expect_code(8'h73);
    receive(flags_seen);
    if (trace_fd != 0)
      $fdisplay(trace_fd, "SNAP %0d %02x", cyc, flags_seen);
  endtask
endmodule
