// Asynchronous FIFO with Gray-coded pointers and a first-word-fall-through read side.
module pd_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  wclk,
  input  logic                  wrst,
  input  logic                  wvalid,
  output logic                  wready,
  input  logic [WIDTH-1:0]      wdata,
  output logic [DEPTH_LOG2:0]   wcount,       // entries in use as seen by the writer

  input  logic                  rclk,
  input  logic                  rrst,
  output logic                  rvalid,
  input  logic                  rready,
  output logic [WIDTH-1:0]      rdata,
  output logic [DEPTH_LOG2:0]   rcount        // entries in the RAM as seen by the reader, not counting a prefetched word
);
  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] mem [DEPTH];

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] g);
    logic [PW-1:0] b;
    b[PW-1] = g[PW-1];
    for (int i = PW - 2; i >= 0; i--)
      b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  logic [PW-1:0] wptr, wptr_gray, rptr_gray_w, rptr_w;
  logic [PW-1:0] rptr, rptr_gray, wptr_gray_r, wptr_r;
  logic          rd_advance;

  // WRITE SIDE
  // The converted read pointer is registered to keep the Gray decode out of the full-flag path, which makes full one cycle pessimistic.
  logic          full;
  logic [PW-1:0] wptr_next;

  pd_sync #(.WIDTH(PW)) u_rptr_sync (.clk(wclk), .rst(wrst), .d(rptr_gray), .q(rptr_gray_w));

  assign wcount    = wptr - rptr_w;
  assign wready    = !full;
  assign wptr_next = wptr + PW'(wvalid && !full);

  always_ff @(posedge wclk)
    if (wvalid && wready)
      mem[wptr[DEPTH_LOG2-1:0]] <= wdata;

  always_ff @(posedge wclk or posedge wrst)
    if (wrst) begin
      wptr      <= '0;
      wptr_gray <= '0;
      rptr_w    <= '0;
      full      <= 1'b0;
    end else begin
      wptr      <= wptr_next;
      wptr_gray <= to_gray(wptr_next);
      rptr_w    <= from_gray(rptr_gray_w);
      full      <= (wptr_next - rptr_w) == PW'(DEPTH);
    end

  // READ SIDE
  pd_sync #(.WIDTH(PW)) u_wptr_sync (.clk(rclk), .rst(rrst), .d(wptr_gray), .q(wptr_gray_r));

  assign rcount = wptr_r - rptr;

  always_ff @(posedge rclk or posedge rrst)
    if (rrst) begin
      rptr      <= '0;
      rptr_gray <= '0;
      wptr_r    <= '0;
    end else begin
      wptr_r <= from_gray(wptr_gray_r);
      if (rd_advance) begin
        rptr      <= rptr + 1'b1;
        rptr_gray <= to_gray(rptr + 1'b1);
      end
    end

  generate
    if (DEPTH_LOG2 < 6) begin : g_lutram
      assign rvalid     = (wptr_r != rptr);
      assign rdata      = mem[rptr[DEPTH_LOG2-1:0]];
      assign rd_advance = rvalid && rready;
    end else begin : g_bram
      // Block RAM reads are registered, so one word is prefetched into an output stage.
      logic             out_valid;
      logic [WIDTH-1:0] out_data;
      logic             fill;

      assign fill       = (wptr_r != rptr) && (!out_valid || rready);
      assign rd_advance = fill;
      assign rvalid     = out_valid;
      assign rdata      = out_data;

      always_ff @(posedge rclk)
        if (fill)
          out_data <= mem[rptr[DEPTH_LOG2-1:0]];

      always_ff @(posedge rclk or posedge rrst)
        if (rrst)
          out_valid <= 1'b0;
        else if (fill)
          out_valid <= 1'b1;
        else if (rready)
          out_valid <= 1'b0;
    end
  endgenerate
endmodule
