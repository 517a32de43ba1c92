// Parser: frame digest and tool-port select bit.
module pd_parser
  import pd_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  digest_cfg_t      cfg,

  input  logic             start,
  input  logic             byte_valid,
  input  logic [7:0]       byte_data,
  input  logic             stop,
  input  logic [LEN_W-1:0] len,

  output logic             done,          // three cycles after stop
  output logic [63:0]      digest,
  output logic             tool
);
  typedef struct packed {
    logic       sel;
    logic       skip;
    logic [7:0] data;
  } lane_t;

  // CONFIGURATION, sampled at SOF
  logic [63:0] seed;
  logic [63:0] mask;                       // shifts down one bit per byte
  logic [3:0]  mask_late;                  // the last four bits shifted out
  logic [4:0]  exclude;
  logic        select_en;

  always_ff @(posedge clk)
    if (start) begin
      seed      <= cfg.seed;
      mask      <= cfg.mask;
      exclude   <= cfg.exclude;
      select_en <= cfg.select_en;
    end else if (byte_valid) begin
      mask      <= mask >> 1;
      mask_late <= {mask[0], mask_late[3:1]};
    end

  // ETHERTYPE AND L3
  logic [5:0] offset;                      // saturates past the last parsed field
  logic [7:0] last_byte;
  logic       vlan, inner;                 // outer tag, and an inner 0x8100 tag behind it
  logic       type_ip4, type_ip6, ip4;
  logic       untag;                       // outer tag taken out of the digest
  logic [5:0] rel;                         // offset from L3

  wire [15:0] ethertype = {last_byte, byte_data};

  assign rel   = offset - (inner ? 6'd22 : vlan ? 6'd18 : 6'd14);
  assign untag = vlan && exclude[EXCL_VLAN];

  always_ff @(posedge clk)
    if (start) begin
      offset   <= '0;
      vlan     <= 1'b0;
      inner    <= 1'b0;
      type_ip4 <= 1'b0;
      type_ip6 <= 1'b0;
      ip4      <= 1'b0;
    end else if (byte_valid) begin
      last_byte <= byte_data;
      if (offset != '1)
        offset <= offset + 1'b1;

      if (offset == 6'd13 || (vlan && offset == 6'd17) || (inner && offset == 6'd21)) begin
        type_ip4 <= (ethertype == 16'h0800);
        type_ip6 <= (ethertype == 16'h86DD);
      end
      if (offset == 6'd13)
        vlan <= (ethertype == 16'h8100) || (ethertype == 16'h88A8);
      if (vlan && offset == 6'd17)
        inner <= (ethertype == 16'h8100);
      if (rel == 6'd0)
        ip4 <= type_ip4 && (byte_data[7:4] == 4'd4);
    end

  // BYTE FLAGS
  // Once the tag is out, byte i from 16 on takes mask bit i - 4, which left the mask
  // four bytes earlier.
  lane_t in_lane;

  assign in_lane.data = byte_data;
  assign in_lane.skip = (untag ? mask_late[0] : mask[0])
                     || (untag && offset[5:1] == 5'd7)                    // bytes 14 and 15
                     || (ip4 && exclude[EXCL_IPV4ID] && rel[5:1] == 5'd2) // L3 + 4 and L3 + 5
                     || (ip4 && exclude[EXCL_TTL] && rel == 6'd8)
                     || (ip4 && exclude[EXCL_CSUM] && (rel == 6'd10 || rel == 6'd11))
                     || (type_ip6 && exclude[EXCL_HOP] && rel == 6'd7);
  assign in_lane.sel  = (ip4 && rel >= 6'd12 && rel <= 6'd19)
                     || (type_ip6 && rel >= 6'd8 && rel <= 6'd39);

  // FCS DELAY
  // A byte reaches the CRC only once four more have arrived, so the FCS is never fed.
  lane_t [3:0] delay;
  logic  [2:0] fill;
  logic        leave;

  assign leave = byte_valid && fill[2];

  // The tag is known only after byte 13, so bytes 12 and 13 are marked in the delay line
  // as byte 14 arrives.
  always_ff @(posedge clk)
    if (byte_valid) begin
      delay <= {delay[2:0], in_lane};
      if (untag && offset == 6'd14) begin
        delay[1].skip <= 1'b1;
        delay[2].skip <= 1'b1;
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      fill <= '0;
    else if (start || stop)
      fill <= '0;
    else if (byte_valid && !fill[2])
      fill <= fill + 1'b1;

  // FEED
  // The seed is applied at the first byte fed rather than at start, so the previous
  // frame's length term can still be absorbed after the next start.
  logic             feed_valid, feed_first, first_pending;
  logic [7:0]       feed_data;
  logic [LEN_W:0]   payload_diff;
  logic [LEN_W-1:0] payload;               // len without the FCS and a skipped tag
  logic [LEN_W-9:0] payload_high;
  logic             stop_1, stop_2;

  assign payload_diff = {1'b0, len} - (untag ? (LEN_W+1)'(8) : (LEN_W+1)'(4));
  assign payload      = payload_diff[LEN_W] ? '0 : payload_diff[LEN_W-1:0];

  always_ff @(posedge clk) begin
    feed_first <= first_pending;
    if (leave)
      feed_data <= delay[3].data;
    else if (stop)
      feed_data <= payload[7:0];
    else
      feed_data <= 8'(payload_high);
    if (stop)
      payload_high <= payload[LEN_W-1:8];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      feed_valid    <= 1'b0;
      first_pending <= 1'b0;
      stop_1        <= 1'b0;
      stop_2        <= 1'b0;
      done          <= 1'b0;
    end else begin
      feed_valid <= (leave && !delay[3].skip) || stop || stop_1;
      if (start)
        first_pending <= 1'b1;
      else if ((leave && !delay[3].skip) || stop)
        first_pending <= 1'b0;
      stop_1 <= stop;
      stop_2 <= stop_1;
      done   <= stop_2;
    end

  // DIGEST
  always_ff @(posedge clk)
    if (feed_valid)
      digest <= crc64_byte(feed_first ? seed : digest, feed_data);

  // TOOL SELECT
  logic [7:0] select_acc;

  always_ff @(posedge clk) begin
    if (start)
      select_acc <= '0;
    else if (leave && delay[3].sel)
      select_acc <= select_acc ^ delay[3].data;
    if (stop)
      tool <= select_en && ^select_acc;
  end
endmodule
