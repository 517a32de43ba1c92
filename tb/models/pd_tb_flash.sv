// SPI configuration flash of 16 MiB in mode 0, with busy times and timing checks.
`timescale 1ns/1ps
module pd_tb_flash #(
  parameter realtime PROGRAM_NS = 20_000.0,     // page program busy time
  parameter realtime ERASE_NS   = 200_000.0     // 64 KiB block erase busy time
) (
  input  logic sck,
  input  logic cs_n,
  input  logic mosi,
  output wire  miso,
  output int   violations,
  output int   aborted
);
  localparam realtime T_V    = 6.0;        // clock low to output valid
  localparam realtime T_SHSL = 50.0;       // deselect time
  localparam realtime T_HALF = 15.0;       // shortest SCK phase

  // BUSY TIMES
  // The part takes 0.4 to 3 ms to program a page and far longer to erase a block, which the top
  // level cannot simulate in reasonable time, so the defaults are shortened. A test that needs
  // the real figures sets them with the plusargs.
  realtime program_ns = PROGRAM_NS;
  realtime erase_ns   = ERASE_NS;
  int      programs   = 0;

  initial begin
    void'($value$plusargs("flash_program_ns=%f", program_ns));
    void'($value$plusargs("flash_erase_ns=%f", erase_ns));
    violations = 0;
    aborted    = 0;
  end

  // MEMORY
`ifdef PD_COSIM
  // The co-simulation host keeps the whole array, so that the host program can load and read it.
  import "DPI-C" function byte cosim_flash_read(input int address);
  import "DPI-C" function void cosim_flash_program(input int address, input byte value);
  import "DPI-C" function void cosim_flash_erase(input int address);
  import "DPI-C" function void cosim_flash_event(input int kind, input int address, input int length);

  function automatic logic [7:0] memory_read(input logic [23:0] address);
    return cosim_flash_read(int'(address));
  endfunction

  function automatic void memory_program(input logic [23:0] address, input logic [7:0] value);
    cosim_flash_program(int'(address), value);
  endfunction

  function automatic void memory_erase(input logic [23:0] base);
    cosim_flash_erase(int'(base));
  endfunction

  // kind 1 a command cut inside a byte, 2 a page program, 3 a block erase
  function automatic void memory_event(input int kind, input logic [23:0] address, input int length);
    cosim_flash_event(kind, int'(address), length);
  endfunction
`else
  // Icarus has no associative arrays, so a unit testbench gets one 64 KiB block that repeats
  // over the whole address range.
  logic [7:0] memory [65536];

  initial
    foreach (memory[i])
      memory[i] = 8'hFF;

  function automatic logic [7:0] memory_read(input logic [23:0] address);
    return memory[address[15:0]];
  endfunction

  function automatic void memory_program(input logic [23:0] address, input logic [7:0] value);
    memory[address[15:0]] &= value;
  endfunction

  function automatic void memory_erase(input logic [23:0] base);
    foreach (memory[i])
      memory[i] = 8'hFF;
  endfunction

  function automatic void memory_event(input int kind, input logic [23:0] address, input int length);
  endfunction
`endif

  // STATE
  logic [7:0]   in_byte, out_byte, command;
  logic [23:0]  address;
  logic [7:0]   page [256];
  logic [255:0] page_used;
  logic         miso_q = 1'b1, wel = 1'b0, wip = 1'b0;
  int           bits = 0, bytes = 0, data_bytes = 0;
  realtime      cs_rise = -1000.0, mosi_change = 0.0, sck_rise = 0.0, sck_fall = 0.0;

  assign miso = cs_n ? 1'bz : miso_q;

  task automatic violation(input string what);
    violations++;
    if (violations <= 20)
      $display("ERROR: %0.1f ns flash: %s", $realtime, what);
  endtask

  always @(mosi)
    if (!cs_n && sck && $realtime - sck_rise < 2.0)
      violation("MOSI changed within the hold time after SCK rose");
    else
      mosi_change = $realtime;

  always @(negedge cs_n) begin
    if (sck)
      violation("CS# fell with SCK high");
    if ($realtime - cs_rise < T_SHSL)
      violation($sformatf("CS# high for %0.1f ns", $realtime - cs_rise));
    bits       = 0;
    bytes      = 0;
    data_bytes = 0;
    in_byte    = '0;
    out_byte   = 8'hFF;
    miso_q     = 1'b1;
    page_used  = '0;
  end

  // SHIFT
  always @(posedge sck)
    if (!cs_n) begin
      if ($realtime - mosi_change < 5.0)
        violation("MOSI setup before SCK rose");
      if ($realtime - sck_fall < T_HALF)
        violation("SCK low phase too short");
      sck_rise = $realtime;
      in_byte  = {in_byte[6:0], mosi};
      bits++;
      if (bits % 8 == 0)
        take_byte(in_byte);
    end

  always @(negedge sck)
    if (!cs_n) begin
      if ($realtime - sck_rise < T_HALF)
        violation("SCK high phase too short");
      sck_fall = $realtime;
      miso_q <= #(T_V) out_byte[7];
      out_byte = {out_byte[6:0], 1'b1};
    end

  // COMMANDS
  // While a program or erase runs only the status read is answered.
  task automatic take_byte(input logic [7:0] value);
    if (bytes == 0)
      command = value;
    out_byte = 8'hFF;
    if (command == 8'h05) begin
      out_byte = {6'd0, wel, wip};
    end else if (!wip) begin
      case (command)
        8'h9F: out_byte = (bytes == 0) ? 8'hEF : (bytes == 1) ? 8'h40 : (bytes == 2) ? 8'h18 : 8'hFF;
        8'h02, 8'h03, 8'hD8: begin
          if (bytes >= 1 && bytes <= 3)
            address = {address[15:0], value};
          if (command == 8'h02 && bytes >= 4) begin
            page[8'(address[7:0] + 8'(data_bytes))]      = value;
            page_used[8'(address[7:0] + 8'(data_bytes))] = 1'b1;
            data_bytes++;
          end
          if (command == 8'h03 && bytes >= 3) begin
            out_byte = memory_read(address);
            address  = address + 24'd1;
          end
        end
        default: ;
      endcase
    end
    bytes++;
  endtask

  // A command ends when CS# rises on a byte boundary, and is dropped otherwise.
  always @(posedge cs_n) begin
    cs_rise = $realtime;
    if (bits % 8 != 0) begin
      aborted++;
      memory_event(1, address, bits);
    end else begin
      if (sck)
        violation("CS# rose with SCK high");
      if (!wip && bytes == 1 && command == 8'h06)
        wel = 1'b1;
      if (!wip && bytes == 1 && command == 8'h04)
        wel = 1'b0;
      if (!wip && wel && command == 8'h02 && bytes > 4)
        start_program();
      if (!wip && wel && command == 8'hD8 && bytes == 4)
        start_erase();
    end
  end

  // PROGRAM AND ERASE
  // The page buffer is copied at CS#, so that the data of the next command cannot reach it.
  logic [7:0]   busy_data [256];
  logic [255:0] busy_used;
  logic [23:0]  busy_base;
  bit           busy_erase;

  task automatic start_program();
    busy_base = {address[23:8], 8'd0};
    for (int k = 0; k < 256; k++)
      busy_data[k] = page[k];
    busy_used  = page_used;
    busy_erase = 0;
    wip        = 1'b1;
    programs++;
    memory_event(2, address, data_bytes);
  endtask

  task automatic start_erase();
    busy_base  = {address[23:16], 16'd0};
    busy_erase = 1;
    wip        = 1'b1;
    memory_event(3, busy_base, 65536);
  endtask

  initial forever begin
    wait (wip);
    if (busy_erase) begin
      #(erase_ns);
      memory_erase(busy_base);
    end else begin
      #(program_ns);
      for (int k = 0; k < 256; k++)
        if (busy_used[k])
          memory_program(busy_base + 24'(k), busy_data[k]);
    end
    wip = 1'b0;
    wel = 1'b0;
  end
endmodule
