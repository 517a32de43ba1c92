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
  logic [DEPTH_LOG2:0] wptr, rptr;
  logic [DEPTH_LOG2:0] stored;                  // wptr - rptr, kept in a register
  logic                any;                     // stored != 0
  logic                accept, fill;

  assign accept  = push && !full;
  assign fill    = any && (!head_valid || pop);
  assign filling = any && !head_valid;
  assign empty   = !any && !head_valid;

  always_ff @(posedge clk)
    if (accept)
      mem[wptr[DEPTH_LOG2-1:0]] <= push_data;

  always_ff @(posedge clk)
    if (fill)
      head <= mem[rptr[DEPTH_LOG2-1:0]];

  // The flags of the next count are compared on the present one, so a pop reaches them
  // through a multiplexer and not through an adder.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wptr       <= '0;
      rptr       <= '0;
      stored     <= '0;
      any        <= 1'b0;
      head_valid <= 1'b0;
      full       <= 1'b0;
    end else begin
      case ({accept, fill})
        2'b10: begin
          stored <= stored + 1'b1;
          any    <= 1'b1;
          full   <= (stored == (DEPTH_LOG2 + 1)'(DEPTH - 1));
        end
        2'b01: begin
          stored <= stored - 1'b1;
          any    <= (stored != (DEPTH_LOG2 + 1)'(1));
          full   <= 1'b0;
        end
        default: ;
      endcase
      if (accept)
        wptr <= wptr + 1'b1;
      if (fill)
        rptr <= rptr + 1'b1;
      if (fill)
        head_valid <= 1'b1;
      else if (pop)
        head_valid <= 1'b0;
    end
endmodule
