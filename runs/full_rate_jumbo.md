# Full-rate runs of frames up to 9,600 bytes

Two new full-rate cases carry frames up to 9,600 bytes at line rate on every tap. `rate_jumbo` mixes frames of 64 to 9,600 bytes and `rate_drain` is the case of design review row J1. Both are written by `model/pdmodel/gen.py` into the build folder and run in Verilator by `make tb-rate-jumbo` and `make tb-rate-drain`, which are part of `make release`. Each target runs the checker, `scripts/line_rate.py` and then `scripts/buffer_depths.py`, which holds the testbench's FIFO and record figures to the specification's bounds.

Every run below was made twice. The first round used the RTL of the `rx` (84204f0) and `tx` (8d1a36d) branches, the model of d296bea and the testbench of 8cf94c3, which reads counter group 17 and fails any underrun that was not planted, merged at cdc6b68. The second round, at 35c1464, added `rx` 92f335b, `tx` 47d32e0 (a check block of `pd_sram_reader` rewritten) and the model of a5c4b86, whose checker also reads planted underruns. Every figure of the two rounds is the same except the checker's count of checks and the wall times, and the tables give the second round. The runs used at most four jobs, on a machine whose load was 17 to 20 on 15 cores from other work, so the wall times are only a rough guide.

## Cases

`rate_jumbo` sends frames back to back on every tap for 2.4 ms. A frame's length comes from a fixed list (64, 65, 128, 576, 1,518, 1,522, 1,526, 4,000, 9,000, 9,216, 9,593, 9,596 and 9,600 bytes) or, one time in four, anywhere from 64 to 9,600. A quarter of the frames carry an 802.1Q tag and a quarter are Q-in-Q (0x88A8 outside, 0x8100 inside). As in `rate_max`, most packets are sent again on the next tap 100 us later, routed. The traffic outlasts the window by 1.3 ms, so the releases run in steady state with the tool ports oversubscribed.

`rate_drain` writes `TICK` = 30,500 and reads back `TICK` and `WINDOW` (93,768). Every tap sends minimum frames at line rate from 105 us until the last jumbo frame has been freed, so every tool port's queue sits at its ceiling from about 1.2 ms (B) or 1.4 ms (A) on. Each tap sends one 9,600-byte survivor, 200 us after the previous tap's, starting 450 us after the traffic. To get a jumbo frame admitted near the ceiling rather than dropped for rate, the other taps send only copies of older frames in the 1.5 us before its EOF. No survivor falls due just ahead of it, and the queue drains a little below the threshold. The generator runs the model on the case and fails unless every jumbo frame is admitted within 400 cycles of the ceiling. The model admitted them 119 to 200 cycles under it in A and 86 to 155 cycles under it in B. In the RTL their preambles started 392 to 506 cycles before `ts + W + T`.

## What is measured

A monitor in the testbench (`tb/models/pd_tb_depth_monitor.sv`, one line in `tb/tb_top.sv`) writes a `.depth` file beside each trace:

- Deepest word FIFO: the packer's own count of entries in use (`word_count`, which its SOF rule compares), sampled on every rx clock.
- Most records: the packer's `head_rec - tail_rec`, which its SOF rule compares with 2,047.
- Frames cut at a full word FIFO, per tap.
- Frame FIFO fill: the words that the MAC can take behind its staged word (the FIFO's output latch and the RAM words that the read side has seen), sampled at each take of a word other than a frame's last. The lowest fill over all takes is always 1, set by a frame whose tail is in the FIFO with nothing behind it. The lowest fill while the frame's last word is not yet in the FIFO is the cut-through margin.
- Underruns, counted at the MAC's `starved` condition.

`scripts/buffer_depths.py` fails on a missing or unread file or figure, a trace without `DONE`, and any figure past these bounds:

| Figure | A | B | Specification section |
|---|---|---|---|
| Deepest word FIFO | 157 (135 without idle cycles) | 68 (60) | Word FIFO occupancy |
| Most records per tap | 1 + ceil((52 + 93,768 + T + 4,128 + 35) / 63), 1,706 at T = 9,375 and 2,041 at T = 30,500 | same | Records per tap |
| Lowest frame FIFO fill, both figures | at least 1 | at least 1 | Cut-through egress |
| Frames cut, underruns | 0 | 0 | Word FIFO full inside a frame, Underrun |
| `RX_SOF_DROP`, `rate_drain` only | 0 | 0 | design review row J1 |

The word FIFO limit is the specification's bound with 2 idle cycles a burst, and the plain figure is printed beside it. The SOF limit (320) and the 512 entries lie above both.

## Results

| Case | Variant | Commit | Checks passed | Simulated | Wall time | Frames | Copies caught | Admitted | Rate drops | `RX_SOF_DROP` | Underruns |
|---|---|---|---|---|---|---|---|---|---|---|---|
| `rate_jumbo` | A | 35c1464 | 3,102 of 3,102 | 3.98 ms | 113 s | 323 | 155 | 126 | 42 | 0 | 0 |
| `rate_jumbo` | B | 35c1464 | 2,991 of 2,991 | 3.97 ms | 100 s | 376 | 149 | 55 | 172 | 0 | 0 |
| `rate_drain` | A | 35c1464 | 179,346 of 179,346 | 4.32 ms | 114 s | 14,704 | 31 | 8,079 | 6,594 | 0 | 0 |
| `rate_drain` | B | 35c1464 | 194,679 of 194,679 | 4.52 ms | 119 s | 19,868 | 51 | 3,997 | 15,820 | 0 | 0 |

In the first round `rate_jumbo` ran at 95a75cf and `rate_drain` at d645670, which differ from cdc6b68 only in the generator and the README. Copies caught are `DUP_DROP` in A and `DUP_DROP` plus `REPLACED` in B. Of the frames of `rate_jumbo`, 164 (A) and 213 (B) are longer than 1,522 bytes, 13 and 15 of them 9,600 bytes. The spacing check found every frame of both cases back to back at its tap's line rate (1.00010 at +100 ppm down to 0.99990 at -100 ppm).

| Case | Variant | Deepest word FIFO | Most records | Lowest fill while read | Lowest fill | Takes while read |
|---|---|---|---|---|---|---|
| `rate_jumbo` | A | 88 to 89 (bound 157) | 38 to 47 (1,706) | 17 (PHY 4), 18 (PHY 5) | 1 | 12,186 and 17,246 |
| `rate_jumbo` | B | 51 to 53 (bound 68) | 12 to 43 (1,706) | 19 | 1 | 17,065 |
| `rate_drain` | A | 1 to 2 | 2,032 to 2,033 (2,041) | 496 | 1 | 2,067 and 689 |
| `rate_drain` | B | 1 | 2,032 to 2,034 (2,041) | 496 | 1 | 3,445 |

From the depth check of `rate_drain` in B:

```
word FIFO bound 68 (60 without idle cycles), SOF limit 320, 512 entries; records bound 2041 at T = 30500
tap  deepest words  most records  cut  RX_SOF_DROP
  0              1          2033    0            0
  1              1          2032    0            0
  2              1          2034    0            0
  3              1          2032    0            0
  4              1          2033    0            0
PHY  lowest fill  takes  lowest fill while read  takes  underruns
  5            1  33939                     496   3445          0
buffer_depths: PASS
```

The taps of `rate_drain` held at most 2,034 records against the 2,041 that the specification derives and the 2,047 that the packer can allocate, and none dropped a frame at SOF. The 7 to 9 records below the bound are about 450 to 570 cycles. About 400 to 500 of them are the jumbo frames' start ahead of their deadlines, which comes mostly from the admission slack above and from `L`, whose derivation leaves 234 cycles spare. In `rate_drain` the jumbo frames are read while the frame FIFO is full of the queue ahead of them, so their lowest fill while read is 496. The run with the most cut-through from an idle port is `rate_jumbo`, where the lowest fill while read is 17 to 19 words. Earlier runs at cdc6b68 gave the same figures for `rate_drain` and, before the tagged and Q-in-Q frames were added, 90 to 92 words in A and 33 to 35 in B for `rate_jumbo`.

We also ran `rate_jumbo` with seed 2 by hand at 34bdb2e (`make build/tb/rate/rate_jumbo-seed2-A.case`, then the runner and both checks). Both variants passed the checker (2,667 and 2,773 checks, 291 and 353 frames), the spacing check and the depth check. The deepest word FIFO was 59 to 60 words in A and 54 in B, and the lowest fill while read 17 in A and 18 in B.

## Earlier full-rate runs on the new RTL

We ran `make -j4 -k tb-rate-max tb-rate-wstep tb-rate-chains tb-rate-untracked` at cdc6b68 and again, together with the two new targets, at 35c1464 (6 minutes in all). Every run passed the checker and the spacing check, and `rate_untracked` passed `pdmodel untracked`.

| Case | Variant | Checks passed | Simulated | Wall time |
|---|---|---|---|---|
| `rate_max` | A | 6,439 of 6,439 | 3.52 ms | 99 s |
| `rate_max` | B | 6,517 of 6,517 | 3.55 ms | 93 s |
| `w_step_full` | A | 163,182 of 163,182 | 3.54 ms | 110 s |
| `w_step_full` | B | 167,998 of 167,998 | 3.54 ms | 84 s |
| `w_step_chains` | A | 140,262 of 140,262 | 3.45 ms | 92 s |
| `w_step_chains` | B | 141,091 of 141,091 | 3.54 ms | 79 s |
| `rate_untracked` | A | 191,435 of 191,435 | 4.25 ms | 109 s |
| `rate_untracked` | B | 196,265 of 196,265 | 4.25 ms | 104 s |

These targets do not run the depth check. Run by hand on their traces it gives 55 words (A) and 53 (B) as the deepest word FIFO of `rate_max`, and at most 3 in the minimum-frame runs. Minimum frames never take a word while their frame is still being read, so the check fails them for want of that figure.

## Untracked frames over three seeds

`TB_RATE_SEED=N make tb-rate-untracked` generates `rate_untracked` with seed N (the case is named `rate_untracked-seedN-A`, seed 1 keeps the old name). The seed changes the packets, digests and aimed buckets, not the scenario's shape. Seeds 2 and 3 ran at cdc6b68 and at 35c1464, four runs at a time, with the same counts. All six runs passed the checker, the spacing check and `pdmodel untracked` in both rounds.

| Seed | Variant | Untracked, RTL / model | Step 2 / step 4 (model) | Copies passed, RTL / model | Survivors, RTL / model | Wall time |
|---|---|---|---|---|---|---|
| 1 | A | 684 / 684 | 314 / 370 | 340 / 340 | 15,704 / 15,704 | 109 s |
| 2 | A | 684 / 684 | 314 / 370 | 340 / 340 | 15,704 / 15,704 | 95 s |
| 3 | A | 684 / 684 | 314 / 370 | 340 / 340 | 15,704 / 15,704 | 102 s |
| 1 | B | 687 / 687 | 316 / 371 | 341 / 341 | 19,857 / 19,857 | 104 s |
| 2 | B | 684 / 684 | 311 / 373 | 340 / 340 | 19,856 / 19,856 | 91 s |
| 3 | B | 684 / 684 | 313 / 371 | 340 / 340 | 19,856 / 19,856 | 97 s |

In A the totals do not move with the seed, because they are set by the aimed groups (22 digests against 16 ways, in three waves). Only the split over the taps does, for example `UNTRACKED` 171 on every tap with seed 1, 170, 170, 172 and 172 with seed 2, and 171, 171, 172 and 170 with seed 3. In every run the RTL left exactly the model's frames untracked.

## Checks seen to fail

None of these inputs is committed.

- `scripts/buffer_depths.py` failed on copies of the `.depth` file of `rate_drain` in A with one figure changed: a word FIFO of 158 (`FAIL tap 2: word FIFO 158 deep, over the bound of 157`), 2,042 records, a fill of 0 while read (`FAIL PHY 5: frame FIFO empty inside a frame`), one underrun, one cut frame, a line `WORDS 2 x`, the `END` line removed, and a missing file.
- With `--no-sof-drop` it failed on the trace with `CNT 33 1` (`FAIL tap 1: RX_SOF_DROP 1`) and with that line removed, and without `DONE` in the trace.
- On the RTL, a short case in B with one 9,600-byte survivor and a `U` line that held the read grants off for 50 us in mid-frame gave `STARVED 5 1` and a lowest fill of 0, and the check failed with `FAIL PHY 5: 1 underruns`. The testbench accepted that underrun as planted.
- The generator failed on `rate_drain` with the admission slack cut to 50 cycles (`gen: tap 0: the jumbo frame finds a backlog of 119408 quarter cycles, under 120008`) and with no copies before the jumbo frames' EOFs (`gen: tap 2: the model does not admit the jumbo frame`).

## Open points

- No run has shown `RX_SOF_DROP` behind a jumbo frame at the old `TICK` ceiling of 32,767, because the register now clamps writes to 30,500. The SOF drop check was seen to fail on an edited trace only.
- `rate_drain` was run on seed 1 only and `rate_jumbo` on seeds 1 and 2. In B the deepest word FIFO of `rate_jumbo` reached 54 words against the 60 of the specification's plain figure, so a longer run could come closer to it. The make targets run seed 1.
- Both bounds of the frame FIFO fill allow 1 word, while the derivation of `S` suggests about 12 words of margin at a burst gap. The runs gave 17 to 19, and no tighter bound is checked.
- The word FIFO and record figures are the packer's counts, which see the read pointer and the tail a few cycles late and can only overstate.
- The depth check is not part of `tb-rate-max`, `tb-rate-wstep`, `tb-rate-chains` or `tb-rate-untracked`.
- The load on the machine varied, so the wall times cannot be compared with those of other records.
- The monitor was also built into the Icarus testbench, and `a_min_max` in A wrote its `.depth` file there. That run failed with `ERROR: 1711192.8 ns bridge: unknown byte written`, because the final counter reads return X for `DUP_DROP`, `UNTRACKED`, `SURVIVORS` and the global counters. The same case fails in the same way on 8cf94c3, which has no monitor, and on 35c1464. It is not a fault of these runs, and it is still open.
