// FIFO bridge model: 60 MHz synchronous FIFO with random flag stalls, and the host side of the protocol.
`timescale 1ns/1ps
module pd_tb_bridge
  import pd_tb_pkg::*;
#(
  parameter int STALL_PERCENT = 8
) (
  output logic       usb_clk,
  inout  wire  [7:0] usb_d,
  output logic       usb_rxf_n,
  output logic       usb_txe_n,
  input  logic       usb_rd_n,
  input  logic       usb_wr_n,
  input  logic       usb_oe_n,
  input  logic       usb_siwu_n,

  input  logic       check_en,
  input  longint     cyc,
  input  int         trace_fd,
  output int         errors,
  output bit         case_done      // every host command of the case has its response
);
  localparam real HALF_NS = 1000.0 / 120.0;
  localparam real T_CO    = 3.0;      // clock to flags and data

  // CLOCK
  initial begin : clock
    longint half;
    usb_clk = 1'b0;
    half    = 0;
    forever begin
      #(1.1 + real'(half + 1) * HALF_NS - $realtime);
      usb_clk = !usb_clk;
      half++;
    end
  end

  // FIFOS
  logic [7:0] to_fpga [$];
  logic [7:0] from_fpga [$];
  int         from_count = 0;     // size of from_fpga, which Icarus cannot wait on directly
  logic [7:0] present;
  int         seed = 1;
  int         rx_stall = 0, tx_stall = 0;

  initial begin
    errors    = 0;
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
    present   = 8'd0;
    void'($value$plusargs("seed=%d", seed));
  end

  assign usb_d = (usb_oe_n === 1'b0) ? present : 'z;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("ERROR: %0.1f ns bridge: %s", $realtime, what);
  endtask

  always @(posedge usb_clk) begin
    if (check_en && `PD_UNKNOWN({usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n}))
      fail("unknown strobe");

    if (usb_rxf_n === 1'b0 && usb_rd_n === 1'b0) begin
      if (usb_oe_n !== 1'b0)
        fail("RD# asserted without OE#");
      void'(to_fpga.pop_front());
    end

    if (usb_txe_n === 1'b0 && usb_wr_n === 1'b0) begin
      if (usb_oe_n === 1'b0)
        fail("WR# asserted with OE#");
      if (`PD_UNKNOWN(usb_d))
        fail("unknown byte written");
      from_fpga.push_back(usb_d);
      from_count++;
    end

    // random stalls of both flags
    if (rx_stall > 0)
      rx_stall--;
    else if ($unsigned($random(seed)) % 100 < STALL_PERCENT)
      rx_stall = 1 + $unsigned($random(seed)) % 8;
    if (tx_stall > 0)
      tx_stall--;
    else if ($unsigned($random(seed)) % 100 < STALL_PERCENT)
      tx_stall = 1 + $unsigned($random(seed)) % 8;

    #(T_CO);
    usb_rxf_n = to_fpga.size() == 0 || rx_stall > 0;
    usb_txe_n = tx_stall > 0;
    if (to_fpga.size() != 0)
      present = to_fpga[0];
  end

  // HOST COMMANDS
  task automatic send(input logic [7:0] value);
    to_fpga.push_back(value);
  endtask

  task automatic receive(output logic [7:0] value);
    wait (from_count != 0);
    value = from_fpga.pop_front();
    from_count--;
  endtask

  task automatic expect_code(input logic [7:0] code, output bit ok);
    logic [7:0] value;
    receive(value);
    ok = value == code;
    if (!ok)
      fail($sformatf("response %02x where %02x was due", value, code));
  endtask

  task automatic start_command();
    if (from_fpga.size() != 0) begin
      fail($sformatf("%0d bytes arrived with no command", from_fpga.size()));
      from_fpga.delete();
      from_count = 0;
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic [7:0] value;
    bit         ok;
    start_command();
    send(8'h52);
    send(addr[15:8]);
    send(addr[7:0]);
    expect_code(8'h72, ok);
    data = '0;
    if (ok)
      for (int i = 0; i < 4; i++) begin
        receive(value);
        data = {data[23:0], value};
      end
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, output logic [7:0] status);
    bit ok;
    start_command();
    send(8'h57);
    send(addr[15:8]);
    send(addr[7:0]);
    for (int i = 3; i >= 0; i--)
      send(data[8*i +: 8]);
    expect_code(8'h77, ok);
    status = 8'hFF;
    if (ok)
      receive(status);
  endtask

  task automatic snapshot(output logic [7:0] flags);
    bit ok;
    start_command();
    send(8'h53);
    expect_code(8'h73, ok);
    flags = 8'hFF;
    if (ok)
      receive(flags);
    if (trace_fd != 0)
      $fdisplay(trace_fd, "SNAP %0d %02x", cyc, flags);
  endtask

  // CASE COMMANDS, in file order and one at a time
  real         command_time [$];
  byte         command_kind [$];
  logic [15:0] command_addr [$];
  logic [31:0] command_data [$];

  initial begin : host
    int          fd, count;
    string       line, kind, f0, f1, f2, f3;
    logic [31:0] data;
    logic [7:0]  status;
    case_done = 0;
    fd = open_case();
    if (fd != 0) begin
      while ($fgets(line, fd) != 0) begin
        split_line(line, kind, f0, f1, f2, f3, count);
        if ((kind == "W" && count >= 3) || (kind == "R" && count >= 2) || (kind == "S" && count >= 1)) begin
          command_time.push_back(real_value(f0));
          command_kind.push_back(kind[0]);
          command_addr.push_back(16'(hex_value(f1)));
          command_data.push_back(32'(hex_value(f2)));
        end
      end
      $fclose(fd);
    end

    for (int i = 0; i < command_time.size(); i++) begin
      if (command_time[i] > $realtime)
        #(command_time[i] - $realtime);
      case (command_kind[i])
        "W": begin
          reg_write(command_addr[i], command_data[i], status);
          if (status != 8'd0)
            $display("NOTE: %0.1f ns write of %04x to %04x refused (%02x)", $realtime, command_data[i], command_addr[i], status);
        end
        "R": begin
          reg_read(command_addr[i], data);
          if (trace_fd != 0)
            $fdisplay(trace_fd, "RD %0d %04x %08x", cyc, command_addr[i], data);
        end
        default:
          snapshot(status);
      endcase
    end
    case_done = 1;
  end
endmodule
