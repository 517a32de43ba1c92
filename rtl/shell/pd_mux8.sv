// Multiplexer of up to eight inputs from LUTs and the slice multiplexers.
module pd_mux8 #(
  parameter int INPUTS = 8                 // inputs at or above this index are never selected
) (
  input  logic [7:0] d,
  input  logic [2:0] s,
  output logic       y
);
`ifdef SYNTHESIS
  // Mapping leaves a wide multiplexer as six-input LUTs, a LUT per data bit. Each LUT here
  // takes two data bits and PFUMX and L6MUX21 do the rest, half a LUT per data bit.
  logic [3:0] pair;
  logic [1:0] quad;

  if (INPUTS <= 1) begin : g_wire
    assign y = d[0];
  end else if (INPUTS <= 2) begin : g_lut
    assign y = s[0] ? d[1] : d[0];
  end else begin : g_slices
    // A PFUMX input must come from a LUT of its own slice, so the last pair keeps its LUT,
    // on the padding inputs, when only its neighbour is selected (five or six inputs). A
    // constant there stops nextpnr's packer with an out-of-range error.
    for (genvar k = 0; k < 4; k++) begin : g_pair
      if (2 * k < INPUTS || (k == 3 && INPUTS > 4)) begin : g_used
        LUT4 #(.INIT(16'hCACA)) u_lut (.A(d[2*k]), .B(d[2*k+1]), .C(s[0]), .D(1'b0), .Z(pair[k]));
      end else begin : g_unused
        assign pair[k] = 1'b0;
      end
    end

    PFUMX u_low (.ALUT(pair[1]), .BLUT(pair[0]), .C0(s[1]), .Z(quad[0]));

    if (INPUTS <= 4) begin : g_four
      assign quad[1] = 1'b0;
      assign y       = quad[0];
    end else begin : g_eight
      PFUMX   u_high (.ALUT(pair[3]), .BLUT(pair[2]), .C0(s[1]), .Z(quad[1]));
      L6MUX21 u_top  (.D0(quad[0]), .D1(quad[1]), .SD(s[2]), .Z(y));
    end
  end
`else
  assign y = (32'(s) < INPUTS) ? d[s] : 1'b0;
`endif
endmodule

`ifdef SYNTHESIS
// DEVICE CELLS
// Declared for the SystemVerilog front end only. They stay black boxes until synthesis reads
// the device library, which replaces them.
(* blackbox *)
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A, B, C, D,
  output logic Z
);
endmodule

(* blackbox *)
module PFUMX (
  input  logic ALUT, BLUT, C0,
  output logic Z
);
endmodule

(* blackbox *)
module L6MUX21 (
  input  logic D0, D1, SD,
  output logic Z
);
endmodule
`endif
