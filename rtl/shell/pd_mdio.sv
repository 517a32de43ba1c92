// Clause 22 MDIO master with MDC at a fortieth of the core clock.
module pd_mdio (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,             // ignored while busy
  input  logic [1:0]  op,                // 1 write, 2 read, held from start until done
  input  logic [4:0]  phy,
  input  logic [4:0]  register,
  input  logic [15:0] wdata,
  output logic        busy,
  output logic [15:0] rdata,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);
  localparam int HALF = 20;

  logic        mdio_in_s;
  logic [5:0]  div;
  logic [6:0]  bit_index;                // next bit to drive, 0 to 63
  logic [31:0] command;                  // the frame after the 32 preamble bits
  logic        is_read;

  assign is_read = op == 2'd2;
  assign command = {2'b01, op, phy, register, is_read ? 2'b11 : 2'b10, wdata};

  pd_sync u_mdio_sync (.clk, .rst, .d(mdio_in), .q(mdio_in_s));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy      <= 1'b0;
      div       <= '0;
      bit_index <= '0;
      rdata     <= '0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy      <= 1'b1;
        div       <= '0;
        bit_index <= '0;
      end
    end else begin
      div <= (div == 6'(2*HALF - 1)) ? '0 : div + 6'd1;

      // DRIVE ON THE FALLING EDGE
      if (div == 6'd0) begin
        mdc <= 1'b0;
        if (bit_index == 7'd64) begin
          busy     <= 1'b0;
          mdio_oe  <= 1'b0;
          mdio_out <= 1'b1;
        end else begin
          mdio_out  <= bit_index[5] ? command[~bit_index[4:0]] : 1'b1;
          mdio_oe   <= !(is_read && bit_index >= 7'd46);
          bit_index <= bit_index + 7'd1;
        end
      end

      // SAMPLE AT THE RISING EDGE
      // The PHY drives each read bit after the previous rising edge, 427 ns earlier at 93.75 MHz.
      if (div == 6'(HALF)) begin
        mdc <= 1'b1;
        if (is_read && bit_index >= 7'd49)
          rdata <= {rdata[14:0], mdio_in_s};
      end
    end
endmodule
