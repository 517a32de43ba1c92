// Input DDR register behind the pin's input delay: the I/O-cell primitives in synthesis, a behavioral model in simulation.
module pd_iddr #(
  parameter bit USER_DELAY  = 1'b0,   // USER_DEFINED delay rather than SCLK_CENTERED
  parameter int DELAY_VALUE = 0       // delay code of USER_DEFINED
) (
  input  logic clk,
  input  logic d,
  output logic q_rise,
  output logic q_fall
);
// The out-of-context run of the receive port has no package pin for the I/O cell, so it
// defines FABRIC_DDR and takes the fabric model in synthesis too.
`ifdef FABRIC_DDR
  `define PD_IDDR_MODEL
`elsif SYNTHESIS
`else
  `define PD_IDDR_MODEL
`endif

`ifndef PD_IDDR_MODEL
  logic delayed;

  // read_slang carries every parameter of the black box, DEL_VALUE 0 included, and nextpnr
  // lets a DEL_VALUE replace the mode's own delay code. SCLK_CENTERED therefore gets its code
  // (39, as nextpnr's packer writes it) explicitly.
  if (USER_DELAY) begin : g_user
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DELAY_VALUE)) u_delay (.A(d), .Z(delayed));
  end else begin : g_centered
    DELAYG #(.DEL_MODE("SCLK_CENTERED"), .DEL_VALUE(39)) u_delay (.A(d), .Z(delayed));
  end

  IDDRX1F u_iddr (.D(delayed), .SCLK(clk), .RST(1'b0), .Q0(q_rise), .Q1(q_fall));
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
