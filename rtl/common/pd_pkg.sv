// Shared sizes, record formats and helper functions of the dedup engine.
package pd_pkg;

  // SIZES
  localparam int NUM_PHY      = 6;
  localparam int MAX_TAPS     = 5;
  localparam int TIME_W       = 20;      // core-cycle time, wraps after 11.18 ms
  localparam int DIGEST_W     = 64;
  localparam int TAG_W        = 52;      // digest[63:12]
  localparam int REC_W        = 11;      // 2,048 records per tap
  localparam int TAP_W        = 3;
  localparam int HANDLE_W     = TAP_W + REC_W;
  localparam int RING_ADDR_W  = 16;      // 64K words of 64 bits per ring
  localparam int SRAM_ADDR_W  = 19;      // ring(3) + word(16)
  localparam int LEN_W        = 14;      // receive length, saturating at 16,383
  localparam int WORDS_W      = 11;      // words of a stored frame
  localparam int LOC_W        = 14;      // subtable(2) bucket(10) way(2)
  localparam int WHEEL_SLOTS  = 8192;
  localparam int BUCKETS      = 1024;
  localparam int WAYS         = 4;
  localparam int SUBTABLES    = 4;

  // FRAME LIMITS
  localparam int MIN_FRAME    = 64;      // bytes including FCS
  localparam int FRAME_MAX_LOW     = 1518;   // FRAME_MAX register range and reset value
  localparam int FRAME_MAX_HIGH    = 9600;
  localparam int FRAME_MAX_DEFAULT = 9600;
  localparam int MAX_WORDS    = 1200;    // 9,600 / 8, the stored cap
  localparam int MAX_STORED   = MAX_WORDS * 8;
  localparam int WIRE_EXTRA   = 20;      // preamble, SFD and minimum gap

  // BUFFER FIFOS (words)
  localparam int WORD_SOF_LIMIT = 320;   // word FIFO entries in use at most for a SOF
  localparam int BURST_WORDS    = 16;    // egress read burst B
  localparam int START_WORDS    = 16;    // transmit start S

  // TIMING DEFAULTS (core cycles)
  localparam int D_CYCLES     = 96;
  localparam int L_CYCLES     = 448;
  localparam int W_MIN        = 938;
  localparam int W_MAX        = 93768;
  localparam int W_DEFAULT    = 93768;
  localparam int T_MIN        = L_CYCLES + 7215; // one 9,620-byte wire frame
  localparam int T_MAX        = 30500;
  localparam int T_DEFAULT    = 9375;
  localparam int W_REG_W      = 17;
  localparam int T_REG_W      = 15;
  localparam int BACKLOG_W    = 20;      // quarter core cycles

  // IDENTIFICATION
  localparam logic [23:0] VERSION = 24'h010300;            // major, minor, patch: 1.3.0

  // TABLE ENTRY, 72 bits: a primary, or a companion holding one pointer per tap in bits 69:0
  localparam int SLOT_W    = 13;
  localparam int POINTER_W = SLOT_W + 1; // {none, slot}

  localparam logic [1:0] KIND_EMPTY     = 2'b00;
  localparam logic [1:0] KIND_SINGLE    = 2'b01;
  localparam logic [1:0] KIND_CHAINED   = 2'b10;
  localparam logic [1:0] KIND_COMPANION = 2'b11;

  localparam logic [POINTER_W-1:0] POINTER_NONE = POINTER_W'(1) << SLOT_W;

  typedef struct packed {
    logic [1:0]        kind;
    logic [TAG_W-1:0]  tag;
    logic [SLOT_W-1:0] newest;           // slot of the digest's newest live frame
    logic [4:0]        low;              // single: taps matched; chained: companion way [1:0], buddy [2]
  } entry_t;

  function automatic logic [POINTER_W-1:0] pointer_of(input entry_t e, input int tap);
    return e[POINTER_W*tap +: POINTER_W];
  endfunction

  // WHEEL SLOT, 36 bits
  typedef struct packed {
    logic              tracked;
    logic              tool;              // variant A: 0 is PHY 4, 1 is PHY 5
    logic [TIME_W-1:0] due;
    logic [LOC_W-1:0]  loc_or_handle;     // location if tracked, else handle
  } slot_t;

  // RECEIVE RECORD, packer to core, 139 bits
  typedef struct packed {
    logic [REC_W-1:0]       rec;
    logic [RING_ADDR_W-1:0] addr;
    logic [LEN_W-1:0]       len;          // bytes on the wire after SFD, FCS included, saturating
    logic [WORDS_W-1:0]     words;        // words begun in the ring, frame_words(len)
    logic [DIGEST_W-1:0]    digest;
    logic                   fcs_ok;
    logic                   len_ok;
    logic [TIME_W-1:0]      ts;
    logic                   tool;
  } record_t;

  // RECORD RAM WORD, 30 bits
  typedef struct packed {
    logic [RING_ADDR_W-1:0] addr;
    logic [LEN_W-1:0]       len;
  } recinfo_t;

  // EGRESS DESCRIPTOR, core to sram domain, 44 bits
  typedef struct packed {
    logic [TAP_W-1:0]       tap;
    logic [REC_W-1:0]       rec;
    logic [RING_ADDR_W-1:0] addr;
    logic [LEN_W-1:0]       len;
  } desc_t;

  // BUFFER WRITE, packer to sram domain, 81 bits
  typedef struct packed {
    logic                   eof;          // last word of a frame whose record was sent
    logic [RING_ADDR_W-1:0] addr;
    logic [63:0]            data;
  } bufwrite_t;

  // TAIL REPORT, core to packer
  typedef struct packed {
    logic [RING_ADDR_W-1:0] addr;
    logic [REC_W-1:0]       rec;
  } tail_t;

  // DIGEST CONFIGURATION, register block to parsers
  typedef struct packed {
    logic [63:0] seed;
    logic [63:0] mask;                    // bit i set skips byte i
    logic [4:0]  exclude;                 // ttl, checksum, hop limit, vlan tag, ipv4 id
    logic        select_en;               // variant A tool-port select
  } digest_cfg_t;

  localparam int EXCL_TTL    = 0;
  localparam int EXCL_CSUM   = 1;
  localparam int EXCL_HOP    = 2;
  localparam int EXCL_VLAN   = 3;
  localparam int EXCL_IPV4ID = 4;

  // TABLE OPERATIONS
  localparam int SIDEBAND_W = TAP_W + REC_W + 1 + TIME_W + T_REG_W;  // merge fields returned with a result

  typedef enum logic [1:0] {
    OP_LOOKUP  = 2'd0,
    OP_RELEASE = 2'd1,
    OP_DBG_RD  = 2'd2,
    OP_DBG_WR  = 2'd3
  } op_kind_t;

  // CRC-64 STEP, reflected ECMA-182 polynomial
  localparam logic [63:0] CRC64_POLY = 64'hC96C5795D7870F42;

  function automatic logic [63:0] crc64_byte(input logic [63:0] crc, input logic [7:0] data);
    logic [63:0] c;
    c = crc ^ {56'd0, data};
    for (int i = 0; i < 8; i++)
      c = c[0] ? ((c >> 1) ^ CRC64_POLY) : (c >> 1);
    return c;
  endfunction

  // CRC-32 STEP, Ethernet FCS, reflected
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    return c;
  endfunction

  // BINARY AND GRAY CODE
  function automatic logic [TIME_W-1:0] bin2gray(input logic [TIME_W-1:0] b);
    return b ^ (b >> 1);
  endfunction

  // each bit is its own XOR reduction, which maps to three LUT levels rather than a chain
  function automatic logic [TIME_W-1:0] gray2bin(input logic [TIME_W-1:0] g);
    logic [TIME_W-1:0] b;
    for (int i = 0; i < TIME_W; i++)
      b[i] = ^(g >> i);
    return b;
  endfunction

  // WORDS OF A STORED FRAME
  function automatic logic [WORDS_W-1:0] frame_words(input logic [LEN_W-1:0] len);
    logic [LEN_W-1:0] capped;
    capped = (len > LEN_W'(MAX_STORED)) ? LEN_W'(MAX_STORED) : len;
    return WORDS_W'((capped + LEN_W'(7)) >> 3);
  endfunction

endpackage
