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
     - ``ownership.m``, ``a_rx_stop.case``, ``murphi_a_rejoin_short_frame.case``. Core and SRAM reset in mid-traffic: not yet written.
   * - R5
     - Lowering W at run time. W from 1 ms to 10 us at 7.44 Mpps made about 7,360 slots due at once, ahead of every lookup, for up to 157 us.
     - major
     - Apply a decrease as a ramp of one cycle in four, so due times never decrease. An increase applies at once.
     - ``test_decrease_ramps_one_cycle_in_four``, ``test_due_times_never_decrease``, ``a_w_step.case``, ``b_w_step.case``
   * - R6
     - A host debug write during traffic cleared a way that a new insert reused, so the old slot released the new frame 300 us early and the old buffer was never freed.
     - major
     - Accept debug writes only with ingest stopped and the wheel empty. Debug reads are their own operation class with free order.
     - ``a_debug_read.case``. Refused debug write during traffic: not yet written.
   * - R7
     - A statistics snapshot waited for a lost RXC and blocked the in-order bridge, including the PHY reset that would restore it. Local resets also cleared counters.
     - major
     - The snapshot skips down domains and flags them. Local resets never clear statistics.
     - ``a_snapshot_stop.case``
   * - R8
     - Identical frames on one tap (a retransmission 20 to 300 us later) were dropped as copies.
     - major
     - Each entry keeps its set of taps. A hit from a tap already in the set is a miss, and the first match in subtable then way order is taken.
     - ``test_same_tap_repeats_are_distinct_packets``, ``test_copy_tap_repeat_matches_other_entry``, ``test_first_match_in_subtable_then_way_order``, ``a_same_tap.case``, ``b_same_tap.case``
   * - R9
     - SRAM 0's 65th pin fell in bank 4, so its shell region could not hold its own I/O.
     - major
     - Tie OE# low, so each SRAM has 64 signals and fits its own 64-pin bank (6 or 3).
     - Pin plan check: not yet written.
   * - R10
     - A transmit PLL unlock stopped reads, so no buffer was freed and every tap dropped at SOF after 1.38 ms.
     - major
     - Free survivors released to a port whose transmit domain is in reset, and count them.
     - ``test_tx_hold_drops_survivors_offered``, ``test_tx_hold_other_port_unaffected``, ``a_tx_reset.case``, ``b_tx_reset.case``
   * - R11
     - A copy skewed by exactly 1 ms at W = 1 ms was missed about half the time, from the EOF timestamp spread and the half-open window.
     - minor
     - W reaches 1 ms plus a guard of 16 cycles (4 of timestamp spread, 9.4 of reference error).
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
     - ``test_select_bit_chooses_tool_port``, ``test_select_bit_symmetric``, ``a_min_max.case``. Full-rate run with maximum frames: not yet written.
   * - S1
     - Variant A, W = 1 ms, T = 200 us, minimum frames. Port 4 has 150 us of admitted frames queued when its transmit domain is reset for 1 ms. The queued frames are neither read nor freed, reclaim stalls, every tap drops at SOF, and after the reset new frames go late behind a zero virtual backlog.
     - critical
     - A transmit reset flushes and frees every admitted frame, and admission resumes with B = 0 only once the reset has ended and the flush is complete.
     - ``ownership.m``, ``test_tx_hold_resumes_with_zero_backlog``, ``murphi_a_tx_reset_pulse.case``, ``a_tx_reset.case``
   * - S2
     - Tap 0 sends 100 identical minimum frames 2 us apart and tap 1 the copies 600 us later. Frames 17 to 100 find their 16 candidate ways full, are untracked, and 84 duplicates pass.
     - major
     - None in this version. The 16 ways of one digest bound the identical live frames that can be tracked, and the specification states the limit.
     - ``test_s2_many_identical_frames_defeat_dedup``, ``test_seventeen_frames_sharing_low_digest_bits``
   * - F1
     - Ingest disabled during configuration, the host writes WINDOW = 50,000 and then WINDOW = 60,000. The second write is held until the merge issues an operation with key at or after the first write's cycle, but with no traffic none is issued. The in-order bridge then blocks every later command, including the one that enables ingest.
     - major
     - Hold the second write only until ``now - D`` has passed the first write's cycle and no lookup with an earlier key is pending, which needs no traffic.
     - Not yet written (two WINDOW writes with ingest off, then a read).
   * - F2
     - Variant B, T = 32,767, five taps of unique 64-byte frames. Admission keeps B up to 4 (T - L) = 129,276 quarter cycles, about 513 frames of 252 each. The frame FIFO holds 64 of them, so some 450 descriptors must wait, and the specification gives no depth for the descriptor FIFO. A shallower FIFO stalls releases, the table loop and the lookups, and the 40-cycle merge allowance in L no longer holds.
     - major
     - Give each port a descriptor FIFO of 512 entries (41 bits, two block RAMs), or lower the ceiling of T to what the FIFO holds.
     - Not yet written (oversubscribed run at the maximum T).
   * - F3
     - A transmit reset of PHY 4 must reach the reader in the sram domain and its completion must reach admission in the core, and SRAM parity errors are counted in the core. None of these crossings is in the clock crossing table, so none gets a synchronizer check or a routed-delay bound.
     - major
     - Add the flush request (core to sram), its acknowledgement (sram to core) and the parity error pulses (sram to core) as handshake crossings bounded by one destination period.
     - Routed-delay check of the crossing list: not yet written.
   * - F4
     - A flush reported only while the reader sees the reset. Two consecutive host writes set and clear RESET.TX[4] within about 0.2 us while 100 descriptors are queued. Freeing them takes at least 100 sram cycles (0.67 us), so the reset ends before the reader reports, admission waits for good and every later survivor of the port is dropped. Found by the ownership model in six steps.
     - major
     - The core requests the flush by handshake when it sees the reset and ignores older acknowledgements, and the reader completes and acknowledges it even after the reset ends (Protocol models).
     - ``ownership.m``, ``murphi_a_tx_reset_pulse.case``
   * - F5
     - The model cannot follow a transmit reset exactly. TXHOLD rises at cycle h and a survivor due at h - 60 is released at h + 36 or later, so the RTL frees it while a model comparing its due with h admits it. Frames already in the frame FIFO (up to 64 minimum frames) are lost at the reset and counted nowhere.
     - major
     - Trace each release's admission outcome and each flushed handle, and replay them in the model. Count the frames lost from the frame FIFO in ``TX_RESET_DROP``.
     - ``test_tx_hold_drops_survivors_offered`` (margins of 700 cycles only). Trace lines and checker: not yet written.
   * - F6
     - RXC lost after the first words of a long frame. The written-up-to pointer has passed those words, so after the rejoin at the same address a shorter frame's read is allowed before its own words are written. Only W >= 938 cycles hides it. Found by the ownership model.
     - minor
     - Advance the pointer only at the last word of a complete frame (Protocol models).
     - ``ownership.m`` (``PTR_FIX``), ``murphi_a_rejoin_short_frame.case``
   * - F7
     - PHY 1 RXC stops and restarts with 64-byte frames at line rate. During the 4,096-cycle rejoin hold the MAC is in reset, so about 65 frames are in neither ``RX_FRAMES`` nor ``RX_SOF_DROP``, although "the tap is in reset" is listed as a SOF drop and the checker expects every unrecorded frame there.
     - minor
     - Keep the MAC and its counters out of the hold and drop in the packer, or state that frames in the hold are not counted and exempt them in the checker.
     - Not yet written (``a_rx_stop.case`` sends nothing during the hold).
   * - F8
     - W stepped from 1 ms to 10 us under five taps of unique 64-byte frames. Lookups at 7.44 M/s and releases at 9.92 M/s give 17.36 M/s against 23.44 M/s of table capacity, a margin of 1.35 where the plan set 1.5.
     - minor
     - A ramp of one cycle in twelve peaks at 15.6 M/s (margin 1.51) but stretches a full decrease to 11.9 ms. Otherwise the easing must be recorded.
     - ``test_decrease_ramps_one_cycle_in_four`` checks the present ramp. Full-rate W step: not yet written.
   * - F9
     - W = 93,766, then 50,000 written at c1 and 60,000 at c1 + 40,000, while W_eff = 83,766. Judged against the previous register value the second write is an increase, W_eff falls to 60,000 at once and due times go back 23,766 cycles.
     - minor
     - Judge an increase or a decrease against W_start = W_eff(c) of the running segment.
     - ``test_second_write_starts_from_current_window``
   * - F10
     - A 1,600-byte giant on a tap whose ring has exactly 192 free words. If ``frame_words(len)`` is ceil(len / 8) = 200, head_addr passes tail_addr by 8 words, the room test then sees an almost empty ring and the next frames overwrite pending ones. The specification does not define ``frame_words``.
     - minor
     - Define ``frame_words(len) = min(ceil(len / 8), 191)``, the stored cap.
     - Not yet written (giant into a full ring).
   * - F11
     - The planned outer-VLAN skip (EXCLUDE bit 3). A 200-byte tagged frame on tap 0 and its 196-byte untagged copy on tap 1 keep the same bytes but feed n = 196 and 192 to the length term, so they never match. The untagged copy's EOF is also 3 cycles early, which the 16-cycle guard cannot absorb at a 1 ms skew (4 + 9.4 + 3 = 16.4).
     - minor
     - With the extension, leave a skipped tag out of n and raise the guard to 17 cycles.
     - Not yet written (belongs to the extension).
