// Asynchronous FIFO with Gray-coded pointers and a first-word-fall-through read side.
module pd_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 4,
  parameter bit OUT_REG = 1'b0                // block RAM only: a fabric register after the RAM's output
) (
  input  logic                  wclk,
  input  logic                  wrst,
  input  logic                  wvalid,
  output logic                  wready,
  input  logic [WIDTH-1:0]      wdata,
  output logic [DEPTH_LOG2:0]   wcount,       // registered, entries in use as seen by the writer

  input  logic                  rclk,
  input  logic                  rrst,
  output logic                  rvalid,
  input  logic                  rready,
  output logic [WIDTH-1:0]      rdata,
  output logic [DEPTH_LOG2:0]   rcount        // entries in the RAM as seen by the reader, not counting prefetched words
);
  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] mem [DEPTH];

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  // each bit is its own XOR reduction, so the decode is two LUT levels and not a chain
  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] g);
    logic [PW-1:0] b;
    for (int i = 0; i < PW; i++)
      b[i] = ^(g >> i);
    return b;
  endfunction

  logic [PW-1:0] rd_ptr_gray;

  // WRITE SIDE
  // Everything on wclk is named wr_* and everything on rclk rd_*, so that a floorplan can
  // keep the write side beside the writer by name and leave the RAM and the read side free.
  logic [PW-1:0] wr_ptr, wr_ptr_gray, wr_rptr_gray, wr_rptr, wr_count, wr_used_next;
  logic          wr_full, wr_push;

  pd_sync #(.WIDTH(PW)) wr_rptr_sync (.clk(wclk), .rst(wrst), .d(rd_ptr_gray), .q(wr_rptr_gray));

  // The count and full flag take the read pointer of the previous cycle, which can only
  // overstate the entries in use. The push enters the last adder, not the first.
  assign wr_push      = wvalid && !wr_full;
  assign wr_used_next = (wr_ptr - wr_rptr) + PW'(wr_push);
  assign wcount       = wr_count;
  assign wready       = !wr_full;

  always_ff @(posedge wclk)
    if (wr_push)
      mem[wr_ptr[DEPTH_LOG2-1:0]] <= wdata;

  always_ff @(posedge wclk or posedge wrst)
    if (wrst) begin
      wr_ptr      <= '0;
      wr_ptr_gray <= '0;
      wr_rptr     <= '0;
      wr_count    <= '0;
      wr_full     <= 1'b0;
    end else begin
      wr_ptr      <= wr_ptr + PW'(wr_push);
      wr_ptr_gray <= to_gray(wr_ptr + PW'(wr_push));
      wr_rptr     <= from_gray(wr_rptr_gray);
      wr_count    <= wr_used_next;
      wr_full     <= wr_used_next == PW'(DEPTH);
    end

  // READ SIDE
  // rd_nonempty is registered, and it compares the write pointer of the previous cycle
  // with the read pointer that the read enable has just chosen, so the enable is one LUT
  // from flip-flops. The older write pointer can only hide a word for a cycle.
  logic [PW-1:0] rd_ptr, rd_ptr_gray_ahead, rd_wptr_gray, rd_wptr;
  logic          rd_nonempty, rd_advance;

  pd_sync #(.WIDTH(PW)) rd_wptr_sync (.clk(rclk), .rst(rrst), .d(wr_ptr_gray), .q(rd_wptr_gray));

  assign rcount = rd_wptr - rd_ptr;

  always_ff @(posedge rclk or posedge rrst)
    if (rrst) begin
      rd_ptr            <= '0;
      rd_ptr_gray       <= '0;
      rd_ptr_gray_ahead <= to_gray(PW'(1));
      rd_wptr           <= '0;
      rd_nonempty       <= 1'b0;
    end else begin
      rd_wptr     <= from_gray(rd_wptr_gray);
      rd_nonempty <= rd_advance ? rd_wptr_gray != rd_ptr_gray_ahead : rd_wptr_gray != rd_ptr_gray;
      if (rd_advance) begin
        rd_ptr            <= rd_ptr + 1'b1;
        rd_ptr_gray       <= rd_ptr_gray_ahead;
        rd_ptr_gray_ahead <= to_gray(rd_ptr + PW'(2));
      end
    end

  generate
    if (DEPTH_LOG2 < 6) begin : g_lutram
      assign rvalid     = rd_nonempty;
      assign rdata      = mem[rd_ptr[DEPTH_LOG2-1:0]];
      assign rd_advance = rvalid && rready;
    end else begin : g_bram
      // Block RAM reads are registered, so one word is prefetched into the RAM's output latch.
      // With OUT_REG a second stage in the fabric takes it, so the reader sees a word from a
      // flip-flop and not from the RAM's slow clock-to-output (4.26 ns at speed grade 8).
      logic             out_valid;
      logic [WIDTH-1:0] out_data;
      logic             fill, take;

      assign fill       = rd_nonempty && (!out_valid || take);
      assign rd_advance = fill;

      always_ff @(posedge rclk)
        if (fill)
          out_data <= mem[rd_ptr[DEPTH_LOG2-1:0]];

      always_ff @(posedge rclk or posedge rrst)
        if (rrst)
          out_valid <= 1'b0;
        else if (fill)
          out_valid <= 1'b1;
        else if (take)
          out_valid <= 1'b0;

      if (OUT_REG) begin : g_out_reg
        logic             reg_valid;
        logic [WIDTH-1:0] reg_data;

        assign take   = !reg_valid || rready;
        assign rvalid = reg_valid;
        assign rdata  = reg_data;

        always_ff @(posedge rclk)
          if (out_valid && take)
            reg_data <= out_data;

        always_ff @(posedge rclk or posedge rrst)
          if (rrst)
            reg_valid <= 1'b0;
          else if (take)
            reg_valid <= out_valid;
      end else begin : g_no_reg
        assign take   = rready;
        assign rvalid = out_valid;
        assign rdata  = out_data;
      end
    end
  endgenerate
endmodule
