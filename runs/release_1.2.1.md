# Release 1.2.1 runs

Release 1.2.1 is release 1.2 with the SRAM sides kept apart, so that the shell check passes and the flash image is built, and with version 1.2.1 in `ID`. The release run was `make -k -j14 PNR_THREADS=1 release flash tb-rate-max tb-rate-wstep tb-rate-chains`, then `make -k -j8 signoff-A signoff-B clock-nets-fallback hold-check clock-nets-planted unit-figures shell-check-planted`, from a clean clone of 855de1d with an empty build folder. It started at 04:07 UTC. Out-of-context runs of the core and the host unit, the co-simulation list of the host program and two testbench branches ran beside it, so the machine was loaded past its 15 cores for most of the first hour.

## The shell fix

The release run of 0338ec4 found two differences in the shell check. Each SRAM side has its own `pd_reset_sync` of one reset in one clock, and synthesis merged the two under side 0's name in A and side 1's in B. A read of the routed A image of 0338ec4 showed that the merge went further: the side stage of `pd_sram_io` (`side_addr`, `side_write`, `side_write_n`, `side_valid`) existed once, under side 0's name, and the five kept `side_write_n` flip-flops had become one. Both sides' pad registers were fed from that one stage across the die.

Keeping only the synchronizers apart (20585b0) let synthesis share the LUT of `!(cmd_valid && cmd_write)` between the sides, and A's committed seed missed the sram clock on it:

```
 routing  1.83  3.54 Net u_sram.issue_valid_LUT4_D_Z (79,73) -> (117,73)
 routing  4.38  8.10 Net u_sram.g_io[1].u_io.side_write_n_TRELLIS_FF_Q_DI (117,73) -> (9,73)
```

Commit 3f65825 makes the side stage what its comment says it is:

- each side's synchronizer and every side stage flip-flop is kept, one `always_ff` per bit where a vector would be merged;
- the side stage takes the arbiter's registers with no LUT between. A write is only issued with a command, so `side_write` takes `issue_write`, and a new register `issue_write_n` gives the inverted flag that the WE# and BW# copies take;
- a simulation check in `pd_sram_io` fails when `cmd_write` comes without `cmd_valid` or `cmd_write_n` is not its inverse. `make unit-sram` passes 8 of 8 in both simulators, and with `cmd_write_n` tied to `issue_write` it prints the check's error and fails.

Out-of-context synthesis of `pd_sram` then gives each side 19 `side_addr`, one `side_write`, five `side_write_n` and one `side_valid` flip-flop, each fed by a flip-flop, and two synchronizer flip-flops. `flow/region_repair.py` also moves a block RAM that the placer left outside its region to the nearest free block RAM site inside it, because A seed 2 of 0338ec4 stopped on one.

## Place and route

Router1, one thread per run, seeds 1 to 4 of both variants, and `pnr-A` (seed 1), `pnr-B` (seed 4) and `pnr-fallback` for the flash image. Every routed log has twelve "routing clock net" lines (two in the fallback), and no run stopped in region repair, which moved 15 to 32 held cells per run.

| Clock | Target (MHz) | A 1 | A 2 | A 3 | A 4 | B 1 | B 2 | B 3 | B 4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 93.75 | 105.72 | 103.27 | 103.76 | 105.29 | 98.98 | 107.24 | 102.76 | 104.70 |
| sram | 150 | 169.32 | 156.69 | 175.62 | 162.39 | **148.30** | 178.25 | 173.28 | 166.11 |
| tx | 125 | 193.76 | 189.18 | 189.61 | 179.79 | 169.32 | 155.62 | 155.86 | 160.36 |
| rx, lowest | 125 | 166.89 | 171.12 | 156.64 | 155.69 | 158.15 | 164.91 | 156.03 | 156.40 |
| usb | 60 | 156.15 | 176.21 | 168.52 | 165.10 | 169.84 | 163.93 | 163.99 | 161.08 |

`scripts/pnr_summary.py --committed-seed A=1 --committed-seed B=4` on the eight logs:

```
B seed 1: FAILED clk_sram 148.30/150.01, hold 0 violations or an error
2 passed, 0 failed
```

`pnr-A` and `pnr-B` reproduced A seed 1 and B seed 4 to the last digit. The router took 2,344 to 3,585 s per run, except B seed 4 with 6,783 s, and the eight runs ended between 05:12 and 06:39.

A meets every clock on all four seeds, seed 2 included, and B on its committed seed 4 and on seeds 2 and 3. B seed 1 misses the sram clock by 0.08 ns. On seven of the eight seeds, the sram clock's worst path is the read control of tap 2's word FIFO:

```
B seed 1
 clk-to-q  0.40  0.40 Source g_rx[2].g_tap.u_rx.g_tap.u_word_fifo.rd_ptr_gray_TRELLIS_FF_Q_9.Q
  routing  1.59  5.07 Net g_rx[2].g_tap.u_rx.g_tap.u_word_fifo.rd_more_now (35,42) -> (20,44)
  routing  1.19  6.45 Net g_rx[2].g_tap.u_rx.g_tap.u_word_fifo.g_bram.g_out_reg.next_ready (20,44) -> (32,43)
    setup  0.00  6.74 Source g_rx[2].g_tap.u_rx.g_tap.u_word_fifo.rd_next_TRELLIS_FF_DI.DI
```

Only the RAMs and the output register logic below `g_out_reg` are held in region `word_fifo_w` (x 2 to 20). The rest of the read control is free and is drawn towards PHY 2's region (x 34 to 49), so the loop through `next_ready` leaves the region and comes back. On B seed 2 the worst path is a word FIFO's `take` into the arbiter's `write_pick` (4.68 ns of routing). The SRAM side stage is on no worst path. Holding the whole read side of each word FIFO in its region would close the loop inside it but lengthen the path to the arbiter. Holding only the read pointer logic changes the shell and was tried after the release (last section).

The core clock's worst path is in the record FIFOs and `pd_records` on all four A seeds and B seed 4 (3.2 to 3.4 ns of logic through a carry chain, 6.1 to 6.4 ns of routing) and in the table's placement into `chosen_q` on B seeds 1 to 3 (1.8 to 2.0 ns of logic, 7.5 to 8.3 ns of routing). The fallback routed at core 178.70 MHz and usb 164.74 MHz. After place and route A has 34,477 TRELLIS_COMB, 30,343 TRELLIS_FF and 132 DP16KD, and B 35,813, 31,488 and 134, 33 flip-flops more than 0338ec4 in each.

## Shell check and flash image

```
check_shell: A: 223 pads, phy0 1802, phy1 1801, phy2 1796, phy3 1802, phy4 974, phy5 974, host 208, clocks 56, sram_io0 375, sram_io1 375, sram 2565, word_fifo_w 21, word_fifo_e 7
check_shell: B: 223 pads, phy0 1802, phy1 1795, phy2 1798, phy3 1797, phy4 1797, phy5 975, host 207, clocks 56, sram_io0 375, sram_io1 375, sram 1683, word_fifo_w 21, word_fifo_e 14
check_shell: region of cells common to two images (4857 pairs compared): 0 differences
check_shell: 3 images, 223 port bits, 13 regions, 0 differences
check_flash: A         0x000000 to 0x221660, 2,233,953 of 4,194,304 bytes, 1,960,351 spare
check_flash: fallback  0x400000 to 0x5D6B28, 1,927,977 of 4,194,304 bytes, 2,266,327 spare
check_flash: B         0x800000 to 0xA2287C, 2,238,589 of 4,194,304 bytes, 1,955,715 spare
check_flash: jump command at 0xFFFF00 to fallback at 0x400000
check_flash: 3 slots, 0 errors
```

`shell-check-planted` caught the moved pin and the moved cell. The flash image holds A at address 0, the fallback at 0x400000 and B at 0x800000.

## Simulation and models

| Check | Result |
|---|---|
| Every case in Verilator (`tb-verilator-A`, `tb-verilator-B`) | 49 of 49 in A, 47 of 47 in B |
| Line coverage (`make coverage`, every case of both variants) | 96.13 % against 90 % (2,357 of 2,452 lines) |
| Netlist smoke test | `a_oversubscribed` passed in 186.5 s, `b_oversubscribed` in 174.9 s |
| Four-state run (Icarus, `a_oversubscribed`) | passed, 234.2 s |
| `core-iverilog` | 23 of 23 phases in A and in B |
| Murphi models (`make model`) | "No error found" in all five |
| Full rate, `rate_max` A / B | passed, 0.325 / 0.406 M lookups/s (maximum frames, no target) |
| Full rate, `w_step_full` A / B | passed, 5.952 / 7.441 M lookups/s, ramp peak 13.92 / 17.40 M/s |
| Full rate, `w_step_chains` A / B | passed, ramp peak 13.92 / 17.40 M/s |

`tb-rate-untracked` was added after 855de1d and is not part of this run. It passed at 3398777 on the same RTL (`runs/full_rate.md`, Untracked frames at table pressure). `core_tb`'s reference model of the spread rule and its two new placement phases also came after 855de1d, and pass 25 of 25 in both simulators and variants (`runs/unit_checks.md`).

## Sign-off

The second phase passed (exit status 0) in three minutes.

| Check | A (seed 1) | B (seed 4) |
|---|---|---|
| `make crossings-%` | pass, 6,269 paths in 216 groups | pass, 6,954 paths in 236 groups |
| `make budgets-%` | pass, 73 lines, 27 on assumed figures | pass, 73 lines, 27 on assumed figures |
| `make clock-nets-%` | 25 clock nets, 20 passed, 5 accepted, 0 failed | 25 clock nets, 20 passed, 5 accepted, 0 failed |

The fallback's clock nets: 5, 4 passed, 1 accepted. `make hold-check` passed (the planted design failed nextpnr's hold check with one violation on both seeds and the summary failed it, the twin passed), and `make clock-nets-planted` passed. `make unit-figures` gives the SRAM controller row 1,195 / 1,358 LUT4 and 2,958 / 3,363 flip-flops in A / B, 33 more flip-flops than at 0338ec4, and the specification's budget tables now carry this run's figures. `runs/placement-A.png` and `runs/placement-B.png` are drawn from `pnr-A` and `pnr-B` of this run.

## Not checked

- Only seed 1 of the generator of `rate_untracked` was run, and only at 3398777.
- The release run does not run `make pdctl-cosim`. It ran separately at b462908 (`runs/pdctl_cosim.md`).
- Region repair does not log which cells it moved, so whether any run moved a block RAM is not known. The block RAM move of 3f65825 has not been seen to run.

## Word FIFO read pointer region, after the release

Commit 10e2fc1 holds each word FIFO's read pointer logic (cells named `rd_*`) in its FIFO's region beside the output register, and never holds a cell on a PHY clock there. It changes only `flow/regions.py`, so we placed and routed the netlists of 855de1d again with it: `make -k -j6 PNR_THREADS=1 flash build/release/A-2.log build/release/B-1.log`, from a clean clone of 10e2fc1 whose build folder was given this run's synthesized netlists of A, B and the fallback, then `make signoff-A signoff-B clock-nets-fallback`.

| Clock (MHz) | Target | A 1 | A 2 | B 1 | B 4 |
|---|---|---|---|---|---|
| core, 855de1d | 93.75 | 105.72 | 103.27 | 98.98 | 104.70 |
| core, 10e2fc1 | 93.75 | 104.99 | 105.01 | 103.78 | 99.10 |
| sram, 855de1d | 150 | 169.32 | 156.69 | **148.30** | 166.11 |
| sram, 10e2fc1 | 150 | 164.72 | 167.59 | 171.50 | 166.31 |
| tx, 10e2fc1 | 125 | 189.61 | 190.51 | 158.58 | 150.11 |
| rx lowest, 10e2fc1 | 125 | 152.63 | 154.44 | 160.13 | 159.06 |
| usb, 10e2fc1 | 60 | 161.60 | 156.59 | 173.28 | 172.71 |

`scripts/pnr_summary.py` passes all four, with no hold violation. The lowest sram slack of the four rose from -0.08 ns to 0.60 ns. The shell check finds no difference between the three images (4,987 pairs of held cells, `word_fifo_w` now 159 cells in A and 160 in B), the flash image check passes, and on the committed seeds the crossings (6,269 and 6,954 paths), budgets (73 lines) and clock nets (25, 20 passed, 5 accepted; fallback 5, 4 passed, 1 accepted) pass as in the release run.

On A seed 1 and B seed 4 the sram clock's worst path is still tap 2's loop, now from the flip-flop that takes the synchronized write pointer. That flip-flop comes from `pd_sync.sv`, which the word FIFO regions do not accept, so it stays free and sits at x 28, 2.45 ns from the region:

```
 clk-to-q  0.40  0.40 Source g_rx[2].g_tap.u_rx.g_tap.u_word_fifo.rd_differ_now_LUT4_Z_3_D_TRELLIS_FF_Q.Q
  routing  2.45  2.84 Net g_rx[2].g_tap.u_rx.g_tap.u_word_fifo.rd_differ_now_LUT4_Z_3_D[1] (28,45) -> (19,45)
    setup  0.00  6.07 Source g_rx[2].g_tap.u_rx.g_tap.u_word_fifo.rd_next_TRELLIS_FF_DI.DI
```

On A seed 2 and B seed 1 it moved to the frame FIFO of tool port 5 (`wr_ptr` into `fw_valid`). Only four runs were made, and these images are not those of release 1.2.1's flash image. The change is on main after the release and goes into the next release run.

## CI

A clean-clone CI run of 603fe06 (`.ci/run`, CI=true, empty HOME), whose design sources are 855de1d's, passed in 1,270 s beside other place-and-route runs. It passed again at 4f698a8, which adds the word FIFO region change of 10e2fc1 and records, in 1,096 s with the machine otherwise idle.
