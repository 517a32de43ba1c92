# Pending table, out-of-context timing

We time `pd_table` alone in both variants with `make ooc-table`. Synthesis is `synth_ecp5 -nowidelut` (Yosys 0.69, read through `read_slang`), and place and route is `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 125` (nextpnr 0.11.1) on seeds 1, 2 and 3, each once with the placer free and once with the block RAMs floorplanned (`fp`). From "Release 1.0 steps" on, the record covers the identical-frames table of release 1.0: one primary per digest, its companion in the same bucket, a frame RAM of handles and links by wheel slot, one operation accepted every 4 cycles and a result in its cycle 6 (7 cycles after the accept since step 10). The floorplan keeps the 64 table RAMs where they were and puts the 14 frame RAMs on the EBR row at Y82, left of the sram region (`FRAME_FLOORPLAN` in `mk/table.mk`).

## Spread rule, restructured

The spread table closed 7 to 14 MHz below release 1.0's out of context (next section). We traced that loss to logic depth rather than to the buddy read itself. Synthesis maps with `abc9 -W 300`, which counts 300 ps per net, while the routed nets of the table take 0.7 to 1.9 ns. With the block RAM's 4.26 ns clock-to-output in its model, abc9 saw the RAM-to-register paths of cycle 1 as the longest and let the register-to-register paths of cycles 2 and 3 grow to 8 LUT levels to save area. The placement, the compare of every pointer with `x`, the late-write bucket compare and the `append` flag each came out 7 or 8 LUTs deep, although each needs 5 or fewer. So we cut the deepest logic and fixed the structure of the rest with kept nets. None of these changes alters what the table computes, and `table_tb` (random mix, 60,868 and 60,871 results in A and B under Verilator, and the directed cases) passes on every step.

| Step | Commit | Change |
| --- | --- | --- |
| 1 | de50266 | Cycle 1 ANDs three pair compares of one RAM into each tag term, and the way that a release or debug access names sets all its terms, so cycle 2 finds the hit in two LUTs instead of three. |
| 2 | 27b0f87 | Cycle 1 registers the tallies of primaries and free ways per bucket. The tap's pointer is selected by the companion position after the hit, which drops the per-way pointer selects (about 900 LUT4). |
| 3 | e5a7f1c | The matched slot is registered in cycle 3 beside the frame RAM addresses and joins the result slot in cycle 5, so no cycle 3 path runs to the frame RAM row and back. The cycle 1 kind flags are kept. |
| 4 | 13eb429 | The cycle 1 tallies go back to per-way kind flags, because synthesis built each tally three LUTs deep behind the RAM, and that became the worst path of all six runs of step 3. |
| 5 | f7918ac | A full candidate counts as 8 in its pair count, which no open candidate reaches, so the placement compare needs no separate term for it. The counts and compares are kept. |
| 6 | ac147bd | The placement compares, the pointer compares with `x` and the late-write bucket compare are built from kept pairs of bits. |

Floorplanned runs of `make ooc-table` (`ooc-Afp-*` and `ooc-Bfp-*`), six at a time, same tools as below:

| Commit | LUT4 A / B | A, seeds 1 / 2 / 3 | B, seeds 1 / 2 / 3 |
| --- | --- | --- | --- |
| 3c71017 (release 1.0) | 10,729 / 10,777 | 121.62 / 124.18 / 124.94 | 124.38 / 123.56 / 123.87 |
| d4f00d9 (spread, before) | 15,902 / 15,944 | 115.21 / 113.82 / 115.45 | 113.68 / 110.57 / 115.29 |
| de50266 (step 1) | 14,159 / 14,263 | 113.01 / 120.41 / 116.46 | 116.60 / 115.11 / 119.57 |
| 27b0f87 (step 2) | 13,243 / 13,375 | 114.46 / 118.78 / 116.67 | 122.87 / 120.88 / 124.41 |
| e5a7f1c (step 3) | 13,220 / 13,468 | 113.69 / 113.79 / 119.47 | 118.32 / 115.31 / 116.63 |
| 13eb429 (step 4) | 13,134 / 13,201 | 120.86 / 118.44 / 117.15 | 119.89 / 117.29 / 118.47 |
| f7918ac (step 5) | 13,185 / 13,215 | 123.85 / 116.13 / 119.92 | 120.76 / 126.84 / 118.46 |
| ac147bd (step 6) | 12,075 / 12,147 | 117.55 / 120.47 / 118.46 | 114.73 / 121.60 / 118.86 |

Step 6 made the placement compares 7 LUTs deep in synthesis, against 8 at step 5, but did not lift the figures: seeds 1 to 3 gave A 117.55 / 120.47 / 118.46 and B 114.73 / 121.60 / 118.86. Five of its six worst paths still end in `chosen_q` through the placement, 7 or 8 LUTs with 6.6 to 7.1 ns of routing, because the compare reaches the kinds of all four subtables on both EBR rows. We kept step 5 and dropped step 6 (branch history only).

Because the seed spread is as large as the gap, we ran seeds 4 to 6 as well, on release 1.0's table (main at 79041ff) and on step 5:

| Table | Variant | Seeds 1 to 6, floorplanned | Mean | Worst |
| --- | --- | --- | --- | --- |
| release 1.0 | A | 121.62 / 124.18 / 124.94 / 122.28 / 125.85 / 126.73 | 124.27 | 121.62 |
| release 1.0 | B | 124.38 / 123.56 / 123.87 / 127.83 / 124.86 / 119.72 | 124.04 | 119.72 |
| f7918ac | A | 123.85 / 116.13 / 119.92 / 120.96 / 122.38 / 117.55 | 120.13 | 116.13 |
| f7918ac | B | 120.76 / 126.84 / 118.46 / 123.85 / 123.03 / 113.40 | 121.06 | 113.40 |

Seeds 1 to 3 of B on main at 79041ff gave release 1.0's recorded figures to the last digit, so the table netlist is unchanged since 3c71017, nextpnr is deterministic for a netlist and seed, and the recorded figures of A seeds 1 to 3 stand. They were not rerun.

The restructured table closes 4.14 MHz (A) and 2.98 MHz (B) below release 1.0 on the mean of six seeds, against about 9 MHz before, and two of its seeds in A and four in B lie above release 1.0's worst. We take that as about as well as release 1.0, and the table is adopted for the full-device runs. The gap that is left is listed in the known issues. The worst paths of step 5 are the placement into `chosen_q` (A seeds 1 to 4 and 6, B seed 5, 7 or 8 LUTs with 6.2 to 7.0 ns of routing), the port B address after the hit (A seed 5, B seeds 3 and 6), the hit into `chosen_q` (B seed 1), the `append` flag from the none bits (B seed 4) and the companion select (B seed 2, 7.88 ns). The next candidates are a placement that reads only counts registered per subtable and a copy of the hit for the port B address.

## Spread rule

The spread table was first built and measured, and it was not adopted then, because it closes out of context 7 to 14 MHz below release 1.0's table on the same seeds. It follows the spread rule ("Pending table", Lookup steps 2 and 4, as the specification states it at commit dbf2f36). Its commits are kept in the history of main through merge c065a16, whose tree is that of release 1.0's table. A new digest goes to the candidate bucket with a free way whose pair holds the fewest primaries, and a new companion goes to the bucket of the pair with more free ways. The schedule, forwarding and hold are those of the buddy-bucket table below, and only cycles 1 and 2 changed:

- Cycle 1 registers, for each way of the bucket and of the buddy, whether it holds a primary and whether it is empty, and whether it is free in one bucket of the pair only. Each of these bits is one LUT from the kind bits of the two ports of one RAM.
- Cycle 2 counts the primaries of each pair and the ways free on each side as thermometer codes, so that synthesis builds no adder, and compares the candidates beside the tag compare. The count enters `chosen_q` in its last LUT.
- The spare way of a second frame joins the companion pick and the port B buddy flag in their last level, after the hit, so the free-way counts stay off the compare-to-companion path.

We timed two versions with the floorplanned runs of `make ooc-table` only (`make build/table/ooc-Afp-{1,2,3}.log build/table/ooc-Bfp-{1,2,3}.log`, six runs at a time on six cores). Free runs were not made. Release 1.0 (3c71017) and the buddy-bucket table (f8a599d) are in the table of the next section.

| Commit | Variant | LUT4 (Yosys) | FF | DP16KD | Seed 1 / 2 / 3, floorplanned |
| --- | --- | --- | --- | --- | --- |
| f13e939 (spread rule) | A | 15,898 | 6,843 | 78 | 112.79 / 113.31 / 115.54 |
| f13e939 (spread rule) | B | 16,096 | 6,895 | 78 | 114.82 / 115.89 / 114.38 |
| d4f00d9 | A | 15,902 | 6,791 | 78 | 115.21 / 113.82 / 115.45 |
| d4f00d9 | B | 15,944 | 6,843 | 78 | 113.68 / 110.57 / 115.29 |

At f13e939 the spread rule costs 142 LUT4 and 96 flip-flops in A over f8a599d. The floorplanned figures are 1.1 to 3.9 MHz below f8a599d on the same seeds, about the spread between its seeds, and 7.7 to 10.9 MHz below release 1.0. The placement logic is on none of the six worst paths. Five end in the cycle 2 selects of the buddy half after the tag compare, and one in the pointer of the arriving tap:

```
A seed 1: buddy_way[1] -> comp_pointed_buddy (5) -> pointed_buddy (3) -> pointed_buddy_q[2]        8 LUTs, 8.87 ns, 7.03 ns routing
A seed 2: terms[2] -> quad -> partial -> hits (2) -> hit_raw -> raw_way -> at_x_part -> at_x_buddy_q[2]   7 LUTs, 8.82 ns, 7.17 ns routing
A seed 3: terms[0] -> ... -> comp_buddy_q[0]                                                        7 LUTs, 8.65 ns, 7.00 ns routing
B seed 1: terms[2] -> ... -> at_x_buddy_q[2]                                                        7 LUTs, 8.70 ns, 7.05 ns routing
B seed 2: terms[1] -> quad -> partial (2) -> near_hits (2) -> comp_buddy (2) -> comp_buddy_q[1]     7 LUTs, 8.62 ns, 6.97 ns routing
B seed 3: terms[3] -> ... -> comp_buddy_q[3]                                                        7 LUTs, 8.74 ns, 7.09 ns routing
```

At d4f00d9 the buddy ways are registered without their kind bits, which cycle 2 now takes from the empty flags, and a companion is always written with kind 11, so no kind is selected with the companion. This removes 52 flip-flops in each variant and the kind bits from both companion selects. The figures moved by -1.3 to +2.4 MHz against f13e939, except B seed 2 (-5.3 MHz), which is no more than the seed spread. Four worst paths are again the buddy-half selects, one is the pointer of the arriving tap in the bucket half, and A seed 2 now ends in the placement compare:

```
A seed 1: way[1] -> comp_pointed_own (4) -> pointed_own (3) -> pointed_own_q[1]                    7 LUTs, 8.68 ns, 7.03 ns routing
A seed 2: buddy_primary[0] -> own_primary[0] -> chosen_q (7)                                        8 LUTs, 8.79 ns, 6.95 ns routing
A seed 3: terms[0] -> quad -> partial (2) -> near_hits -> comp_buddy (3) -> comp_buddy_q[1]          7 LUTs, 8.66 ns, 7.01 ns routing
B seed 1: terms[2] -> quad -> partial -> hits (2) -> hit_raw -> raw_way -> at_x_part (2) -> at_x_buddy_q[2]   8 LUTs, 8.80 ns, 6.96 ns routing
B seed 2: the same path as B seed 1                                                                  8 LUTs, 9.05 ns, 7.21 ns routing
B seed 3: terms[1] -> quad -> partial -> hits -> near_hits -> comp_buddy (3) -> comp_buddy_q[1]      7 LUTs, 8.67 ns, 7.02 ns routing
```

The path of A seed 2 shows that synthesis does not keep the thermometer structure: from the cycle 1 flags to `chosen_q` it took 8 LUTs, against about 6 for a sum of two tallies, a compare and the join. A `keep` on the tallies and on the compare of each pair of subtables is the next step to try.

The spread table therefore does not close out of context as well as release 1.0 and is not adopted for the full-device runs. `make ooc-table` fails on it, as on f8a599d. The loss is the buddy-bucket table's own, in the routing of the cycle 2 selects, and the rule adds little to it. Not tried: registering the tap's pointer of each buddy way in parts per RAM in cycle 1, and a second copy of the hit for the buddy half of each slice column.

### Full device, for information

To learn what the loss costs on the full device, we placed and routed f13e939 on seeds 1 and 2 of both variants (`make build/release/A-1.log ...`, `make release-pnr`'s rule, four runs side by side with other work on the machine, 77 minutes). `scripts/pnr_summary.py` reports every clock met, hold included, on all four.

| Run | core (93.75) | sram (150) | tx (125) | rx, lowest (125) | usb (60) |
| --- | --- | --- | --- | --- | --- |
| A seed 1 | 100.65 | 161.89 | 176.99 | 161.81 | 157.41 |
| A seed 2 | 99.49 | 167.17 | 182.02 | 159.59 | 168.27 |
| B seed 1 | 104.23 | 166.44 | 160.13 | 144.20 | 170.42 |
| B seed 2 | 101.43 | 165.23 | 158.91 | 151.70 | 171.00 |

Release 1.0's table gave core 104.10 to 111.46 MHz in A and 104.13 to 111.76 in B on seeds 1 to 4 of its release run, so the spread table costs about 4 to 7 MHz of core clock here, and leaves 6 to 11 % above 93.75 MHz. Seeds 3 and 4, the sign-off checks and the top-level cases in Verilator beyond the spread, buddy and chain cases were not run on it. This does not change the rule that the table is adopted only when it closes out of context about as well as release 1.0's.

### Simulation

As first run, `make unit-table` failed on both commits, because `table_tb` still checked against the buddy rule. With that reference every operation after the first differing placement is compared with a different table, so its error counts (5,933 in A and 5,975 in B under Icarus, 4,000 random operations) say nothing about the RTL. To judge the differences we ran a copy of `table_tb` outside the repository whose reference places a new digest and a companion by the spread rule, and changed nothing else. On f13e939 it passed the random mix with no result or entry mismatch, 59,688 and 59,691 results in A and B under Verilator (40,000 random operations, 1,043 and 925 companions in the buddy, 6 operations held after a late writer) and 23,398 and 23,389 under Icarus (4,000). Its only errors were in the three directed cases written for the buddy rule (companion in the buddy, both buckets full, late write into the buddy), which expect a companion in the primary's bucket while that bucket has a free way. On d4f00d9 the copy gave the same counts under Icarus. The Verilator runs were not repeated there.

`make unit-table-planted` failed in the same way. Its fault (no hold after a late writer) was no longer caught by the old `table_tb`, whose directed buddy cases were written for the buddy rule. With the spread reference copy the same fault gives 3 table RAM port conflicts. The repository's `table_tb` was then rewritten for the spread rule from the specification (commit 69c36f6, `runs/spread_tests.md`), and `make unit-table unit-table-planted` passes with it on f13e939 (merge d2a64be) in both simulators and variants, the planted fault caught. `make pack-B` passes on f13e939 (full design 25,822 LUT4 and 134 DP16KD in Yosys). On the merge of the RTL, the tests and the regenerated cases (commit 89919f4, table RTL of d4f00d9), `make model-test` passed 348 tests, `make cases` matched the committed cases, and the spread, buddy and chain cases passed in Verilator, 14 in A and 15 in B, 32 to 64 s each. The rest of the case list, `make unit-table` on d4f00d9, CI and `make ooc-core` were not run on the spread table.

## Companion in the buddy bucket

The change was not adopted. Its commits are kept in the history of main through merge e168190, whose tree is that of release 1.0's table, so `git show` or a checkout of a named commit gives the code that made these figures.

The changed table lets a companion take a way of the buddy bucket (same subtable, index XOR 1) when the primary's bucket is full. Every operation reads its bucket on port B and the buddy on port A in cycle 0, so cycle 1 registers 32 ways per operation instead of 16, and cycle 2 selects the companion from eight ways instead of four. We timed it against release 1.0 (commit 3c71017) on the same tools, seeds and floorplan. The floorplan is unchanged, because the buddy is another address of the same RAMs.

| Commit | Variant | LUT4 (Yosys) | FF | DP16KD | Seed 1 / 2 / 3, floorplanned |
| --- | --- | --- | --- | --- | --- |
| 3c71017 (release 1.0) | A | 10,729 | 4,739 | 78 | 121.62 / 124.18 / 124.94 |
| 3c71017 (release 1.0) | B | 10,777 | 4,791 | 78 | 124.38 / 123.56 / 123.87 |
| 1809d2a (first version) | A | 14,514 | 6,355 | 78 | 116.99 / 111.32 / stopped |
| 1809d2a (first version) | B | 14,517 | 6,407 | 78 | 110.78 / stopped / stopped |
| d33a03b | A | 15,269 | 6,663 | 78 | stopped / stopped / stopped |
| d33a03b | B | 14,796 | 6,715 | 78 | 116.28 / 120.51 / 123.00 |
| cbea29f | A | 15,879 | 6,695 | 78 | 117.29 / 118.26 / 116.06 |
| cbea29f | B | 15,847 | 6,747 | 78 | stopped / stopped / stopped |
| f8a599d | A | 15,756 | 6,747 | 78 | 113.84 / 114.78 / 117.41 |
| f8a599d | B | 15,959 | 6,799 | 78 | 116.16 / 119.79 / 116.71 |

Figures are the final `Max frequency` of `ooc-Afp-*.log` and `ooc-Bfp-*.log` at 125 MHz. A run marked stopped was ended by hand while still routing, to free its core for the next version. The release 1.0 free runs gave A 105.49 / 113.33 / 112.69 and B 115.33 / 112.10 MHz, and B seed 3 was stopped while routing. No free run was made on the changed table.

At f8a599d the floorplanned runs are 3.8 to 9.4 MHz below release 1.0 on the same seeds (A by 7.8, 9.4 and 7.5 MHz, B by 8.2, 3.8 and 7.2 MHz), and none meets 125 MHz, as none of release 1.0 does. The buddy-bucket table therefore does not close as well as release 1.0 and is not adopted for the full-device runs. `make ooc-table` fails on both.

### Worst paths

Release 1.0 ends five floorplanned runs in the cycle 2 selection after the tag compare, 7 LUTs and 8.00 to 8.09 ns with 6.35 to 6.44 ns of routing: into `comp_q` (B seeds 1 to 3), `comp_at_x_q` (A seed 2) and `chosen_q` (A seed 3). A seed 1 ends in cycle 3, from `chosen_q` into `carry`, 8 LUTs and 8.22 ns.

The first version ended in the same selection, now over eight ways, into `comp_q` in all three completed runs. It took 7 or 8 LUTs and 8.55 to 9.03 ns with 6.9 to 7.3 ns of routing:

```
clk-to-q 0.40  terms[0]  ->  quad  ->  partial  ->  hits  ->  raw_way (2 levels)
         ->  comp_part  ->  comp (2 levels)  ->  comp_q[1]        B seed 1, 9.03 ns, 7.19 ns routing
```

We made four changes, each against the worst paths of the version before:

- Cycle 2 registers the companion as two halves, one from the bucket's ways with the forwarded late word and one from the buddy's, and cycle 3 joins them. The same is done for the compare of every pointer with `x`. The select is then as deep as with four ways (commit d33a03b).
- The buddy flag of the cycle 3 port B address is taken from a flag of each way, ANDed with the hit (commit d33a03b).
- Each of the four slice columns selects its 18 bits of the primary and of both companion halves with its own copy of the hit, made from a kept copy of `loc_bit`, and the position of the primary's own way is left out of each one-hot, since a companion never sits there (commit cbea29f).
- The arriving tap's pointer is registered in the same two halves, and cycle 3 ORs them inside the LUT that already picks between it and the base slot (commit f8a599d).

At d33a03b and cbea29f the worst paths were still 7 LUTs, with 6.5 to 7.0 ns of routing. In B at d33a03b they ran from the compare into the buddy half of the compare with `x` (seed 1, 8.60 ns), into the bucket half of the companion (seed 2) and from a registered way through the pointer select into `pointed_q` (seed 3). In A at cbea29f two runs ended in `pointed_q` from a registered buddy way, through the tap select and the 8-way pointer select (2.42 ns on the first route), and one in the buddy half of the companion behind a copy of the hit.

At f8a599d the three A runs end after 7 LUTs again, each with 6.9 to 7.1 ns of routing:

```
A seed 1: terms[2] -> quad -> partial -> hits -> raw_way (2) -> at_x_part (2) -> at_x_buddy_q[2]   8.78 ns, 7.13 ns routing
A seed 2: way[3] -> comp_pointed_own (4) -> pointed_own (3) -> pointed_own_q[3]                  8.71 ns, 7.06 ns routing
A seed 3: forward[0] -> late_raw (4) -> comp_late -> at_x_part (2) -> at_x_own_q[0]              8.52 ns, 6.86 ns routing
```

The logic depth is that of release 1.0, and the loss is in routing, 0.4 to 0.8 ns more per path than release 1.0's 6.35 to 6.44 ns. The table is 47 % larger in LUT4 and every table RAM now drives 36 outputs into the fabric at the two EBR rows instead of 18. Each of the changes above moved the worst path to another of the cycle 2 selects without lifting the figures, and the spread between seeds (up to 3.6 MHz in one variant) is as large as any gain between versions.

### Cost

The change adds 16 registered ways (1,152 flip-flops), a copy of the tap and of `x` beside each buddy way, the eight-way selects and a second read address per slice column. At f8a599d this is 5,027 LUT4 and 2,008 flip-flops in A and 5,182 and 2,008 in B, so the table takes 15,756 and 15,959 LUT4 against the requirements' estimates of 6,500 and 7,300. The block RAM count is unchanged at 78 (64 table RAMs, now read on both ports, and 14 frame RAMs). The placer and router also took longer: the release 1.0 floorplanned runs finished in about 4 minutes, while the changed table's were still routing after 20 to 30 minutes in several runs, with tens of thousands of overused wires in the first router iterations.

### Full design

`make synth-A synth-B` still builds both variants (Yosys, flow/synth.tcl, 132 and 138 s).

| Variant | LUT4, 3c71017 | LUT4, f8a599d | FF, 3c71017 | FF, f8a599d | DP16KD |
| --- | --- | --- | --- | --- | --- |
| A | 20,378 | 25,872 | 28,602 | 30,595 | 132, unchanged |
| B | 20,834 | 25,546 | 29,862 | 31,871 | 134, unchanged |

### Hold of the operation after a late writer

The table does not accept an operation in cycle 5 of a late writer, because its cycle 0 read of the buddy on port A would meet the late write. `pd_table` drives `op_hold` in the writer's cycle 4, from a flag that cycle 3 registers in `carry.late`, and `pd_merge` clears its copy of the ready flag for the next cycle, so the copy stays equal to `op_ready`, which the merge checks in simulation. The flag also replaced the compare of `carry.slot` with `carry.newest` in cycle 4.

### Static placer

To see whether the loss belongs to the heap placer, we ran the same floorplanned netlists with `--placer static`, on the table of main at 73f7dd0 (identical to release 1.0's, 3c71017) and on the buddy table of cdb0601 (f8a599d with the planted-fault define of bfcd614, which synthesis never sets). The command was that of `make ooc-table` with `--placer static --threads 1`, seeds 1 to 3, all twelve runs side by side.

| Table | Variant | Seed 1 / 2 / 3, static placer | Seed 1 / 2 / 3, heap placer (above) |
| --- | --- | --- | --- |
| release 1.0 | A | 123.03 / 121.94 / 126.02 | 121.62 / 124.18 / 124.94 |
| release 1.0 | B | 121.49 / 119.20 / 124.01 | 124.38 / 123.56 / 123.87 |
| buddy | A | 113.12 / 109.95 / 114.18 | 113.84 / 114.78 / 117.41 |
| buddy | B | 119.79 / 113.22 / 118.47 | 116.16 / 119.79 / 116.71 |

The gap stays at 4 to 12 MHz, so the placer is not its cause. With the static placer four of the buddy table's six runs (A seeds 1 to 3, B seed 2) end in cycle 3, from `chosen_q` through the match decode into `carry`, 8 LUTs with 6.9 to 7.3 ns of routing, and the other two in cycle 2, from a registered way into `pointed_own_q`, 7 LUTs with 6.7 and 6.8 ns. Release 1.0's runs end in `comp_q` or `chosen_q` after 7 LUTs (five runs) or in `carry` after 8 (B seed 1), with 6.3 to 6.7 ns of routing. The cycle 3 routes cross between the table RAM row at Y70 and the fabric between the two rows, and on to the frame RAMs at Y82:

```
clk-to-q 0.40  0.40 Source chosen_q_TRELLIS_FF_Q_3.Q
 routing 1.52  1.92 Net ... (53,69) -> (52,53)
 routing 1.51  6.37 Net ... (56,59) -> (46,69)
 routing 1.24  7.79 Net do_match2_LUT4_D_Z[1] (46,69) -> (46,81)
   setup 0.00  9.10 Source carry_TRELLIS_FF_Q_37.DI        A seed 2, 1.84 ns logic, 7.26 ns routing
```

## Release 1.0 steps

On commit 8b6d850 (steps 10 to 14 below) the floorplanned table reaches 122.3 to 127.5 MHz, and two of the six runs meet 125 MHz. `make ooc-table` fails. The free runs were not repeated on this RTL.

| Variant | LUT4 (Yosys) | FF | Seed 1 / 2 / 3, floorplanned |
| --- | --- | --- | --- |
| A | 10,353 | 5,216 | 124.07 / 125.79 / 123.03 |
| B | 10,415 | 5,268 | 127.45 / 122.26 / 123.85 |

After step 9, with the two write ports of each table RAM in separate processes, the figures were:

| Variant | LUT4 (Yosys) | FF | Seed 1 / 2 / 3, free | Seed 1 / 2 / 3, floorplanned |
| --- | --- | --- | --- | --- |
| A | 7,800 | 4,297 | 101.82 / 97.11 / 99.94 | 113.02 / 111.89 / 108.66 |
| B | 7,845 | 4,334 | 101.35 / 89.90 / 102.51 | 113.43 / 113.97 / 112.93 |

At step 8, on the table RTL of commit 66016e1, the floorplanned runs gave A 111.57 / 112.15 / 113.57 and B 113.82 / 108.81 / 110.33 MHz, and the free runs A 88.39 / 96.75 / 71.64 (seed 3 stopped in routing after 85 minutes) and B 103.77 / 92.50 / 102.39 MHz. In the third full-design attempt of `runs/pnr_full.md` the table of step 8 has 8,190 LUTs in variant B, against 3,235 before.

The make target fails unless synthesis gives 78 DP16KD: 64 of 1,024 x 18 for the ways, written on both ports, and 7 of 8,192 x 2 for each of the handle and link RAMs.

## Before and after

| Variant | Before, free | Before, floorplanned | Step 9, free | Step 9, floorplanned |
| --- | --- | --- | --- | --- |
| A | 130.58 / 130.70 / 129.48 | 154.13 / 159.80 / 156.47 | 101.82 / 97.11 / 99.94 | 113.02 / 111.89 / 108.66 |
| B | 137.01 / 130.80 / 124.83 | 139.92 / 142.92 / 147.62 | 101.35 / 89.90 / 102.51 | 113.43 / 113.97 / 112.93 |

The figures before are those of the previous version of this record, the one-entry-per-frame table with a non-overlapping 4-cycle operation, on the same tools and seeds.

## Causes and fixes

Each step below took the worst path of the floorplanned run of seed 1 in both variants and changed its structure. No setting of the flow was changed.

| Step | Change | A | B | Worst path after the change |
| --- | --- | --- | --- | --- |
| 1 | first version, decision and write enables in cycle 3 | 85.16 (seed 2) | not run | `lookup` through the subtable priority and the action decode into a table RAM write enable, 9 LUTs |
| 2 | the ways to write chosen per subtable in cycle 2, only the priority left in cycle 3 | 91.68 | 95.24 | the action decode into the handle RAM write enable, 2 ns routes to frame RAMs placed across the die |
| 3 | frame RAM writes not gated by the decision, frame RAMs floorplanned, frame RAM address registered in cycle 2 | 96.72 | 98.33 | the companion word builder, 8 LUTs into the port B data (A), the companion write pick in cycle 2 (B) |
| 4 | companion builder as parallel selects with the compare of `x` last, companion pick per way | 95.33 | 98.32 | cycle 2, the fan-out of `lookup` into every compare and on into the frame RAM address |
| 5 | a copy of the lookup flag beside each way's compare, frame RAM address selected in cycle 3 | 102.10 | 109.54 | cycle 3, priority to the primary word to the link RAM read address, 8 LUTs |
| 6 | subtable priority registered in cycle 2, link RAM read on both ports | 110.02 | 106.06 | cycle 2, compare to `chosen_q` (A) and to `pointed_q` (B) |
| 7 | the hit ANDed with each flag in the last level of the compare, no way priority | 110.51 | 112.08 | cycle 2, compare to the tap's pointer of the companion (`pointed_q`) |
| 8 | compare built in quads, companion selected in halves | 111.57 | 113.82 | the same, 9 LUTs. Out of context in the core, the table RAM byte enables behind an address compare |
| 9 | the two write ports of a table RAM in separate processes | 113.02 | 113.43 | `pointed_q`, 9 LUTs, in five of the six floorplanned runs |
| 10 | operation registered as it is accepted, read and write bucket registered per way, the companion's pointer and none flag selected per way as the primary, primary fields as a flat OR with their selects registered in cycle 2 | 118.15 (seed 2) | 112.66 | cycle 3, the compare of a companion pointer with `x`, 6 LUTs into port B data |
| 11 | that compare made on every way in cycle 2 and selected like the companion | 122.65 (seed 2) | 119.66 | cycle 2, `newest == lx` through the last-two flag into the registered keep flags of the primary |
| 12 | keep flags formed in cycle 3 from the registered selects | 125.38 (seed 2) | 123.53 | cycle 2, the arriving tap's one-hot from one register into every way's pointer multiplexer, 2.8 ns of routing |
| 13 | a kept copy of the tap per way, the per-way bucket copies kept on the process (a `keep` on the wire had let synthesis merge them), no clock enable on the cycle 1 and 2 data registers, the sweep copied per subtable (commit 39ef75d) | 125.77 | 120.58 | not read |
| 14 | a kept copy of `x` per way for the pointer compares (commit 8b6d850) | 124.07 | 127.45 | see Result |

The first version did what the specification's schedule says in the plainest way. It registered the primary and companion of every subtable in cycle 2 and decided the action, the ways to write and the frame RAM addresses in cycle 3, behind the subtable priority. That put nine LUTs and 10 ns of routing in front of the write enables:

```
clk-to-q  0.40  0.40 Source lookup_TRELLIS_FF_Q.Q
 routing  1.22  1.62 Net insert_q_LUT4_C_Z_LUT4_D_Z_LUT4_Z_D[2] (64,56) -> (49,56)
 ...
   setup  0.20 11.74 Source g_sub[3].g_way[3].g_slice[3].u_ram.mem.0.0.ADA0
```

Every subtable now registers in cycle 2 the ways it would write on each port if the priority chose it, and cycle 3 joins the priority to them in one LUT. To get there, a lookup that hits writes its primary whatever it decides, and a lookup or release of a chained primary always writes its companion, so the enables depend only on the hit and the primary's kind. The table RAMs are written on both ports, the primary on port A and the companion on port B, so each way's RAMs need no data multiplexer.

The frame RAM paths came next. Its 14 RAMs were left to the placer, which spread them over the die, and the write enables waited for the decision. Every lookup now writes `handle[y]`, and every lookup that finds a primary writes `link[newest] = y`, so the enables are one LUT after a flop. A word written for a frame that is not appended is never read, and the specification now says so. The frame RAMs are floorplanned below the table, and the link RAM reads `link[x]` on port A and `link[f]` on port B, so the cycle 3 read address has no multiplexer in front of it.

In cycle 2 the compare of the 27 terms into a hit took three LUTs, the way priority two more, and the selection of the companion and of its pointer for the arriving tap three more. Two primaries with one tag never share a bucket, because a lookup that finds one never inserts another, so the way priority went, and every flag that is taken from the primary (its kind, tap set, companion way, the forwarding) is now ANDed with the hit in the last LUT of the compare. The lookup flag that gated every compare from one register now sits in each way's compare term, as the tag copy does.

Steps 10 to 12 came from the full-device runs, where the read address fanned out from the merge's registers to all 64 RAMs in the cycle it was formed. The table now registers every operation as it is accepted, and its cycle 0 is the cycle after, so the result comes 7 cycles after the accept instead of 6 (the merge holds each lookup's due time until then, see `pd_merge`). Each way has its own register of the read bucket and of the write bucket, next to its four RAMs. In cycle 1 the companion way of each primary is registered with the forwarded way already removed, so cycle 2 can select the tap's pointer and none flag for each way as a possible primary, from registers only, and the hit picks one in the last two levels. The primary's fields and the compare of each pointer with `x` moved out of cycle 3 in the same way.

The core runs of step 8 found the last cause. Their worst path went from the merge's `op_kind` through the port B address of a table RAM to its port A byte enable, which carries the write enable in the 18-bit mode. With both ports written in one `always_ff`, Yosys gives the later write priority and puts a compare of the two addresses, 11 LUTs per RAM, in front of port A's enable. The ports never write one address in one cycle, so each port now has its own process and the compare is gone. The free table runs gained most, and A seed 3 now routes.

## Remaining paths

Five of the six floorplanned runs end in cycle 2, from the compare terms of one way through the quad and hit of its subtable, the companion selection and the pointer of the arriving tap into `pointed_q`, 8 or 9 LUTs (8.85 ns in A seed 1, 8.77 ns in B seed 2). Synthesis builds the pointer from the selected companion word, which it shares, and so adds two levels to the two that the selection needs. The sixth (B seed 3) ends in the companion word builder of cycle 3 at a port B data pin, 6 LUTs and 8.85 ns. The free runs end in the word builders of cycle 3 at the RAM data pins, 7 or 8 LUTs with routes of 2 to 3 ns. In the full device the worst core path is the table's read address, formed from the merge's outputs and fanned out to all 64 RAMs in one cycle (`runs/pnr_full.md`), which this out-of-context run does not see because its inputs come from registers next to the table. Not done: a registered copy of the read address per subtable, and the split of the cycle 2 pointer selection.

## Core

On commit 8b6d850, which adds a copy of `x` per way, `make ooc-core` gives:

| Variant | LUT4 (Yosys) | FF | Fmax seed 1 / 2 |
| --- | --- | --- | --- |
| A | 12,756 | 12,485 | 121.18 / 121.80 |
| B | 13,064 | 13,578 | 120.83 / 119.13 |

All four are 3 to 6 MHz short of 125 MHz, so the target fails. On 39ef75d, before the copy of `x`, the runs gave A 118.19 / 101.94 and B 113.20 / 122.82 MHz, three of them limited by `x` fanned out to every way's compare. The worst paths now are the cycle 2 compare into the subtable priority `chosen_q` (A, both seeds, 7 LUTs, 8.25 ns with 6.6 ns of routing) and into the companion word (B seed 1), and a cycle 3 word builder into a table RAM's data (B seed 2, 5 LUTs, 8.39 ns). Most of each is routing.

The runs below are those of the version before the input register.

`make ooc-core` places and routes `pd_core` with this table, its 64 table RAMs and 14 frame RAMs floorplanned as above (`mk/core.mk` now takes both lists from `mk/table.mk` and expects 110 / 114 DP16KD). The run before is the last one of "Out-of-context timing of the core domain", with the one-entry-per-frame table; the merge, admission and records have changed since, in other work as well as in the release issue of this one.

| Variant | LUT4 (Yosys) | FF | DP16KD | Fmax seed 1 / 2, before | Fmax seed 1 / 2, after |
| --- | --- | --- | --- | --- | --- |
| A | 10,159 | 11,588 | 110 | 131.18 / 134.19 | 111.68 / 110.47 |
| B | 10,472 | 12,651 | 114 | 140.37 / 127.10 | 112.07 / 107.81 |

`make ooc-core` fails, because no run reaches 125 MHz. All four worst paths are the table's cycle 2 selection seen out of context above, three into `pointed_q` and one into `append_q`:

```
A seed 1: u_table.terms[3] -> ... -> u_table.pointed_q[3]   9 LUTs, 8.95 ns, 6.94 ns routing
B seed 2: u_table.terms[2] -> ... -> u_table.append_q       8 LUTs, 9.28 ns
```

Before the table RAM ports were split (step 9), the core's worst path was the address compare in front of the byte enables, from the merge's `op_kind` (A 103.00 / 97.27 MHz).

## Testbench

`tb/unit/table_tb.sv` is the merge for the table: it keeps the wheel as a ring of appended slots and releases them in order once their append has returned, and it applies every operation at once to a reference of the specification's rules, with the table, the handle and link RAMs and both slot counters. It compares every result field that an operation defines. It also copies every write seen at the table RAM ports into a shadow, and whenever no operation is in flight, each entry written since the last check must equal the reference. A frame RAM word read by the reference must have been written since the last sweep.

The directed cases cover 17 digests on one set of buckets, no free way for a companion and the way freed later, a digest matched from every tap and chained, 100 identical frames on tap 0 with their copies on tap 1 back to back and the table empty after the releases, a match of the oldest frame followed 4, 5, 6 and 7 cycles later by that frame's release, the second frame of a digest followed 4 cycles later by the release of its only frame and the reverse, a variant B replacement of the oldest frame followed 4 cycles later by its release, every tag bit flipped, a debug write matched by a copy, and a sweep with an operation in flight. Random mixes follow, with few tags and buckets so that chains form and buckets fill, operations 4 to 8 cycles apart, and bucket indices shared across subtables. The mix fails unless some operation took a late word 4, 5 and 6 cycles after its writer.

`make unit-table` runs 4,000 random operations in Icarus and 40,000 in Verilator:

```
table_tb A: 21133 results checked, 123 late writes, 29/26/26 forwarded 4/5/6 cycles after them, 131 chains, 4 companions without a way, 0 replacements, 0 errors
table_tb B: 21119 results checked, 125 late writes, 31/26/26 forwarded 4/5/6 cycles after them, 116 chains, 2 companions without a way, 270 replacements, 0 errors
table_tb A: 57489 results checked, 266 late writes, 53/26/30 forwarded 4/5/6 cycles after them, 1036 chains, 76 companions without a way, 0 replacements, 0 errors
table_tb B: 57504 results checked, 243 late writes, 62/28/28 forwarded 4/5/6 cycles after them, 868 chains, 46 companions without a way, 1312 replacements, 0 errors
```

To show that the testbench fails, we removed the forwarding of the late word (`forward` held at zero) in a copy of `pd_table.sv`. `table_tb` A under Icarus reported 491 errors and `0 passed, 1 failed`, and its forwarding count read `0/0/0`. `core_tb` passed at first, so we added to its case of a chained match meeting the release of the frame it names a second copy from the matching tap. It then failed in that case alone, where the copy became a new frame (`SURVIVORS[1] (counter 65) is 3, expected 0`), and it passes with the forwarding in place. During the work the shadow check located a companion written on port B by a lookup with no hit in its subtable, which the result fields had shown only as mismatches many operations later.

`make unit-core` runs `tb/unit/core_tb.sv`, whose reference now keeps the table, the frame RAM and the slot numbers by the same rules. Its new cases are 100 identical frames with copies 600 us later and the table empty afterwards, a chained match on the release of the frame it names at 1, 5 and 6 keys, an append meeting the release of the newest frame, a variant B replacement of the oldest frame of a chain one cycle before its due time with four slots in the wheel's read-ahead, and no free way for the companion. It passes 22 of 22 cases in both variants. `pd_core` now checks in simulation that at most two lookups hold promised slots.

## Not checked

- Only out of context here. The full-device runs with this table are the third to eighth attempts of `runs/pnr_full.md`.
- The buddy-bucket table was not placed on the full device, nor timed with `make ooc-core`. Its free runs were not made.
- The repository's `table_tb` still checks against the rules of release 1.0 and fails on the buddy-bucket table (`make unit-table`). Its reference expects the second frame of a full bucket to be untracked, and its random mix requires an operation that takes a late word 6 cycles after the writer, which the hold now prevents. A copy of it outside the repository, with the reference changed to place the companion in the buddy and to expect no forward at 6 cycles, passed its random mix on 1809d2a and f8a599d in Verilator with 40,000 operations per variant (82 and 98 companions written in a buddy in A and B, 11 and 28 of them beside a primary write in the same RAMs, 5 and 6 late words forwarded into a buddy), and on every later commit in Icarus with 4,000 operations in A. Only its two directed cases of the old rule failed. The Verilator runs were repeated on f8a599d with the same counts.
- The top-level CI cases (`tb/ci_cases.txt`, 47 cases) passed in Verilator on 1809d2a merged with the model of the same rule (26 in A, 21 in B). The later restructuring commits were checked with the `table_tb` copy only.
- Steps 10 to 12 were timed on one seed per variant (A seed 2, B seed 1) and step 13 on seed 1, so their figures show the direction of each change more than its size.
- Hold time is not reported by these runs.
- The table takes 7,800 LUT4 in A and 7,845 in B against the requirements' estimates of 6,500 and 7,300. The selection of the companion word and of the primary word in every subtable and the word builders take most of it.
