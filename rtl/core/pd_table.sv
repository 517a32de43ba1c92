// Pending table: four d-left subtables of 1,024 four-way buckets behind a 4-cycle read-decide-write.
module pd_table
  import pd_pkg::*;
#(parameter byte VARIANT = "A")
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 sweep_start,
  output logic                 sweep_busy,

  input  logic                 op_valid,
  output logic                 op_ready,
  input  op_kind_t             op_kind,
  input  logic [DIGEST_W-1:0]  op_digest,
  input  logic [TAP_W-1:0]     op_tap,
  input  logic [HANDLE_W-1:0]  op_handle,
  input  logic [LOC_W-1:0]     op_loc,
  input  entry_t               op_wdata,
  input  logic [14:0]          pref,

  output logic                 res_valid,
  output op_kind_t             res_kind,
  output logic                 res_match,
  output logic                 res_replace,
  output logic                 res_insert,
  output logic                 res_full,
  output logic [LOC_W-1:0]     res_loc,
  output logic [HANDLE_W-1:0]  res_free,
  output entry_t               res_entry
);
  localparam bit RANKED   = (VARIANT == "B");
  localparam int ENTRY_W  = $bits(entry_t);
  localparam int SLICES   = ENTRY_W / 18;
  localparam int BUCKET_W = 10;
  localparam int PAIRS    = TAG_W / 2;
  localparam int TERMS    = PAIRS + 3;
  localparam int S        = SUBTABLES;
  localparam int N        = WAYS;

  // SCHEDULE
  // Cycle 0 accepts the operation and presents one bucket address to each subtable.
  // Cycle 1 registers the 16 ways in fabric, with the tag compared in pairs on the way.
  // Cycle 2 finishes the compare inside each subtable and registers, for every way, the entry
  // it would be written with, and for every subtable its first hit.
  // Cycle 3 applies the subtable priority or picks the insert bucket, writes one way and
  // registers the result, so res_valid is high in cycle 4, when op_ready is high again.
  // The next read therefore samples its address one edge after the write and needs no bypass.
  // A sweep owns the write port while it runs, and an operation still in flight loses its write.

  logic accept, stage1, stage2, stage3;

  assign op_ready = !(sweep_busy || stage1 || stage2 || stage3);
  assign accept   = op_valid && op_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
    end else begin
      stage1 <= accept;
      stage2 <= stage1;
      stage3 <= stage2;
    end

  // SWEEP
  logic [BUCKET_W-1:0] sweep_addr;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweep_busy <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_start) begin
      sweep_busy <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_busy) begin
      sweep_busy <= (sweep_addr != BUCKET_W'(BUCKETS - 1));
      sweep_addr <= sweep_addr + 1'b1;
    end

  // CYCLE 0: ACCEPT AND READ
  logic [BUCKET_W-1:0] rd_addr [S];
  logic [BUCKET_W-1:0] bucket [S];        // read address, kept as the write address
  op_kind_t            kind;
  logic                is_lookup, is_release;
  logic [TAP_W-1:0]    tap;
  logic [S*N-1:0]      loc_bit;           // op_loc as one-hot {subtable, way}, lookups excluded
  entry_t              base;              // the entry to write, before a match is merged in
  logic [14:0]         pref_held;

  for (genvar s = 0; s < S; s++) begin : g_rd_addr
    assign rd_addr[s] = (op_kind == OP_LOOKUP) ? op_digest[BUCKET_W*s +: BUCKET_W] : op_loc[BUCKET_W+1:2];
  end

  always_ff @(posedge clk)
    if (accept) begin
      for (int s = 0; s < S; s++)
        bucket[s] <= rd_addr[s];
      kind       <= op_kind;
      is_lookup  <= (op_kind == OP_LOOKUP);
      is_release <= (op_kind == OP_RELEASE);
      tap        <= op_tap;
      loc_bit    <= (op_kind == OP_LOOKUP) ? 16'd0 : 16'd1 << {op_loc[LOC_W-1 -: 2], op_loc[1:0]};
      base       <= (op_kind == OP_LOOKUP) ? {1'b1, op_digest[DIGEST_W-1 -: TAG_W], 5'(1) << op_tap, op_handle}
                                           : op_wdata;
      pref_held  <= pref;
    end

  // RAMS
  logic [ENTRY_W-1:0]  ram_rd [S][N];
  logic [ENTRY_W-1:0]  wr_data [S][N];
  logic [S*N-1:0]      write_way;
  logic [BUCKET_W-1:0] wr_addr [S];

  for (genvar s = 0; s < S; s++) begin : g_sub
    assign wr_addr[s] = sweep_busy ? sweep_addr : bucket[s];
    for (genvar w = 0; w < N; w++) begin : g_way
      for (genvar k = 0; k < SLICES; k++) begin : g_slice
        pd_table_ram u_ram (
          .clk,
          .rd_addr (rd_addr[s]),
          .rd_data (ram_rd[s][w][18*k +: 18]),
          .wr_en   (write_way[N*s+w]),
          .wr_addr (wr_addr[s]),
          .wr_data (wr_data[s][w][18*k +: 18])
        );
      end
    end
  end

  // CYCLE 1: RAM OUTPUT TO FABRIC
  // The block RAM output arrives late in the cycle, so at most one LUT sits before these registers
  // and each LUT reads one RAM. The compare takes the tag from a copy kept beside each way, loaded
  // in cycle 0 and used in cycle 1 only.
  entry_t           way [S][N];
  logic [TERMS-1:0] terms [S][N];         // all set: the way matches
  logic [7:0]       outranks;             // rank(tap) > rank(k), indexed by the held tap k

  // Taps 5 to 7 never occur and rank as 0.
  function automatic logic [2:0] rank_of(input logic [14:0] p, input logic [TAP_W-1:0] t);
    return (t < 5) ? p[3*t +: 3] : 3'd0;
  endfunction

  for (genvar s = 0; s < S; s++) begin : g_read
    for (genvar w = 0; w < N; w++) begin : g_way
      entry_t           e;
      logic [TAG_W-1:0] e_tag, near_tag;
      logic [4:0]       e_taps, near_tap;
      logic             near_lookup;
      logic [TERMS-1:0] t;

      (* keep *)
      always_ff @(posedge clk) begin
        near_tag    <= op_digest[DIGEST_W-1 -: TAG_W];
        near_tap    <= 5'(1) << op_tap;
        near_lookup <= (op_kind == OP_LOOKUP);
      end

      // Tag bits 0 and 51 share a RAM with taps[4] and valid, and no pair 2j+1, 2j+2 straddles two RAMs.
      assign e      = ram_rd[s][w];
      assign e_tag  = e.tag;
      assign e_taps = e.taps;
      for (genvar j = 0; j < PAIRS - 1; j++) begin : g_pair
        assign t[j] = (e_tag[2*j+1 +: 2] == near_tag[2*j+1 +: 2]);
      end
      assign t[PAIRS-1] = !(e_taps[0] && near_tap[0] || e_taps[1] && near_tap[1]);
      assign t[PAIRS]   = !(e_taps[2] && near_tap[2] || e_taps[3] && near_tap[3]);
      assign t[PAIRS+1] = (e_tag[0] == near_tag[0]) && !(e_taps[4] && near_tap[4]);
      assign t[PAIRS+2] = (e_tag[TAG_W-1] == near_tag[TAG_W-1]) && e.valid && near_lookup;

      always_ff @(posedge clk)
        if (stage1) begin
          way[s][w]   <= e;
          terms[s][w] <= t;
        end
    end
  end

  always_ff @(posedge clk)
    if (stage1)
      for (int k = 0; k < 8; k++)
        outranks[k] <= rank_of(pref_held, tap) > rank_of(pref_held, TAP_W'(k));

  // CYCLE 2: COMPARE
  // Every way builds the entry it would receive from its own fields, so the write data never
  // waits for the subtable priority and each way's RAMs get their own data registers.
  logic [N-1:0]        lead [S];          // first hit inside the subtable, one-hot
  logic [S-1:0]        sub_hit, sub_insert;
  logic [S*N-1:0]      spare;             // way for an insert, release or debug access
  logic                full;
  logic [HANDLE_W-1:0] cand_handle [S];
  logic [S-1:0]        cand_keep;         // a match here leaves the held handle in place
  logic [N:1]          fill [S];          // fill[k]: at least k ways valid
  logic [N-1:0]        free_way [S];      // lowest invalid way, one-hot
  logic                load_data;

  // The data registers are zero whenever the sweep writes.
  assign load_data = stage2 && !sweep_start && !sweep_busy;

  for (genvar s = 0; s < S; s++) begin : g_compare
    logic [N-1:0]        valid, hits, keep;
    logic [HANDLE_W-1:0] held [N];
    logic                upper;

    for (genvar w = 0; w < N; w++) begin : g_way
      entry_t              e, update;
      logic [HANDLE_W-1:0] e_handle;

      assign e        = way[s][w];
      assign e_handle = e.handle;
      assign held[w]  = e_handle;
      assign valid[w] = e.valid;
      assign hits[w]  = &terms[s][w];
      assign keep[w]  = !(RANKED && outranks[e_handle[HANDLE_W-1 -: TAP_W]]);
      assign lead[s][w] = hits[w] && !(|(hits & N'((1 << w) - 1)));

      assign update = is_release ? {1'b0, e.tag, e.taps, e.handle}
                                 : {base.valid, base.tag, base.taps | (hits[w] ? e.taps : 5'd0),
                                    (hits[w] && keep[w]) ? e.handle : base.handle};

      always_ff @(posedge clk)
        wr_data[s][w] <= load_data ? update : '0;
    end

    // priority mux in two levels after the hits
    assign upper          = hits[0] || hits[1];
    assign cand_handle[s] = upper ? (hits[0] ? held[0] : held[1]) : (hits[2] ? held[2] : held[3]);
    assign cand_keep[s]   = upper ? (hits[0] ? keep[0] : keep[1]) : (hits[2] ? keep[2] : keep[3]);
    assign sub_hit[s]     = |hits;

    // sums of products, so that each bit stays one LUT
    assign fill[s][1] = |valid;
    assign fill[s][2] = valid[0] && (valid[1] || valid[2] || valid[3]) || valid[1] && (valid[2] || valid[3])
                        || valid[2] && valid[3];
    assign fill[s][3] = valid[0] && valid[1] && (valid[2] || valid[3]) || valid[2] && valid[3] && (valid[0] || valid[1]);
    assign fill[s][4] = &valid;
    for (genvar w = 0; w < N; w++) begin : g_free
      assign free_way[s][w] = !valid[w] && &(valid | ~N'((1 << w) - 1));
    end
  end

  // least loaded bucket, ties to the lowest subtable
  function automatic logic fewer(input logic [N:1] a, input logic [N:1] b);
    return |(b & ~a);
  endfunction

  assign full = &{fill[0][N], fill[1][N], fill[2][N], fill[3][N]};

  for (genvar s = 0; s < S; s++) begin : g_insert
    logic [S-1:0] beats;                  // bucket s is the better choice against bucket t

    for (genvar t = 0; t < S; t++) begin : g_against
      if (t < s) begin : g_lower
        assign beats[t] = fewer(fill[s], fill[t]);
      end else if (t > s) begin : g_higher
        assign beats[t] = !fewer(fill[t], fill[s]);
      end else begin : g_self
        assign beats[t] = 1'b1;
      end
    end

    assign sub_insert[s] = &beats;
    for (genvar w = 0; w < N; w++) begin : g_way
      assign spare[N*s+w] = loc_bit[N*s+w] || is_lookup && sub_insert[s] && free_way[s][w];
    end
  end

  // entry at op_loc
  entry_t             loc_entry;
  logic [ENTRY_W-1:0] loc_sub [S];

  for (genvar s = 0; s < S; s++) begin : g_loc
    assign loc_sub[s] = (loc_bit[N*s] ? way[s][0] : '0) | (loc_bit[N*s+1] ? way[s][1] : '0)
                        | (loc_bit[N*s+2] ? way[s][2] : '0) | (loc_bit[N*s+3] ? way[s][3] : '0);
  end
  assign loc_entry = loc_sub[0] | loc_sub[1] | loc_sub[2] | loc_sub[3];

  logic [N-1:0]        lead_q [S];
  logic [S-1:0]        sub_hit_q;
  logic [S*N-1:0]      spare_q;
  logic [HANDLE_W-1:0] held_handle [S];
  logic [S-1:0]        held_keep;
  logic                full_q;
  logic                write_ok;          // cycle 3 of an operation that writes
  entry_t              loc_entry_q;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      write_ok <= 1'b0;
    else
      write_ok <= stage2 && kind != OP_DBG_RD;

  always_ff @(posedge clk)
    if (stage2) begin
      for (int s = 0; s < S; s++) begin
        lead_q[s]      <= lead[s];
        held_handle[s] <= cand_handle[s];
      end
      sub_hit_q   <= sub_hit;
      held_keep   <= cand_keep;
      spare_q     <= spare;
      full_q      <= full;
      loc_entry_q <= loc_entry;
    end

  // CYCLE 3: DECIDE AND WRITE
  logic [S-1:0]        sub_first;
  logic                match;
  logic [S*N-1:0]      pick;
  logic [HANDLE_W-1:0] merged_handle;
  logic                merged_keep;

  assign match = |sub_hit_q;
  for (genvar s = 0; s < S; s++) begin : g_first
    assign sub_first[s] = sub_hit_q[s] && !(|(sub_hit_q & S'((1 << s) - 1)));
  end
  for (genvar i = 0; i < S * N; i++) begin : g_pick
    assign pick[i] = sub_first[i / N] && lead_q[i / N][i % N] || !match && spare_q[i];
  end

  assign merged_handle = (sub_first[0] ? held_handle[0] : '0) | (sub_first[1] ? held_handle[1] : '0)
                         | (sub_first[2] ? held_handle[2] : '0) | (sub_first[3] ? held_handle[3] : '0);
  assign merged_keep   = |(sub_first & held_keep);

  for (genvar i = 0; i < S * N; i++) begin : g_write
    assign write_way[i] = sweep_busy || write_ok && pick[i];
  end

  // RESULT, registered as the write happens
  always_ff @(posedge clk or posedge rst)
    if (rst)
      res_valid <= 1'b0;
    else
      res_valid <= stage3;

  always_ff @(posedge clk)
    if (stage3) begin
      res_kind    <= kind;
      res_match   <= match;
      res_replace <= RANKED && match && !merged_keep;
      res_insert  <= is_lookup && !match && !full_q;
      res_full    <= is_lookup && !match && full_q;
      res_free    <= (match && !merged_keep) ? merged_handle : base.handle;
      res_entry   <= loc_entry_q;
      res_loc     <= '0;
      for (int s = 0; s < S; s++)
        for (int w = 0; w < N; w++)
          if (pick[N*s+w])
            res_loc <= {2'(s), bucket[s], 2'(w)};
    end
endmodule
