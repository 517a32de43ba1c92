// One 1,024 x 18 slice of a table way, mapped to a single DP16KD.
module pd_table_ram (
  input  logic        clk,
  input  logic [9:0]  rd_addr,
  output logic [17:0] rd_data,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [17:0] wr_data
);
  // A read that collides with a write is never used, so the collision behaviour is left free.
  (* no_rw_check *)
  logic [17:0] mem [1024];

  always_ff @(posedge clk)
    if (wr_en)
      mem[wr_addr] <= wr_data;

  always_ff @(posedge clk)
    rd_data <= mem[rd_addr];
endmodule
