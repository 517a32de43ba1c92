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

Each figure names the commit or run it comes from. CI (`.ci/run`, clean clone, CI=true, empty HOME) passed at commit ae56c57 in 951 s, and at 2d01de6 in 1,347 s on a machine that was also running eight place-and-route jobs.

Met:

- Both variants build from one source: lint, synthesis (`synth_ecp5 -nowidelut`) and packing pass in CI at 2d01de6. After synthesis A has 19,982 LUT4, 3,620 CCU2C, 26,544 flip-flops and 132 block RAMs, B 20,392, 3,832, 27,899 and 134 (the RTL of 2d01de6, `runs/pnr_full.md`).
- The top-level testbench passes all 35 CI cases (20 in A, 15 in B) in Verilator at 2d01de6, checking every tool-port frame, its order, its wire time against ts + W + T and every counter. They include the three races that the requirements name (`a_release_race`, `b_release_race`, `b_replace_expiry`, beside the full-bucket cases), a reset of each clock domain alone with an access in its first cycle after (rx, sram and usb in A, core in B, tx in both), the two ownership counterexamples at their smallest size, and short forms of the identical-frames case and its release race. Every case in `tests/cases` (66: 34 in A, 32 in B) passes in Verilator on the RTL of 2d01de6 (`tb/run_cases.py` over the whole folder in the CI clone). They pass again, all 66, at 8b6d850, which adds a copy of `x` per table way.
- Identical live frames of one digest are tracked exactly, up to a full window of them on every tap, in the model (147 unit tests), the RTL (`table_tb`, `core_tb`) and the top-level cases `*_chain_*` (design review S2, C1 to C4, D1 to D4). Both Murphi models passed `make model` at 964f5a3, the table model in all three sizes (`runs/model_murphi.md`); the table since gained an input register in front of the modelled pipeline, which the model leaves out.
- Every port has its pin and I/O standard, each SRAM sits in its own bank, the configuration flash pins are in bank 8, and every SRAM pin is driven and captured by an I/O-cell register (`make pins`, `make pack-A`, `make pack-B`).
- Every receive and usb clock meets its target in the routed runs of A (`runs/pnr_full.md`, fourth and sixth attempts), and tx in the fourth.
- Out of context: the SRAM unit meets 200 MHz in both variants on the committed seed (A 205.93, B 202.02 MHz at 39ef75d, `runs/ooc_sram.md`). The receive and transmit ports meet 166 MHz on rxc and tx and 200 MHz on the sram side, seed 1, on the RTL of 8b6d850 (`runs/ooc_rx_tx.md`).
- The clock-crossing check passes on the three routed results of variant A that it was run on (`runs/signoff.md`), after the head on rejoin got its own row and the rx hold is released a core cycle later.
- The fallback image (`pd_fallback_top`, clocks and host bridge) places and routes within its clocks (`runs/pnr_full.md`, fallback section), and the flash layout, boot order and flash transfer command are specified.
- The planted-bug check catches its four active rows in CI at 2d01de6 (`runs/mutants.md`).
- The netlist smoke test passes in both variants on the synthesized netlist of the RTL of 8b6d850 (`make tb-netlist-smoke`: `a_oversubscribed` in 192.5 s, `b_oversubscribed` in 222.8 s of wall time). Variant B needed the testbench to read the core's transmit hold through a vector, because the netlist's one-bit port has no range.
- The testbench covers 95.5 % of the RTL's instrumented lines over both variants (2,108 of 2,207), against 90 %, in `make coverage` on a clean clone of ae56c57 with all 66 cases passing (`runs/coverage.md`).

Open, with the known issues below: full-device closure (no variant routes within its clocks, and the later runs do not finish routing), the release runs, the flash image and the digest-mask extension.

## Known issues

| Issue | Reason |
|---|---|
| Full-device timing is not met, and the later netlists do not finish routing. The last routed run of A (sixth attempt, seed 3, a tree between 964f5a3 and 39ef75d) gave core 68.86, sram 122.96 and tx 122.13 MHz against 93.75, 150 and 125; B last routed at d6338bc | `runs/pnr_full.md` records seven attempts with their causes. The sixth's worst paths (a tap flop fanned out to every way, a straggling table LUT, a reset stage far from a reader, tx synchronizers merged across ports) were fixed in 39ef75d, but on that RTL and on 2d01de6 router2 stalled on every seed with hundreds to thousands of overused wires, most over and around the table's upper RAM row. The release's rule of every clock on the committed seed and one other is not met |
| The pending table's logic keeps growing where routing is tightest: 3,235 LUTs before the identical-frames table, 7,800 at 66016e1 and about 10,650 (A, out of context) after the cycle 2 and 3 changes that brought A's table alone to 125 MHz | the per-way copies and selections that shortened its paths add logic beside the RAM rows. Holding each subtable in a region made routing worse (seventh attempt). Spreading the table RAMs over more of the EBR rows, and moving the counter snapshots out of the core band, are the next steps, and neither has been tried |
| A repeated frame whose primary's bucket is full is untracked, and its copies pass: at worst 3.8 % of the repeats (variant B, five taps of 64-byte frames at line rate, repeat gap 538 us, `make rates`) | the second live frame of a digest needs a companion in its primary's own bucket, because a release reads only that bucket (design review D1). No fix that keeps each operation to the buckets it reads has been found |
| Out of context the core misses 125 MHz: 121.18 / 121.80 MHz in A and 120.83 / 119.13 MHz in B on seeds 1 / 2 at 8b6d850. The table alone, RAMs floorplanned, meets it on two of six runs (A 124.07 / 125.79 / 123.03, B 127.45 / 122.26 / 123.85 MHz on seeds 1 to 3) | the table's cycle 2 compare into the subtable priority and the companion word, 7 LUTs with about 6.6 ns of routing, and a cycle 3 word builder into a table RAM (`runs/ooc_table.md`) |
| Table margin during a W decrease ramp is 1.35 | 23.44 M operations/s against the 17.4 M/s ramp peak; the requirement's 1.5 times the 14.88 M/s worst case is met (1.58) |
| The routed budget check (`make budgets-A`, `make budgets-B`) fails, and the crossing check has been run on variant A only | the SRAM clock skew and RXC insertion delay have no figure from nextpnr, and the bus handover after a read is 0.060 ns short with every figure at its limit. No routed result of B exists since d6338bc, so the crossing check has not been run on B since the crossing table changed (`runs/signoff.md`) |
| `make flash` has not produced a flash image | the variants' place and route fails timing, so no variant bitstream is packed. `ecpmulti` and the flash-size check were tried on older routed configurations only, and the shell check has not been rerun since the region grouping changed |
| The boot order, the jump to the fallback on a bad image and the flash transfer have not been tried on a board | they rest on the device's dual-boot behaviour as `ecpmulti` lays it out and on an assumed 128-Mbit flash |
| Frames lost from a frame FIFO at an engine reset are not counted | the engine reset clears the count owed |
| A counter read just after a skipped domain rejoins can mix two snapshots | the domain updates its copy when it acknowledges late |
| Not covered by a case: a late companion write followed 4 to 6 cycles later by an operation on the same bucket index of another subtable (design review D3, covered by the Murphi table model only), and the full-length run of identical frames on every tap at line rate with a W decrease (C3) | time |
| Not run: full cases in Icarus (1.7 us of simulated time per second). The four-seed release place and route was attempted twice on current RTL (seventh and eighth attempts) and no seed finished | time, and the routing failures above |
| Not built: the digest-mask extension (outer VLAN tag and IPv4 identification) | later work |
| nextpnr reports no hold analysis for this device | hold is not checked by the flow |
| The synthesized design is below the requirements' LUT estimates (48,100 / 49,500) | the estimates are recorded against the figures in the specification; no logic is added to reach them |
