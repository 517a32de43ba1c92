// RGMII receive: DDR capture of RX_CTL and RXD into one byte per RXC cycle.
module pd_rgmii_rx (
  input  logic       rxc,
  input  logic       rx_ctl,
  input  logic [3:0] rxd,
  output logic       dv,
  output logic       er,
  output logic [7:0] data
);
  logic       ctl_rise, ctl_fall;
  logic [3:0] rxd_rise, rxd_fall;

  // I/O CELLS
  pd_iddr u_ctl (.clk(rxc), .d(rx_ctl), .q_rise(ctl_rise), .q_fall(ctl_fall));

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    pd_iddr u_rxd (.clk(rxc), .d(rxd[i]), .q_rise(rxd_rise[i]), .q_fall(rxd_fall[i]));
  end

  // BYTE
  // The falling half of RX_CTL carries RX_DV xor RX_ER.
  always_ff @(posedge rxc) begin
    dv   <= ctl_rise;
    er   <= ctl_rise ^ ctl_fall;
    data <= {rxd_fall, rxd_rise};
  end
endmodule
