// Two-flop synchronizer for levels and Gray-coded buses.
module pd_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  (* async_reg = "true" *) logic [WIDTH-1:0] meta;

  // Kept, so that synthesis does not merge the synchronizers of units on one clock, which
  // sit in different places.
  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta <= RESET_VALUE;
      q    <= RESET_VALUE;
    end else begin
      meta <= d;
      q    <= meta;
    end
endmodule
