# Release 1.2 runs

Release 1.2 carries the spread table (`runs/ooc_table.md`, Spread rule, restructured), the model's pair count by kind, the version 1.2.0 in `ID`, and `core_tb`'s two phases brought to the rule. The release run was `make -k -j14 PNR_THREADS=1 release flash tb-rate-max tb-rate-wstep tb-rate-chains`, then `make -k -j8 signoff-A signoff-B clock-nets-fallback hold-check clock-nets-planted unit-figures shell-check-planted`, from a clean clone of 0338ec4 with an empty build folder. It started at 00:12 UTC beside the last out-of-context runs of the table and a top-level case run, so the machine was loaded past its 15 cores for the first 40 minutes. The first phase ended at 01:43 and the second at 01:45.

## Place and route

Router1, one thread per run, seeds 1 to 4 of both variants, and `pnr-A` (seed 1), `pnr-B` (seed 4) and `pnr-fallback` for the flash image. `scripts/pnr_summary.py --committed-seed A=1 --committed-seed B=4` on the eight logs: "2 passed, 0 failed", with A seed 2 reported as "no routed timing report". Every routed log has twelve "routing clock net" lines and no hold violation.

| Clock | Target (MHz) | A 1 | A 2 | A 3 | A 4 | B 1 | B 2 | B 3 | B 4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 93.75 | 101.84 | not routed | 103.78 | 104.72 | 105.41 | 102.68 | 102.02 | 100.34 |
| sram | 150 | 162.31 | not routed | 154.85 | 172.53 | 154.92 | 164.69 | 165.21 | 160.90 |
| tx | 125 | 188.61 | not routed | 186.32 | 183.79 | 164.99 | 161.42 | 163.61 | 158.83 |
| rx, lowest of six | 125 | 161.73 | not routed | 152.51 | 159.95 | 156.49 | 159.29 | 156.99 | 159.90 |
| usb | 60 | 171.76 | not routed | 157.60 | 165.65 | 172.35 | 177.43 | 189.25 | 182.78 |

Both variants meet every clock on their committed seed and on every other seed that routed, so the release rule holds for both. The core clock's worst path is now in the record FIFOs and `pd_records` on A seeds 1 and 3 and B seed 1 (3.2 to 3.3 ns of logic through a carry chain, 6.3 to 6.6 ns of routing), not in the table. `pnr-B` reproduced B seed 4, and the fallback routed at core 165.89 MHz and usb 178.73 MHz. The routers took 45 to 60 minutes per run, against about 40 in release 1.1, with tens of thousands of overused wires in the first iterations.

A seed 2 stopped before routing:

```
u_sram.g_reader[0].u_reader.u_queue.mem.0.2 (DP16KD) lies outside region sram and cannot be moved
```

The placer left a block RAM of the SRAM reader's queue outside its region, and `flow/region_repair.py` moves only logic cells. The seed is counted as a miss.

## Simulation, models and flash image

| Check | Result |
|---|---|
| Every case in Verilator (`tb-verilator-A`, `tb-verilator-B`) | 49 of 49 in A, 47 of 47 in B |
| Line coverage (`make coverage`, every case of both variants) | 96.11 % against 90 % (2,347 of 2,442 lines) |
| Netlist smoke test | `a_oversubscribed` passed in 134.1 s, `b_oversubscribed` in 140.3 s |
| Four-state run (Icarus, `a_oversubscribed`) | passed, 269.0 s |
| `core-iverilog` | **failed**: 22 of 23 phases in B and 21 of 23 in A |
| Murphi models (`make model`) | "No error found" in all five (ownership, table, table-subtables, table-buckets, table-buddy) |
| Full rate, `rate_max` A / B | passed, 0.325 / 0.406 M lookups/s (maximum frames, no target) |
| Full rate, `w_step_full` A / B | passed, 5.952 / 7.441 M lookups/s, ramp peak 13.92 / 17.40 M/s |
| Full rate, `w_step_chains` A / B | passed, ramp peak 13.92 / 17.40 M/s |
| Shell check | **failed**: 3 images, 223 port bits, 13 regions, 4,806 pairs of held cells, 2 differences |
| Flash image | not built, because the shell check failed |

`core_tb`'s phase "no free way for the companion" failed in both variants and "table debug access" in A. The first filled the four candidate buckets and expected the repeat to be untracked, but under the spread rule its companion goes to the empty buddy. The second expected its digest in subtable 0, but the placement passed it by, because a digest of the phase's traffic sat in its buddy. Commit 1100103 fills the buddies too and keeps the buddy index out of the traffic, and `make core-verilator` and `make core-iverilog` then pass 23 of 23 phases in both variants. The testbench's own reference model still places by release 1.0's rule, which neither phase can tell apart from the spread rule.

The shell check found two flip-flops in different regions:

```
check_shell:   TRELLIS_FF driving u_sram.g_io[0].u_reset.meta: region sram_io1 in A and None in B
check_shell:   TRELLIS_FF driving u_sram.rst_side[0]: region sram_io1 in A and sram_io0 in B
```

Each SRAM side has its own `pd_reset_sync` of the same reset in the same clock, and synthesis merged the two, keeping one name in A and the other in B. A two-instance test of the module gives 2 flip-flops where 4 are written. Commit 20585b0 marked the synchronizer's flip-flops kept (4 flip-flops in the same test), and was reverted (below).

## Sign-off checks

| Check | A (seed 1) | B (seed 4) |
|---|---|---|
| `make crossings-%` | pass, 6,269 paths in 216 groups | pass, 6,954 paths in 236 groups |
| `make budgets-%` | pass, 73 lines, 27 on assumed figures | pass, 73 lines, 27 on assumed figures |
| `make clock-nets-%` | 25 clock nets, 20 passed, 5 accepted, 0 failed | 25 clock nets, 20 passed, 5 accepted, 0 failed |

The fallback's clock nets: 5, 4 passed, 1 accepted. `make hold-check` passed (the planted design failed nextpnr's hold check with one violation on both seeds and the summary failed it, the twin passed), `make clock-nets-planted` passed, and `make shell-check-planted` caught the moved pin and the moved cell. `make unit-figures` gives the pending table 13,982 / 14,133 LUT4 and 7,572 / 7,744 flip-flops in A / B (11,578 / 11,716 and 5,842 / 6,014 in release 1.1), and after place and route A has 34,431 TRELLIS_COMB, 30,310 TRELLIS_FF and 132 DP16KD, and B 35,797, 31,455 and 134.

## Shell fix, commit 20585b0, reverted

A clean clone of 20585b0 with an empty build folder ran `make -k -j8 PNR_THREADS=1 flash build/release/A-4.log build/release/B-2.log` from 01:44 UTC, to route the fallback, A on seeds 1 and 4 and B on seeds 4 and 2, then check the shell and build the flash image. The fallback routed. `pnr-A` (seed 1, the committed seed) missed the sram clock:

```
ERROR: Max frequency for clock 'clk_sram': 123.44 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock 'clk_core': 105.55 MHz (PASS at 93.76 MHz)
 routing  1.83  3.54 Net u_sram.issue_valid_LUT4_D_Z (79,73) -> (117,73)
 routing  4.38  8.10 Net u_sram.g_io[1].u_io.side_write_n_TRELLIS_FF_Q_DI (117,73) -> (9,73)
   setup  0.00  8.10 Source u_sram.g_io[0].u_io.side_write_n_TRELLIS_FF_Q.M
```

With its own synchronizer each side's write strobe register still computes the same function, and synthesis gave both registers one LUT beside side 1, so side 0's register is reached across the die. B seed 2 routed and met every clock (core 103.09, sram 158.81 MHz). A seed 4 and `pnr-B` were stopped while routing, and no shell check or flash image was made. The change was reverted in 14b8206, whose design sources are again those of 0338ec4.

## CI

A clean-clone CI run of 20585b0 (`.ci/run`, CI=true, empty HOME) passed in 1,151 s beside the place and route of 20585b0. Its sources differ from 14b8206's only in `pd_reset_sync`. CI passed again at b079f28, which adds only documents to 14b8206, in 1,151 s with the machine otherwise idle.

## Not checked

- The release run does not run `make pdctl-cosim` (the full co-simulation list of the host program), which last ran at 07c1189 and 0c942e4.
- No rate figure of the spread rule was measured on the RTL. They come from the model (`runs/rates.md`).
