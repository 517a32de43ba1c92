# Release 1.3 runs

Release 1.3 stores, deduplicates and sends every frame of 64 to 9,600 bytes, holds every word FIFO's pointer synchronizers beside their FIFO, and reads version 1.3.0 in `ID`. The release run was `make -k -j14 PNR_THREADS=1 release flash tb-rate-max tb-rate-wstep tb-rate-chains`, then `make -k -j8 signoff-A signoff-B clock-nets-fallback hold-check clock-nets-planted unit-figures shell-check-planted`, from a clean clone of 1577195 with an empty build folder. It started at 16:49 UTC, the first phase ended at 18:45 and the second at 18:47, both with exit status 0. `make pdctl-cosim`, the planted-bug targets, an Icarus diagnosis and, from 18:23, a second place-and-route run ran beside it, so the machine carried about twice its 15 cores for most of the routing.

## The record's word count

On the netlists of e7ded5c B seed 1 missed the core clock at 92.77 MHz (`runs/frames_9600.md`). Its worst path ran from tap 1's record FIFO through `frame_words()` of the 14-bit length, with its cap at 1,200 words, into the held-bit RAM of `pd_records`. The packer already counts the words that it begins, so b9b492c sends that count in the record (`record_t.words`, 139 bits instead of 128) and `pd_records` writes it into the held-bit RAM and adds it to `next_addr` with no adder of its own. A simulation check in the packer fails when the count differs from `frame_words(len)`, and `rx_port_tb` compares it in every record. The record FIFO stays a distributed RAM of 16 entries.

In this run the core's worst path is in the pending table on all eight seeds (placement registers `own_empty`, `buddy_primary`, `bucket` and `terms` into `chosen_q` or `raw_points`), and no record FIFO path is worst on any of them. B seed 1 now reaches 108.48 MHz:

```
B seed 1
Info:   clk-to-q  0.40  0.40 Source u_core.u_table.own_empty[0]_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  9.22 Source u_core.u_table.chosen_q_TRELLIS_FF_Q.DI
Info: 1.84 ns logic, 7.38 ns routing
```

Out of context (`make ooc-core` on a clean clone of 7ecea61, whose core is this release's) the core gives 114.12 / 104.83 MHz in A and 110.19 / 110.96 MHz in B on seeds 1 / 2, against 112.57 / 115.15 and 112.93 / 110.83 before the record change (9af89f1, `runs/frames_9600.md`), all against 125 MHz. Every worst path there is in the pending table (`terms`, `own_primary` into `chosen_q`, `b_addr_q` and `comp_own_q`), which the change does not touch, so A seed 2's drop is a different placement of the table, not the record path.

## Place and route

Router1, one thread per run, seeds 1 to 4 of both variants, and `pnr-A` (seed 1), `pnr-B` (seed 4) and `pnr-fallback` for the flash image. Post-route Fmax in MHz:

| Clock | Target | A 1 | A 2 | A 3 | A 4 | B 1 | B 2 | B 3 | B 4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 93.75 | 110.28 | 109.70 | 108.60 | 105.34 | 108.48 | 108.08 | 105.69 | 104.04 |
| sram | 150 | 177.37 | 170.07 | 168.75 | 179.31 | 175.44 | 182.05 | 176.43 | 175.41 |
| sram slack (ns) | 0.3 aimed | 1.03 | 0.79 | 0.74 | 1.09 | 0.97 | 1.17 | 1.00 | 0.97 |
| tx | 125 | 186.64 | 187.44 | 155.64 | 189.14 | 136.80 | 127.80 | 133.89 | 151.01 |
| rx, lowest | 125 | 154.20 | 164.20 | 152.53 | 157.21 | 153.02 | 160.05 | 155.96 | 155.55 |
| usb | 60 | 174.76 | 161.42 | 151.45 | 140.17 | 141.32 | 155.38 | 153.85 | 166.72 |
| region repair moves | | 28 | 14 | 19 | 23 | 8 | 25 | 5 | 7 |
| of them DP16KD | | 0 | 0 | 1 | 1 | 0 | 0 | 0 | 0 |
| router time (s) | | 2,810 | 3,199 | 5,345 | 3,297 | 4,329 | 4,111 | 4,743 | 3,820 |

`scripts/pnr_summary.py --region-repair --committed-seed A=1 --committed-seed B=4` on the eight logs:

```
A seed 1: met, region repair moved 28 cells (TRELLIS_COMB 27, TRELLIS_FF 1)
A seed 3: met, region repair moved 19 cells (DP16KD 1, TRELLIS_COMB 18)
A seed 4: met, region repair moved 23 cells (DP16KD 1, TRELLIS_COMB 20, TRELLIS_FF 2)
B seed 4: met, region repair moved 7 cells (TRELLIS_COMB 5, TRELLIS_FF 2)
2 passed, 0 failed
```

Every clock is met on all eight seeds, hold included, and every routed log has twelve "routing clock net" lines. The sram clock has at least 0.74 ns of slack on every seed, against the 0.3 ns aimed. The other moves were logic cells and flip-flops held to their regions. On A seeds 3 and 4 the repair moved a block RAM of a reader's descriptor queue that the placer had left outside the `sram` region, the first time this move ran on a full-size design:

```
region repair: move type=DP16KD region=sram from=X78/Y82/EBR0 to=X58/Y82/EBR0 cell=u_sram.g_reader[1].u_reader.u_queue.mem.0.2
```

The sram clock's worst path is the arbiter's write pick on A seed 3 and B seeds 1 and 4, the frame FIFO write pointer of a tool port into `fw_valid` on A seeds 1 and 4 and B seeds 2 and 3, and the free word counter on A seed 2. No word FIFO path is the worst on any seed. The tx clock of B is lower than A's on every seed (127.80 to 151.01 MHz) and still meets 125 MHz, with 2.2 % to spare on seed 2. On every B seed its worst path reaches tool port 5's frame FIFO block RAM, the clock enable of its read port or its output into the MAC's staging register. The placer put that RAM near y 70, outside PHY 5's region (y 2 to 46), because the regions do not hold the frame FIFO's block RAMs:

```
B seed 2
Info:    routing  1.34  5.11 Net g_tx[5].g_tool.u_tx.g_tool.u_fifo.rd_next_TRELLIS_FF_DI_Q[3] (92,24) -> (82,36)
Info:    routing  2.28  7.57 Net g_tx[5].g_tool.u_tx.g_tool.u_fifo.rd_advance (82,36) -> (96,70)
Info:      setup  0.26  7.82 Source g_tx[5].g_tool.u_tx.g_tool.u_fifo.mem.0.1.CEB
```

This is the path that misses out of context on seed 4 (`runs/frames_9600.md`). Holding the frame FIFO's RAMs in their PHY's region would change the shell's regions, which this release keeps, so it was not tried. After place and route A has 35,602 TRELLIS_COMB, 31,371 TRELLIS_FF and 140 DP16KD, and B 36,521, 32,259 and 144. The fallback routed as before.

## Crossings

The crossing check passes on both committed seeds, 5,975 paths in 289 groups in A and 6,462 in 324 in B. The longest first-to-second stage of the word FIFO synchronizers:

| Side | A seed 1 | B seed 4 |
|---|---|---|
| read side, tap to sram (`rd_wptr_sync`) | 1.535 ns (tap 3) | 1.417 ns (tap 0) |
| write side, sram to tap (`wr_rptr_sync`) | 1.379 ns (tap 1) | 1.426 ns (tap 4) |

The write side stage of 3.005 ns seen on B seed 4 of the 855de1d netlists (`runs/sync_regions.md`) is not repeated here. The longest stage of any class is the statistics acknowledgement from tx to core in the host, 2.303 ns in A and 3.499 ns in B. The check gives no stage a bound.

## Shell check and flash image

```
check_shell: A: 223 pads, phy0 1861, phy1 1860, phy2 1855, phy3 1866, phy4 1206, phy5 1206, host 206, clocks 128, sram_io0 375, sram_io1 375, sram 2713, word_fifo_w 219, word_fifo_e 74
check_shell: B: 223 pads, phy0 1861, phy1 1858, phy2 1858, phy3 1866, phy4 1865, phy5 1205, host 214, clocks 56, sram_io0 375, sram_io1 375, sram 1769, word_fifo_w 220, word_fifo_e 146
check_shell: region of cells common to two images (5168 pairs compared): 0 differences
check_shell: 3 images, 223 port bits, 13 regions, 0 differences
check_flash: A         0x000000 to 0x225ED0, 2,252,497 of 4,194,304 bytes, 1,941,807 spare
check_flash: fallback  0x400000 to 0x5D6B28, 1,927,977 of 4,194,304 bytes, 2,266,327 spare
check_flash: B         0x800000 to 0xA28308, 2,261,769 of 4,194,304 bytes, 1,932,535 spare
check_flash: 3 slots, 0 errors
```

`shell-check-planted` caught the moved pin and the moved cell.

## Simulation and models

| Check | Result |
|---|---|
| Every case in Verilator (`tb-verilator-A`, `tb-verilator-B`) | 59 of 59 in A, 57 of 57 in B |
| Line coverage (`make coverage`, every case of both variants) | 96.12 % against 90 % |
| Netlist smoke test | `a_oversubscribed` and `b_oversubscribed` passed |
| Four-state run (Icarus, `a_oversubscribed`) | passed |
| `core-iverilog` | 25 of 25 phases in A and in B |
| Murphi models (`make model`) | "No error found" in all five |
| `rate_max` A / B | passed, 0.325 / 0.406 M lookups/s |
| `w_step_full` A / B | passed, 5.952 / 7.441 M lookups/s, busiest 100 us of the model 13.92 / 17.40 M/s |
| `w_step_chains` A / B | passed, 5.952 / 7.441 M lookups/s |
| `rate_untracked` A / B (seed 1) | passed; untracked RTL 684 / 687, model the same; copies passed 340 / 341, model the same |
| `rate_jumbo` A / B | passed; deepest word FIFO 89 / 53 words (bounds 157 / 68), lowest frame FIFO fill while a frame is read 17 / 19 words, no underrun |
| `rate_drain` A / B | passed; no `RX_SOF_DROP`, at most 2,033 / 2,034 records (bound 2,041), lowest fill while read 496 words |

The four murphi cases in this run are the files committed at 1577195. They had drifted from their generator with the frames up to 9,600 bytes. Written again by their own commands after the release (c06ba9f), all four pass in Verilator, and `make cases` now checks every case from its first line (263bddd).

## Sign-off

| Check | A (seed 1) | B (seed 4) |
|---|---|---|
| `make crossings-%` | pass, 5,975 paths in 289 groups | pass, 6,462 paths in 324 groups |
| `make budgets-%` | pass, 73 lines, 27 on assumed figures | as A |
| `make clock-nets-%` | 25 clock nets, 20 passed, 5 accepted, 0 failed | as A |

The fallback's clock nets: 5, 4 passed, 1 accepted. `make hold-check` passed (the planted design failed nextpnr's hold check with one violation on both seeds and the summary failed it, the twin passed), and `make clock-nets-planted` passed. `make unit-figures` gives 140 / 144 block RAMs, 40 / 46 of them in the wheel row against its estimate of 36, and the specification's budget tables now carry this run's figures. `runs/placement-A.png` and `runs/placement-B.png` are drawn from `pnr-A` and `pnr-B` of this run.

## Host program in co-simulation

`make pdctl-cosim` ran on the RTL of this release (main at 27e6b29, whose synthesized sources are 1577195's) in 41 minutes: 31 of 34 cases passed.

- `test_bringup` in A and B expected version 1.2.1. The expectation, and those of `test_fake` and `test_protocol`, were brought to 1.3.0 after the release (cc16043); both cases pass with it (below).
- `test_identity_after_engine_reset` in B failed with no `DONE` line. The SRAM model had found a hold violation on CE# at the engine reset (`SRAM 0: hold of CEN#, CE#, ADV/LD# or WE#`, and SRAM 1), 1045 of the checker's 1046 checks passing. This is the CE# finding of `runs/jumbo_cases.md`: CE#'s pad register was the only SRAM pin register with an asynchronous reset, so its change follows the reset's phase and can fall inside the part's hold time. Release 1.3 carries it.

## After the release: CE# at a clock edge

7ecea61 takes the asynchronous reset off CE#'s pad register. It follows `side_valid`, which the reset clears, so CE# goes high at the next sram clock edge and never inside the hold time. `side_valid` starts at 0, so CE# is known from the first edge in a four-state simulation too (`unit-sram` in Icarus found it unknown at 10.4 ns without that). With the change and the new version expectation, `test_bringup` and `test_identity_after_engine_reset` pass in A and B (4 of 4), `make unit-sram` passes 10 of 10 in both simulators, and the reset cases (`core_reset`, `core_reset_egress`, `core_reset_overlap`, `sram_reset`, `jumbo_core_reset`, `min_max`) pass in both variants. A later phase of `sram_tb` starts the engine reset at 132 phases across the sram clock period with traffic running and passes in both simulators; with CE#'s asynchronous reset put back it flags the 40 phases from 1.60 to 3.55 ns after an edge, 30 as setup and 10 as hold violations at the part (`runs/unit_planted.md`). It changes the shell, so the committed seeds and seed 2 of each variant were placed and routed again (below).

## Place and route of main's CE# change

A clean clone of 7ecea61 ran `make -k -j3 PNR_THREADS=1 flash` and `make signoff-A signoff-B clock-nets-fallback unit-figures`, and seed 2 of each variant ran beside it on the same netlists (`make build/release/A-2.log build/release/B-2.log`), from 18:23 to 20:47 UTC.

| Clock (MHz) | Target | A 1 | A 2 | B 2 | B 4 |
|---|---|---|---|---|---|
| core | 93.75 | 114.52 | 110.11 | 105.93 | 102.97 |
| sram | 150 | 165.43 | 171.56 | 182.25 | 180.51 |
| tx | 125 | 168.18 | 171.12 | 138.64 | 131.56 |
| rx, lowest | 125 | 157.41 | 160.08 | 148.52 | 156.40 |
| usb | 60 | 166.67 | 161.97 | 160.00 | 157.48 |
| region repair moves | | 33 | 38 | 13 | 12 |

`scripts/pnr_summary.py --region-repair` passes all four, with no hold violation, so each variant meets every clock on its committed seed and seed 2 with the change. B seed 4's router took 7,681 s, twice its time in the release run. The sram clock's worst path on A is the reader's `fw_reset` into tool port 4's `written_gray`, and B's tx clock again ends at tool port 5's frame FIFO RAM. The shell check finds no difference between the three images (5,176 pairs of held cells), the flash image check passes, the crossings pass (5,975 paths in A, 6,462 in B), the budgets pass (73 lines) and the clock nets pass (25, 20 passed, 5 accepted; fallback 5, 4 passed, 1 accepted). These images are main's, not release 1.3's.

## Not checked

- The release run does not run `make pdctl-cosim`; it ran beside it, as above. On main at e0aeb57, whose RTL is 7ecea61's, it passed all 34 cases in 44 minutes.
- `core_tb`'s reference model, `make rates` and the repeat gap sweep were not run again; the table is release 1.2's.
- The transmit port's out-of-context miss on seed 4 (`runs/frames_9600.md`) was not run again.
