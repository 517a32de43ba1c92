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
  localparam int BANKS  = 4;
  localparam int BW     = AW - 2;        // address inside a bank
  localparam int BUFFER = 4;

  // RING
  logic [AW:0]       wptr, rptr;
  logic [AW:0]       stored;             // wptr - rptr, kept in a register
  logic              occupied;           // stored != 0
  logic              read, read1, read2;
  logic [1:0]        bank1, bank2;
  slot_t             bank_out [BANKS];
  slot_t             data2;

  // The ring is four banks of 2,048 slots, each four RAMs wide. Every bank's output is
  // registered in fabric before the bank is selected, so no RAM output drives a multiplexer.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    slot_t mem [1 << BW];
    slot_t out, out_reg;

    always_ff @(posedge clk)
      if (append && wptr[AW-1 -: 2] == 2'(b))
        mem[wptr[BW-1:0]] <= append_slot;

    always_ff @(posedge clk)
      if (read && rptr[AW-1 -: 2] == 2'(b))
        out <= mem[rptr[BW-1:0]];

    always_ff @(posedge clk)
      out_reg <= out;

    assign bank_out[b] = out_reg;
  end

  always_ff @(posedge clk) begin
    bank1 <= rptr[AW-1 -: 2];
    bank2 <= bank1;
  end

  assign data2 = bank_out[bank2];

  // HEAD BUFFER
  // The buffer shifts towards entry 0 at a pop, so the head is a register.
  slot_t      buffer [BUFFER];
  logic [2:0] held;
  logic       taken;

  assign taken      = pop && head_valid;
  assign read       = occupied && (32'(held) + 32'(read1) + 32'(read2) < BUFFER);
  assign head_valid = (held != '0);
  assign head       = buffer[0];
  assign waiting    = !head_valid && (occupied || read1 || read2);

  always_ff @(posedge clk)
    for (int k = 0; k < BUFFER; k++)
      if (read2 && 32'(held) - 32'(taken) == k)
        buffer[k] <= data2;
      else if (taken && k < BUFFER - 1)
        buffer[k] <= buffer[(k < BUFFER - 1) ? k + 1 : k];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wptr     <= '0;
      rptr     <= '0;
      stored   <= '0;
      occupied <= 1'b0;
      read1    <= 1'b0;
      read2    <= 1'b0;
      held     <= '0;
    end else begin
      case ({append, read})
        2'b10: begin
          stored   <= stored + 1'b1;
          occupied <= 1'b1;
        end
        2'b01: begin
          stored   <= stored - 1'b1;
          occupied <= (stored != (AW + 1)'(1));
        end
        default: ;
      endcase
      if (append)
        wptr <= wptr + 1'b1;
      if (read)
        rptr <= rptr + 1'b1;
      read1 <= read;
      read2 <= read1;
      held  <= held + 3'(read2) - 3'(taken);
    end
endmodule
