// Output DDR register: the I/O-cell primitive in synthesis, a behavioral model in simulation.
module pd_oddr (
  input  logic clk,
  input  logic d_rise,
  input  logic d_fall,
  output logic q
);
`ifdef SYNTHESIS
  ODDRX1F u_oddr (.D0(d_rise), .D1(d_fall), .SCLK(clk), .RST(1'b0), .Q(q));
`else
  logic rise_hold, fall_hold;

  always_ff @(posedge clk) begin
    rise_hold <= d_rise;
    fall_hold <= d_fall;
  end

  assign q = clk ? rise_hold : fall_hold;
`endif
endmodule
