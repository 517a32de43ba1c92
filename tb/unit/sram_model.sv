// Pipelined no-turnaround SRAM, 512K x 36, with pin timing checks and a read-after-write hazard check.
`timescale 1ns/1ps
module sram_model #(
  parameter int  BUS     = 0,
  parameter real T_SETUP = 1.5,
  parameter real T_HOLD  = 0.5,
  parameter real T_OH    = 1.5,     // output hold after the edge
  parameter real T_CO    = 3.8,     // clock to valid output
  parameter real T_CHZ   = 3.0      // clock to high impedance
) (
  input  logic        clk,
  input  logic        cen_n,
  input  logic        ce_n,
  input  logic        adv_ld,
  input  logic        we_n,
  input  logic [3:0]  bw_n,
  input  logic [18:0] a,
  input  logic [35:0] dq_in,        // what the SRAM sees on its data pins
  output logic [35:0] dq_out,
  output logic        dq_oe
);
  localparam logic [1:0] IDLE = 2'd0, READ = 2'd1, WRITE = 2'd2;

  logic [35:0] mem [1 << 19];

  int      errors = 0;
  int      hold_errors = 0, setup_errors = 0;   // address, control and write data
  int      reads = 0, writes = 0;
  realtime edge_time = -100.0, control_time = -100.0, data_time = -100.0;
  bit      data_edge = 0;

  initial begin
    dq_oe  = 1'b0;
    dq_out = 'x;
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 10)
      $display("ERROR: %0t SRAM %0d: %s", $realtime, BUS, what);
  endtask

  // BACKDOOR
  function automatic logic [35:0] peek(input logic [18:0] addr);
    return mem[addr];
  endfunction

  function automatic void poke(input logic [18:0] addr, input logic [35:0] word);
    mem[addr] = word;
  endfunction

  // HOLD CHECKS
  always @(cen_n or ce_n or adv_ld or we_n or bw_n or a) begin
    control_time = $realtime;
    if ($realtime - edge_time < T_HOLD) begin
      hold_errors++;
      fail("hold of address or control");
    end
  end

  always @(dq_in) begin
    data_time = $realtime;
    if (data_edge && $realtime - edge_time < T_HOLD) begin
      hold_errors++;
      fail("hold of write data");
    end
  end

  // OUTPUT DRIVER
  task automatic drive(input bit on, input logic [35:0] word);
    fork
      begin
        #(T_OH) dq_out = 'x;
        if (on) begin
          dq_oe = 1'b1;
          #(T_CO - T_OH) dq_out = word;
        end else begin
          #(T_CHZ - T_OH) dq_oe = 1'b0;
        end
      end
    join_none
  endtask

  // PIPELINE
  logic [1:0]  load_op = IDLE, data_op = IDLE;
  logic [18:0] load_addr, data_addr;
  logic [3:0]  load_bytes, data_bytes;

  always @(posedge clk) begin : edge_step
    logic [35:0] word;
    edge_time = $realtime;
    data_edge = 0;

    if ($isunknown(cen_n))
      fail("CEN# unknown");
    else if ($realtime - control_time < T_SETUP) begin
      setup_errors++;
      fail("setup of address or control");
    end

    if (cen_n == 1'b0) begin
      // write data two edges after its address
      if (data_op == WRITE) begin
        data_edge = 1;
        writes++;
        if ($realtime - data_time < T_SETUP) begin
          setup_errors++;
          fail("setup of write data");
        end
        word = peek(data_addr);
        for (int b = 0; b < 4; b++)
          if (!data_bytes[b]) begin
            if ($isunknown({dq_in[32 + b], dq_in[8*b +: 8]}))
              fail($sformatf("unknown write data, byte %0d at %05h", b, data_addr));
            else if (dq_in[32 + b] != ^dq_in[8*b +: 8])
              fail($sformatf("bad parity written, byte %0d at %05h", b, data_addr));
            word[8*b +: 8] = dq_in[8*b +: 8];
            word[32 + b]   = dq_in[32 + b];
          end
        mem[data_addr] = word;
      end

      // read data one edge after its address
      data_op    = load_op;
      data_addr  = load_addr;
      data_bytes = load_bytes;
      if (data_op == READ) begin
        reads++;
        drive(1, peek(data_addr));
      end else if (dq_oe) begin
        drive(0, 'x);
      end

      // new access
      if ($isunknown(ce_n) || $isunknown(adv_ld))
        fail("CE# or ADV/LD# unknown");
      else if (adv_ld != 1'b0)
        fail("burst continue is not used by the controller");
      else if (ce_n == 1'b0) begin
        if ($isunknown({we_n, a, bw_n}))
          fail("WE#, address or BW# unknown");
        load_op    = we_n ? READ : WRITE;
        load_addr  = a;
        load_bytes = we_n ? 4'hF : bw_n;
        if (load_op == READ && data_op == WRITE && data_addr == a)
          fail($sformatf("read of %05h while its write is still in the pipeline", a));
      end else begin
        load_op = IDLE;
      end
    end
  end
endmodule
