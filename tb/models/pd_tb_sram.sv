// Pipelined no-turnaround SRAM model, 512K x 36, with setup and hold checks on its inputs.
`timescale 1ns/1ps
module pd_tb_sram
  import pd_tb_pkg::*;
#(
  parameter int BUS = 0
) (
  input  logic        clk,
  input  logic        cen_n,
  input  logic        ce_n,
  input  logic        adv_ld,
  input  logic        we_n,
  input  logic [3:0]  bw_n,
  input  logic [18:0] a,
  inout  wire  [35:0] dq,

  input  logic        check_en,
  output int          violations,    // setup and hold
  output int          errors         // unknown inputs, bus conflicts, bad parity
);
  // ASSUMED PART FIGURES (ns)
  localparam real T_SETUP = 1.5;
  localparam real T_HOLD  = 0.5;
  localparam real T_DOH   = 1.5;     // data held after the edge
  localparam real T_CO    = 3.8;     // clock to valid data
  localparam real PERIOD  = 20.0 / 3.0;

  // The co-simulation moves the read window through these.
  real t_doh = T_DOH;
  real t_co  = T_CO;

  localparam logic [1:0] NOP = 2'd0, READ = 2'd1, WRITE = 2'd2;

  logic [35:0] mem [0:(1 << 19) - 1];

  // READ DATA DRIVER
  logic        drive_en = 1'b0;
  logic [35:0] drive_value;

  assign dq = drive_en ? drive_value : 'z;

`ifdef PD_COSIM
  // The RTL's input pad is an inertial delay of 0.95 ns, which swallows any valid window
  // narrower than that, so the window cannot simply be moved on the pins. Each read is judged
  // instead by where the capture edge falls, referred to the pins by the co-simulation top
  // (capture_pin), and the word is driven half a cycle away from the captures, either whole or
  // with bit 0 of every byte inverted, which also breaks its parity.
  realtime capture_pin = 0.0;

  initial begin
    void'($value$plusargs("sram_early_ns=%f", t_co));
    void'($value$plusargs("sram_late_ns=%f", t_doh));
  end

  task automatic drive_after_edge(input bit read, input logic [35:0] data);
    real offset, center, start;
    bit  good;
    center = (t_co + PERIOD + t_doh) / 2.0;
    offset = capture_pin - $realtime;
    while (offset < center - PERIOD / 2.0)
      offset += PERIOD;
    while (offset >= center + PERIOD / 2.0)
      offset -= PERIOD;
    good  = offset >= t_co && offset <= PERIOD + t_doh;
    start = offset - PERIOD / 2.0;
    if (start < 0.1)
      start = 0.1;
    fork
      #(start) begin
        drive_en    = read;
        drive_value = good ? data : data ^ 36'h0_0101_0101;
      end
    join_none
  endtask
`else
  task automatic drive_after_edge(input bit read, input logic [35:0] data);
    fork
      begin
        #(T_DOH) begin
          drive_en    = 1'b1;
          drive_value = 'x;
        end
        #(T_CO - T_DOH) begin
          drive_en    = read;
          drive_value = data;
        end
      end
    join_none
  endtask
`endif

  // SETUP AND HOLD
  realtime edge_time = -100.0;
  realtime control_change = -100.0, address_change = -100.0, data_change = -100.0;
  bit      edge_loaded = 0, edge_wrote = 0;
  logic [3:0] edge_bytes;

  initial begin
    violations = 0;
    errors     = 0;
  end

  task automatic violation(input string what);
    violations++;
    if (violations <= 20)
      $display("ERROR: %0.1f ns SRAM %0d: %s", $realtime, BUS, what);
  endtask

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("ERROR: %0.1f ns SRAM %0d: %s", $realtime, BUS, what);
  endtask

  always @(cen_n or ce_n or adv_ld or we_n) begin
    control_change = $realtime;
    if (check_en && $realtime - edge_time < T_HOLD)
      violation("hold of CEN#, CE#, ADV/LD# or WE#");
  end

  always @(a or bw_n) begin
    address_change = $realtime;
    if (check_en && edge_loaded && $realtime - edge_time < T_HOLD)
      violation("hold of the address or BW#");
  end

  // Only the controller's side matters here: the model's own changes come 1.5 ns after an edge
  // and more than the setup time before the next one.
  always @(dq) begin
    data_change = $realtime;
    if (check_en && edge_wrote && $realtime - edge_time < T_HOLD)
      violation("hold of write data");
  end

  // PIPELINE
  logic [1:0]  load_op = NOP, burst_op = NOP, data_op = NOP;
  logic [18:0] load_addr, data_addr;
  logic [3:0]  load_bw, data_bw;
  bit          driving = 0;

  always @(posedge clk) begin : edge_step
    logic [35:0] word;
    edge_time   = $realtime;
    edge_loaded = 0;
    edge_wrote  = 0;

    if (check_en && `PD_UNKNOWN(cen_n))
      fail("CEN# unknown");
    if (check_en && $realtime - control_change < T_SETUP)
      violation("setup of CEN#, CE#, ADV/LD# or WE#");

    if (cen_n === 1'b0) begin
      // write data of the access loaded two edges ago
      if (data_op == WRITE) begin
        edge_wrote = data_bw != 4'hF;
        if (check_en && edge_wrote && $realtime - data_change < T_SETUP)
          violation("setup of write data");
        word = mem[data_addr];
        for (int i = 0; i < 4; i++)
          if (!data_bw[i]) begin
            if (`PD_UNKNOWN({dq[32 + i], dq[8*i +: 8]}))
              fail($sformatf("unknown write data in byte %0d at %05x", i, data_addr));
            else if (dq[32 + i] != ^dq[8*i +: 8])
              fail($sformatf("bad parity written in byte %0d at %05x", i, data_addr));
            word[8*i +: 8] = dq[8*i +: 8];
            word[32 + i]   = dq[32 + i];
          end
        mem[data_addr] = word;
      end

      // read data of the access loaded one edge ago
      data_op   = load_op;
      data_addr = load_addr;
      data_bw   = load_bw;
      if (data_op == READ) begin
        drive_after_edge(1, mem[data_addr]);
        driving = 1;
      end else if (driving) begin
        drive_after_edge(0, 'x);
        driving = 0;
      end

      // new access
      if (check_en && `PD_UNKNOWN({ce_n, adv_ld}))
        fail("CE# or ADV/LD# unknown");
      if (adv_ld === 1'b0) begin
        if (ce_n === 1'b0) begin
          edge_loaded = 1;
          if (check_en && `PD_UNKNOWN({we_n, a, bw_n}))
            fail("WE#, address or BW# unknown in a loaded access");
          if (check_en && $realtime - address_change < T_SETUP)
            violation("setup of the address or BW#");
          load_op   = we_n ? READ : WRITE;
          load_addr = a;
          load_bw   = we_n ? 4'hF : bw_n;
        end else begin
          load_op = NOP;
        end
        burst_op = load_op;
      end else begin
        load_op   = burst_op;
        load_addr = {load_addr[18:2], load_addr[1:0] + 2'd1};
      end
    end
  end
endmodule
