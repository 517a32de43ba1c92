// Clause 22 management interface of one PHY, with MDC period and MDIO setup checks.
`timescale 1ns/1ps
module host_mdio_phy #(
  parameter logic [4:0] ADDRESS     = 5'd3,
  parameter realtime    MDC_PERIOD  = 426.667,
  parameter realtime    CLOCK_DELAY = 120.0      // MDC rise to read data, within the 300 ns limit
) (
  input  logic mdc,
  inout  wire  mdio
);
  logic [15:0] registers [32];
  logic        drive = 1'b0, drive_value = 1'b1;
  logic        next_drive = 1'b0, next_value = 1'b1;
  int          violations = 0;
  int          writes = 0, reads = 0;
  logic [4:0]  last_register = '0;
  logic [15:0] last_data = '0;

  initial
    for (int k = 0; k < 32; k++)
      registers[k] = (k == 2) ? 16'h0141 : (k == 3) ? 16'h0DD1 : 16'(16'h1000 + k);

  assign mdio = drive ? drive_value : 1'bz;

  // MASTER SETUP
  realtime last_change = 0.0, last_rise = 0.0;

  always @(mdio)
    if (!drive)
      last_change = $realtime;

  // FRAME
  typedef enum logic [2:0] {
    S_PREAMBLE,
    S_START,
    S_HEADER,
    S_WRITE,
    S_READ
  } state_t;

  state_t      state = S_PREAMBLE;
  int          ones = 0, count = 0;
  logic [11:0] header = '0;
  logic [17:0] shift = '0;

  always @(posedge mdc) begin
    logic b;

    b = mdio;
    if ($realtime - last_rise > 2 * MDC_PERIOD) begin
      state = S_PREAMBLE;
      ones  = 0;
    end
    if (state != S_PREAMBLE || ones > 0) begin
      if ($realtime - last_rise < MDC_PERIOD - 0.5 || $realtime - last_rise > MDC_PERIOD + 0.5) begin
        violations++;
        $display("%t mdio: MDC period %0.3f ns", $time, $realtime - last_rise);
      end
      if (!drive && $realtime - last_change < 10.0) begin
        violations++;
        $display("%t mdio: MDIO changed %0.3f ns before MDC rose", $time, $realtime - last_change);
      end
    end
    last_rise = $realtime;

    case (state)
      S_PREAMBLE:
        if (b === 1'b1) begin
          ones++;
        end else begin
          if (b === 1'b0 && ones >= 32)
            state = S_START;
          ones = 0;
        end

      S_START: begin
        state = (b === 1'b1) ? S_HEADER : S_PREAMBLE;
        count = 0;
      end

      S_HEADER: begin
        header = {header[10:0], b};
        count++;
        if (count == 12) begin
          count = 0;
          if (header[11:10] == 2'b01)
            state = S_WRITE;
          else if (header[11:10] == 2'b10 && header[9:5] == ADDRESS)
            state = S_READ;
          else
            state = S_PREAMBLE;
        end
      end

      // turnaround 10, then 16 data bits
      S_WRITE: begin
        shift = {shift[16:0], b};
        count++;
        if (count == 18) begin
          if (shift[17:16] != 2'b10) begin
            violations++;
            $display("%t mdio: write turnaround %b", $time, shift[17:16]);
          end
          if (header[9:5] == ADDRESS) begin
            registers[header[4:0]] = shift[15:0];
            last_register = header[4:0];
            last_data = shift[15:0];
            writes++;
          end
          state = S_PREAMBLE;
        end
      end

      // drive the second turnaround bit and the data, each after a rising edge
      S_READ: begin
        count++;
        if (count == 1) begin
          if (b !== 1'bz && b !== 1'b1) begin
            violations++;
            $display("%t mdio: master drives the first turnaround bit", $time);
          end
          next_drive = 1'b1;
          next_value = 1'b0;
        end else if (count <= 17) begin
          next_value = registers[header[4:0]][17 - count];
        end else begin
          next_drive = 1'b0;
          reads++;
          state = S_PREAMBLE;
        end
      end

      default:
        state = S_PREAMBLE;
    endcase
  end

  always @(posedge mdc) begin
    #(CLOCK_DELAY);
    drive       = next_drive;
    drive_value = next_value;
  end
endmodule
