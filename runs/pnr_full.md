# Full place and route of both variants

## First run, commit d3d7c44

Both variants were synthesized from commit d3d7c44 with `flow/synth.tcl` (Yosys 0.69, `synth_ecp5 -nowidelut`, the 64 table RAMs floorplanned) and placed and routed once with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/pallet_dedup.lpf --seed 1 --threads 4 --pre-place flow/regions.py --router router2`, with no allow-fail or allow-unconstrained option. The regions were those of `flow/regions.py` with the FIFOs that cross to the sram or core clock and the statistics read multiplexer left free, the change committed with this record. Both runs routed completely and both fail timing, so nextpnr exited with an error after writing its reports. Router2 took 1,434 s (A) and 1,387 s (B).

| Resource | A | B | Device |
|---|---|---|---|
| TRELLIS_COMB (LUTs and carry halves) | 22,493 | 24,235 | 83,640 |
| TRELLIS_FF | 23,633 | 25,176 | 83,640 |
| DP16KD | 118 | 120 | 208 |
| TRELLIS_IO | 220 | 220 | 365 |
| EHXPLLL | 2 | 2 | 4 |

### Clocks

| Clock | Target (MHz) | A routed | B routed |
|---|---|---|---|
| core | 93.75 | 80.25 FAIL | 75.17 FAIL |
| sram | 150 | 86.29 FAIL | 90.06 FAIL |
| tx | 125 | 131.94 | 140.69 |
| usb | 60 | 118.13 | 140.86 |
| rx 0 | 125 | 109.47 FAIL | 141.58 |
| rx 1 | 125 | 106.16 FAIL | 109.12 FAIL |
| rx 2 | 125 | 111.76 FAIL | 116.29 FAIL |
| rx 3 | 125 | 80.18 FAIL | 89.28 FAIL |
| rx 4 | 125 | 220.46 (tool port) | 85.00 FAIL |
| rx 5 | 125 | 200.08 (tool port) | 215.01 (tool port) |

nextpnr does not time the clock crossings, and it reports no hold analysis for this device, so neither is covered here.

### Where the worst paths lie

- core: from the host's response handshake into the register file's read data (`u_host.u_response` to `u_host.u_regs.rsp_data`), 12.46 ns in A and 13.30 ns in B. The read data is selected from the statistics multiplexer, which now floats, in the same cycle.
- sram: in A inside the SRAM unit's read return (`u_sram.returned`), 11.59 ns. In B the SRAM reset synchronizer drives the set/reset of every SRAM I/O register on both sides of the die (`u_clocks.u_sram_reset` to `sram_a[36]` IOL LSR), 11.10 ns.
- rx: the packer's SOF room checks (`ring_room`, `rec_room`, `rec_fifo_room`) in every tap, 7.1 to 12.5 ns. With the word FIFO left free, the FIFO's write-side count is placed away from the packer that compares it.
- The table's RAM-to-compare paths, which limited the core out of context, are not the worst paths here.

### What failed before this run

- A first run of an earlier netlist with the default router (router1) and no regions still had 99,183 arcs to route after 1,395 s. Router2 on the same netlist went from 34,159 overused wires to 805 in 19 iterations, so the flow now uses router2.
- A run with every shell unit inside its region, FIFOs included, gave placement estimates of 53 MHz core and 56 MHz sram, because the taps' word FIFO RAMs sat in the PHY regions at the top of the die while their readers sit at the bottom. It was stopped in routing when the run above finished.

### Next fixes

- Register the register file's read data one more cycle and keep the statistics multiplexer next to it.
- Give each side's SRAM I/O registers their own reset synchronizer, or leave the data-path I/O registers without reset.
- Keep each FIFO's write-side pointer logic in its writer's region and free only the RAM and the read side.
- Register the packer's room checks from the FIFO counts one cycle earlier.
- Then run the four seeds of `make release`.

The pictures of both variants were later replaced by those of later runs (eighth attempt).

## Second attempt, shell regions split by clock

The register read-back, SRAM reset and packer fixes were still being written, so this run took the d3d7c44 netlists and changed only `flow/regions.py` (commit 591a017): a PHY or host region now holds the cells on its own clock, and the far halves of its FIFOs and handshakes, on the core or sram clock, are placed freely with the FIFO RAMs. Same options as above, two threads, seed 1.

| Clock | Target (MHz) | A, first run | A, this run |
|---|---|---|---|
| core | 93.75 | 80.25 | 79.49 FAIL |
| sram | 150 | 86.29 | 87.73 FAIL |
| tx | 125 | 131.94 | 142.90 |
| rx 0 to 3 | 125 | 80.18 to 111.76 | 141.52 to 161.11 |

Every tap's receive clock now meets 125 MHz in A, so the split stays. The worst core path moved to the merge's pop of a record FIFO (`u_core.u_merge.chosen_record` through the queue fill to the FIFO's read advance, 12.58 ns, 10.74 ns of it routing). Variant B was stopped in routing after 36 minutes with 4,002 wires still overused at iteration 14, on a machine loaded by other work.

## Third attempt, the identical-frames table and the pipelined shell

A working-tree snapshot of 16:30 with the register read-back, SRAM and flush changes and the first form of the identical-frames table, synthesized and routed with the split regions, seed 1, four threads. Synthesis grew to 18,620 / 19,041 LUT4 (12,650 / 13,512 before), because the pending table went from 3,235 to 8,190 LUTs in B.

| Clock | A routed | B, placement estimate |
|---|---|---|
| core | 60.08 FAIL | 70.55 |
| sram | 113.44 FAIL | 72.36 |
| tx | 139.51 | 115.94 |
| rx 0 to 3 | 132.89 to 168.44 | 126.66 to 189.14 |

- core: `u_clocks.u_core_reset` into `u_core.u_merge.chosen_tick`, 16.64 ns. The core reset was one synchronizer in the clocks region driving the asynchronous reset of every core flip-flop across the die.
- sram: `u_clocks.u_sram_reset` into a reader's `armed`, 8.82 ns, the same fault.
- B did not converge: 17,893 wires overused at iteration 8 with the default placer, and 10,822 at iteration 15 with `--placer static`. Router2's congestion map put the overuse over the pending table's two RAM rows and between them (x 32 to 100, y 40 to 76). Two further B trials were stopped in placement: the heap placer's density cap at 0.6 gave the same estimates, and a region that moved the core's counters and the statistics multiplexer (11,000 flip-flops) into the upper band made each analytic iteration take 230 s with a longer wire length, so that region was dropped.

The fix that followed is the reset tree of commit 945296c (one `pd_reset_stage` register per consumer, each released one cycle after its root, the roots left free) and a rule that a placement group joins a region only when every cell of it names that region.

## Fourth attempt, commit 964f5a3 on seeds 1 and 2

RTL and pin file of commit 964f5a3, with `flow/synth.tcl` as before the frame RAM floorplan that the same commit adds (so the 14 frame RAMs were placed freely). Seeds 1 and 2 side by side, four and two threads, no allow-fail option.

| Resource | A | B | Device |
|---|---|---|---|
| TRELLIS_COMB | 28,900 | 30,149 | 83,640 |
| TRELLIS_FF | 25,405 | 26,736 | 83,640 |
| DP16KD | 132 | 134 | 208 |
| TRELLIS_IO | 223 | 223 | 365 |

| Clock | Target (MHz) | A seed 1 | A seed 2 | B seed 1 | B seed 2 |
|---|---|---|---|---|---|
| core | 93.75 | 69.32 FAIL | 62.44 FAIL | 68.62 est. | 72.34 est. |
| sram | 150 | 105.81 FAIL | 120.05 FAIL | 79.50 est. | 80.69 est. |
| tx | 125 | 145.18 | 154.11 | 139.92 est. | 133.00 est. |
| usb | 60 | 138.73 | 144.05 | 190.44 est. | 190.44 est. |
| rx 0 to 3 (A), 0 to 4 (B) | 125 | 131.70 to 157.41 | 135.04 to 168.10 | 136.30 to 171.44 est. | 127.67 to 166.28 est. |

Router2 took 2,045 s (A seed 1) and 1,129 s (A seed 2). Variant B did not finish routing: seed 1 was stopped at router2 iteration 65 with 132 wires still overused, and seed 2 at iteration 36 with 414, about 95 minutes after the start, so its columns give nextpnr's estimate after placement (est.), which for A came within 1 MHz of the routed core figure on seed 1. The reset fan-out is gone from the worst paths. What is left:

- core, A seed 1: `u_core.u_merge.op_kind` through the table's read address `u_core.u_table.rd_addr` into the address of every table RAM and on to the write pick, 14.43 ns. Seed 2 gives the same path from `u_core.u_merge.chosen`, 16.02 ns. The table's read address is formed from the merge's outputs in the cycle it is used and fans out to 64 RAMs on two rows 24 tiles apart, so it needs a registered copy per subtable next to its RAMs.
- sram, A seed 1: `u_sram.g_io[0].u_io.side_write` to the byte-write output registers of one side (`sram_bw_n[4]`), 9.45 ns. Seed 2: the SRAM read return into tool port 5's frame FIFO write side (`u_sram.returned` to `g_tx[5]...wr_push` and back), 8.33 ns.
- Out of context the new table reaches 111.6 / 113.8 MHz (A / B, seed 1, RAMs floorplanned) against 125 (`runs/ooc_table.md`), so the table alone is short before the device takes its share.

The placement picture of A seed 1 was committed as `runs/placement-A.png`, and `runs/placement-B.png` was still that of the first run, because no later run of B finished and wrote its placement; both pictures have since been replaced (eighth attempt) (red: pending table, orange: rest of the core, green: receive ports, light green: transmit ports, blue: SRAM unit, purple: host bridge).

## Fifth attempt, the static placer

Working trees between 964f5a3 and 39ef75d, with the table operation registered on accept and the per-way read and write buckets, the SRAM write-enable copies and the frame FIFO input register. Both variants were placed with `--placer static` on seeds 1 to 4 (one thread for A, two for B), because it had given a shorter wire length elsewhere. It did here (about 360,000 against 456,000 for the heap placer on A), but router2 could not resolve the congestion it left. Every run stalled between 8,000 and 10,500 overused wires at iterations 13 to 17 and was rising, so all eight were stopped and the flow keeps the heap placer.

## Sixth attempt, heap placer

The same options as the fourth attempt, on a tree that added the companion pointer per way and the flat primary fields. Seed 3 of A routed, with every rx, usb clock met and core, sram and tx failing:

| Clock | Target (MHz) | A seed 3 |
|---|---|---|
| core | 93.75 | 68.86 FAIL |
| sram | 150 | 122.96 FAIL |
| tx | 125 | 122.13 FAIL |
| rx 0 to 5 | 125 | 135.26 to 209.12 |
| usb | 60 | 132.78 |

- core: `u_table.tap_bit` through the arriving tap's pointer multiplexer into `pointed_q`, 14.52 ns with only three LUTs. The flop sat at X22/Y59 and fed every way, and one LUT of subtable 2 had been placed at X72/Y47, 6.18 ns of routing from the next one at X6/Y69. The per-way copies meant to shorten such nets (the read and write buckets) had been merged back into one flop by synthesis, because a `keep` on a wire does not stop `opt_merge`. They are now kept on the process.
- sram: the sram reset stage at X34/Y51 into tool port 1's reset catch at X67/Y81, 7.03 ns of routing. Each reader now has its own reset stage.
- tx: one statistics request synchronizer in tap 0's tx port drove the counters of tool ports 4 and 5 across the die, 8.19 ns. Synthesis had merged the identical synchronizers of all tx ports, which share `clk_tx`. `pd_sync` now keeps its flops.

Seed 2 of A reached 62 overused wires at router2 iteration 76 and was then stopped by mistake with the others; seeds 1 and 4 of A and all of B were stopped between iterations 10 and 29 with 3,000 to 15,000 overused wires. Router2's congestion map of B seed 1 at iteration 29 puts most of the overuse over and around the table's upper RAM row (X 28 to 68, Y 40 to 56) and, less, over the statistics multiplexer in the host band. The nets with the most overuse are the merge's reset branch, the table's cycle 2 and 3 controls (`chosen`, the primary's select flags, `stage`, `sweep_busy`) and the statistics select.

## Seventh attempt, subtable regions

The same tree with the merged copies kept and the per-reader reset stages, on seeds 1 to 4. Seeds 1 and 2 also held each subtable's logic in a region around its RAMs (`table0` to `table3`, 44 by 25 tiles each, about 3,000 cells each). That made routing worse: at comparable iterations the runs with the regions had 3,464, 8,874, 11,167 and 8,122 overused wires (A1, A2, B1, B2) against 2,506 and 139 for A seeds 3 and 4 and 1,458 and 2,457 for B seeds 3 and 4 without them, so the regions were dropped. None of the runs converged: A seed 4 went from 139 overused wires at iteration 46 to 2,703 at iteration 125, and B seeds 3 and 4 rose to about 6,000 by iteration 40. They were stopped.

The table's logic grew again with these changes, to 10,648 LUT4 in A out of context (7,800 at step 9 of `runs/ooc_table.md`), in the area that was already the most congested. The changes that followed take clock enables off the table's cycle 1 and 2 data registers (about 2,600 flops loaded every cycle), give each subtable a copy of the sweep, and give each group of statistics words a select copy, all aimed at the nets that the congestion map named.

## Eighth attempt, commit 2d01de6

The RTL and pin file of commit 2d01de6 (the sources were compared with the commit file by file), heap placer, seeds 1 to 4, one thread for A and two for B, no allow-fail option. Synthesis gives A 19,982 LUT4, 3,620 CCU2C, 26,544 flip-flops and 132 block RAMs, and B 20,392, 3,832, 27,899 and 134.

No seed finished routing. Router2's overused wires at the last iteration read before each run was stopped:

| Seed | A | B |
|---|---|---|
| 1 | 14,154 at iteration 12 | 3,939 at iteration 28 |
| 2 | 7,261 at iteration 35, rising | 5,239 at iteration 31, rising |
| 3 | 3,739 at iteration 37, rising | 489 at iteration 57, between 427 and 548 since iteration 41 |
| 4 | 4,489 at iteration 133 | 2,555 at iteration 26 |

A seed 4 came down to between 82 and 115 overused wires at iterations 55 to 65 and then climbed again, the same oscillation as seed 4 of the seventh attempt. The clock enables, sweep copies and select copies of this commit did not make the runs converge. The placement picture of B, `runs/placement-B.png`, is of seed 1 of this attempt, written after placement with `--no-route`. `runs/placement-A.png` is of the routed seed 3 of the sixth attempt, the last routed result of A.

## Ninth attempt, router1 on commit 8389e69

The RTL and pin file of commit 8389e69, synthesized again (A 19,950 LUT4, 3,623 CCU2C, 26,739 flip-flops; B 20,393, 3,820, 28,094), heap placer, seed 1. Router2 stalled again on seeds 1 and 2 of both variants (3,100 to 8,600 overused wires at iterations 9 to 13) and was stopped, and `--placer-heap-beta 0.7` left the placement unchanged, because no region of the placement is above that density. Router1, which negotiates congestion by ripping up and rerouting arcs one at a time, finished both variants in 2,144 s (A) and 2,239 s (B):

| Clock | Target (MHz) | A seed 1 | B seed 1 |
|---|---|---|---|
| core | 93.75 | 102.44 | 103.38 |
| sram | 150 | 132.98 FAIL | 123.76 FAIL |
| tx | 125 | 174.61 | 155.79 |
| rx 0 to 5 | 125 | 135.78 to 223.71 | 159.16 to 200.56 |
| usb | 60 | 150.42 | 160.08 |

This is the first routed result of B since d6338bc and the first time the core clock is met. The sram clock fails on one path in both variants:

```
clk-to-q  0.40 u_sram.g_io[0].u_reset.rst_out_LUT4_D_Z_TRELLIS_FF_DI [9, 67]
routing   3.11 -> g_rx[4].g_tap.u_rx.g_tap.u_word_fifo.rd_advance_LUT4_Z [49, 45]
routing   1.99 -> u_sram.g_io[0].u_reset.rst_out_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_CE_LUT4_Z [9, 47]
routing   2.22 -> u_sram.g_io[0].u_reset.rst_out_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q [49, 45]   8.08 ns (B)
```

The flop is the SRAM unit's `running` flag, which drives the ready of every tap's word FIFO. Synthesis named it after the net of side 0's reset synchronizer, so `flow/regions.py` held it in the `sram_io0` region at the left edge, and its fan-out crosses the die. Each tap's write stage now takes its own copy of `running` a cycle later. The core's worst path (A, 9.76 ns) runs from a record FIFO's read pointer through its distributed RAM into the record unit's hold compare.

## Tenth attempt, table RAMs grouped by slice

The RTL of commit 445926c without the digest-mask extension (the table's RAMs grouped by slice with per-slice address and tag copies, per-subtable operation controls, per-counter clear and snapshot, and one `running` flop per tap), router1, seeds 1 to 4 of both variants. Three runs (A seeds 2 and 3, B seed 4) were stopped by mistake during routing. The five that finished meet every clock but sram:

| Clock | Target (MHz) | A seed 1 | A seed 4 | B seed 1 | B seed 2 | B seed 3 |
|---|---|---|---|---|---|---|
| core | 93.75 | 102.21 | 96.39 | 100.11 | 96.88 | 101.95 |
| sram | 150 | 135.41 FAIL | 135.10 FAIL | 139.70 FAIL | 131.58 FAIL | 133.90 FAIL |
| tx | 125 | 189.75 | 192.60 | 159.87 | 158.30 | 158.63 |
| rx 0 to 5 | 125 | 153.49 to 219.93 | 163.45 to 230.63 | 149.68 to 223.81 | 153.33 to 224.97 | 158.73 to 232.50 |
| usb | 60 | 160.46 | 161.68 | 154.01 | 160.21 | 166.39 |

Router1 took 1,746 to 2,924 s with eight runs sharing the machine. Every sram failure is the same loop between a tap's word FIFO and its write stage, 7.39 to 7.60 ns:

```
clk-to-q  0.40 g_rx[1].g_tap.u_rx.g_tap.u_word_fifo.rd_advance_LUT4_Z_A_TRELLIS_FF_Q [16, 23]
routing   2.73 -> g_rx[1].g_tap.u_rx.g_tap.u_word_fifo.rd_advance_LUT4_Z [25, 59]
routing   2.52 -> g_rx[1].g_tap.u_rx.g_tap.u_word_fifo.rd_advance_LUT4_Z_A_TRELLIS_FF_Q_DI_LUT4_Z_ [16, 23]   7.39 ns (A seed 1)
```

The FIFO's read advance and the stage's load shared one gate, which the placer put beside the stage, so the FIFO's own loop crossed 36 rows twice. Commit d384b8b gives each end its own ready flop. Reading the netlist of that commit then showed two more faults, fixed in be16165. First, the new ready flops, like 61 other flops of the SRAM unit, the tap FIFOs and synchronizers, had been named after side 0's reset synchronizer, so `flow/regions.py` held them at the left edge, and 82 flops of admission were held in the sram region for the same reason. Second, counted by their source lines in the netlist, the per-subtable copies of the operation controls had merged with the table's own registers (12 flops left of 136) and the copies of link[x] had vanished entirely, while the sweep copies and the ready flops had survived.

## Eleventh attempt, commit be16165 with the digest-mask extension

The RTL of commit be16165 (the digest-mask extension, table RAMs grouped by slice, per-tap ready flops, region guard), synthesized again (A 20,348 LUT4, 3,620 CCU2C, 26,368 flip-flops, 132 block RAMs; B 20,849, 3,819, 27,752, 134), router1, one thread each. Seed 1 of both variants ran as `make -j12 PNR_THREADS=1 flash`, seeds 2 to 4 as the `build/release/<V>-<S>.log` targets of `mk/release.mk` in the same make call, all eight side by side with the fallback. Every run routed; router1 took 1,106 to 2,569 s.

| Clock | Target (MHz) | A 1 | A 2 | A 3 | A 4 | B 1 | B 2 | B 3 | B 4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 93.75 | 109.46 | 107.28 | 110.05 | 103.18 | 101.20 | 106.29 | 103.06 | 105.22 |
| sram | 150 | 130.79 FAIL | 127.55 FAIL | 131.79 FAIL | 131.63 FAIL | 132.17 FAIL | 127.29 FAIL | 128.47 FAIL | 136.37 FAIL |
| tx | 125 | 166.03 | 189.00 | 188.57 | 184.47 | 159.16 | 159.44 | 161.60 | 161.66 |
| rx 0 to 5 | 125 | 157.01 to 234.19 | 141.86 to 227.27 | 157.28 to 230.15 | 151.49 to 220.60 | 156.64 to 217.01 | 154.34 to 234.19 | 154.32 to 213.49 | 155.11 to 239.92 |
| usb | 60 | 166.22 | 155.52 | 136.26 | 153.96 | 157.31 | 147.17 | 147.23 | 158.03 |

The core clock is met on all eight runs, with the extension in, and every rx, tx and usb clock too. The sram clock fails on every run, so `make flash` stopped after `pnr-A` and no flash image was written. The word FIFO loop of the tenth attempt is gone. Two paths remain:

```
A seed 1, 7.65 ns: u_sram write pick (flop, carry chain of the tap arbitration, 2 LUTs)
  -> stage_next LUT [25, 74] -> routing 1.51 -> u_sram.cmd_pick flop [51, 77]
A seed 2, 7.84 ns: cmd_pick -> write pick carry chain -> stage_next [48, 76] -> routing 2.41 -> [19, 60] -> stage flop [19, 57]
B seed 1, 7.57 ns: clk-to-q 4.26 g_rx[3]...u_word_fifo.mem.0.1 (block RAM read) [87, 22] -> routing 3.30 -> u_sram.stage_data [66, 44]
B seed 4, 7.33 ns: clk-to-q 4.26 g_rx[3]...u_word_fifo.mem.0.1 [75, 22] -> routing 3.07 -> u_sram.stage_data [56, 45]
```

The first is the SRAM unit's choice of the next tap to write: the pick, a carry-chain compare and two LUTs decide `stage_next`, which then loads the stage flops of each tap, spread over the die towards their FIFOs. The second is the word FIFO's block RAM read, whose 4.26 ns clock-to-output leaves 2.4 ns for the route to a stage flop 20 to 30 tiles away. Neither fix was made: the RAM output wants a fabric register beside the RAM before the stage (one more prefetch word in the FIFO's output stage), and the write pick wants to be computed a cycle ahead so that `stage_next` is one LUT from flops.

On the routed seed 1 of each variant, `make crossings-A` and `make crossings-B` pass: A 6,245 paths in 215 groups, B 6,944 in 234, no group failing. The fallback routed within its clocks in the same call (core 158.60 MHz, usb 182.68 MHz) and was packed.

## Twelfth attempt, commit cc64950: the write arbitration beside the arbiter, a register after each word FIFO RAM

The RTL of cc64950 (the SRAM write requests kept as the arbiter's own flops, the stage emptied by a registered copy of the grant, a fabric register after each word FIFO's block RAM; `runs/ooc_sram.md`), synthesized again (A 20,351 LUT4, 3,620 CCU2C, 26,705 flip-flops, 132 block RAMs; B 20,853, 3,820, 28,173, 134). Seeds 1 to 4 of both variants ran in one `make -j12 PNR_THREADS=1 flash build/release/...` call, router1, one thread each; every run routed.

| Clock | Target (MHz) | A 1 | A 2 | A 3 | A 4 | B 1 | B 2 | B 3 | B 4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 93.75 | 102.48 | 104.92 | 108.20 | 106.01 | 100.45 | 103.73 | 92.88 FAIL | 89.92 FAIL |
| sram | 150 | 144.28 FAIL | 143.99 FAIL | 145.48 FAIL | 137.51 FAIL | 137.84 FAIL | 139.55 FAIL | 142.25 FAIL | 151.17 |
| tx | 125 | 178.06 | 189.86 | 180.41 | 177.12 | 158.18 | 156.94 | 155.71 | 154.66 |
| rx 0 to 5 | 125 | 154.23 to 240.62 | 138.39 to 236.97 | 144.95 to 234.52 | 136.18 to 236.29 | 150.88 to 237.02 | 145.84 to 240.91 | 150.35 to 224.01 | 162.36 to 230.15 |
| usb | 60 | 159.16 | 147.82 | 133.74 | 139.98 | 162.34 | 163.35 | 154.63 | 160.05 |

The write arbitration no longer appears: on every run the worst sram path is a word FIFO's RAM output into its new fabric register, which the placer put 20 to 50 tiles from the RAM, because the three RAMs of one FIFO were scattered over the die (tap 1 of B seed 1: X31/Y22, X69/Y22 and X49/Y82) and the register's flops went to the middle:

```
A seed 1, 6.93 ns: clk-to-q 4.26 g_rx[1]...u_word_fifo.mem.0.1 [28, 22] -> routing 2.67 -> g_out_reg.reg_data [28, 51]
A seed 4, 7.27 ns: clk-to-q 4.26 g_rx[2]...u_word_fifo.mem.0.1 [71, 22] -> routing 3.17 -> g_out_reg.reg_data [48, 48]
B seed 1, 7.26 ns: clk-to-q 4.26 g_rx[1]...u_word_fifo.mem.0.1 [69, 22] -> routing 2.99 -> g_out_reg.reg_data [48, 47]
B seed 4, 6.62 ns: clk-to-q 4.26 g_rx[4]...u_word_fifo.mem.0.1 [82, 22] -> routing 2.35 -> g_out_reg.reg_data [69, 40]  (met)
```

The core misses of B seeds 3 and 4 are the statistics read path: the register file's address, the dense index of `pd_stats` (six LUTs) and a route of 3.8 to 4.4 ns to one group's copy of the select (10.77 and 11.12 ns). Fixes: the dense index registered once before its copies (0dafcf2), and the word FIFOs kept together with their registers. The first form of the second fix, in 0dafcf2, fixed each tap's three RAMs to sites side by side on the row at Y82 in synthesis and held the registers in a `word_fifo` region beside them. All eight runs of that netlist stalled in the analytical placer's first legalisation: none had finished its first iteration after 38 minutes, where the twelfth attempt took 68 s. Runs by hand on B seed 1 showed the cause: the synthesized netlist without the fixed sites passed its first iteration in 15 s with the same regions script, and a script that holds the RAMs and the registers in one region (77, 76) to (116, 88) right of the sram region, instead of fixing sites, passed it in 30 s. The next commit uses that region. 0dafcf2 also leaves an idle cycle between a read and a following write (`doc/pinout.rst`, Bus handover).

## Thirteenth attempt, commit a3e11a0: the word FIFOs in one region right of the sram region

The RTL of 0dafcf2 (the bus handover cycle, the statistics' dense index register), synthesized without fixed RAM sites (A 20,396 LUT4, 3,623 CCU2C, 26,714 flip-flops, 132 block RAMs; B 20,854, 3,820, 28,183, 134), with every tap's word FIFO RAMs and output registers held in one region from (77, 68) to (120, 88). Seeds 1 to 4 of both variants ran side by side; seven routed, and B seed 3 was stopped in routing once the others had shown the result.

| Clock | Target (MHz) | A 1 | A 2 | A 3 | A 4 | B 1 | B 2 | B 4 |
|---|---|---|---|---|---|---|---|---|
| core | 93.75 | 110.14 | 112.51 | 110.85 | 111.74 | 103.51 | 109.91 | 107.02 |
| sram | 150 | 115.47 FAIL | 118.74 FAIL | 119.40 FAIL | 121.42 FAIL | 114.93 FAIL | 124.29 FAIL | 125.82 FAIL |
| tx | 125 | 181.95 | 189.36 | 187.83 | 180.93 | 160.54 | 154.85 | 163.16 |
| rx 0 to 5 | 125 | 103.78 to 223.86 FAIL | 109.48 to 228.83 FAIL | 97.31 to 210.35 FAIL | 101.35 to 210.75 FAIL | 98.73 to 214.73 FAIL | 109.04 to 237.02 FAIL | 107.81 to 216.92 FAIL |
| usb | 60 | 168.01 | 154.99 | 160.00 | 166.42 | 144.91 | 136.72 | 155.71 |

The core clock is met on every run, with the statistics path gone. The region made things worse: taps 0 to 2 sit at the left edge, 60 to 110 tiles from their RAMs, so the FIFO's control paths cross that distance in one cycle. On the sram side the read enable of tap 0's FIFO was placed beside the tap and routed 4.6 to 4.9 ns to the RAM (7.95 to 8.70 ns in all); on the rx side the write logic of taps 0 to 2 missed 125 MHz (97.31 to 124.08 MHz):

```
A seed 1, sram 8.66 ns: g_rx[0]...u_word_fifo.g_bram.out_valid [53, 45] -> ... -> LUT [7, 45] -> routing 4.91 -> g_rx[0]...u_word_fifo.mem.0.2 [87, 82]
B seed 1, rxc[1] 10.13 ns: g_rx[1]...u_parser.stop_2 [19, 19] -> ... -> g_rx[1]...u_word_fifo.wr_ptr_gray [18, 45]
```

The next commit holds each tap's word FIFO RAMs and register in a region on its own side of the die, on the free RAM sites of the rows at Y46 and Y70 beside the table: taps 0 to 2 in (2, 44) to (20, 72) with 16 RAM sites, taps 3 and 4 in (94, 44) to (116, 72) with 20.

## Fourteenth attempt, commit 2cb91ee: each tap's word FIFO on its own side

The RTL and netlists of the thirteenth attempt, with taps 0 to 2's word FIFO RAMs and output registers held in (2, 44) to (20, 72) and those of taps 3 and 4 in (94, 44) to (116, 72). Seeds 1 to 4 of both variants in one `make -j12 PNR_THREADS=1 flash build/release/...` call, router1, one thread each; all eight routed.

| Clock | Target (MHz) | A 1 | A 2 | A 3 | A 4 | B 1 | B 2 | B 3 | B 4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 93.75 | 104.43 | 105.10 | 107.57 | 106.16 | 109.28 | 106.71 | 106.17 | 103.53 |
| sram | 150 | 158.05 | 167.56 | 172.41 | 166.03 | 145.22 FAIL | 152.07 | 148.04 FAIL | 143.60 FAIL |
| tx | 125 | 181.19 | 179.05 | 175.81 | 189.25 | 158.91 | 150.26 | 160.59 | 161.11 |
| rx 0 to 5 | 125 | 157.88 to 236.91 | 157.83 to 206.87 | 143.27 to 225.68 | 158.05 to 224.57 | 145.33 to 225.38 | 153.59 to 222.72 | 152.98 to 224.06 | 156.81 to 215.29 |
| usb | 60 | 161.52 | 136.65 | 142.96 | 142.88 | 160.69 | 157.55 | 161.58 | 158.45 |

Variant A meets every clock on all four seeds, so its part of the release rule holds. Variant B meets every clock on seed 2 only; the committed seed 1 misses the sram clock by 0.22 ns, and seeds 3 and 4 by 0.09 and 0.30 ns. The word FIFO path is short now (A: 5.80 to 6.02 ns, the RAM's 4.26 ns and 1.5 to 1.8 ns of route). B's three misses are all one loop inside the PHY 5 frame FIFO's write side:

```
B seed 1, 6.89 ns: u_sram.fw_valid_... flop [74, 75] -> routing 1.61 -> g_tx[5]...u_fifo.wr_used_next carry chain [82, 57]
  -> LUT [83, 59] -> routing 1.77 -> flop [74, 75]
```

The flops at [74, 75] are the FIFO's own write pointer and full flag (their source is `pd_async_fifo.sv` line 59 and `pd_sync.sv`), but synthesis named them after the net `u_sram.fw_valid`, so `flow/regions.py` held them in the sram region, while the FIFO's adder, named for `g_tx[5]`, was placed freely 17 to 26 tiles away. The guard added in be16165 let them through, because the sram unit uses the same library files for its own FIFOs. The fix releases a cell from the library FIFO or synchronizer that is named for the sram unit unless it lies below the unit's own FIFO instances (`u_sram.u_free.`, `u_sram.g_reader[`).

On the routed seed 1, `make crossings-A` and `make crossings-B` pass (A 6,245 paths in 214 groups, B 6,944 in 236, none failing), and `make budgets-A` and `make budgets-B` fail on the 13 lines that have no figure (the SRAM clock skew and the receive setup and hold of six PHYs) and pass the other 55, among them the bus handover after a read at 6.607 ns. The fallback routed in the same call (core 190.59 MHz, usb 176.24 MHz) and was packed; `make flash` stopped after `pnr-B` failed, so the shell check and `ecpmulti` did not run. `runs/placement-A.png` and `runs/placement-B.png` are drawn from these seed 1 routes.

## Fifteenth attempt: the library FIFO cells released from the sram region

The netlists of the fourteenth attempt (RTL of 0dafcf2), with `flow/regions.py` releasing every cell from `pd_async_fifo.sv` or `pd_sync.sv` that is named for the sram unit but does not lie below its own FIFO instances. In B this freed 5 more cells (8 released against 3, 1,706 held in the sram region against 1,714); in A it changed no constraint, and A's eight results repeat the fourteenth attempt's exactly. Seeds 1 to 4 of both variants ran side by side in a separate checkout of 2cb91ee with that change, router1, one thread each.

| Clock | Target (MHz) | A 1 | A 2 | A 3 | A 4 | B 1 | B 2 | B 3 | B 4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 93.75 | 104.43 | 105.10 | 107.57 | 106.16 | 113.40 | 105.91 | 114.21 | 102.11 |
| sram | 150 | 158.05 | 167.56 | 172.41 | 166.03 | 154.23 | 148.92 FAIL | 157.16 | 155.28 |
| tx | 125 | 181.19 | 179.05 | 175.81 | 189.25 | 152.14 | 162.71 | 155.26 | 160.46 |
| rx 0 to 5 | 125 | 157.88 to 236.91 | 157.83 to 206.87 | 143.27 to 225.68 | 158.05 to 224.57 | 141.92 to 181.26 | 152.16 to 219.88 | 145.73 to 211.01 | 139.72 to 202.76 |
| usb | 60 | 161.52 | 136.65 | 142.96 | 142.88 | 147.62 | 140.43 | 150.15 | 153.28 |

Every clock is met on seven of the eight runs, among them seed 1 of both variants, so the release rule (every clock on the committed seed and at least one other) holds for both. B seed 2 misses the sram clock by 0.05 ns (6.72 ns) on the PHY 5 frame FIFO's write side again: from its write pointer at [72, 49] through the adder to a LUT at [73, 72], inside the sram region's rows, and back to [72, 54]. Which rule left that LUT there was not looked into. The worst sram paths of the passing B runs are the same loop in seed 1 (6.48 ns) and a word FIFO's read enable in seed 3 (6.36 ns).

On the routed seed 1, `make crossings-A` and `make crossings-B` pass (A 6,245 paths in 214 groups, B 6,944 in 236, none failing). `make budgets-B` fails on the 13 lines without a figure and passes the rest (bus handover 6.607 ns; write data into `clk_sram_cap` 2.587 ns, read data into `clk_sram` 1.632 ns of slack). The fallback routed again in the same call (core 190.59 MHz, usb 176.24 MHz).

`make flash-image` then failed in the shell check. Its planted check passed, once `scripts/check_shell.py` handed `flow/regions.py` the cells' attributes as nextpnr does (as pairs); the script had crashed on the `src` guard of be16165, which no run since had reached. The comparison itself found 161 differences: 69 cells that the script's replay on the routed netlist assigns to a region but that lie outside it (the eight it prints are receive-port LUTs just outside a PHY region, for example `g_rx[1]...u_packer.word_fifo_room_..._LUT4_Z` at X16/Y35, outside `phy1`), and 92 cells common to two images whose region differs (the eight it prints are host bridge flops, `u_host.u_bridge.args_*`, `host` in one image and free in the other); the rest were not listed. Both look like the replay grouping cells differently on the packed, routed netlist than `flow/regions.py` did on the packed netlist before placement, but that was not shown, so the check stands failed. By hand, `ecpmulti` combined A, the fallback and B into one 16,777,018-byte image and `scripts/check_flash.py` passed it (A 2,233,953, fallback 1,927,977 and B 2,238,589 bytes in their 4 MiB slots, the jump command at 0xFFFF00 to the fallback); `make flash` itself did not produce it.

## Sixteenth attempt: held cells put back into their regions, and the shell check on the tags

The netlists of the fifteenth attempt (RTL of 0dafcf2), placed with the `flow/regions.py` of 8d1a9e9, which tags every held cell with `SHELL_REGION`, and with `flow/region_repair.py` before routing. Tagging the fifteenth attempt's images from a run of the region script on their own packed netlists had shown why its shell check failed: 69 held cells lay 1 to 9 tiles outside their regions (30 LUTs in A, 39 LUTs and flip-flops in B), because nextpnr's annealer moves the cell that it displaces without a region test, and the cross-image comparison by cell name had compared different bits under one name. The repair moved 30 cells in A and 39 in B on seed 1, the counts that the tagging had found, 11 to 23 on the other seeds, and none in the fallback.

| Clock | Target (MHz) | A 1 | A 2 | A 3 | A 4 | B 1 | B 2 | B 3 | B 4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 93.75 | 105.63 | 105.44 | 109.19 | 106.38 | 112.87 | stopped | 112.85 | 102.67 |
| sram | 150 | 158.08 | 169.43 | 167.76 | 170.01 | 152.16 | stopped | 132.50 FAIL | 144.36 FAIL |
| tx | 125 | 179.73 | 177.94 | 175.35 | 188.96 | 149.59 | stopped | 157.73 | 163.43 |
| rx 0 to 5 | 125 | 162.89 to 236.07 | 158.05 to 215.42 | 140.71 to 225.68 | 149.75 to 231.27 | 143.10 to 185.25 | stopped | 146.61 to 216.97 | 139.31 to 207.13 |
| usb | 60 | 161.03 | 130.60 | 145.07 | 142.92 | 147.65 | stopped | 150.99 | 149.32 |

No run printed a hold violation. B seed 2 was still routing after 2,354 s, with a few hundred arcs overused, when it was stopped to start the next attempt. Variant A meets every clock on all four seeds. Variant B meets them on seed 1 only, so its part of the release rule fails. Both misses are the loop of the fifteenth attempt's B seed 2:

```
B seed 3, 7.55 ns: g_tx[5]...u_fifo.wr_ptr flop [89, 50] -> wr_used_next carry chain [85..86, 60]
  -> routing 1.85 -> u_sram.fw_valid_..._LUT4_Z_D_LUT4_Z [76, 74] -> routing 1.54 -> LUT [87, 61] -> flop
B seed 4, 6.93 ns: the same loop through the same LUT at [73, 72]
```

The LUT belongs to the write side of PHY 5's frame FIFO, but synthesis named it after the net `u_sram.fw_valid` and gave it no source line from the RTL (only the techmap file), so the source guard let it through and `flow/regions.py` held it in the sram region, 14 to 22 rows from the rest of the loop. The fix holds a LUT without an RTL source only when everything that it feeds is held to the same region. On the packed netlists this frees 303 of 4,367 such LUTs in A (the sram region drops from 2,662 to 2,448 cells) and 131 of 4,103 in B (1,706 to 1,598).

`make flash` ran to the end on these images: `make shell-check` found no difference (223 pads in each image, 13 regions, 4,721 held cells matched between pairs of images by the nets they drive, none with a different region, none outside its rectangle), `make shell-check-planted` caught both plants, and `ecpmulti` built the flash image, which `scripts/check_flash.py` passed (A 2,233,953, fallback 1,927,977 and B 2,238,589 bytes, the jump command at 0xFFFF00). The fallback routed at core 190.59 MHz and usb 176.24 MHz.

## Seventeenth attempt: LUTs without a source line go with the logic they feed

The same netlists, with `flow/regions.py` holding a LUT that has no RTL source line only when all the logic it feeds is held to the same region (a5dc6cb). The rule freed 303 such LUTs in A, 131 in B and 5 in the fallback.

| Clock | Target (MHz) | A 1 | A 2 | A 3 | A 4 | B 1 | B 2 | B 3 | B 4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 93.75 | 105.80 | 106.58 | 112.31 | 104.24 | 112.49 | 118.01 | 112.79 | 103.72 |
| sram | 150 | 161.45 | 161.47 | 152.09 | 169.20 | 165.15 | 148.52 FAIL | 157.23 | 155.09 |
| tx | 125 | 170.21 | 189.47 | 189.21 | 179.92 | 152.81 | 155.55 | 164.10 | 158.28 |
| rx 0 to 5 | 125 | 153.02 to 238.66 | 146.24 to 220.80 | 158.30 to 224.32 | 147.56 to 228.47 | 152.02 to 216.31 | 152.81 to 214.32 | 153.16 to 237.25 | 142.21 to 212.81 |
| usb | 60 | 171.85 | 161.66 | 150.53 | 163.59 | 146.95 | 165.67 | 154.25 | 161.21 |

The PHY 5 frame FIFO loop is gone from every worst path. B seed 2 misses the sram clock by 0.06 ns (6.73 ns) on tap 0's word FIFO read side: from the output valid flop at [40, 59] through the take LUT and 2.68 ns of route to the read pointer logic at [4, 24] and [6, 39], which the placer pulled towards the RAMs and the write side. The other seven runs meet every clock, and no run printed a hold violation.

The shell check failed on these images, and rightly: 4 differences in the regions of cells common to two images. The LUT driving `u_clocks.por_request` was held in the clocks region in the fallback but free in A and B, and the flip-flops driving `u_sram.cmd_pick[1]` and `u_sram.cmd_writer[0]` were held in the sram region in one variant and free in the other. The rule looked at the regions of everything a LUT feeds, and the free logic around a unit differs between images (the core's reset tree is absent from the fallback, and the write arbiter has four writers in A and five in B). It was narrowed to release a sourceless LUT only when it feeds a cell that the source guards released as another unit's, which still frees the PHY 5 FIFO's LUT. On the fifteenth attempt's packed netlists this frees 96 LUTs in A (sram region 2,614 cells), 6 in B (1,704) and none in the fallback, and the check's cross-image comparison, run on those netlists tagged with this assignment, found no difference among 4,721 matched cells. The fallback routed at core 179.18 MHz and usb 178.19 MHz.

## Eighteenth attempt: every clock on all eight runs, and the flash image from make flash

The same netlists, placed with the `flow/regions.py` of b6cceb5 (sourceless LUTs released only with the foreign cells they feed) and repaired with `flow/region_repair.py` before routing, in one `make -j12 PNR_THREADS=1 flash` call with the release seeds 2 to 4 beside it, router1, one thread each. The repair moved 16 (A) and 18 (B) held cells on seed 1, and 12 to 35 on the other seeds.

| Clock | Target (MHz) | A 1 | A 2 | A 3 | A 4 | B 1 | B 2 | B 3 | B 4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 93.75 | 108.04 | 110.04 | 108.67 | 108.89 | 110.06 | 113.20 | 112.63 | 110.95 |
| sram | 150 | 169.26 | 156.81 | 150.67 | 159.29 | 155.81 | 156.01 | 161.86 | 157.46 |
| tx | 125 | 187.44 | 180.83 | 189.00 | 185.32 | 162.18 | 162.63 | 162.87 | 156.81 |
| rx 0 to 5 | 125 | 149.10 to 228.26 | 153.16 to 237.76 | 146.50 to 215.38 | 151.77 to 224.06 | 153.21 to 221.19 | 159.69 to 195.16 | 147.99 to 219.11 | 135.92 to 205.04 |
| usb | 60 | 167.14 | 138.83 | 160.41 | 152.16 | 138.12 | 144.45 | 145.41 | 150.15 |

Every clock is met on all eight runs, and no run printed a hold violation. `scripts/pnr_summary.py` on the eight logs gives "2 passed, 0 failed". The tightest run is A seed 3, whose sram clock has 0.03 ns to spare (6.64 ns, from reader 0's sent-count synchronizer to its compare, both in the sram region). On B seed 1 the worst sram path is a word FIFO RAM output of tap 2 to its output register, 25 rows apart inside `word_fifo_w` (6.42 ns, the RAM's 4.26 ns and 2.15 ns of route).

`make flash` ran to the end. The shell check found no difference (223 pads in each image, 13 regions, 4,721 held cells matched between pairs of images, no held cell outside its rectangle), the planted check caught the moved pin and the moved cell, and `scripts/check_flash.py` passed the 16,777,018-byte image (A 2,233,953, fallback 1,927,977 and B 2,238,589 bytes, the jump command at 0xFFFF00). The fallback routed at core 190.59 MHz and usb 176.24 MHz. `runs/placement-A.png` and `runs/placement-B.png` are drawn from the seed 1 routes.

On the routed seed 1, `make crossings-A` and `make crossings-B` pass (A 6,245 paths in 214 groups, B 6,944 in 236, none failing). `make budgets-A` and `make budgets-B` fail on the 13 lines without a figure and pass the other 55 (bus handover after a read 6.607 ns in both; write data into `clk_sram_cap` 2.569 and 2.559 ns, read data into `clk_sram` 1.324 and 1.526 ns of slack in A and B).

## Nineteenth attempt, commit abef1d3: four clocks that were never routed

The clock net check (`scripts/check_clock_nets.py`, `runs/hold_check.md`) failed the routed netlists of the sixteenth and seventeenth attempts on four global clocks whose `ROUTING` attribute was empty: `clk_core`, `clk_sram`, `phy_rxc[0]` and `phy_rxc[1]`. The logs of every A and B run of the sixteenth to eighteenth attempts show twelve "promoting clock net" lines and only eight "routing clock net" lines, and the bitstreams of those attempts use global lines 0 to 7 only. Their timing figures were right for the logic, because nextpnr gives every global net zero delay whether it is routed or not, but their images would not have clocked the core, the SRAM unit or two taps. The flash image of the eighteenth attempt is therefore not usable.

nextpnr 0.11.1 counts a block RAM clock pin as a fabric load, and a clock with such a load may only take global lines 0 to 7. It gives lines to its own buffers newest first, so the clocks with the fewest loads (tx90, usb, the tool ports' receive clocks and the capture clock, none of which drives block RAM) took lines 0 to 4 and left too few for the eight block RAM clocks of B (seven in A), and the rest were skipped without a warning. A twelve-clock test design routed ten clocks in the same way, and all twelve once the clock-only clocks had DCCAs of their own in the netlist, which nextpnr routes after its own buffers:

```
Info:     routing clock net $glbnet$clk_core using global 7
Info:     routing clock net usb_clock using global 8
Info:     routing clock net clk_tx90 using global 9
Info:     routing clock net clk_sram_cap using global 10
Info:     routing clock net rx_clock[5] using global 11
```

Commit abef1d3 gives those clocks a `pd_global_buffer` (a DCCA pinned to the site nextpnr had chosen for each). With it, seed 1 of both variants (`make pnr-A pnr-B`, RTL of f76d536 plus the buffers, two runs side by side) routes all twelve clocks, and the clock net check passes both netlists (25 clock nets, 20 passed, 5 accepted, 0 failed).

| Clock | Target (MHz) | A 1 | B 1 |
|---|---|---|---|
| core | 93.75 | 101.72 | 105.19 |
| sram | 150 | 171.06 | 170.77 |
| tx | 125 | 181.92 | 158.00 |
| rx 0 to 5, lowest | 125 | 160.05 | 140.75 |
| usb | 60 | 146.91 | 168.04 |

No hold violation was printed. Seeds 2 to 4 and the fallback were not run on this netlist. The core clock is 5.8 % (A) and 4.4 % (B) slower than on seed 1 of the eighteenth attempt. A's worst core path runs from tap 2's record FIFO (its distributed RAM at (33, 50)) into the record unit's reclaim compare (3.33 ns logic, 6.50 ns route), B's from the table's match terms into its chosen-way register (1.65 ns logic, 7.85 ns route).

## Fallback image

`make pnr-fallback` (same options as the variants, seed 1) on a working tree close to commit d26ad8a, with the `flow/regions.py` of that time, routed the fallback within its clocks: core 163.2 MHz against 93.75 and usb 138.2 MHz against 60. It was rerun at be16165 inside `make flash` (eleventh attempt): core 158.60 MHz, usb 182.68 MHz, packed, and at 2cb91ee (fourteenth attempt, with the statistics' dense index register): core 190.59 MHz, usb 176.24 MHz, packed.

## Not met, and what comes next

The eighteenth attempt's images lacked the routing of four clocks (nineteenth attempt), so its figures stand for the logic only. The release runs of `runs/release_1.0.md` place and route the RTL with the pinned clock buffers, the receive input delays, the word FIFO's RAM output register and the counting changes, on four seeds of both variants, and are the current figures. Router2 still does not finish on these netlists.

## Main after release 1.0

`TX_HELD`, the reload of `W` after an engine reset and the admission idle fix changed the core, and the counter multiplexer of variant B grew to 134 words. The first pack of B after `TX_HELD` stopped in nextpnr's "Packing FFs" with `array::at: __n (which is 18446744073709551612) >= _Nm (which is 32)`, in 3 s, also with `--pack-only`. Removing cells from the netlist until the abort went away left one reset flip-flop and the six cells of one `pd_mux8` of the counter read path (bit 9, bank 2, group 0), whose six-input form drove the `ALUT` input of its upper PFUMX from a constant. Release 1.0 had no mux of five or six inputs. `pd_mux8` now keeps the LUT of the last pair on the padding inputs, and B packs.

Seed 1 with one thread, run side by side with CI, at 98cec7b:

| Clock | Target (MHz) | A | B | A at bfe0f3e |
|---|---|---|---|---|
| core | 93.75 | 102.23 | 108.28 | 104.83 |
| sram | 150 | 170.47 | 163.37 | 158.43 |
| tx | 125 | 182.28 | 162.89 | 184.26 |
| rx, lowest | 125 | 160.64 | 165.54 | 165.76 |
| usb | 60 | 149.41 | 171.91 | 185.39 |

Every run routed 12 clock nets, and `scripts/pnr_summary.py` reports seed 1 of A and of B met. A's router took 1,545 s at 98cec7b against 727 s at bfe0f3e, which differs by the admission idle fix (one term in `pd_admit`) only, because A's counter multiplexers have full groups; the cause of the slower route was not looked into. Not run on this RTL: seeds 2 to 4, the crossing, budget and clock net checks, and the shell check.
