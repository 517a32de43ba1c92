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

Each figure names the commit or run it comes from. CI (`.ci/run`, clean clone, CI=true, empty HOME) passed at commit 964f5a3 in 1,191 s.

Met:

- Both variants build from one source: lint, synthesis (`synth_ecp5 -nowidelut`) and packing pass in CI at 964f5a3. After synthesis A has 18,401 LUT4, 3,609 CCU2C, 25,675 flip-flops and 132 block RAMs, B 18,936, 3,812, 27,006 and 134 (the RTL of 964f5a3, `runs/pnr_full.md`).
- The top-level testbench passes all 35 CI cases (20 in A, 15 in B) in Verilator at 964f5a3, checking every tool-port frame, its order, its wire time against ts + W + T and every counter. They include the three races that the requirements name (`a_release_race`, `b_release_race`, `b_replace_expiry`, beside the full-bucket cases), a reset of each clock domain alone with an access in its first cycle after (rx, sram and usb in A, core in B, tx in both), the two ownership counterexamples at their smallest size, and short forms of the identical-frames case and its release race. Every case in `tests/cases` (66: 34 in A, 32 in B) passes in Verilator at 964f5a3 (`make tb-verilator-A tb-verilator-B` in the CI clone).
- Identical live frames of one digest are tracked exactly, up to a full window of them on every tap, in the model (147 unit tests), the RTL (`table_tb`, `core_tb`) and the top-level cases `*_chain_*` (design review S2, C1 to C4, D1 to D4). Both Murphi models pass `make model` at 964f5a3, the table model in all three sizes (`runs/model_murphi.md`).
- Every port has its pin and I/O standard, each SRAM sits in its own bank, the configuration flash pins are in bank 8, and every SRAM pin is driven and captured by an I/O-cell register (`make pins`, `make pack-A`, `make pack-B`).
- Every receive, transmit and usb clock meets its target on the full device in both routed runs of A (`runs/pnr_full.md`, fourth attempt).
- Out of context: the receive and transmit ports met 166 MHz on their own clocks and 200 MHz on the sram side on seeds 1 to 4 at commit d6338bc (`runs/ooc_rx_tx.md`), and the packer changed again with the end-of-frame bit of 5814216 without a new four-seed run; the SRAM unit of B reaches 218.7 MHz against 200 (`runs/ooc_sram.md`); the core met 125 MHz in both variants with the previous table (`runs/ooc_core.md`).
- The fallback image (`pd_fallback_top`, clocks and host bridge) places and routes within its clocks (`runs/pnr_full.md`, fallback section), and the flash layout, boot order and flash transfer command are specified.
- The planted-bug check catches its four active rows in CI at 964f5a3 (`runs/mutants.md`).
- The testbench covers 95.5 % of the RTL's instrumented lines over both variants, against 90 %, on a working-tree copy of 17:13 based on d6338bc with every case passing (`make coverage`, `runs/coverage.md`).

Open, with the known issues below: full-device closure of the core and sram clocks, the release runs and the digest-mask extension.

## Known issues

| Issue | Reason |
|---|---|
| Full-device timing is not met. Core 69.3 / 62.4 MHz (A, seeds 1 / 2) and 68.6 / 72.3 MHz (B, placement estimates; B did not finish routing) against 93.75, sram 105.8 / 120.1 MHz (A) and 79.5 / 80.7 MHz (B, estimates) against 150 | four attempts are recorded in `runs/pnr_full.md`, each with its cause. The worst core path is the pending table's read address, formed from the merge's outputs and fanned out to 64 RAMs on two rows in one cycle; the worst sram paths are one side's byte-write enable into its I/O registers and the read return into a frame FIFO. The table alone reaches 111.6 / 113.8 MHz out of context against 125. The release's rule of every clock on the committed seed and one other is therefore not met |
| The identical-frames table more than doubled the table's logic (3,235 to 8,190 LUTs in B) and made variant B slow to route | router2 needed 30 or more iterations over the table's RAM rows; see the third and fourth attempts |
| A repeated frame whose primary's bucket is full is untracked, and its copies pass: at worst 3.8 % of the repeats (variant B, five taps of 64-byte frames at line rate, repeat gap 538 us, `make rates`) | the second live frame of a digest needs a companion in its primary's own bucket, because a release reads only that bucket (design review D1). No fix that keeps each operation to the buckets it reads has been found |
| The SRAM unit of variant A misses 200 MHz out of context on the committed seed (196.9 MHz; 205.0 and 208.6 on seeds 2 and 3) | the write pick into the command writer (`runs/ooc_sram.md`) |
| Table margin during a W decrease ramp is 1.35 | 23.44 M operations/s against the 17.4 M/s ramp peak; the requirement's 1.5 times the 14.88 M/s worst case is met (1.58) |
| The routed budget check (`make budgets-A`, `make budgets-B`) fails, and the crossing check has passed only on three routed results of variant A | the SRAM clock skew and RXC insertion delay have no figure from nextpnr, and the bus handover after a read is 0.060 ns short with every figure at its limit. The crossing check has not been run on variant B since the crossing table and the rx hold changed (`runs/signoff.md`) |
| `make flash` has not produced a flash image | the variants' place and route fails timing, so no variant bitstream is packed. `ecpmulti` and the flash-size check were tried on older routed configurations only, and the shell check has not been rerun since the region grouping changed |
| The boot order, the jump to the fallback on a bad image and the flash transfer have not been tried on a board | they rest on the device's dual-boot behaviour as `ecpmulti` lays it out and on an assumed 128-Mbit flash |
| Frames lost from a frame FIFO at an engine reset are not counted | the engine reset clears the count owed |
| A counter read just after a skipped domain rejoins can mix two snapshots | the domain updates its copy when it acknowledges late |
| Not covered by a case: a late companion write followed 4 to 6 cycles later by an operation on the same bucket index of another subtable (design review D3, covered by the Murphi table model only), and the full-length run of identical frames on every tap at line rate with a W decrease (C3) | time |
| Not run: line coverage from a clean checkout, the four-seed release runs, the netlist smoke test of variant B, full cases in Icarus (1.7 us of simulated time per second) | time |
| Not built: the digest-mask extension (outer VLAN tag and IPv4 identification) | later work |
| nextpnr reports no hold analysis for this device | hold is not checked by the flow |
| The synthesized design is below the requirements' LUT estimates (48,100 / 49,500) | the estimates are recorded against the figures in the specification; no logic is added to reach them |
