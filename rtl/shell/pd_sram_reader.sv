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
  input  logic [NTAPS-1:0][15:0]        written,        // per tap, word after the last complete frame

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

  // TRANSMIT RESET AND FLUSH
  input  logic                          rst_tx,         // the port's tx domain reset, asynchronous
  output logic                          tx_hold,        // core domain: admission frees the port's survivors
  output logic                          fw_reset,       // frame FIFO write side, asserted with rst_tx
  output logic                          flushing,       // returned words are dropped
  input  logic [7:0]                    sent_gray,      // tx domain: frames sent, Gray code
  output logic                          lost            // core domain: one pulse per frame lost from the frame FIFO
);
  // DESCRIPTOR QUEUE
  // The core's flush request travels in the queue as a marker, behind every descriptor written
  // before it. The block RAM queue is read on the core clock, because its output comes too late
  // in a cycle for the sram clock, and a 16-entry distributed RAM FIFO crosses to the sram domain.
  typedef struct packed {
    logic  marker;
    desc_t desc;
  } queue_word_t;

  logic        queue_wready, marker_write, core_valid, core_ready, queue_valid, queue_ready;
  queue_word_t core_data, queue_data;

  pd_async_fifo #(.WIDTH($bits(queue_word_t)), .DEPTH_LOG2(10)) u_queue (
    .wclk(clk_core), .wrst(rst_core), .wvalid(desc_valid && desc_ready || marker_write),
    .wready(queue_wready), .wdata(marker_write ? queue_word_t'({1'b1, desc_t'('0)}) : {1'b0, desc_data}),
    .wcount(),
    .rclk(clk_core), .rrst(rst_core), .rvalid(core_valid), .rready(core_ready), .rdata(core_data),
    .rcount());

  pd_async_fifo #(.WIDTH($bits(queue_word_t)), .DEPTH_LOG2(4)) u_cross (
    .wclk(clk_core), .wrst(rst_core), .wvalid(core_valid), .wready(core_ready), .wdata(core_data),
    .wcount(),
    .rclk(clk_sram), .rrst(rst_sram), .rvalid(queue_valid), .rready(queue_ready), .rdata(queue_data),
    .rcount());

  assign desc_ready = queue_wready && !rst_core;

  // RESET CATCH
  // The tx reset is caught here and nowhere else, so a pulse of any length, even one shorter
  // than a clock period, starts exactly one flush, and the core and the reader always agree on
  // how many there were. The frame FIFO's write side is reset at once and held until the flush
  // ends, so no word of an interrupted frame reaches it after the tx side is released.
  logic caught, caught_sram, flush_done;

  pd_reset_sync u_catch (.clk(clk_sram), .rst_in(rst_tx || rst_sram), .rst_out(caught));
  pd_sync #(.RESET_VALUE(1'b1)) u_caught_sync (.clk(clk_sram), .rst(rst_sram), .d(caught),
                                              .q(caught_sram));

  always_ff @(posedge clk_sram or posedge caught)
    if (caught)
      fw_reset <= 1'b1;
    else if (flush_done)
      fw_reset <= 1'b0;

  // FLUSH, sram side
  // A flush starts when the caught reset is seen and toggles the hold request to the core. It
  // ends once the reset is over, the core's marker has been taken, every descriptor before it
  // has been freed and every word already read has come back, and then toggles the
  // acknowledgement.
  // The core and sram domains are always reset together, and both sides then start inside one
  // flush with its request raised.
  typedef enum logic [1:0] {IDLE, CHECK, READ} state_t;

  state_t state;
  logic   marker;                                    // the entry taken is the core's marker
  logic   flush, marker_seen, request, acknowledge;
  logic   granted;
  logic [9:0] pending;                               // words read but not yet seen in fw_space

  assign flushing   = flush;
  assign flush_done = flush && marker_seen && !caught_sram && state == IDLE && !free_valid
                      && !granted && pending == 0;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      flush       <= 1'b1;
      marker_seen <= 1'b0;
      request     <= 1'b1;
      acknowledge <= 1'b0;
    end else begin
      if (!flush && caught_sram) begin
        flush   <= 1'b1;
        request <= !request;
      end else if (flush_done) begin
        flush       <= 1'b0;
        acknowledge <= request;
      end
      if (flush_done)
        marker_seen <= 1'b0;
      else if (flush && state == CHECK && marker)
        marker_seen <= 1'b1;
    end

  // FLUSH, core side
  // The request holds admission at once. A survivor decided before tx_hold rose reaches
  // desc_valid at most two cycles later, so the marker is written in the third cycle, or once
  // a descriptor still waiting has gone in, and nothing admitted before the hold can follow it.
  logic       request_core, acknowledge_core, answered;
  logic [2:0] settle;

  pd_sync #(.WIDTH(2), .RESET_VALUE(2'b01)) u_flush_sync (.clk(clk_core), .rst(rst_core),
                                                          .d({acknowledge, request}),
                                                          .q({acknowledge_core, request_core}));

  assign marker_write = settle == '1 && request_core != answered && !desc_valid && queue_wready
                        && !rst_core;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      tx_hold  <= 1'b1;
      answered <= 1'b0;
      settle   <= '0;
    end else begin
      tx_hold <= request_core != acknowledge_core;
      settle  <= {settle[1:0], request_core != answered};
      if (marker_write)
        answered <= request_core;
    end

  // FRAME
  // The word count and the bytes of the last word are frame_words() and the tail of the stored
  // length, with the cap at MAX_STORED tested beside the adder rather than before it, because
  // MAX_STORED is a whole number of words.
  function automatic logic [WORDS_W-1:0] stored_words(input logic [LEN_W-1:0] len);
    if (len == 0)
      return WORDS_W'(1);
    else if (len > LEN_W'(MAX_STORED))
      return WORDS_W'(MAX_WORDS);
    else
      return WORDS_W'((len + LEN_W'(7)) >> 3);
  endfunction

  function automatic logic [3:0] tail_bytes(input logic [LEN_W-1:0] len);
    return (len > LEN_W'(MAX_STORED) || len[2:0] == 0) ? 4'd8 : {1'b0, len[2:0]};
  endfunction

  localparam int BURST_W = $clog2(BURST_WORDS + 1);

  desc_t              frame;
  logic [WORDS_W-1:0] words, left;                   // words of the frame still to read after this one
  logic [BURST_W-1:0] burst_size, burst_left;        // burst_left: words of the burst after this one
  logic [15:0]        word_addr;
  logic [3:0]         last_bytes;
  logic [15:0]        written_frame, written_seen, distance;
  logic [3:0]         armed;
  logic [10:0]        room_needed;
  logic               data_ready, room_ready, checking, start_read, next_burst;
  logic               first_word, last_word, burst_last, begin_read, reading, read_done;

  always_comb begin
    written_frame = '0;
    for (int t = 0; t < NTAPS; t++)
      if (frame.tap == TAP_W'(t))
        written_frame = written[t];
  end

  assign queue_ready = state == IDLE && !free_valid;

  // A check runs while the frame waits to start and between its bursts. Its inputs settle in
  // four cycles in CHECK and in three after a burst, once the burst's last grant is in pending.
  assign checking   = state == CHECK || state == READ && !reading && !begin_read && !read_done;
  assign start_read = state == CHECK && !marker && !flush && armed[3] && data_ready && room_ready;
  assign next_burst = state == READ && !flush && !read_done && armed[2] && room_ready;

  assign read_req   = reading;
  assign read_addr  = {frame.tap, word_addr};
  assign read_sof   = first_word;
  assign read_eof   = last_word;
  assign read_bytes = last_word ? last_bytes : 4'd8;

  // STATE
  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      state        <= IDLE;
      frame        <= '0;
      marker       <= 1'b0;
      words        <= '0;
      left         <= '0;
      burst_size   <= '0;
      burst_left   <= '0;
      word_addr    <= '0;
      first_word   <= 1'b0;
      last_word    <= 1'b0;
      burst_last   <= 1'b0;
      begin_read   <= 1'b0;
      reading      <= 1'b0;
      read_done    <= 1'b0;
      last_bytes   <= '0;
      armed        <= '0;
      written_seen <= '0;
      distance     <= '0;
      room_needed  <= '0;
      data_ready   <= 1'b0;
      room_ready   <= 1'b0;
      pending      <= '0;
      granted      <= 1'b0;
      free_valid   <= 1'b0;
      free_flushed <= 1'b0;
      free_handle  <= '0;
    end else begin
      // An entry is stored when it is taken, also in a flush, and a marker is recognized a cycle
      // later. A frame's sizes and its tap's pointer follow a cycle later, the distance and the
      // first burst a cycle after that and the two checks later again. Between bursts the next
      // burst's size follows the count of words left. Each check is pessimistic by a few cycles.
      words        <= stored_words(frame.len);
      last_bytes   <= tail_bytes(frame.len);
      written_seen <= written_frame;
      distance     <= written_seen - frame.addr;
      data_ready   <= distance >= 16'(words) && !distance[15];
      if (state == CHECK)
        burst_size <= (words >= WORDS_W'(BURST_WORDS)) ? BURST_W'(BURST_WORDS) : BURST_W'(words);
      else
        burst_size <= (left >= WORDS_W'(BURST_WORDS - 1)) ? BURST_W'(BURST_WORDS) : BURST_W'(left + 1'b1);
      room_needed  <= 11'(burst_size) + {1'b0, pending};
      room_ready   <= {1'b0, fw_space} >= room_needed;
      armed        <= (checking && !start_read && !next_burst) ? {armed[2:0], 1'b1} : '0;

      if (free_ack)
        free_valid <= 1'b0;

      granted <= read_grant;
      if (read_grant) begin
        left       <= left - 1'b1;
        burst_left <= burst_left - 1'b1;
        word_addr  <= word_addr + 1'b1;
        first_word <= 1'b0;
        last_word  <= left == WORDS_W'(1);
        burst_last <= burst_left == BURST_W'(1);
      end
      if (start_read || next_burst) begin
        burst_left <= burst_size - 1'b1;
        burst_last <= burst_size == BURST_W'(1);
      end

      // reading is the request itself, registered: from the cycle after a burst's checks passed
      // to its last grant, and never in a flush or in the cycle a flush starts
      begin_read <= start_read || next_burst;
      reading    <= (begin_read || reading && !(read_grant && burst_last)) && !flush && !caught_sram;
      if (read_grant && last_word)
        read_done <= 1'b1;
      else if (state != READ)
        read_done <= 1'b0;
      if (granted && !word_done)
        pending <= pending + 1'b1;
      else if (!granted && word_done)
        pending <= pending - 1'b1;

      case (state)
        IDLE:
          if (queue_valid && queue_ready) begin
            frame  <= queue_data.desc;
            marker <= queue_data.marker;
            state  <= CHECK;
          end

        CHECK:
          if (marker) begin
            state <= IDLE;
          end else if (flush) begin
            if (!free_valid) begin
              free_valid   <= 1'b1;
              free_flushed <= 1'b1;
              free_handle  <= {frame.tap, frame.rec};
              state        <= IDLE;
            end
          end else if (start_read) begin
            state      <= READ;
            word_addr  <= frame.addr;
            left       <= words - 1'b1;
            first_word <= 1'b1;
            last_word  <= words == WORDS_W'(1);
          end

        // A frame whose last read was issued is handed to the frame FIFO and never counts as
        // flushed, even when the flush starts while its free waits. A flush between two bursts,
        // or inside one, frees the frame as flushed and its words still to come are dropped.
        READ:
          if ((flush || read_done) && !free_valid) begin
            free_valid   <= 1'b1;
            free_flushed <= !read_done;
            free_handle  <= {frame.tap, frame.rec};
            state        <= IDLE;
          end

        default:
          state <= IDLE;
      endcase
    end

  // FRAMES LOST FROM THE FRAME FIFO
  // A frame is owed to the wire from its unflushed free until the MAC has sent its last byte, or
  // has dropped its EOF word after an underrun.
  // The flush ends only after the last free, nothing is sent between the reset and the end of
  // the flush, and every send from before the reset has crossed long before, so whatever is
  // still owed then was lost in the reset. The loss reaches the core as a Gray-coded count that
  // steps once a cycle.
  logic [7:0] sent_sram, sent_part, sent_now, sent_seen, sent_delta, owed, lost_target, lost_count, lost_gray;
  logic       handed;

  pd_sync #(.WIDTH(8)) u_sent_sync (.clk(clk_sram), .rst(1'b0), .d(sent_gray), .q(sent_sram));

  function automatic logic [3:0] nibble_bin(input logic [3:0] g);
    return {g[3], ^g[3:2], ^g[3:1], ^g[3:0]};
  endfunction

  // The sent count is never reset, so only its steps are used. It is decoded in two registered
  // steps, each nibble and then the upper nibble's parity into the lower one, because mapping
  // chained the one-step decode up to seven LUTs deep. The extra cycle is far inside the margin
  // by which every send before a tx reset precedes the end of its flush.
  always_ff @(posedge clk_sram) begin
    sent_part <= {nibble_bin(sent_sram[7:4]), nibble_bin(sent_sram[3:0])};
    sent_now  <= sent_part ^ {4'b0, {4{sent_part[4]}}};
    sent_seen <= sent_now;
  end

  assign handed = state == READ && read_done && !free_valid;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      sent_delta  <= '0;
      owed        <= '0;
      lost_target <= '0;
      lost_count  <= '0;
      lost_gray   <= '0;
    end else begin
      sent_delta <= sent_now - sent_seen;
      owed       <= flush_done ? '0 : owed + 8'(handed) - sent_delta;
      if (flush_done)
        lost_target <= lost_target + owed;
      if (lost_count != lost_target) begin
        lost_count <= lost_count + 1'b1;
        lost_gray  <= 8'(bin2gray(TIME_W'(8'(lost_count + 1'b1))));
      end
    end

`ifndef SYNTHESIS
  // The MAC steps the sent count only after it has taken a frame's EOF word, also for a frame
  // that underran, so no frame is sent before its free and the count owed never goes below zero.
  always @(posedge clk_sram)
    if (!rst_sram && !flush_done && {1'b0, owed} + 9'(handed) < {1'b0, sent_delta})
      $error("pd_sram_reader: more frames sent than handed to the frame FIFO");
`endif

  logic [7:0] lost_gray_core, lost_core, lost_taken;

  pd_sync #(.WIDTH(8)) u_lost_sync (.clk(clk_core), .rst(rst_core), .d(lost_gray), .q(lost_gray_core));

  assign lost_core = 8'(gray2bin(TIME_W'(lost_gray_core)));

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      lost_taken <= '0;
      lost       <= 1'b0;
    end else begin
      lost <= lost_core != lost_taken;
      if (lost_core != lost_taken)
        lost_taken <= lost_taken + 1'b1;
    end
endmodule
