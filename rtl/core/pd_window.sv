// Window segments and the due time of each lookup.
module pd_window
  import pd_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic [TIME_W-1:0]   now,

  input  logic                w_req,
  input  logic [W_REG_W-1:0]  w_value,
  output logic                w_ack,

  input  logic                passed,           // the merge has issued up to passed_key
  input  logic [TIME_W-1:0]   passed_key,

  input  logic                start,            // ts of a lookup being issued
  input  logic [TIME_W-1:0]   ts,
  output logic [TIME_W-1:0]   due               // ts + W_eff(ts), three cycles after start
);
  localparam int AGE_W = 19;

  typedef struct packed {
    logic [TIME_W-1:0]  c;
    logic [W_REG_W-1:0] w_start;
    logic [W_REG_W-1:0] w_new;
    logic               decrease;
    logic [AGE_W-1:0]   age;                  // cycles since c, saturating
  } segment_t;

  // A segment older than 7 x 2^16 cycles has ended its longest ramp (4 x 92,830 cycles)
  // and no pending lookup can precede c, so its window is flat and ts - c is not needed.
  function automatic logic settled(input logic [AGE_W-1:0] age);
    return age[AGE_W-1 -: 3] == 3'b111;
  endfunction

  function automatic logic [AGE_W-1:0] older(input logic [AGE_W-1:0] age);
    return (&age) ? age : age + 1'b1;
  endfunction

  // SEGMENTS
  segment_t           current, previous;
  logic               previous_valid;
  logic               confirmed;             // the merge has passed current.c
  logic [W_REG_W-1:0] w_now;                 // W_eff(now)
  logic [1:0]         phase;                 // (now - current.c) mod 4

  logic [TIME_W-1:0]  passed_since;

  assign w_ack        = w_req && confirmed;
  assign passed_since = passed_key - current.c;

  // RELOAD AFTER RESET
  // An engine reset leaves the register file alone, so the first cycle after it takes the
  // written W flat. The wheel is empty and no lookup comes before the sweep ends, so no ramp
  // is needed, and a write acknowledged during the reset is picked up here too.
  logic reload;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      reload <= 1'b1;
    else
      reload <= 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      current        <= {TIME_W'(0), W_REG_W'(W_DEFAULT), W_REG_W'(W_DEFAULT), 1'b0, AGE_W'(0)};
      previous       <= '0;
      previous_valid <= 1'b0;
      confirmed      <= 1'b1;
      w_now          <= W_REG_W'(W_DEFAULT);
      phase          <= '0;
    end else if (reload) begin
      current.w_start <= w_value;
      current.w_new   <= w_value;
      current.age     <= older(current.age);
      previous.age    <= older(previous.age);
      w_now           <= w_value;
      phase           <= phase + 1'b1;
    end else if (w_ack) begin
      previous       <= current;
      previous.age   <= older(current.age);
      previous_valid <= 1'b1;
      current        <= {now, w_now, w_value, w_value < w_now, AGE_W'(1)};
      confirmed      <= 1'b0;
      w_now          <= (w_value < w_now) ? w_now : w_value;
      phase          <= 2'd1;
    end else begin
      current.age  <= older(current.age);
      previous.age <= older(previous.age);
      if (passed && !passed_since[TIME_W-1])
        confirmed <= 1'b1;
      phase <= phase + 1'b1;
      if (phase == 2'd3 && current.decrease && w_now > current.w_new)
        w_now <= w_now - 1'b1;
    end

  // DUE, STAGE 1: SEGMENT OF TS
  logic [TIME_W-1:0]  from_current, from_previous;
  logic               use_previous;
  segment_t           segment;
  logic [TIME_W-1:0]  offset;

  assign from_current  = ts - current.c;
  assign from_previous = ts - previous.c;
  assign use_previous  = previous_valid && !settled(current.age) && from_current[TIME_W-1];
  assign segment       = use_previous ? previous : current;
  assign offset        = use_previous ? from_previous : from_current;

  logic [TIME_W-1:0]  ts1;
  logic [TIME_W-2:0]  delta1;
  logic [W_REG_W-1:0] start1, new1;
  logic               flat1;

  // A ts before the older segment only comes from a late record, and takes that segment's start.
  always_ff @(posedge clk)
    if (start) begin
      ts1    <= ts;
      delta1 <= offset[TIME_W-1] ? '0 : offset[TIME_W-2:0];
      start1 <= segment.w_start;
      new1   <= segment.w_new;
      flat1  <= !segment.decrease || settled(segment.age);
    end

  // STAGE 2: RAMP VALUE
  logic [TIME_W-1:0]  ts2, flat_due2;
  logic [W_REG_W:0]   ramp2;                 // W_start - floor(delta / 4), signed
  logic [W_REG_W-1:0] new2;
  logic               flat2;
  logic               stage1, stage2;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= start;
      stage2 <= stage1;
    end

  always_ff @(posedge clk)
    if (stage1) begin
      ts2       <= ts1;
      ramp2     <= {1'b0, start1} - {1'b0, delta1[TIME_W-2:2]};
      new2      <= new1;
      flat_due2 <= ts1 + TIME_W'(new1);
      flat2     <= flat1;
    end

  // STAGE 3: DUE
  always_ff @(posedge clk)
    if (stage2)
      due <= (!flat2 && !ramp2[W_REG_W] && ramp2[W_REG_W-1:0] > new2)
             ? ts2 + TIME_W'(ramp2[W_REG_W-1:0]) : flat_due2;
endmodule
