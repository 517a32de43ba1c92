pallet-dedup design review
==========================

The architecture plan was reviewed against the requirements before any design work, by working concrete cases through it. The specification then changed the plan in several places (a non-overlapping 4-cycle table operation, due times stored in wheel slots with W segments, D = 96, L = 448, the range of T, the 4,096-cycle rejoin and the flush on a transmit reset), so we reviewed it again in the same way. Rows R1 to R13 are the findings on the plan, S1 and S2 are cases that shaped the specification, and F1 to F11 are the findings on the specification. Every row gives the case that fails, the fix or the reason for none, and what covers it. Tests named ``test_*`` are in ``model/tests/``, cases are in ``tests/cases/`` and the Murphi models are in ``model/murphi/``.

We recomputed the specification's budgets and found them consistent: a tap holds at most 2,015 records (1.488 records/us over W + T + L = 1,354.5 us) and about 21,000 of its 65,536 ring words, five taps fill under 7,500 wheel slots, the merge backlog behind a burst is bounded by 40 cycles even during a ramp, the SRAM carries 93 M of its 150 M words/s in both variants, and banks 3 and 6 of the CABGA756 have the 64 pins each SRAM needs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The FCS was hashed. Copies of a 200-byte IPv4 frame before and after a router (TTL 64 and 63, other MACs) differ in their FCS, so every altered copy over 64 bytes was missed.
     - critical
     - Hash through a four-byte delay so the FCS is never fed, and leave it out of the length term.
     - ``test_fcs_is_not_fed``, ``test_router_hop_copies_collide``, ``test_router_hop_pairs_deduplicated``, ``a_ttl_mac.case``, ``b_ttl_mac.case``
   * - R2
     - Admission ignored the release path. In variant B with five taps of unique 1,518-byte frames and T at its floor, admitted frames reached the wire up to 1.2 us after ts + W + T.
     - critical
     - "Released" is the first byte on the wire. Admit only if B + 4L <= 4T, with L = 448 derived from D, the release pipeline, the SRAM read and the frame FIFO.
     - ``test_exact_boundary_at_minimum_tick``, ``test_exact_boundary_at_default_tick``, ``test_saturated_port_drops_for_rate``, ``a_oversubscribed.case``, ``b_oversubscribed.case``
   * - R3
     - Virtual time in whole cycles. A byte is 0.75 cycle, so rounding up dropped 1,106 of 100,000 survivors on a port with room, rounding down let the wire lag without bound, and an absolute finish time wrapped after a 7 ms idle gap.
     - major
     - Count the backlog in quarter cycles (byte 3, cycle 4), relative to the last due time, saturating at zero, and clear it on an idle port.
     - ``test_backlog_counts_wire_bytes_in_quarter_cycles``, ``test_idle_port_backlog_cleared``, ``a_idle_gap.case``, ``b_idle_gap.case``
   * - R4
     - Allocation split across a one-sided reset. An RXC lost after SOF left an allocation the core never saw, so reclaim stopped, or a packer restarting at 0 overwrote pending frames. A core or SRAM reset left stale table, record and wheel contents, and reclaim could pass records allocated but not received.
     - critical
     - The core owns allocation, reclaim stops at the last record received, the packer restarts from the core's head after a local reset, and a core or SRAM reset sweeps the table, records and wheel before any port accepts.
     - ``ownership.m``, ``a_rx_stop.case``, ``murphi_a_rejoin_short_frame.case``, ``a_rx_reset.case``, ``b_rx_reset.case``, ``a_core_reset.case``, ``b_core_reset.case``, ``a_sram_reset.case``, ``b_sram_reset.case`` (each reset in mid-traffic with a frame in the first cycle after it, the written-up-to pointer checked after every receive reset and reclaim checked to reach the head at the end)
   * - R5
     - Lowering W at run time. W from 1 ms to 10 us at 7.44 Mpps made about 7,360 slots due at once, ahead of every lookup, for up to 157 us.
     - major
     - Apply a decrease as a ramp of one cycle in four, so due times never decrease. An increase applies at once.
     - ``test_decrease_ramps_one_cycle_in_four``, ``test_due_times_never_decrease``, ``a_w_step.case``, ``b_w_step.case``
   * - R6
     - A host debug write during traffic cleared a way that a new insert reused, so the old slot released the new frame 300 us early and the old buffer was never freed.
     - major
     - Accept debug writes only with ingest stopped and the wheel empty. Debug reads are their own operation class with free order.
     - ``a_debug_read.case``, ``b_debug_read.case`` (debug reads during traffic, a write refused then with the entry unchanged, writes accepted and read back once idle)
   * - R7
     - A statistics snapshot waited for a lost RXC and blocked the in-order bridge, including the PHY reset that would restore it. Local resets also cleared counters.
     - major
     - The snapshot skips down domains and flags them. Local resets never clear statistics.
     - ``a_snapshot_stop.case``
   * - R8
     - Identical frames on one tap (a retransmission 20 to 300 us later) were dropped as copies.
     - major
     - Each entry keeps its set of taps. A hit from a tap already in the set is a miss, and the first match in subtable then way order is taken.
     - ``test_same_tap_repeats_are_distinct_packets``, ``test_copy_tap_repeat_matches_other_entry``, ``test_copy_matches_oldest_unmatched_frame``, ``a_same_tap.case``, ``b_same_tap.case``
   * - R9
     - SRAM 0's 65th pin fell in bank 4, so its shell region could not hold its own I/O.
     - major
     - Tie OE# low, so each SRAM has 64 signals and fits its own 64-pin bank (6 or 3).
     - ``make pins`` (``scripts/check_pins.py``: one pin and I/O standard for every port, every pin in the bank of its plan)
   * - R10
     - A transmit PLL unlock stopped reads, so no buffer was freed and every tap dropped at SOF after 1.38 ms.
     - major
     - Free survivors released to a port whose transmit domain is in reset, and count them.
     - ``test_tx_hold_drops_survivors_offered``, ``test_tx_hold_other_port_unaffected``, ``a_tx_reset.case``, ``b_tx_reset.case``
   * - R11
     - A copy skewed by exactly 1 ms at W = 1 ms was missed about half the time, from the EOF timestamp spread and the half-open window.
     - minor
     - W reaches 1 ms plus a guard of 17 cycles (4 of timestamp spread, 9.4 of reference error, 3 for the earlier EOF of an untagged copy, see F11).
     - ``test_one_ms_skew_caught_at_maximum_window``, ``a_window_edge.case``
   * - R12
     - Records with a bad FCS or length had no stated handling. Looked up, a bad first copy made the good ones duplicates, and never freed they stopped reclaim.
     - minor
     - Such records skip the table, are freed at once and are counted.
     - ``test_bad_first_copy_does_not_hide_good_copy``, ``test_length_limits``, ``a_fcs_errors.case``, ``b_fcs_errors.case``
   * - R13
     - The variant A select bit had no path from the parser to the wheel, and the stored-to-line ratio was 0.99 (a 1,521-byte frame), not 0.85.
     - minor
     - Carry the bit in the record and the slot. Size the ring and the arbiter shares from 15.5 M words/s per tap.
     - ``test_select_bit_chooses_tool_port``, ``test_select_bit_symmetric``, ``a_min_max.case``, ``make tb-rate-max`` (maximum frames at line rate on every tap, outside CI)
   * - S1
     - Variant A, W = 1 ms, T = 200 us, minimum frames. Port 4 has 150 us of admitted frames queued when its transmit domain is reset for 1 ms. The queued frames are neither read nor freed, reclaim stalls, every tap drops at SOF, and after the reset new frames go late behind a zero virtual backlog.
     - critical
     - A transmit reset flushes and frees every admitted frame, and admission resumes with B = 0 only once the reset has ended and the flush is complete.
     - ``ownership.m``, ``test_tx_hold_resumes_with_zero_backlog``, ``murphi_a_tx_reset_pulse.case``, ``a_tx_reset.case``
   * - S2
     - Tap 0 sends 100 identical minimum frames 2 us apart and tap 1 the copies 600 us later. Frames 17 to 100 find their 16 candidate ways full, are untracked, and 84 duplicates pass.
     - major
     - None in this version. The 16 ways of one digest bound the identical live frames that can be tracked, and the specification states the limit.
     - ``test_s2_many_identical_frames_defeat_dedup``, ``test_seventeen_frames_sharing_low_digest_bits``, ``a_chain_s2.case``, ``b_chain_s2.case`` (100 identical frames, every copy caught, and the primary's bucket read back whole, half matched and empty after the last release)
   * - F1
     - Ingest disabled during configuration, the host writes WINDOW = 50,000 and then WINDOW = 60,000. The second write is held until the merge issues an operation with key at or after the first write's cycle, but with no traffic none is issued. The in-order bridge then blocks every later command, including the one that enables ingest.
     - major
     - Hold the second write only until ``now - D`` has passed the first write's cycle and no lookup with an earlier key is pending, which needs no traffic.
     - ``a_window_writes.case``, ``b_window_writes.case``
   * - F2
     - Variant B, T = 32,767, five taps of unique 64-byte frames. Admission keeps B up to 4 (T - L) = 129,276 quarter cycles, about 513 frames of 252 each. The frame FIFO holds 64 of them, so some 450 descriptors must wait, and the specification gives no depth for the descriptor FIFO. A shallower FIFO stalls releases, the table loop and the lookups, and the 40-cycle merge allowance in L no longer holds.
     - major
     - Give each port a descriptor FIFO of 512 entries (41 bits, two block RAMs), or lower the ceiling of T to what the FIFO holds. The FIFO now has 1,024 entries of 45 bits. With frames up to 9,600 bytes the ceiling of T fell to 30,500, so at most 4 (30,500 - 448) + 252 = 120,460 quarter cycles, 478 minimum frames, wait. A FIFO of 512 entries would again hold them, and it has not been shrunk.
     - ``test_max_tick_queue_stays_under_512_descriptors``, ``test_max_tick_lookups_while_queue_full``, ``a_max_tick.case``, ``b_max_tick.case``
   * - F3
     - A transmit reset of PHY 4 must reach the reader in the sram domain and its completion must reach admission in the core, and SRAM parity errors are counted in the core. None of these crossings is in the clock crossing table, so none gets a synchronizer check or a routed-delay bound.
     - major
     - Add the flush request (core to sram), its acknowledgement (sram to core) and the parity error pulses (sram to core) as handshake crossings bounded by one destination period.
     - ``make signoff-A``, ``make signoff-B`` (``scripts/check_crossings.py``) on routed results. It passes on the three routed results of variant A in ``runs/signoff.md`` and has not been run on variant B since the crossing table changed.
   * - F4
     - A flush reported only while the reader sees the reset. Two consecutive host writes set and clear RESET.TX[4] within about 0.2 us while 100 descriptors are queued. Freeing them takes at least 100 sram cycles (0.67 us), so the reset ends before the reader reports, admission waits for good and every later survivor of the port is dropped. Found by the ownership model in six steps.
     - major
     - The core requests the flush by handshake when it sees the reset and ignores older acknowledgements, and the reader completes and acknowledges it even after the reset ends (Protocol models).
     - ``ownership.m``, ``murphi_a_tx_reset_pulse.case``, and in ``sram_tb`` reset pulses of 1 to 3 ns between two sram edges with every descriptor queued before each checked to be flushed
   * - F5
     - The model cannot follow a transmit reset exactly. TXHOLD rises at cycle h and a survivor due at h - 60 is released at h + 36 or later, so the RTL frees it while a model comparing its due with h admits it. Frames already in the frame FIFO (up to 64 minimum frames) are lost at the reset and counted nowhere.
     - major
     - Trace each release's admission outcome and each flushed handle, and replay them in the model. Count the frames lost from the frame FIFO in ``TX_RESET_DROP``: the reader counts the frames it handed over less those the MAC sent, and the count still owed when the flush ends is lost (Frames lost at a transmit reset).
     - ``test_tx_hold_drops_survivors_offered`` (margins of 700 cycles only), the ``ADM`` and ``FREE`` trace lines replayed by the checker, ``a_tx_reset.case``, ``b_tx_reset.case``, ``murphi_a_tx_reset_pulse.case`` (frames lost from the frame FIFO), ``sram_tb`` (every frame freed after its last read either sent by a MAC model or counted lost once, with frames waiting in the frame FIFO at a reset), ``tx_port_tb`` (the count of frames sent steps once per whole frame and survives a reset and a clear)
   * - F6
     - RXC lost after the first words of a long frame. The written-up-to pointer has passed those words, so after the rejoin at the same address a shorter frame's read is allowed before its own words are written. Only W >= 938 cycles hides it. Found by the ownership model.
     - minor
     - Advance the pointer only at the last word of a complete frame (Protocol models). The packer marks that word and pushes it with the frame's record.
     - ``ownership.m`` (``PTR_FIX``), ``murphi_a_rejoin_short_frame.case``, ``a_rx_stop.case``, ``a_rx_reset.case``, ``b_rx_reset.case``, ``a_chain_rx_stop.case``, ``b_chain_rx_stop.case`` (the pointer checked after every receive reset), ``sram_tb`` (a 100-byte frame written over 40 abandoned words is not read before its own last word), ``rx_port_tb`` (the mark and the record pushed in one cycle, with holds swept across the end of a frame)
   * - F7
     - PHY 1 RXC stops and restarts with 64-byte frames at line rate. During the 4,096-cycle rejoin hold the MAC is in reset, so about 65 frames are in neither ``RX_FRAMES`` nor ``RX_SOF_DROP``, although "the tap is in reset" is listed as a SOF drop and the checker expects every unrecorded frame there.
     - minor
     - Keep the MAC and its counters out of the hold and drop in the packer, or state that frames in the hold are not counted and exempt them in the checker.
     - ``rx_port_tb`` (a reset in mid-traffic, and SOFs in the last and first cycles of a reset). ``a_rx_rejoin.case``, ``b_rx_rejoin.case`` (minimum frames at line rate through the hold, counted after the rejoin)
   * - F8
     - W stepped from 1 ms to 10 us under five taps of unique 64-byte frames. Lookups at 7.44 M/s and releases at 9.92 M/s give 17.36 M/s against 23.44 M/s of table capacity, a margin of 1.35 where the plan set 1.5.
     - minor
     - A ramp of one cycle in twelve peaks at 15.6 M/s (margin 1.51) but stretches a full decrease to 11.9 ms. Otherwise the easing must be recorded.
     - ``test_decrease_ramps_one_cycle_in_four`` checks the present ramp, ``test_w_step_full_steps_at_full_load``, ``make tb-rate-wstep`` (outside CI)
   * - F9
     - W = 93,766, then 50,000 written at c1 and 60,000 at c1 + 40,000, while W_eff = 83,766. Judged against the previous register value the second write is an increase, W_eff falls to 60,000 at once and due times go back 23,766 cycles.
     - minor
     - Judge an increase or a decrease against W_start = W_eff(c) of the running segment.
     - ``test_second_write_starts_from_current_window``
   * - F10
     - A 1,600-byte giant on a tap whose ring has exactly 192 free words. If ``frame_words(len)`` is ceil(len / 8) = 200, head_addr passes tail_addr by 8 words, the room test then sees an almost empty ring and the next frames overwrite pending ones. The specification does not define ``frame_words``.
     - minor
     - Define ``frame_words(len) = min(ceil(len / 8), 191)``, the stored cap.
     - ``rx_port_tb`` (giants of 1,600 and 2,100 bytes into a ring with 192 and 191 words free)
   * - F11
     - The planned outer-VLAN skip (EXCLUDE bit 3). A 200-byte tagged frame on tap 0 and its 196-byte untagged copy on tap 1 keep the same bytes but feed n = 196 and 192 to the length term, so they never match. The untagged copy's EOF is also 3 cycles early, which the 16-cycle guard cannot absorb at a 1 ms skew (4 + 9.4 + 3 = 16.4).
     - minor
     - With the extension, leave a skipped tag out of n and raise the guard to 17 cycles.
     - ``test_tagged_copy_matches_untagged_with_bit_3``, ``test_tag_skip_feeds_bytes_after_the_tag_and_shorter_length``, ``test_default_window_takes_guard_of_18``, ``test_one_ms_skew_caught_at_maximum_window``, ``rx_port_tb`` (``EXCLUDE`` at 0x1F on random frames), ``a_vlan_id_skip.case``, ``b_vlan_id_skip.case``, ``a_vlan_id_skip_off.case``, ``b_vlan_id_skip_off.case``

Identical frames in the pending table
-------------------------------------

The pending table now tracks identical frames from one tap as a chain. A digest keeps one primary entry, a companion in the primary's bucket holds each tap's next unmatched frame from the second live frame on, and a frame RAM indexed by wheel slot holds each frame's handle and link. We worked cases through the changed specification against the bar set for it: every copy from tap t matches the oldest live frame of its digest that t has not matched, the table carries 1.5 times the worst-case load and 1.35 times the peak of a ramp, the block RAMs fit the device, and a frame is untracked only under table pressure.

These cases resolve as the specification says:

- a match of an older frame followed 4, 5 or 6 cycles later by the release of the frame it names, and by a second late write to the same companion
- an append and the release of the digest's only frame, in either order
- a variant B replacement one operation before the replaced frame's release, inside a chain of two and of three
- a slot number reused 4 cycles after its release, a tap that stops mid-chain and rejoins, a core reset with chains live and W changes with chains live

The formats add up to 72, 72 and 36 bits with handles of 14 and links of 13 bits, the margins are exactly 63/40 = 1.575 and 27/20 = 1.35, and the specification's count of block RAMs, 134 / 136 at the review and 132 / 134 since it was recounted from synthesis, leaves 76 / 74 of 208. Rows D1 to D4 are the faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Variant B, W = 1 ms. Taps 0 to 3 carry unrelated 64-byte frames at line rate, every packet is sent again on its own tap 538 us later, and tap 4 carries tap 0's frames 100 us late. The table peaks at 5,956 entries (36 %). Each repeat needs a companion in its primary's bucket, which other digests' new primaries have filled in the meantime, so 1.1 % of the repeats are untracked and tap 4's copies of them pass. New digests at the same load were untracked once in 128,000. With a fifth unrelated tap in place of the copies, 5.3 % of the repeats are untracked at 7,445 entries. These figures are an occupancy estimate from the placement and release rules alone, two seeds of 16,000 packets per tap. The rate depends on the repeat gap, and the 7.5e-4 in the specification comes from a gap of 50 us.
     - major
     - None found that keeps a release to the one bucket named by its slot. Counting a single primary as two ways when a bucket is chosen, or a fifth way per bucket for companions only (16 more block RAMs), lowers the 5.3 % only to 3.7 % and 2.0 %. The specification must withdraw the claim that a frame is never untracked because its digest has two live frames, and the limit goes on the known-issues list with its worst figure. Done: the specification states the limit under Lookup and gives the sweep under Missed-duplicate rates. The bit-exact model's worst figure is 3.8 % of the repeats at a 538 us gap with five unique taps, and 1.0 % (0.47 % of the copies missed) with tap 4 copying tap 0. The known-issues list carries it.
     - ``a_chain_companion_full.case``, ``b_chain_companion_full.case`` show at the top level that a repeat whose primary's bucket is full is untracked and that its copies pass as the model says. The repeat gap sweep of ``make rates``, 7 us to 1 ms in both settings, counts frames untracked at lookup steps 2 and 4 apart, and its figures are in the run record "Missed-duplicate rates from the model".
   * - D2
     - A tracked slot is released in cycle 0 and its result is valid in cycle 6. The next slot is untracked and is issued in cycle 4, and because it does not go to the table it reaches the release queue first. Its frame leaves the tool port ahead of a frame that arrived earlier, and admission sees a due time go backwards. The former four-cycle operation had its result before the next issue, so the change opens this case, and D1 makes untracked slots frequent under repeat traffic.
     - major
     - Every release takes an operation slot, and an untracked one passes through the pipeline without a table access so that its result comes in its own cycle 6. The rate figures already count every release as an operation. Done in the specification (Release and Pipeline), in the model, which counts an untracked release as an operation, and in the merge, which issues every release to the table and queues releases only from its results.
     - ``table.m`` (``UNTRACKED_PIPE``), ``murphi_a_untracked_release.case``, ``murphi_b_untracked_release.case``, ``test_d2_untracked_and_tracked_releases_alternate``, the random mix of ``table_tb`` (untracked releases between tracked ones 4 to 8 cycles apart, in ring order), ``a_chain_release_order.case``, ``b_chain_release_order.case`` (a full group of buckets and rows of minimum frames on every tap at line rate, so that an untracked slot falls due on the same cycle as the tracked one before it 40 to 60 times, all on one tool port whose order and wire times the checker compares with the model)
   * - D3
     - The table model has one subtable of one bucket, so it cannot tell a forward keyed on the way alone from one keyed on subtable, bucket and way. In the device a lookup accepted 4 cycles after a late write to way 2 of bucket 5 in subtable 0, reading bucket 9 of subtable 0 or bucket 5 of subtable 1, would then take the other digest's companion in place of its own way 2 and write it back in cycle 3, losing a primary or a companion. The subtable priority that selects the frame RAM address is not exercised either.
     - minor
     - Give the model two subtables whose buckets have the same index, and run a second configuration with two buckets in one subtable. Where either runs past five minutes, say so in the specification and cover the case with a directed test.
     - ``make model`` runs ``table.m`` also with two subtables and with two buckets of one subtable, each within five minutes, and ``make model-planted`` shows that both catch a forward keyed on the way alone (``FORWARD_ADDRESS``). ``table_tb`` runs a directed test (``forward_by_address``) in both variants: a late companion write to way 2 of bucket 5 in subtable 0, followed 4, 5 and 6 cycles later by a lookup or a release whose own companion sits at way 2 of bucket 5 in subtable 1 or of bucket 9 in subtable 0. It fails on a copy of the table whose forward matches the way alone, the way and bucket alone, or the way and subtable alone (run record "Unit testbench checks"). No top-level case aims an operation at those cycles, because the parsers' latency decides when a lookup reaches the table.
   * - D4
     - The occupancy table allows for one lookup in flight. A lookup's result comes in its cycle 6 and the next lookup can be accepted in cycle 4, so two lookups can hold promised slots.
     - minor
     - Correct the margin to 745 slots, still 9.1 %. Done under Wheel and table occupancy.
     - A simulation check in ``pd_core`` that at most two lookups hold promised slots, run by ``core_tb`` and the top-level testbench.

The plan's first form of this change was read the same way before the specification was written, and the four faults below shaped it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Tap 0 sends 100 identical frames and the companion lands in another subtable, whose bucket index needs digest bits that no entry holds. A release cannot reach the companion, every chained digest leaks a way, and after 8,192 appends its pointers name reused slots.
     - critical
     - The companion takes a free way in the primary's own bucket, which every operation on the primary reads in the same cycle. With no free way the frame is untracked and counted (row D1).
     - ``a_chain_s2.case``, ``b_chain_s2.case`` (100 identical frames, copies 600 us later on another tap, every copy caught and the bucket read back empty), ``test_chains.py``, and the untracked rate with chains at full load in the run record "Missed-duplicate rates from the model"
   * - C2
     - The wheel copies slots into its read-ahead buffer when they are stored. In variant B a copy replaces the handle of a frame whose slot is already buffered, the release hands out the old handle twice, the new record is never freed and the tap's reclaim stops.
     - critical
     - The fields that change after an append (handle, link) live in a frame RAM indexed by slot, read by the operation itself and never from the read-ahead copies. A slot names only its primary, which does not move.
     - ``b_chain_replace_due.case`` (a replacement one cycle before the replaced frame's due time, no double free, the tap receiving long after), ``table.m`` with a frame RAM write meeting the read-ahead
   * - C3
     - Releases of frames from a window ago and chained duplicates now both run at full rate. At 6 cycles for a chained match the worst mix has a margin of 1.26, and during a W decrease ramp the table falls behind.
     - major
     - The dependent frame RAM read overlaps the next operation, so every class starts once every 4 cycles, and a late companion write is forwarded rather than waited for. The table-rate section gives the worst mix, 1.58 against 14.88 M operations/s and 1.35 at the ramp peak.
     - ``table.m`` (the overlap and the forward), ``table_tb`` (forwards 4 to 6 cycles after a late write), ``make tb-rate-chains`` (identical minimum frames on every tap at 98.5 % of the line rate with W lowered after one window, both variants, in the run record "Full-rate runs in Verilator")
   * - C4
     - A variant B companion needs five pointers, the newest slot and a none encoding, 85 bits against 72, and a chained slot would need 64 bits against 36.
     - major
     - Five 14-bit pointers fill the companion, the newest slot and the companion's way sit in the chained primary beside its tag, and the changing fields go to the frame RAM.
     - The entry, companion, slot and frame RAM tables of the specification. Synthesis counts 132 (A) and 134 (B) block RAMs of 208.

Recomputing the I/O budgets and the hold analysis of the routed design found three faults, each a line that passed or failed with nothing to stand on. The budget fixes are in ``doc/pinout.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - RXD and RX_CTL went straight into IDDRX1F cells, so the receive window hung on the delay from each RXC pin to the IDDRX1F clock pins, which neither the cell database nor nextpnr gives (it puts 0.25 ns on every clock pad, PCLK and GR_PCLK alike). Outside 0.181 to 1.629 ns a bit is taken in the wrong half cycle, and PHY 2 and PHY 5 take RXC on GR_PCLK pins, which have the longest path.
     - major
     - The PHYs delay their own receive clock, and every data pin passes a DELAYG in SCLK_CENTERED mode (code 39) into its IDDRX1F, the data sheet's GDDRX1_RX.SCLK.Centered scheme, whose window at the pins needs no clock delay. The GR_PCLK PHYs take code 83 for an assumed 0.82 to 1.38 ns of extra clock delay. That compensation stays an assumption, and a board moves the window with the PHY's receive clock delay over MDIO.
     - ``make budgets-A``, ``make budgets-B`` (a DELAYG with the right code on every receive pin, each RXC pin's function, a receive line per PHY), ``check_ioregs.py`` in ``make pack-A`` and ``make pack-B``, ``make rgmii-window`` and ``make rgmii-window-planted``, ``io_budget_delay_removed.case``, ``io_budget_mode_changed.case``
   * - I2
     - The SRAM budget had no figure for the clock skew between the I/O cells of a bank and between ``clk_sram`` and ``clk_sram_cap``, so nothing came off its thinnest margins (0.513 ns of write setup, 0.644 ns of read setup). With the capture phase set by register, steps 0, 1, 6 and 7 break one of them once any skew is allowed.
     - major
     - Take the primary clock skew (0.3 ns, assumed until the data sheet's figure is confirmed) off every SRAM line, check the static lines at the reset step and the two crossings at the worst end of steps 0 to 7. Every line meets at steps 2 to 5, and the check works that range out and compares it with the document.
     - ``make budgets-A``, ``make budgets-B``, ``io_budget_no_skew_figure.case``, ``io_budget_stale_steps.case``
   * - I3
     - nextpnr's hold check has never been seen to fail on the LFE5U-85F. No run has printed a hold violation, so a routed hold failure could pass unseen if the analysis skipped it.
     - major
     - Route an out-of-context design with a planted hold violation (a capture flop clocked through a LUT 80 columns away) and its clean twin, and require nextpnr and ``scripts/pnr_summary.py`` to fail on the first and pass the second. nextpnr does report it (-2.51 ns) and exits with an error. Because its analysis gives the global network zero delay and counts only the last clock net's route as skew, ``scripts/check_clock_nets.py`` also requires every clock pin to be reached over clock network wires only, with five fabric routes accepted by name and reason.
     - ``make hold-check``, ``make clock-nets-planted``, ``make clock-nets-A``, ``make clock-nets-B`` (in ``make signoff-A`` and ``make signoff-B``), ``runs/hold_check.md``
   * - I4
     - nextpnr 0.11.1 counts a block RAM clock pin as a fabric load, allows such a clock only global lines 0 to 7, and hands lines to its buffers newest first. The clock-only clocks (tx90, usb, the capture clock and the tool ports' receive clocks) took the low lines, and ``clk_core``, ``clk_sram``, ``phy_rxc[0]`` and ``phy_rxc[1]`` were left unrouted with no warning in every run of the sixteenth to eighteenth attempts. Timing still passed, because nextpnr gives a global net zero delay whether it is routed or not.
     - critical
     - Every clock without block RAM loads gets a DCCA of its own in the RTL (``pd_global_buffer``), pinned to the site nextpnr chose for it, and nextpnr routes these after its own buffers, which keep lines 0 to 7 for the eight block RAM clocks of B (seven of A). The clock net check fails any clock net without routing.
     - ``make clock-nets-A``, ``make clock-nets-B``, ``runs/pnr_full.md`` (nineteenth attempt)

The host program and its recovery were read the same way when ``pdctl`` was planned, against the host protocol and the contention rows of the interface document. Its tests are in ``host/tests/`` and run against the co-simulation of the RTL (``make pdctl-cosim``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B3
     - The request window ran past busy devices. In a slot write the next page's write enable reached the flash about 2 us after the previous page program started, which takes 0.4 to 3 ms, so the flash ignored it and the page stayed erased. A second ``MDIO_CMD`` write under 1 us after the first (a 27.3 us frame) was refused, and a retry would land behind later writes.
     - major
     - Drain the window after a page program, an erase, or an MDIO or table debug start, and poll the busy bit (WIP, ``MDIO_CMD`` [31], ``DBG_CMD`` [0]) before any dependent request. A refused write stops the window and is reported, never retried.
     - ``test_flash_multi_page_busy`` (a multi-page write against the flash model with its program time, verified byte for byte), ``test_mdio_back_to_back``
   * - B4
     - Time-out recovery resumed inside a command. A usb reset in a page program's data made the flash take the next data byte as an opcode, which could program another address, the fallback slot included. A time-out without a usb reset left read-ahead bytes in the bridge, so the resumed stream supplied a command's data and wrote, for example, ``RESET`` = 0x52000C57.
     - major
     - Recover through a usb reset (``usb_clk`` stopped for 10 us, over the 64 core cycles of the clock monitor), wait for ``ID`` to answer, restart an interrupted flash command group whole once WIP is clear and after a write disable, read back a register that was being written, and report a self-clearing write as unknown.
     - ``test_usb_reset_in_page_program`` (the fallback slot unchanged, the page verified, later commands answered), ``test_usb_reset_in_register_write``

Companion in the buddy bucket
-----------------------------

Release 1.0 leaves a repeated frame untracked whenever its primary's bucket is full, which costs up to 3.8 % of the repeats. The planned change lets a companion take a way in the buddy, the bucket of the same subtable whose index differs in bit 0, with every operation reading the buddy on port A in cycle 0. Its review, at operation spacings of 4, 5 and 7 cycles (6 held to 7) on one bucket, on a bucket and its buddy and across subtables, found no port conflict, stale read or double allocation in the table rules, and the three rows below around them. The change was built and measured but not adopted (``runs/ooc_table.md``, ``runs/rates.md``), so the table of this tree is still release 1.0's.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The table model could not fill a buddy. Grown to two buckets of 2 ways with 2 tags, each the other's buddy, every companion fits and no frame is ever untracked, so a companion written over a full buddy passes every run. Its check of one access per memory and cycle would also fail a legal case, a primary and a buddy companion at the same way index, which put one write on each port of the same RAMs at two addresses.
     - major
     - Count accesses per port of each way's RAMs, and add a run with one subtable of two 1-way buckets that are each other's buddies and one tag, with covers for a companion in the buddy, a new digest untracked at step 2 behind it, a repeat untracked at step 4 with both buckets full, a late write into the buddy forwarded 4 and 5 cycles after it, and an operation offered 6 cycles after it held.
     - Done on the attempt's model (commit f365687): ``table-buddy`` hits every cover, and ``make model-planted`` catches a companion written over a full buddy, a forward compared with the operation's own bucket only and an operation accepted 6 cycles after a late writer (``runs/model_murphi.md``). Not in this tree, whose table has no buddy.
   * - B2
     - Choosing the companion among 8 ways in cycle 1 does not fit. The block RAM's output comes 4.26 ns after the clock, and with one LUT after it the path to the cycle 1 register already takes 8.07 to 8.34 ns against the 8.0 ns of the out-of-context target. An 8:1 select for each possible primary way adds about two LUT levels.
     - major
     - Cycle 1 registers only the buddy's ways and a one-hot of each companion's position, and cycle 2 selects by AND-OR. The change is adopted only when ``make ooc-table`` closes about as well as release 1.0's table.
     - ``make ooc-table`` on the attempt's table (commits 1809d2a to f8a599d): 3.8 to 9.4 MHz below release 1.0 on every floorplanned seed, with the logic depth unchanged and the loss in routing, so the change was not adopted (``runs/ooc_table.md``).
   * - B5
     - A bar of "no more frames untracked at step 2" fails by construction. A companion that takes the last free way of a buddy can leave a later new digest, one of whose candidates is that bucket, untracked at step 2. Release 1.0 counts 23 such frames in 160,000 at worst, with a spread of about 5 between runs.
     - minor
     - The bar is on repeats untracked at steps 2 and 4 together and on copies missed, each at a tenth of release 1.0 (3.8e-3 and 4.7e-4). Step 2 gets a ceiling of 43 in 160,000, the mean of release 1.0's worst count over six seeds (29.8) plus three standard deviations (4.4 each).
     - Repeat gap sweep on seeds 1 to 6 (``runs/rates.md``): the buddy gives 9.95e-3 and 1.09e-3 with step 2 at 38, so the bar is missed. Of the other rules measured in the model, ``spread`` gives 1.00e-4, 0 and 2.

Spread rule
-----------

The buddy rule missed the rate bar of B5, so the next attempt placed a new digest in the candidate whose pair holds the fewest primaries and put a companion in the emptier bucket of the pair. Its specification (Lookup steps 2 and 4 at commit dbf2f36) was read the same way. The spread table first closed out of context 7 to 14 MHz below release 1.0's (S1). Restructured (S6), it closes 3 to 5 MHz below on the mean of six seeds and is the table of release 1.2. Operations 4, 5, 6 (held to 7) and 7 cycles apart on one bucket, on a bucket and its buddy and across subtables, a late write into either bucket of a pair followed by a placement in it, the release of a chain of two whose companion is in the other bucket, the sweep and debug accesses found no hazard. Every input of the choice is a kind, kinds change only in cycle 3 writes, and the late write of cycle 6 writes a companion over a companion, so the counts need no forward. A search for traffic on which spread does worse than the buddy rule (a quarter or half of the packets repeated on their own tap, 538 and 800 us later) found none. The faults found are these.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The placement is deeper than the table's worst path. Counting the primaries in the 8 ways of each candidate pair and comparing the four counts, without full buckets and with ties to the lowest subtable, took 8 LUT levels and 131 LUT4 when synthesized alone from registered kinds (``synth_ecp5 -nowidelut``), against 5 levels and 55 LUT4 for release 1.0's fewest valid ways of 4. Cycle 2 already fails the out-of-context target at 7 levels.
     - major
     - Cycle 1 registers each way's primary and free flags beside the one-hot, which fits the one LUT after a RAM output, and the counts are kept as thermometer codes. A full candidate counts as 8, so the compare takes no open term. The adoption condition of B2 applies to the spread table as it did to the buddy.
     - ``make ooc-table`` against release 1.0 on the same floorplan: first A 112.8 to 115.5 and B 110.6 to 115.9 MHz against 121.6 to 124.9 and 123.6 to 124.4 (seeds 1 to 3), then after S6 a mean of 119.7 and 121.1 MHz against 124.3 and 124.0 (seeds 1 to 6, ``runs/ooc_table.md``). The placement is still on most of the worst paths, 7 or 8 LUTs deep.
   * - S2
     - No Murphi table run can tell spread from the buddy rule. The 3-way run has no buddy, the run of two subtables with 2-way buckets never holds a companion in an open bucket, the run of two buckets with one tag has one candidate, and in the buddy run the primary's bucket is always full. A table that placed by the old rule passes every run.
     - minor
     - None in the Murphi model, because the rule adds no pipeline hazard (above). The rule is checked by the Python model's tests and by ``table_tb`` against its reference, and the specification says so.
     - Model tests and ``table_tb`` directed cases: fewer primaries beats more free ways, a full candidate loses whatever its pair holds, a companion goes to a buddy with 2 free ways while its own bucket has 1, and a tie of free ways keeps the primary's bucket.
   * - S3
     - The tests and cases followed the buddy rule. At the specification change, 16 of 343 model tests failed, and under spread a companion no longer takes the last free way of its primary's bucket whenever the buddy has more, so ``chain_companion_full`` and the buddy cases described another placement.
     - minor
     - Model tests, ``table_tb`` and the cases rewritten or regenerated for spread, keeping a case with one free way in each bucket so that the companion still takes the last way of the primary's bucket.
     - ``make model-test``, ``make cases``, ``make unit-table`` and the top-level cases in both variants.
   * - S4
     - The specification's rates and the README still gave the buddy's figures and called the bar missed.
     - minor
     - The rates section gives the sweep before and after on seeds 1 to 6, and the README's figures are those of the spread table.
     - ``make rates`` sweep on the committed model, seeds 1 to 6 (``runs/rates.md``).
   * - S5
     - The model ranked a pair by its valid ways plus its single primaries, which equals twice its primaries only while every companion lies in its primary's pair. A host debug write can break that, and the model and the table would then place a digest differently.
     - minor
     - The model counts a pair's primaries by kind, as the table does.
     - ``make model-test``, and the repeat gap sweep of seeds 1 and 3 unchanged (``runs/rates.md``).
   * - S6
     - Synthesis maps with a net delay of 300 ps, against 0.7 to 1.9 ns routed, so it saw the RAM-to-register paths of cycle 1 as the longest and let register-to-register logic of cycles 2 and 3 grow to 8 LUTs to save area. The pointer compares with ``x``, the late-write bucket compare and ``append`` came out 7 or 8 LUTs deep, although each needs 5 or fewer.
     - major
     - Cycle 1 ANDs three pair compares of one RAM into each tag term and sets every term of the way that a release names, so the hit takes two LUTs. The tap's pointer is selected by the companion position after the hit, and the matched slot is registered beside the frame RAM addresses in cycle 3. Registered tallies in cycle 1 were tried and dropped, because synthesis built them three LUTs deep behind the RAM.
     - ``make ooc-table`` on each step (``runs/ooc_table.md``, Spread rule, restructured), ``make unit-table`` and the top-level cases in both variants.

Frames up to 9,600 bytes
------------------------

Release 1.2.1 treated every frame over 1,522 bytes as a length error. The change stores, deduplicates and sends every frame of 64 to 9,600 bytes: a ``FRAME_MAX`` register with a 14-bit length count, 1,200 stored words, a parser that looks behind two tags, a word FIFO whose SOF rule bounds occupancy instead of reserving a frame, and cut-through egress in bursts of 16 words with a transmit start after 16 words and a counted underrun. Its review recomputed the SRAM demand (65.0 % with the idle cycles of the bursts, 65.05 % at the worst split into bursts), the word FIFO at 512 entries (about 135 words deep in A and 60 in B after both frame FIFOs refill from empty), the gap between two bursts (about 3 words of drain against 16), ``L`` with the first burst in place of the whole frame, the floor of ``T``, the ring reservation of 1,201 words, the widths of the record, descriptor and admission backlog, and the frees at a transmit reset, an engine reset and a receive clock loss in the middle of a jumbo frame, and found them sound. The derivations are in the specification (Receive path and buffer, Cut-through egress, Word FIFO occupancy, Records per tap). Three faults were found.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - Cut-through breaks the record bound. At W = 93,767 and T = 32,767, with the tool port's backlog near its ceiling, tap 0 sends a 9,600-byte survivor and then minimum frames. The jumbo's last burst waits until the MAC has taken 688 of its words, 4,128 core cycles after its first byte, reclaim waits behind it, and the tap holds 1 + ceil((93,767 + 32,767 + 4,128 + 35) / 63) = 2,076 records against 2,047, so about 29 frames are dropped at SOF.
     - major
     - The record bound gains the drain term of a frame longer than the frame FIFO, 688 x 6 = 4,128 core cycles. ``1 + ceil((52 + W + T + 4,128 + 35) / 63) <= 2,047`` at W = 93,768 gives T <= 30,915, and the ``TICK`` ceiling becomes 30,500 (Records per tap).
     - ``make tb-rate-drain`` (scenario ``rate_drain``: one jumbo survivor per tap behind a full backlog at W = 93,768 and T = 30,500, then minimum frames at line rate, no ``RX_SOF_DROP``)
   * - J2
     - An underrun frame is outside the counting identity. After a planted underrun on PHY 4, ``TX_FRAMES`` is one short of ``ADMITTED + TX_HELD``, the in-flight and owed counts keep the frame, the next transmit reset counts it again in ``TX_RESET_DROP``, and 190 underruns wrap the 8-bit owed count.
     - minor
     - The MAC drops the rest of the underrun frame, then steps the sent count as for a sent frame and counts the frame in ``TX_UNDERRUN`` (counter group 17) instead of ``TX_FRAMES``. The identity becomes ``ADMITTED + TX_HELD = TX_FRAMES + TX_UNDERRUN + TX_RESET_DROP``.
     - ``a_underrun_planted.case``, ``b_underrun_planted.case`` (the testbench holds the SRAM read grants off, the named frame leaves with the inverted FCS and TX_ER, the identity is checked, then a transmit reset counts nothing twice), ``tx_port_tb`` (a planted underrun), ``sram_tb`` (the flush of a partly read frame)
   * - J3
     - The window guard misses the taps' clock tolerance over a jumbo's length. An untagged 9,596-byte copy on a tap 100 ppm fast and its tagged 9,600-byte copy on a tap 100 ppm slow, 1 ms apart, end 93,763.8 core cycles apart, and with the 4-cycle timestamp spread the copy can reach 93,767.8, past W = 93,767, and pass.
     - minor
     - The guard gains 200 ppm over the 76.8 us of a 9,600-byte frame, 1.44 cycles, and becomes 18 cycles (17.8 needed). The ``WINDOW`` ceiling and reset value become 93,768 (Due time and the window ``W``).
     - ``a_jumbo_window_edge.case``, ``b_jumbo_window_edge.case`` (jumbo copies at the 1 ms edge on taps at +100 and -100 ppm)

The bar of the change, every tap at its line rate with frames of 64 to 9,600 bytes mixed, jumbo copies caught as minimum frames are and no underrun, is the full-rate run ``make tb-rate-jumbo`` (scenario ``rate_jumbo``). The unit tests of the change are listed in the verification document. No result of these tests is recorded here.
