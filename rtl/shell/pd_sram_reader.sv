// Egress reader of one tool port: descriptor queue, frame reads, frees and transmit flush.
module pd_sram_reader
  import pd_pkg::*;
#(
  parameter int NTAPS = 4
) (
  input  logic                          clk_sram,
  input  logic                          rst_sram,

  // DESCRIPTORS, core domain write side
  input  logic                          clk_core,
  input  logic                          rst_core,
  input  logic                          desc_valid,
  output logic                          desc_ready,
  input  desc_t                         desc_data,

  // BUFFER STATE
  input  logic [NTAPS-1:0][15:0]        written,        // per tap, word after the last one written

  // READ REQUESTS
  output logic                          read_req,
  input  logic                          read_grant,
  output logic [SRAM_ADDR_W-1:0]        read_addr,
  output logic                          read_sof,
  output logic                          read_eof,
  output logic [3:0]                    read_bytes,

  // FRAME FIFO ROOM
  input  logic [9:0]                    fw_space,
  input  logic                          word_done,      // a word of this port was pushed or dropped three cycles ago

  // FREES
  output logic                          free_valid,
  input  logic                          free_ack,
  output logic                          free_flushed,
  output logic [HANDLE_W-1:0]           free_handle,

  // TRANSMIT RESET
  input  logic                          tx_reset,
  output logic                          flushing        // also drops returned words
);
  // DESCRIPTOR QUEUE
  logic  queue_valid, queue_ready, queue_wready;
  desc_t queue_data;
  logic [10:0] queue_count;

  pd_async_fifo #(.WIDTH($bits(desc_t)), .DEPTH_LOG2(10)) u_queue (
    .wclk(clk_core), .wrst(rst_core), .wvalid(desc_valid), .wready(queue_wready), .wdata(desc_data),
    .wcount(),
    .rclk(clk_sram), .rrst(rst_sram), .rvalid(queue_valid), .rready(queue_ready), .rdata(queue_data),
    .rcount(queue_count));

  assign desc_ready = queue_wready && !rst_core;

  // FLUSH
  // The flush outlasts the reset by 16 cycles. That covers a descriptor that the core sent just
  // before it saw the reset and that is still crossing, and it is longer than a read takes to
  // return, so every word of an interrupted frame comes back during the flush and is dropped.
  typedef enum logic [1:0] {IDLE, CHECK, READ} state_t;

  state_t     state;
  logic       flush_hold;
  logic [3:0] settle;
  logic       flush;

  assign flush    = tx_reset || flush_hold;
  assign flushing = flush;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      flush_hold <= 1'b0;
      settle     <= '0;
    end else begin
      if (tx_reset) begin
        flush_hold <= 1'b1;
        settle     <= '1;
      end else if (settle != 0) begin
        settle <= settle - 1'b1;
      end else if (!queue_valid && queue_count == 0 && state == IDLE && !free_valid) begin
        flush_hold <= 1'b0;
      end
    end

  // FRAME
  function automatic logic [3:0] tail_bytes(input logic [LEN_W-1:0] len);
    logic [LEN_W-1:0] capped;
    capped = (len > LEN_W'(MAX_STORED)) ? LEN_W'(MAX_STORED) : len;
    return 4'((capped - 1'b1) & LEN_W'(7)) + 4'd1;
  endfunction

  desc_t       frame;
  logic [7:0]  words, issued;
  logic [15:0] word_addr;
  logic [3:0]  last_bytes;
  logic [15:0] written_frame, distance;
  logic [2:0]  armed;
  logic        data_ready, room_ready;
  logic [9:0]  pending;                              // words read but not yet seen in fw_space
  logic        granted;
  logic        last_word;

  always_comb begin
    written_frame = '0;
    for (int t = 0; t < NTAPS; t++)
      if (frame.tap == TAP_W'(t))
        written_frame = written[t];
  end

  assign queue_ready = state == IDLE && !free_valid;

  assign read_req   = state == READ && !flush && (!last_word || !free_valid);
  assign read_addr  = {frame.tap, word_addr};
  assign read_sof   = issued == 0;
  assign read_eof   = last_word;
  assign read_bytes = last_word ? last_bytes : 4'd8;

  // STATE
  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      state        <= IDLE;
      frame        <= '0;
      words        <= '0;
      issued       <= '0;
      word_addr    <= '0;
      last_word    <= 1'b0;
      last_bytes   <= '0;
      armed        <= '0;
      distance     <= '0;
      data_ready   <= 1'b0;
      room_ready   <= 1'b0;
      pending      <= '0;
      granted      <= 1'b0;
      free_valid   <= 1'b0;
      free_flushed <= 1'b0;
      free_handle  <= '0;
    end else begin
      // The queue's block RAM output is slow, so a descriptor is only stored when it is taken,
      // also in a flush. Its sizes and distance follow a cycle later and the two checks a cycle
      // after that. Each check is pessimistic by at most two cycles.
      words      <= frame.len == 0 ? 8'd1 : frame_words(frame.len);
      last_bytes <= tail_bytes(frame.len);
      distance   <= written_frame - frame.addr;
      data_ready <= distance >= 16'(words) && !distance[15];
      room_ready <= {1'b0, fw_space} >= {3'b0, words} + {1'b0, pending};
      armed      <= {armed[1:0], state == CHECK};

      if (free_ack)
        free_valid <= 1'b0;

      // Reads issue only after the whole frame's room was seen, so counting each read a cycle
      // after it issues still keeps the next frame's check exact.
      granted <= read_grant;
      if (granted && !word_done)
        pending <= pending + 1'b1;
      else if (!granted && word_done)
        pending <= pending - 1'b1;

      case (state)
        IDLE:
          if (queue_valid && queue_ready) begin
            frame  <= queue_data;
            issued <= '0;
            state  <= CHECK;
          end

        CHECK:
          if (flush) begin
            if (!free_valid) begin
              free_valid   <= 1'b1;
              free_flushed <= 1'b1;
              free_handle  <= {frame.tap, frame.rec};
              state        <= IDLE;
            end
          end else if (armed[2] && data_ready && room_ready) begin
            state     <= READ;
            word_addr <= frame.addr;
            last_word <= words == 1;
          end

        READ:
          if (flush) begin
            if (!free_valid) begin
              free_valid   <= 1'b1;
              free_flushed <= 1'b1;
              free_handle  <= {frame.tap, frame.rec};
              state        <= IDLE;
            end
          end else if (read_grant) begin
            issued    <= issued + 1'b1;
            word_addr <= word_addr + 1'b1;
            last_word <= issued + 8'd2 == words;
            if (last_word) begin
              free_valid   <= 1'b1;
              free_flushed <= 1'b0;
              free_handle  <= {frame.tap, frame.rec};
              state        <= IDLE;
            end
          end

        default:
          state <= IDLE;
      endcase
    end
endmodule
