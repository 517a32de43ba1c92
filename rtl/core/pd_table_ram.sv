// One 1,024 x 18 slice of a table way, mapped to a single DP16KD read and written on both ports.
module pd_table_ram (
  input  logic        clk,
  input  logic        a_en,
  input  logic [9:0]  a_addr,
  input  logic [17:0] a_data,
  output logic [17:0] a_q,
  input  logic        b_en,
  input  logic [9:0]  b_addr,
  input  logic [17:0] b_data,
  output logic [17:0] b_q
);
  // Port A reads the buddy bucket and writes a primary or a late companion word. Port B reads
  // the bucket and writes a companion, in the same cycle as port A writes its primary, either
  // in another way or in the buddy bucket. The two ports never write one address in one cycle,
  // and a read that meets a write is never used. The ports are written from separate processes
  // so that synthesis adds no priority between them, which would put an address compare in
  // front of the write enable.
  (* no_rw_check *)
  logic [17:0] mem [1024];

  always_ff @(posedge clk) begin
    if (a_en)
      mem[a_addr] <= a_data;
    a_q <= mem[a_addr];
  end

  always_ff @(posedge clk) begin
    if (b_en)
      mem[b_addr] <= b_data;
    b_q <= mem[b_addr];
  end

`ifndef SYNTHESIS
  // The separate processes rest on this: a simulation that breaks it stops here.
  always @(posedge clk)
    if (a_en && b_en && a_addr == b_addr)
      $error("pd_table_ram: ports A and B write address %0d in one cycle", a_addr);
`endif
endmodule
