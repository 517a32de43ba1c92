// Bus synchronizer: a four-phase request and acknowledge carry one word at a time.
module pd_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             sclk,
  input  logic             srst,
  input  logic             s_valid,
  output logic             s_ready,
  input  logic [WIDTH-1:0] s_data,

  input  logic             dclk,
  input  logic             drst,
  output logic             d_valid,     // one-cycle pulse with d_data
  output logic [WIDTH-1:0] d_data
);
  logic             req, ack_s, req_d, ack;

  // SOURCE
  logic [WIDTH-1:0] hold;

  pd_sync u_ack_sync (.clk(sclk), .rst(srst), .d(ack), .q(ack_s));

  assign s_ready = !req && !ack_s;

  always_ff @(posedge sclk or posedge srst)
    if (srst) begin
      req  <= 1'b0;
      hold <= '0;
    end else if (s_valid && s_ready) begin
      req  <= 1'b1;
      hold <= s_data;
    end else if (req && ack_s) begin
      req  <= 1'b0;
    end

  // DESTINATION
  // hold is stable from the cycle req rises until ack returns, so it is sampled without a synchronizer
  pd_sync u_req_sync (.clk(dclk), .rst(drst), .d(req), .q(req_d));

  always_ff @(posedge dclk or posedge drst)
    if (drst) begin
      ack     <= 1'b0;
      d_valid <= 1'b0;
      d_data  <= '0;
    end else begin
      d_valid <= req_d && !ack;
      if (req_d && !ack)
        d_data <= hold;
      ack <= req_d;
    end
endmodule
