// Transmit MAC: preamble, SFD, stored frame bytes, the interframe gap and the underrun ending.
module pd_mac_tx
  import pd_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // FRAME FIFO READ SIDE
  input  logic             frame_ready,    // a frame's first START_WORDS words, or all of a shorter one, are in the FIFO
  input  logic             word_valid,
  input  logic             word_eof,
  input  logic [3:0]       word_bytes,     // 1 to 8
  input  logic [63:0]      word_data,
  output logic             word_ready,
  output logic             frame_taken,    // pulse as the preamble starts

  output logic             tx_en,
  output logic             tx_er,
  output logic [7:0]       tx_data,
  output logic             sent,           // pulse after the last byte of a whole frame
  output logic [LEN_W-1:0] sent_len,
  output logic             underrun        // pulse as the EOF word of an underrun frame is dropped
);
  localparam int GAP_BYTES = 12;

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    GAP,
    ABORT,
    DROP
  } state_t;

  state_t           state;
  logic [3:0]       count;
  logic [63:0]      shift;
  logic [2:0]       lane, last_lane;
  logic             last_word;
  logic [LEN_W-1:0] bytes_sent;
  logic [31:0]      crc;
  logic             take, starved, drop, dropping;

  // STAGING REGISTER
  // The block RAM output is slow, so it only feeds this register, and the FIFO read
  // enable depends on registers alone.
  logic             staged, stage_eof;
  logic [3:0]       stage_bytes;
  logic [63:0]      stage_data;

  assign word_ready = !staged || take;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      staged <= 1'b0;
    else if (word_valid && word_ready)
      staged <= 1'b1;
    else if (take)
      staged <= 1'b0;

  always_ff @(posedge clk)
    if (word_valid && word_ready) begin
      stage_eof   <= word_eof;
      stage_bytes <= word_bytes;
      stage_data  <= word_data;
    end

  // The staged word moves to the shift register as its first byte is due. A frame whose next
  // word is not staged by then has underrun, and the rest of its words are dropped from the
  // stage up to its EOF word.
  assign starved     = state == DATA && lane == last_lane && !last_word && !staged;
  assign drop        = state == DROP && dropping && staged;
  assign take        = (state == PREAMBLE && count == 4'd7)
                    || (state == DATA && lane == last_lane && !last_word && staged)
                    || drop;
  assign frame_taken = (state == IDLE) && frame_ready && staged;

  // GAP lasts eleven cycles and IDLE one, so back-to-back frames are twelve bytes apart. After
  // an underrun the gap is counted in DROP from the fall of TX_EN, and DROP also waits for the
  // EOF word.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state      <= IDLE;
      count      <= '0;
      lane       <= '0;
      bytes_sent <= '0;
      dropping   <= 1'b0;
      tx_en      <= 1'b0;
      tx_er      <= 1'b0;
      tx_data    <= '0;
      sent       <= 1'b0;
      underrun   <= 1'b0;
    end else begin
      sent     <= 1'b0;
      underrun <= drop && stage_eof;
      if (drop && stage_eof)
        dropping <= 1'b0;

      case (state)
        IDLE: begin
          tx_en <= 1'b0;
          count <= '0;
          if (frame_taken)
            state <= PREAMBLE;
        end
        PREAMBLE: begin
          tx_en      <= 1'b1;
          tx_data    <= (count == 4'd7) ? 8'hD5 : 8'h55;
          count      <= count + 1'b1;
          lane       <= '0;
          bytes_sent <= '0;
          if (count == 4'd7)
            state <= DATA;
        end
        DATA: begin
          tx_en      <= 1'b1;
          tx_data    <= shift[7:0];
          lane       <= (lane == last_lane) ? '0 : lane + 1'b1;
          bytes_sent <= bytes_sent + 1'b1;
          count      <= '0;
          if (lane == last_lane && last_word) begin
            state <= GAP;
            sent  <= 1'b1;
          end else if (starved) begin
            state    <= ABORT;
            dropping <= 1'b1;
          end
        end
        GAP: begin
          tx_en <= 1'b0;
          count <= count + 1'b1;
          if (count == 4'(GAP_BYTES - 2))
            state <= IDLE;
        end
        ABORT: begin
          tx_en   <= 1'b1;
          tx_er   <= 1'b1;
          tx_data <= crc[7:0];
          count   <= count + 1'b1;
          if (count == 4'd3) begin
            state <= DROP;
            count <= '0;
          end
        end
        DROP: begin
          tx_en <= 1'b0;
          tx_er <= 1'b0;
          if (count != 4'(GAP_BYTES - 2))
            count <= count + 1'b1;
          else if (!dropping)
            state <= IDLE;
        end
        default:
          state <= IDLE;
      endcase
    end

  // WORD SHIFT REGISTER
  // A byte count of 0 is read as 8.
  always_ff @(posedge clk)
    if (take) begin
      shift     <= stage_data;
      last_lane <= 3'(stage_bytes - 1'b1);
      last_word <= stage_eof;
    end else
      shift <= shift >> 8;

  // RUNNING CRC
  // The CRC takes each byte from the shift register as it is loaded into tx_data, so it is a
  // register stage away from the output and holds every byte sent when an underrun is seen. The
  // register itself is the bitwise inverse of the FCS of those bytes, and ABORT sends it low
  // byte first.
  always_ff @(posedge clk)
    case (state)
      PREAMBLE: crc <= '1;
      DATA:     crc <= crc32_byte(crc, shift[7:0]);
      ABORT:    crc <= crc >> 8;
      default:  crc <= crc;
    endcase

  assign sent_len = bytes_sent;
endmodule
