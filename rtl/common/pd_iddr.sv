// Input DDR register: the I/O-cell primitive in synthesis, a behavioral model in simulation.
module pd_iddr (
  input  logic clk,
  input  logic d,
  output logic q_rise,
  output logic q_fall
);
`ifdef SYNTHESIS
  IDDRX1F u_iddr (.D(d), .SCLK(clk), .RST(1'b0), .Q0(q_rise), .Q1(q_fall));
`else
  logic rise_capture, fall_capture;

  always_ff @(posedge clk)
    rise_capture <= d;

  always_ff @(negedge clk)
    fall_capture <= d;

  // both halves of one clock period appear together after the next rising edge
  always_ff @(posedge clk) begin
    q_rise <= rise_capture;
    q_fall <= fall_capture;
  end
`endif
endmodule
