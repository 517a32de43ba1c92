// Reset synchronizer: asserts at once, releases two cycles after the request ends.
module pd_reset_sync (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);
  (* async_reg = "true" *) logic meta;

  // Kept, so that two synchronizers of one reset in one clock stay apart, each in its own unit's
  // region, rather than being merged by synthesis into whichever unit's name survives.
  (* keep *) always_ff @(posedge clk or posedge rst_in)
    if (rst_in) begin
      meta    <= 1'b1;
      rst_out <= 1'b1;
    end else begin
      meta    <= 1'b0;
      rst_out <= meta;
    end
endmodule
