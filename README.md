# pallet-dedup

A packet deduplication engine for packet brokers on the LFE5U-85F (speed grade 8, CABGA756). Taps deliver each packet two to five times, skewed by up to 1 ms. The engine holds every frame in external SRAM for a programmable window, indexes a digest of its invariant bytes in a 16K-entry pending table, and releases the survivors in first-arrival order. One SystemVerilog source builds two variants over one shell:

| Variant | Taps | Tool ports | Policy |
|---|---|---|---|
| A | PHY 0-3 | PHY 4, 5 | keep the first copy |
| B | PHY 0-4 | PHY 5 | a copy from a higher-preference tap replaces the held one |

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design, ordering rule, digest, table, admission, resets, crossings, derived sizes, contradicting figures, protocol models |
| `doc/interface.rst` | pins, registers, counters, host protocol, contention outcomes |
| `doc/pinout.rst` | pin and bank plan, SRAM and RGMII timing budgets |
| `doc/verification.rst` | case and trace formats, the model and its checker |
| `doc/design_review.rst` | review findings with their cases, fixes and tests |
| `runs/` | records of the runs that decided something |

## Building and testing

The test command, run by CI, is:

    make test

It lints both variants, runs the unit testbenches, the model's unit tests, the top-level testbench on the CI cases of both variants, synthesizes and packs both variants, checks the pin file and runs the planted-bug check. It needs Yosys, nextpnr-ecp5, ecppack, Verilator, Icarus Verilog, GNU make and Python 3 with pytest. `.ci/run` installs the Debian packages, installs Verilator, Icarus Verilog, nextpnr-ecp5 and the Trellis tools from Debian where the machine lacks them, and fails naming the tool and version it needs otherwise (Yosys 0.69 or later with `read_slang`, which Debian does not carry).

| Target | What it does |
|---|---|
| `make pnr-A`, `make pnr-B` | full place and route with the committed seed (1), then `ecppack` and a placement picture |
| `make release` | place and route on seeds 1 to 4, every case in Verilator, the four-state run, the netlist smoke test, the Murphi models and the Icarus core testbench |
| `make model` | the Murphi protocol models (needs `rumur`) |
| `make tb-rate-max`, `make tb-rate-wstep` | full-rate Verilator runs of both variants, maximum frames on every tap and a W decrease at full table load (part of `make release`) |
| `make rates` | missed-duplicate rates from the model |
| `make coverage` | every case of both variants with Verilator line coverage, failing below 90 % of the RTL's lines (part of `make release`) |
| `make cases` | regenerate `tests/cases/` and fail if they differ |
| `make flash` | place and route the fallback and both variants, check the shell and combine the three bitstreams into one flash image with `ecpmulti` (`FLASH_FIRST=B` boots variant B first) |
| `make shell-check` | compare the routed fallback, A and B: every pad, every shell region and the cells it holds |

## Status

Each figure names the commit or run it comes from. CI (`.ci/run`, clean clone, CI=true, empty HOME) passed at commit 4cd2717 in 695 s (22 A and 17 B cases), while nine place-and-route jobs shared the machine; the commit after it changes only the README, run records and placement pictures.

Met:

- Both variants build from one source: lint, synthesis (`synth_ecp5 -nowidelut`) and packing pass in CI at 2d01de6. After synthesis A has 19,982 LUT4, 3,620 CCU2C, 26,544 flip-flops and 132 block RAMs, B 20,392, 3,832, 27,899 and 134 (the RTL of 2d01de6, `runs/pnr_full.md`).
- The top-level testbench passes all 39 CI cases (22 in A, 17 in B) in Verilator at 4cd2717, checking every tool-port frame, its order, its wire time against ts + W + T and every counter. They include the three races that the requirements name (`a_release_race`, `b_release_race`, `b_replace_expiry`, beside the full-bucket cases), a reset of each clock domain alone with an access in its first cycle after (rx, sram and usb in A, core in B, tx in both), the two ownership counterexamples at their smallest size, and short forms of the identical-frames case and its release race. Every case in `tests/cases` (66: 34 in A, 32 in B) passes in Verilator on the RTL of 2d01de6 (`tb/run_cases.py` over the whole folder in the CI clone). They pass again, all 66, at 8b6d850, which adds a copy of `x` per table way.
- Identical live frames of one digest are tracked exactly, up to a full window of them on every tap, in the model (147 unit tests), the RTL (`table_tb`, `core_tb`) and the top-level cases `*_chain_*` (design review S2, C1 to C4, D1 to D4). Both Murphi models passed `make model` again at 0a3a112, after the table model was read against the table, merge and wheel RTL of 8389e69 and made to write `handle[y]` and `link[newest]` on every lookup as the RTL does, and `make model-planted` caught its seven plants (`runs/model_murphi.md`). The table's input register, due times and the merge's key order stay outside the models. The table RTL changed after 8389e69 (445926c, be16165: copies of its controls and addresses per subtable and slice, the same schedule), and the comparison was not repeated.
- The digest-mask extension is built (4d9272b): `EXCLUDE` bit 3 takes an outer VLAN tag (0x8100 or 0x88A8) out of the digest, so a tagged copy and its untagged copy match, and bit 4 skips the IPv4 identification. It is in the specification, the interface, the model (`model/tests/test_digest_mask.py`), the parser and register file, the unit testbenches and four CI cases (`a_vlan_id_skip`, `b_vlan_id_skip` and the same with the bits clear, `*_off`). The guard in W grew from 16 to 17 cycles (W from 938 to 93,767), because an untagged copy ends three cycles before its tagged copy, so 21 generated cases were regenerated. The eleventh place-and-route attempt carries it; the tenth does not.
- Every port has its pin and I/O standard, each SRAM sits in its own bank, the configuration flash pins are in bank 8, and every SRAM pin is driven and captured by an I/O-cell register (`make pins`, `make pack-A`, `make pack-B`).
- On the RTL of be16165, with the digest-mask extension, every run of both variants on seeds 1 to 4 routes and meets the core, tx, every rx and the usb clock (core 103.18 to 110.05 MHz in A and 101.20 to 106.29 in B against 93.75; `runs/pnr_full.md`, eleventh attempt). The sram clock is not met (below).
- Out of context: the SRAM unit meets 200 MHz in both variants on the committed seed (A 205.93, B 202.02 MHz at 39ef75d, `runs/ooc_sram.md`). The receive and transmit ports meet 166 MHz on rxc and tx and 200 MHz on the sram side, seed 1, on the RTL of 8b6d850 (`runs/ooc_rx_tx.md`).
- The clock-crossing check passes on the routed seed 1 of both variants at be16165 (A 215 groups, B 234, none failing; `runs/pnr_full.md`, eleventh attempt), and on three earlier routed results of A (`runs/signoff.md`).
- The fallback image (`pd_fallback_top`, clocks and host bridge) places and routes within its clocks and is packed (core 158.60, usb 182.68 MHz at be16165, `runs/pnr_full.md`, fallback section), and the flash layout, boot order and flash transfer command are specified.
- The planted-bug check catches its four active rows in CI at 2d01de6 (`runs/mutants.md`).
- The netlist smoke test passes in both variants on the synthesized netlist of the RTL of 8b6d850 (`make tb-netlist-smoke`: `a_oversubscribed` in 192.5 s, `b_oversubscribed` in 222.8 s of wall time). Variant B needed the testbench to read the core's transmit hold through a vector, because the netlist's one-bit port has no range.
- The testbench covers 95.5 % of the RTL's instrumented lines over both variants (2,108 of 2,207), against 90 %, in `make coverage` on a clean clone of ae56c57 with all 66 cases passing (`runs/coverage.md`).

Open, with the known issues below: the sram clock on the full device (every other clock is met), and so the flash image.

## Known issues

| Issue | Reason |
|---|---|
| Full-device timing is not met on the sram clock: 127.29 to 136.37 MHz against 150 on all eight runs of be16165 (seeds 1 to 4 of both variants, router1); every other clock is met on all eight | two paths, both recorded with their fixes in `runs/pnr_full.md` (eleventh attempt): the SRAM unit's write pick (carry-chain arbitration and two LUTs into `stage_next` and the stage flops, 7.65 to 7.84 ns in A) and a word FIFO's block RAM read (4.26 ns clock to output) routed 20 to 30 tiles to the SRAM stage (7.33 to 7.57 ns in B). Neither fix is made. The release's rule of every clock on the committed seed and one other is not met. Router2 does not finish on these netlists; router1 does |
| A repeated frame whose primary's bucket is full is untracked, and its copies pass: at worst 3.8 % of the repeats (variant B, five taps of 64-byte frames at line rate, repeat gap 538 us, `make rates`) | the second live frame of a digest needs a companion in its primary's own bucket, because a release reads only that bucket (design review D1). No fix that keeps each operation to the buckets it reads has been found |
| Out of context the core misses 125 MHz: A 108.35, B 120.47 MHz (seed 1, `make ooc-core` run by hand on the RTL of be16165; the logs were on a machine since replaced). Earlier, 121.18 / 121.80 (A) and 120.83 / 119.13 (B) at 8b6d850 | the worst path runs from the table's compare terms through the hits and `hit_any` into the chosen subtable across subtables. On the full device the core clock (93.75 MHz) is met on every run of be16165 with 8 to 17 % to spare |
| Table margin during a W decrease ramp is 1.35 | 23.44 M operations/s against the 17.4 M/s ramp peak; the requirement's 1.5 times the 14.88 M/s worst case is met (1.58) |
| The routed budget check (`make budgets-A`, `make budgets-B`) fails | the SRAM clock skew and RXC insertion delay have no figure from nextpnr, and the bus handover after a read is 0.060 ns short with every figure at its limit (`runs/signoff.md`); not rerun on the be16165 results |
| `make flash` has not produced a flash image | at be16165 the fallback routed and packed, but `pnr-A` failed timing on the sram clock, so no variant bitstream, shell check or `ecpmulti` step ran |
| The boot order, the jump to the fallback on a bad image and the flash transfer have not been tried on a board | they rest on the device's dual-boot behaviour as `ecpmulti` lays it out and on an assumed 128-Mbit flash |
| Frames lost from a frame FIFO at an engine reset are not counted | the engine reset clears the count owed |
| A counter read just after a skipped domain rejoins can mix two snapshots | the domain updates its copy when it acknowledges late |
| Not covered by a case: a late companion write followed 4 to 6 cycles later by an operation on the same bucket index of another subtable (design review D3, covered by the Murphi table model only), and the full-length run of identical frames on every tap at line rate with a W decrease (C3) | time |
| Not run: full cases in Icarus (1.7 us of simulated time per second); every case in `tests/cases` and coverage at the commits after 4d9272b (the CI cases pass at 4cd2717; all 70 cases passed on the extension's working tree before 4d9272b) | time |
| nextpnr reports no hold analysis for this device | hold is not checked by the flow |
| The synthesized design is below the requirements' LUT estimates (48,100 / 49,500) | the estimates are recorded against the figures in the specification; no logic is added to reach them |
