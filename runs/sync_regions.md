# Word FIFO synchronizers held beside their FIFOs

Each tap's word FIFO (`pd_async_fifo` in `pd_rx_port`) carries two pointer synchronizers from `pd_sync.sv`, `rd_wptr_sync` on the sram clock and `wr_rptr_sync` on the tap's receive clock. The word FIFO regions accept only cells from `pd_async_fifo.sv`, so `flow/regions.py` released the read side's flops and left them to the placer. Once 10e2fc1 held the read pointer logic in the region, the second flop of tap 2's read side sat outside it, and on A seed 1 and B seed 4 the sram clock's worst path began there (`runs/release_1.2.1.md`):

```
 routing  2.45  2.84 Net g_rx[2].g_tap.u_rx.g_tap.u_word_fifo.rd_differ_now_LUT4_Z_3_D[1] (28,45) -> (19,45)
```

In release 1.2.1 itself (855de1d, before 10e2fc1) both the read pointer logic and its synchronizer were free, and B seed 4's worst sram path began at the same flop.

## Fix

`flow/regions.py` now finds every flip-flop below a word FIFO instance whose only source is `pd_sync.sv`, and holds it with its own FIFO's logic on the same clock. The clock of each side is taken from the FIFO's other held flops: the read side's flops are in the word FIFO region on the sram clock, the write side's in the PHY region on the receive clock. A synchronizer flop on any other clock, or a side whose held logic runs on more than one clock, stops the run. The rule names no tap, so it covers the five taps of B as it does the four of A. On the 855de1d netlists it holds 160 flops in A (80 in `word_fifo_w` and `word_fifo_e`, 80 in `phy0` to `phy3`) and 200 in B, and no word FIFO cell is released any more. The write side's flops were already held in the PHY regions, as cells on a PHY clock, so the read side's are the ones newly held. The rule now holds them by clock rather than by name.

`scripts/check_crossings.py` now reports every synchronizer's delay from the clock pin of its first flop to the setup point of its second, the longest route from its second flop to the cells that take its output, and the longest first-to-second delay of each crossing class. `flow/region_repair.py` writes one line per move into the run's log, and `scripts/pnr_summary.py` counts them by cell type. The `pnr-A`, `pnr-B`, `pnr-fallback` and release logs now capture nextpnr's output, because `-l` leaves out what the hook scripts print.

## Runs

We placed and routed the synthesized netlists of the release 1.2.1 run (855de1d) again with the `flow/regions.py` of this change, with the options of `pnr-A` and `pnr-B` (router1, one thread, `--pre-place flow/regions.py --pre-route flow/region_repair.py`), on the committed seeds (A 1, B 4) and on A seeds 2 and 3 and B seeds 1 and 2. Then nextpnr wrote each routed design's SDF, and `scripts/check_crossings.py`, `scripts/check_budgets.py` and `scripts/check_clock_nets.py` ran on it with the options of `make signoff-A`. The region repair used in these runs took the cells in the order of the netlist and lacked the check of the `SHELL_REGION` attribute. Its moves were the same as the committed script would make unless two cells compete for one site. The "before" figures are those of the release 1.2.1 routed designs, A seed 1 and B seed 4, and their logs.

Each cell gives the release 1.2.1 figure, then the new one.

| Clock (MHz) | Target | A 1 | A 2 | A 3 | B 4 | B 1 | B 2 |
|---|---|---|---|---|---|---|---|
| core | 93.75 | 105.72, 111.69 | 103.27, 107.50 | 103.76, 109.73 | 104.70, 103.98 | 98.98, 102.70 | 107.24, 108.13 |
| sram | 150 | 169.32, 181.16 | 156.69, 178.92 | 175.62, 175.07 | 166.11, 178.41 | **148.30**, 183.69 | 178.25, 183.25 |
| tx | 125 | 193.76, 187.48 | 189.18, 188.43 | 189.61, 189.57 | 160.36, 162.05 | 169.32, 134.16 | 155.62, 150.29 |
| rx, lowest | 125 | 166.89, 163.32 | 171.12, 146.48 | 156.64, 162.76 | 156.40, 156.54 | 158.15, 149.48 | 164.91, 163.83 |
| usb | 60 | 156.15, 159.01 | 176.21, 175.01 | 168.52, 156.72 | 161.08, 168.01 | 169.84, 173.49 | 163.93, 169.41 |

`scripts/pnr_summary.py --region-repair --committed-seed A=1 --committed-seed B=4` on the six new logs:

```
A seed 1: met, region repair moved 25 cells (TRELLIS_COMB 22, TRELLIS_FF 3)
A seed 2: met, region repair moved 11 cells (TRELLIS_COMB 9, TRELLIS_FF 2)
A seed 3: met, region repair moved 10 cells (TRELLIS_COMB 10)
B seed 1: met, region repair moved 16 cells (TRELLIS_COMB 13, TRELLIS_FF 3)
B seed 2: met, region repair moved 19 cells (TRELLIS_COMB 16, TRELLIS_FF 3)
B seed 4: met, region repair moved 9 cells (TRELLIS_COMB 7, TRELLIS_FF 2)
2 passed, 0 failed
```

No run moved a block RAM. B seed 4 moved one of tap 1's read side synchronizer flops back into `word_fifo_w`. No synchronizer is on the sram clock's worst path of any run, and no word FIFO path on five of the six. The worst paths now run from the frame FIFO of tool port 5 (A 1), from the reader's `fw_reset` across the die to tool port 4 (A 2, 4.91 ns of routing), in the arbiter's write pick (A 3, B 4), from the write stage data to the arbiter (B 1), and on B seed 2 from tap 0's word FIFO to the arbiter's write pick:

```
 routing  2.63  3.03 Net g_rx[0].g_tap.u_rx.g_tap.u_word_fifo.rd_next_LUT4_Z_B[1] (18,48) -> (58,59)
``` The lowest rx clock of A seed 2 (146.48 MHz, PHY 1) is a parser path inside `phy1`.

The crossing check passes on all six (6,269 paths in 216 groups in A, 6,954 in 236 in B), with no synchronizer lacking a second flop (434 synchronizer flops in 84 synchronizers in A, 419 in 91 in B). The budget check passes (73 lines, 27 on assumed figures) and the clock net check passes (25 nets, 20 passed, 5 accepted). `scripts/check_shell.py` with the release 1.2.1 fallback image and the new A seed 1 and B seed 4 finds no difference in 5,027 pairs of held cells. The fallback's regions are unchanged, because it has no word FIFO.

### Word FIFO synchronizers

Longest delays over the taps, in ns. The stage runs from the first flop's clock pin to the second flop's setup point, and the output route is the longest net from a second flop to a cell that takes its output.

| Run | Read side stage | Read side output route | Write side stage | Write side output route |
|---|---|---|---|---|
| A 1 before | 1.756 | 0.893 | 1.518 | 1.022 |
| A 1 | 2.072 | 1.075 | 2.395 | 1.839 |
| A 2 | 1.674 | 1.304 | 1.736 | 1.315 |
| B 4 before | 1.824 | 1.302 | 1.413 | 1.353 |
| B 4 | 1.990 | 1.127 | 3.005 | 1.038 |
| A 3 | 2.052 | 1.259 | 1.425 | 0.998 |
| B 1 | 1.608 | 1.171 | 2.215 | 1.203 |
| B 2 | 2.256 | 1.416 | 2.010 | 1.071 |

On every run every word FIFO synchronizer's second flop now sits within 1.84 ns of routing of its loads, against 2.45 ns on the 10e2fc1 runs. The first-to-second stage did not get shorter. A region holds both flops but does not keep them together, and the first flop is drawn towards its source. On the write side that source, the read pointer's Gray register, has been held in the word FIFO region since 10e2fc1, so the first flops gather at the edge of the PHY region nearest to it. On B seed 4 tap 2's write side has its first flops at y 44 and 45 and its second flops at y 38 to 40, a 3.005 ns stage, which leaves 5.0 ns of the 8 ns receive period to settle against 6.6 ns before.

### Longest stage per crossing class

| Synchronizer | Domains | A 1 before | A 1 | A 2 | A 3 | B 4 before | B 4 | B 1 | B 2 |
|---|---|---|---|---|---|---|---|---|---|
| async FIFO | core to rx n | 1.608 | 1.156 | 1.659 | 1.634 | 1.713 | 1.478 | 1.577 | 1.439 |
| async FIFO | core to sram | 1.561 | 1.580 | 1.837 | 1.324 | 1.263 | 1.347 | 1.196 | 1.456 |
| async FIFO | rx n to core | 1.148 | 1.403 | 1.148 | 1.731 | 1.550 | 1.186 | 1.677 | 1.512 |
| async FIFO | rx n to sram | 1.756 | 2.072 | 1.674 | 2.052 | 1.824 | 1.990 | 1.608 | 2.256 |
| async FIFO | sram to core | 1.316 | 1.415 | 1.323 | 1.268 | 1.685 | 1.413 | 1.936 | 1.118 |
| async FIFO | sram to rx n | 1.518 | 2.395 | 1.736 | 1.425 | 1.413 | 3.005 | 2.215 | 2.010 |
| async FIFO | sram to tx | 1.391 | 1.549 | 1.379 | 1.191 | 2.683 | 2.019 | 1.387 | 2.419 |
| async FIFO | tx to sram | 1.981 | 1.399 | 1.153 | 1.176 | 1.120 | 1.163 | 1.111 | 1.579 |
| handshake | core to rx n | 1.469 | 1.465 | 1.471 | 1.494 | 1.538 | 1.564 | 1.470 | 1.687 |
| handshake | core to tx | 1.381 | 1.754 | 1.652 | 1.815 | 1.113 | 1.018 | 1.131 | 0.939 |
| handshake | core to usb | 1.115 | 0.780 | 0.937 | 1.114 | 0.787 | 0.706 | 1.327 | 0.708 |
| handshake | rx n to core | 2.962 | 2.556 | 3.242 | 2.551 | 2.646 | 3.563 | 3.223 | 3.311 |
| handshake | tx to core | 4.049 | 2.899 | 3.181 | 2.615 | 2.366 | 2.683 | 3.716 | 2.816 |
| handshake | usb to core | 0.708 | 1.004 | 1.343 | 1.012 | 0.908 | 1.126 | 1.173 | 1.575 |
| reset | core to rx n | 1.391 | 1.405 | 1.129 | 0.787 | 1.155 | 1.377 | 0.813 | 0.963 |
| reset | core to sram | 1.100 | 1.004 | 0.706 | 0.706 | 1.004 | 0.711 | 0.706 | 0.708 |
| reset | core to tx | 1.831 | 2.490 | 0.960 | 1.554 | 1.827 | 1.788 | 1.182 | 1.169 |
| reset | core to usb | 1.773 | 0.787 | 0.706 | 1.177 | 0.705 | 0.780 | 0.711 | 0.787 |
| reset | tx to sram | 0.780 | 0.780 | 1.017 | 1.004 | 1.004 | 0.708 | 0.706 | 0.787 |
| two flops | core to rx n | 2.585 | 2.779 | 1.789 | 1.851 | 2.238 | 2.099 | 1.858 | 2.413 |
| two flops | rx n to core | 1.235 | 0.915 | 1.374 | 1.131 | 1.168 | 1.327 | 1.131 | 1.375 |
| two flops | sram to core | 2.445 | 2.108 | 2.253 | 2.281 | 1.399 | 1.534 | 1.654 | 1.829 |
| two flops | sram to tx | 1.348 | 1.399 | 1.714 | 1.731 | 1.566 | 1.314 | 1.310 | 1.700 |
| two flops | tx to core | 2.266 | 2.173 | 1.858 | 2.466 | 2.393 | 1.937 | 2.031 | 1.587 |
| two flops | tx to sram | 1.400 | 1.776 | 1.909 | 1.822 | 1.527 | 1.124 | 1.582 | 0.923 |
| two flops | usb to core | 1.004 | 0.708 | 0.708 | 0.711 | 0.705 | 0.706 | 0.914 | 0.779 |

The longest stage of any synchronizer is the statistics acknowledgement from tx to core in the host (4.049 ns before on A seed 1). The specification gives no bound for a stage, so the check reports these figures and fails only a first flop without a second.

## Region repair test

`tests/scripts/test_region_repair.py` (run by `make signoff-test`, so in `make test`) synthesizes `tests/cases/region_repair/plant.sv`, two block RAMs behind a counter, and places each RAM on a site given in its `BEL` attribute with a `SHELL_REGION` of its own. nextpnr then routes it with `flow/region_repair.py` before routing. The three tests take about 6 s:

- A RAM planted at X4/Y70/EBR0 with a region around the block RAM row at y 46 is logged as `region repair: move type=DP16KD region=ram from=X4/Y70/EBR0 to=X4/Y46/EBR0 cell=first.0.0`, and the routed netlist has it there.
- A second RAM held to a region with no block RAM site stops the run with `region repair: second.0.0 (DP16KD) at X13/Y70/EBR0 lies outside region bare with no free legal DP16KD site anywhere in the region, 1 earlier moves undone and the placement left as placed`, and no routed netlist is written. A hook around the repair counts the cells that moved, and finds none. With the undo taken out of the repair, it found one and the test failed.
- A `SHELL_REGION` of three numbers stops the run with a message naming the cell.

`tests/scripts/test_pnr_summary.py` runs the summary on logs in `tests/cases/pnr_summary/`: moves are counted by type, and a count that disagrees with the move lines, an unparsed repair line, a missing record (with `--region-repair`) and a repair that stopped each fail the run. The new crossing case `crossing_stage_without_second_flop` puts a LUT between the two flops of a synchronizer, and the check fails on it. `make signoff-test` passes 64 tests.

## Not checked

- Only six runs were made on the new regions, on netlists of 855de1d. No release run and no flash image was built with them.
- The shell check used the fallback image of the release 1.2.1 run, whose regions this change does not alter. We ran the region script on the fallback netlist up to placement only.
- The stage delays have no bound, and the longer write side stages of A seed 1 and B seed 4 are not addressed.
- The region repair moves a flip-flop and the LUT on its data input one at a time. The six runs routed, but nothing keeps such a pair in one slice when both are moved.
