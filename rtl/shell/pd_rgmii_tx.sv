// RGMII transmit: DDR output of TXD and TX_CTL, and TXC from the 90-degree clock.
module pd_rgmii_tx (
  input  logic       clk,
  input  logic       clk90,
  input  logic       tx_en,
  input  logic       tx_er,
  input  logic [7:0] tx_data,
  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd
);
  // TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
  pd_oddr u_ctl (.clk, .d_rise(tx_en), .d_fall(tx_en ^ tx_er), .q(tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : g_txd
    pd_oddr u_txd (.clk, .d_rise(tx_data[i]), .d_fall(tx_data[i+4]), .q(txd[i]));
  end

  pd_oddr u_txc (.clk(clk90), .d_rise(1'b1), .d_fall(1'b0), .q(txc));
endmodule
