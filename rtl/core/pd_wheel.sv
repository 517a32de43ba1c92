// Timing wheel: a ring of due slots in block RAM, released from its head.
module pd_wheel
  import pd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        append,            // never while the ring is full
  input  slot_t       append_slot,

  input  logic        pop,
  output logic        head_valid,
  output slot_t       head,
  output logic        waiting            // slots stored but none at the head yet
);
  localparam int AW     = $clog2(WHEEL_SLOTS);
  localparam int BUFFER = 4;

  // RING
  slot_t       mem [WHEEL_SLOTS];
  logic [AW:0] wptr, rptr, stored;
  logic        read, read1, read2;
  slot_t       data1, data2;

  assign stored = wptr - rptr;

  always_ff @(posedge clk)
    if (append)
      mem[wptr[AW-1:0]] <= append_slot;

  always_ff @(posedge clk)
    if (read)
      data1 <= mem[rptr[AW-1:0]];

  // The RAM output is registered once more in fabric, so the head is two reads ahead.
  always_ff @(posedge clk)
    if (read1)
      data2 <= data1;

  // HEAD BUFFER
  slot_t      buffer [BUFFER];
  logic [1:0] first, last;
  logic [2:0] held;

  assign read       = (stored != '0) && (32'(held) + 32'(read1) + 32'(read2) < BUFFER);
  assign head_valid = (held != '0);
  assign head       = buffer[first];
  assign waiting    = !head_valid && (stored != '0 || read1 || read2);

  always_ff @(posedge clk)
    if (read2)
      buffer[last] <= data2;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wptr  <= '0;
      rptr  <= '0;
      read1 <= 1'b0;
      read2 <= 1'b0;
      first <= '0;
      last  <= '0;
      held  <= '0;
    end else begin
      if (append)
        wptr <= wptr + 1'b1;
      if (read)
        rptr <= rptr + 1'b1;
      read1 <= read;
      read2 <= read1;
      if (read2)
        last <= last + 1'b1;
      if (pop && head_valid)
        first <= first + 1'b1;
      held <= held + 3'(read2) - 3'(pop && head_valid);
    end
endmodule
