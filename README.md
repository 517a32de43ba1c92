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

It lints both variants, runs the unit testbenches, the model's unit tests, the top-level testbench on the CI cases of both variants, synthesizes and packs both variants, checks the pin file and runs the planted-bug check. It needs Yosys, nextpnr-ecp5, ecppack, Verilator, Icarus Verilog, GNU make and Python 3 with pytest. `.ci/run` installs the Debian packages; the FPGA tools come with the machine.

| Target | What it does |
|---|---|
| `make pnr-A`, `make pnr-B` | full place and route with the committed seed (1), then `ecppack` and a placement picture |
| `make release` | place and route on seeds 1 to 4, every case in Verilator, the four-state run, the netlist smoke test, the Murphi models and the Icarus core testbench |
| `make model` | the Murphi protocol models (needs `rumur`) |
| `make rates` | missed-duplicate rates from the model |
| `make cases` | regenerate `tests/cases/` and fail if they differ |

## Status

Figures below come from commit d3d7c44 (synthesis, place and route, CI cases) unless a row names another run.

Met:

- Both variants build from one source: lint, synthesis (`synth_ecp5 -nowidelut`) and packing for the device pass in CI.
- The top-level testbench passes the 19 CI cases (11 in A, 8 in B) in Verilator against the model at commit 79390c8, checking every tool-port frame, its order, its wire time against ts + W + T, and every counter. The full list of 30 cases was last run on an earlier tree, where 28 passed; the two failures (`a_min_max`, `b_min_max`) pass at 79390c8 after the length-term fix of commit 1d961d1, and the other nine cases outside the CI list were not rerun at this commit.
- The model's 95 unit tests pass, and both Murphi models pass `make model` (`runs/model_murphi.md`).
- Every port has its pin and I/O standard, each SRAM sits in its own bank, and every SRAM pin is driven and captured by an I/O-cell register (`make pins`, `make pack-A`, `make pack-B`).
- The pending table alone closes 125 MHz out of context with its RAMs floorplanned (`runs/ooc_table.md`).
- Utilization after synthesis: A 12,650 LUT4, 3,431 CCU2C, 23,903 flip-flops, 118 block RAMs; B 13,512 LUT4, 3,663 CCU2C, 25,446 flip-flops, 120 block RAMs.
- Both variants place and route completely on the committed seed (`runs/pnr_full.md`, pictures in `runs/placement-A.png` and `runs/placement-B.png`). The tx and usb clocks meet their targets in both; the others do not yet (below).
- The planted-bug check catches its active rows (`runs/mutants.md`).

Open, with the known issues below: full-device timing closure, the release runs and the digest-mask extension.

## Known issues

| Issue | Reason |
|---|---|
| More than 16 identical live frames on one tap defeat deduplication (50 identical frames: 58 % of their copies pass) | Each identical frame on one tap is a new packet and needs its own entry, and one digest has 16 candidate ways. The fix (one entry per digest with its frames linked through spare RAM) changes the table and wheel formats and is not built. |
| Full-device timing is not met: core 80.3 / 75.2 MHz against 93.75, sram 86.3 / 90.1 against 150, receive clocks of the taps 80 to 116 MHz against 125 except PHY 0 in B (A / B, seed 1) | worst paths in the register read-back, the SRAM reset fan-out and the packer's room checks; fixes listed in `runs/pnr_full.md`. Only seed 1 was run, so the release's four-seed rule is not met either |
| Out-of-context margins short of a third | core 123.9 / 127.5 MHz (A) and 120.0 / 122.9 MHz (B) against 125 (`runs/ooc_core.md`); SRAM unit 161 / 178 MHz against 200 (`runs/ooc_sram.md`); receive and transmit ports' sram side 198.8 / 186.2 MHz against 200 (`runs/ooc_rx_tx.md`) |
| Table margin during a W decrease ramp is 1.35 | 23.44 M operations/s against the 17.4 M/s ramp peak; the requirement's 1.5 times the 14.88 M/s worst case is met (1.58) |
| The written-up-to pointer moves with every word, not at the end of a frame | The ownership model shows that a short frame written after a rejoin could be read early; W of at least 938 cycles hides it, but the RTL does not follow the model's decision yet |
| The transmit flush is a level stretched by 16 sram cycles, not the request and acknowledgement that the ownership model decided | A reset shorter than the synchronizers could leave descriptors queued before it to be sent after it |
| Frames that arrive while a receive domain is held in reset are counted in no counter, and frames in a frame FIFO at a transmit reset are counted in neither `TX_FRAMES` nor `TX_RESET_DROP` | design review F5 and F7 |
| T and PREFERENCE are sampled when an operation is issued, about D after the model's sampling point | the checker tolerates frames near such a change |
| A usb reset happens only with the power-up reset, and counters are cleared only by `STATS_CLEAR` | the reset table of the specification describes a usb reset alone, which the board cannot cause |
| A counter read just after a skipped domain rejoins can mix two snapshots | the domain updates its copy when it acknowledges late |
| Not run yet: line coverage (90 % required), the four-seed release runs, full-length Verilator rate runs, the netlist smoke test of variant B, full cases in Icarus (1.7 us of simulated time per second), routed checks of the crossing delays and of the RGMII and SRAM budgets | time |
| Not built: the fallback image and the flash image (`ecpmulti`), the digest-mask extension (outer VLAN tag and IPv4 identification) | later work |
| nextpnr reports no hold analysis for this device | hold is not checked by the flow |
| The synthesized design is far below the requirements' LUT estimates (48,100 / 49,500) | the estimates are recorded against the figures in the specification; no logic is added to reach them |
