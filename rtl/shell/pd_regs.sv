// Register file and host command execution, core domain.
module pd_regs
  import pd_pkg::*;
#(
  parameter byte VARIANT = "A"
) (
  input  logic                 clk,
  input  logic                 rst,                // power-up only

  // COMMANDS
  input  logic                 req_valid,          // one-cycle pulse
  input  logic [49:0]          req_data,           // {op, address, data}
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [31:0]          rsp_data,

  // ENGINE
  output logic [31:0]          reg_control,
  output logic [31:0]          reg_reset,
  input  logic [31:0]          status,
  output logic                 w_req,
  output logic [W_REG_W-1:0]   w_value,
  input  logic                 w_ack,
  output logic [T_REG_W-1:0]   t_value,
  output logic [14:0]          pref,
  output digest_cfg_t          cfg,
  output logic [LEN_W-1:0]     frame_max,
  output logic [2:0]           capture_target,
  input  logic [2:0]           capture_phase,
  input  logic                 capture_busy,
  output logic                 dbg_rd,
  output logic                 dbg_wr,
  output logic [LOC_W-1:0]     dbg_loc,
  output entry_t               dbg_wdata,
  input  logic                 dbg_busy,
  input  logic                 dbg_refused,
  input  entry_t               dbg_rdata,

  // STATISTICS
  output logic                 snap_start,
  input  logic                 snap_done,
  input  logic [6:0]           snap_flags,
  output logic                 stats_clear,
  output logic [8:0]           cnt_index,
  input  logic [31:0]          cnt_word,

  // MDIO
  output logic                 mdio_start,
  output logic [1:0]           mdio_op,
  output logic [4:0]           mdio_phy,
  output logic [4:0]           mdio_reg,
  output logic [15:0]          mdio_wdata,
  input  logic                 mdio_busy,
  input  logic [15:0]          mdio_rdata
);
  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;

  localparam logic [15:0] A_ID        = 16'h0000;
  localparam logic [15:0] A_CONTROL   = 16'h0004;
  localparam logic [15:0] A_RESET     = 16'h0008;
  localparam logic [15:0] A_STATUS    = 16'h000C;
  localparam logic [15:0] A_WINDOW    = 16'h0010;
  localparam logic [15:0] A_TICK      = 16'h0014;
  localparam logic [15:0] A_LATENCY   = 16'h0018;
  localparam logic [15:0] A_DELAY     = 16'h001C;
  localparam logic [15:0] A_SEED_LO   = 16'h0020;
  localparam logic [15:0] A_SEED_HI   = 16'h0024;
  localparam logic [15:0] A_MASK_LO   = 16'h0028;
  localparam logic [15:0] A_MASK_HI   = 16'h002C;
  localparam logic [15:0] A_EXCLUDE   = 16'h0030;
  localparam logic [15:0] A_PREF      = 16'h0034;
  localparam logic [15:0] A_CAPTURE   = 16'h0038;
  localparam logic [15:0] A_FRAME_MAX = 16'h003C;
  localparam logic [15:0] A_SNAPSHOT  = 16'h0040;
  localparam logic [15:0] A_MDIO_CMD  = 16'h0050;
  localparam logic [15:0] A_MDIO_DATA = 16'h0054;
  localparam logic [15:0] A_DBG_LOC   = 16'h0060;
  localparam logic [15:0] A_DBG_CMD   = 16'h0064;
  localparam logic [15:0] A_DBG_DATA0 = 16'h0070;
  localparam logic [15:0] A_DBG_DATA1 = 16'h0074;
  localparam logic [15:0] A_DBG_DATA2 = 16'h0078;

  localparam logic [7:0] ID_CODE = VARIANT;            // "A", "B" or "F" for the fallback

  // REQUEST
  logic [1:0]  op;
  logic [15:0] addr;
  logic [31:0] data;
  logic        is_counter;

  assign is_counter = addr[15:11] == 5'b00010 && addr[1:0] == 2'b00;
  assign cnt_index  = addr[10:2];

  // REGISTERS
  logic        ingest_en, select_en, clear_pulse;
  logic [5:0]  rx_hold, tx_hold;
  logic        core_pulse, sram_pulse;
  logic [31:0] seed_lo, seed_hi, mask_lo, mask_hi;
  logic [4:0]  exclude;

  assign reg_control = {23'd0, clear_pulse, 6'd0, select_en, ingest_en};
  assign reg_reset   = {14'd0, sram_pulse, core_pulse, 2'd0, tx_hold, 2'd0, rx_hold};
  assign cfg         = {seed_hi, seed_lo, mask_hi, mask_lo, exclude, select_en};
  assign stats_clear = clear_pulse;

  // CLAMPS
  // Compare the low bits and OR the rest, to avoid four carry chains across 32 bits
  localparam int W_LOW_W = $clog2(W_MIN);
  localparam int T_LOW_W = $clog2(T_MIN);
  localparam int F_LOW_W = $clog2(FRAME_MAX_LOW);

  logic [W_REG_W-1:0] window_clamped;
  logic [T_REG_W-1:0] tick_clamped;
  logic [LEN_W-1:0]   frame_max_clamped;
  logic               window_low, window_high, tick_low, tick_high, frame_max_low, frame_max_high;

  assign window_low     = data[31:W_LOW_W] == '0 && data[W_LOW_W-1:0] < W_LOW_W'(W_MIN);
  assign window_high    = data[31:W_REG_W] != '0 || data[W_REG_W-1:0] > W_REG_W'(W_MAX);
  assign tick_low       = data[31:T_LOW_W] == '0 && data[T_LOW_W-1:0] < T_LOW_W'(T_MIN);
  assign tick_high      = data[31:T_REG_W] != '0 || data[T_REG_W-1:0] > T_REG_W'(T_MAX);
  assign frame_max_low  = data[31:F_LOW_W] == '0 && data[F_LOW_W-1:0] < F_LOW_W'(FRAME_MAX_LOW);
  assign frame_max_high = data[31:LEN_W] != '0 || data[LEN_W-1:0] > LEN_W'(FRAME_MAX_HIGH);

  assign window_clamped    = window_low ? W_REG_W'(W_MIN) : window_high ? W_REG_W'(W_MAX) : data[W_REG_W-1:0];
  assign tick_clamped      = tick_low ? T_REG_W'(T_MIN) : tick_high ? T_REG_W'(T_MAX) : data[T_REG_W-1:0];
  assign frame_max_clamped = frame_max_low ? LEN_W'(FRAME_MAX_LOW)
                           : frame_max_high ? LEN_W'(FRAME_MAX_HIGH) : data[LEN_W-1:0];

  // READ DATA
  // Registers sit below 0x80, so a word index of five bits selects them once the rest is zero.
  // A read takes two register stages of one eight-way multiplexer each: eight registers into a
  // group register, then the groups, the counter word or a fixed answer into rsp_data. The
  // group stage is left to synthesis, which drops its many constant inputs, because pd_mux8
  // there cost about 240 LUTs more.
  logic              reg_hit;
  logic [31:0][31:0] read_table;
  logic [3:0][31:0]  read_group;

  assign reg_hit = addr[15:7] == 9'd0 && addr[1:0] == 2'd0;

  always_comb begin
    read_table = '0;
    read_table[A_ID[6:2]]        = {ID_CODE, VERSION};
    read_table[A_CONTROL[6:2]]   = {30'd0, select_en, ingest_en};
    read_table[A_RESET[6:2]]     = {18'd0, tx_hold, 2'd0, rx_hold};
    read_table[A_STATUS[6:2]]    = status;
    read_table[A_WINDOW[6:2]]    = 32'(w_value);
    read_table[A_TICK[6:2]]      = 32'(t_value);
    read_table[A_LATENCY[6:2]]   = 32'(L_CYCLES);
    read_table[A_DELAY[6:2]]     = 32'(D_CYCLES);
    read_table[A_SEED_LO[6:2]]   = seed_lo;
    read_table[A_SEED_HI[6:2]]   = seed_hi;
    read_table[A_MASK_LO[6:2]]   = mask_lo;
    read_table[A_MASK_HI[6:2]]   = mask_hi;
    read_table[A_EXCLUDE[6:2]]   = {27'd0, exclude};
    read_table[A_PREF[6:2]]      = {17'd0, pref};
    read_table[A_CAPTURE[6:2]]   = {15'd0, capture_busy, 5'd0, capture_phase, 5'd0, capture_target};
    read_table[A_FRAME_MAX[6:2]] = 32'(frame_max);
    read_table[A_SNAPSHOT[6:2]]  = {25'd0, snap_flags};
    read_table[A_MDIO_CMD[6:2]]  = {mdio_busy, 3'd0, mdio_op, mdio_phy, mdio_reg, mdio_wdata};
    read_table[A_MDIO_DATA[6:2]] = {16'd0, mdio_rdata};
    read_table[A_DBG_LOC[6:2]]   = 32'(dbg_loc);
    read_table[A_DBG_CMD[6:2]]   = {30'd0, dbg_refused, dbg_busy};
    read_table[A_DBG_DATA0[6:2]] = dbg_rdata[31:0];
    read_table[A_DBG_DATA1[6:2]] = dbg_rdata[63:32];
    read_table[A_DBG_DATA2[6:2]] = {24'd0, dbg_rdata[71:64]};
  end

  for (genvar group = 0; group < 4; group++) begin : g_group
    always_ff @(posedge clk)
      read_group[group] <= read_table[8*group + 32'(addr[4:2])];
  end

  // answers of the second stage
  localparam logic [2:0] R_COUNTER = 3'd4;
  localparam logic [2:0] R_FLAGS   = 3'd5;
  localparam logic [2:0] R_ONE     = 3'd6;
  localparam logic [2:0] R_ZERO    = 3'd7;

  logic [2:0]  rsp_select;
  logic        rsp_load;
  logic [31:0] rsp_next;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_read_bit
    logic [7:0] answers;

    assign answers = {1'b0, bit_index == 0, (bit_index < 7) ? snap_flags[bit_index % 7] : 1'b0,
                      cnt_word[bit_index], read_group[3][bit_index], read_group[2][bit_index],
                      read_group[1][bit_index], read_group[0][bit_index]};

    pd_mux8 u_answer (.d(answers), .s(rsp_select), .y(rsp_next[bit_index]));
  end

  // EXECUTION
  typedef enum logic [2:0] {
    E_IDLE,
    E_EXECUTE,
    E_WINDOW,
    E_SNAPSHOT,
    E_ANSWER,
    E_RESPOND
  } exec_state_t;

  exec_state_t state;
  logic [1:0]  wait_count;                        // cycles in E_ANSWER before rsp_data loads

  assign rsp_valid = state == E_RESPOND;
  assign rsp_load  = state == E_ANSWER && wait_count == '0;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      rsp_data <= '0;
    else if (rsp_load)
      rsp_data <= rsp_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state       <= E_IDLE;
      op          <= OP_READ;
      addr        <= '0;
      data        <= '0;
      wait_count  <= '0;
      rsp_select  <= R_ZERO;
      ingest_en   <= 1'b1;
      select_en   <= 1'b1;
      clear_pulse <= 1'b0;
      rx_hold     <= '0;
      tx_hold     <= '0;
      core_pulse  <= 1'b0;
      sram_pulse  <= 1'b0;
      w_req       <= 1'b0;
      w_value     <= W_REG_W'(W_DEFAULT);
      t_value     <= T_REG_W'(T_DEFAULT);
      seed_lo     <= '1;
      seed_hi     <= '1;
      mask_lo     <= 32'h0000_0FFF;
      mask_hi     <= '0;
      exclude     <= 5'b00111;
      pref        <= 15'h4688;
      capture_target <= 3'd4;
      frame_max   <= LEN_W'(FRAME_MAX_DEFAULT);
      snap_start  <= 1'b0;
      mdio_start  <= 1'b0;
      mdio_op     <= '0;
      mdio_phy    <= '0;
      mdio_reg    <= '0;
      mdio_wdata  <= '0;
      dbg_rd      <= 1'b0;
      dbg_wr      <= 1'b0;
      dbg_loc     <= '0;
      dbg_wdata   <= '0;
    end else begin
      clear_pulse <= 1'b0;
      core_pulse  <= 1'b0;
      sram_pulse  <= 1'b0;
      snap_start  <= 1'b0;
      mdio_start  <= 1'b0;
      dbg_rd      <= 1'b0;
      dbg_wr      <= 1'b0;

      case (state)
        E_IDLE:
          if (req_valid) begin
            {op, addr, data} <= req_data;
            state            <= E_EXECUTE;
          end

        // The counter word comes four cycles after the index, from the registered dense
        // index and multiplexer of pd_stats, and a register word two cycles after its address.
        E_EXECUTE: begin
          rsp_select <= R_ZERO;
          wait_count <= '0;
          state      <= E_ANSWER;
          if (op == OP_READ) begin
            if (is_counter) begin
              rsp_select <= R_COUNTER;
              wait_count <= 2'd3;
            end else if (reg_hit) begin
              rsp_select <= 3'(addr[6:5]);
            end
          end else if (op == OP_WRITE) begin
            if (reg_hit) begin
              case ({9'd0, addr[6:2], 2'd0})
                A_CONTROL: begin
                  ingest_en   <= data[0];
                  select_en   <= data[1];
                  clear_pulse <= data[8];
                end
                A_RESET: begin
                  rx_hold    <= data[5:0];
                  tx_hold    <= data[13:8];
                  core_pulse <= data[16];
                  sram_pulse <= data[17];
                end
                A_WINDOW: begin
                  w_value <= window_clamped;
                  state   <= E_WINDOW;
                end
                A_TICK:    t_value <= tick_clamped;
                A_SEED_LO: seed_lo <= data;
                A_SEED_HI: seed_hi <= data;
                A_MASK_LO: mask_lo <= data;
                A_MASK_HI: mask_hi <= data;
                A_EXCLUDE: exclude <= data[4:0];
                A_PREF:    pref    <= data[14:0];
                A_CAPTURE: capture_target <= data[2:0];
                A_FRAME_MAX:
                  if (ingest_en)
                    rsp_select <= R_ONE;
                  else
                    frame_max <= frame_max_clamped;
                A_MDIO_CMD:
                  if (mdio_busy) begin
                    rsp_select <= R_ONE;
                  end else begin
                    mdio_op    <= data[27:26];
                    mdio_phy   <= data[25:21];
                    mdio_reg   <= data[20:16];
                    mdio_wdata <= data[15:0];
                    mdio_start <= data[31];
                  end
                A_DBG_LOC: dbg_loc <= data[LOC_W-1:0];
                A_DBG_CMD:
                  if (data[1:0] != 2'b00 && dbg_busy) begin
                    rsp_select <= R_ONE;
                  end else begin
                    dbg_rd <= data[0];
                    dbg_wr <= data[1];
                  end
                A_DBG_DATA0: dbg_wdata[31:0]  <= data;
                A_DBG_DATA1: dbg_wdata[63:32] <= data;
                A_DBG_DATA2: dbg_wdata[71:64] <= data[7:0];
                default: ;
              endcase
            end
          end else begin
            snap_start <= 1'b1;
            state      <= E_SNAPSHOT;
          end
        end

        E_ANSWER:
          if (wait_count == '0)
            state <= E_RESPOND;
          else
            wait_count <= wait_count - 2'd1;

        // A w_ack still high from the previous write must fall before the next request.
        E_WINDOW:
          if (!w_req && !w_ack) begin
            w_req <= 1'b1;
          end else if (w_req && w_ack) begin
            w_req <= 1'b0;
            state <= E_ANSWER;
          end

        E_SNAPSHOT:
          if (snap_done) begin
            rsp_select <= R_FLAGS;
            state      <= E_ANSWER;
          end

        E_RESPOND:
          if (rsp_ready)
            state <= E_IDLE;

        default:
          state <= E_IDLE;
      endcase
    end
endmodule
