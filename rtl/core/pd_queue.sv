// Synchronous queue with a registered head word, shown as soon as it is loaded.
module pd_queue #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             push,          // ignored while full
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic             filling,       // words stored but the head not yet loaded
  output logic             empty
);
  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    mem [DEPTH];
  logic [DEPTH_LOG2:0] wptr, rptr, stored;
  logic                fill;

  logic [DEPTH_LOG2:0] stored_next;

  assign stored      = wptr - rptr;
  assign stored_next = stored + (DEPTH_LOG2 + 1)'(push && !full) - (DEPTH_LOG2 + 1)'(fill);
  assign fill        = (stored != '0) && (!head_valid || pop);
  assign filling = (stored != '0) && !head_valid;
  assign empty   = (stored == '0) && !head_valid;

  always_ff @(posedge clk)
    if (push && !full)
      mem[wptr[DEPTH_LOG2-1:0]] <= push_data;

  always_ff @(posedge clk)
    if (fill)
      head <= mem[rptr[DEPTH_LOG2-1:0]];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wptr       <= '0;
      rptr       <= '0;
      head_valid <= 1'b0;
      full       <= 1'b0;
    end else begin
      full <= (stored_next == (DEPTH_LOG2 + 1)'(DEPTH));
      if (push && !full)
        wptr <= wptr + 1'b1;
      if (fill)
        rptr <= rptr + 1'b1;
      if (fill)
        head_valid <= 1'b1;
      else if (pop)
        head_valid <= 1'b0;
    end
endmodule
