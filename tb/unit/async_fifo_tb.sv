// Async FIFO testbench: random traffic between unrelated clocks, both RAM forms.
`timescale 1ns/1ps
module async_fifo_tb;
  logic wclk = 0, rclk = 0, rst = 1;
  always #4.1 wclk = ~wclk;
  always #3.3 rclk = ~rclk;

  int errors = 0;

  for (genvar form = 0; form < 2; form++) begin : g_form
    localparam int DL = form ? 9 : 4;
    logic        wvalid, wready, rvalid, rready;
    logic [15:0] wdata, rdata, expect_data;
    logic [DL:0] wcount, rcount;

    pd_async_fifo #(.WIDTH(16), .DEPTH_LOG2(DL)) dut (
      .wclk, .wrst(rst), .wvalid, .wready, .wdata, .wcount,
      .rclk, .rrst(rst), .rvalid, .rready, .rdata, .rcount);

    always_ff @(posedge wclk)
      if (rst) begin
        wvalid <= 0;
        wdata  <= 0;
      end else begin
        if (wvalid && wready) wdata <= wdata + 1;
        wvalid <= ($urandom % 3) != 0;
      end

    always_ff @(posedge rclk)
      if (rst) begin
        rready      <= 0;
        expect_data <= 0;
      end else begin
        rready <= ($urandom % 4) != 0;
        if (rvalid && rready) begin
          if (rdata !== expect_data) begin
            errors++;
            $display("form %0d: read %0d, expected %0d", form, rdata, expect_data);
          end
          expect_data <= expect_data + 1;
        end
      end
  end

  initial begin
    #50 rst = 0;
    #200000;
    if (g_form[0].expect_data < 1000 || g_form[1].expect_data < 1000) errors++;
    $display("async_fifo_tb: %0d and %0d words, %0d errors", g_form[0].expect_data, g_form[1].expect_data, errors);
    if (errors == 0) $display("1 passed, 0 failed"); else $display("0 passed, 1 failed");
    $finish;
  end
endmodule
