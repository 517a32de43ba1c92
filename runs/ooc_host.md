# Out-of-context timing of the host unit

We place and route `pd_host` alone with `make host-ooc`, once per variant. It is synthesized with `read_slang -D SYNTHESIS` and plain `synth_ecp5`, and placed with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed 1`, with usb_clk at 80 MHz and clk_core at 125 MHz, a third above their rates. With no pads out of context, nextpnr cannot take the two tristate drivers (`usb_d`, `phy_mdio`), so the flow cuts each one into an output for its value and one for its enable before writing the netlist. LUTs are TRELLIS_COMB cells, which include carry halves and the LUTs of distributed RAM.

## Result

| Variant | LUTs | FFs | Block RAM | Distributed RAM | usb_clk (MHz) | clk_core (MHz) |
|---|---|---|---|---|---|---|
| A | 3,199 | 897 | 0 | 2 TRELLIS_RAMW | 181.0 | 190.2 |
| B | 3,367 | 931 | 0 | 2 TRELLIS_RAMW | 163.3 | 190.8 |

Both variants are within the budget of 3,500 LUTs and 4 block RAMs for the host bridge, registers and statistics. The distributed RAM is the four-byte receive FIFO of the bridge. Seeds 2 to 4 were run by hand on the same netlists and all passed:

| Variant | Seed | usb_clk (MHz) | clk_core (MHz) |
|---|---|---|---|
| A | 2, 3, 4 | 185.5, 170.1, 193.8 | 182.7, 187.0, 180.8 |
| B | 2, 3, 4 | 173.3, 178.6, 182.0 | 184.3, 192.4, 194.6 |

The worst usb_clk path runs from the receive FIFO read pointer through the command decode into the clock enable of the write strobe logic (5.5 ns in A and 6.1 ns in B, three quarters of it routing). The worst clk_core path ends in the response register of the register file.

## The counter multiplexer

The unit is dominated by the counter read path. The snapshot shadows reach it as parallel buses (30 rx, 12 tx and 88 core counter slots of 64 bits), so every counter bit is an input of a multiplexer. Synthesis maps a wide multiplexer to six-input LUTs built from four LUT4s and the slice multiplexers, which costs about one LUT per data bit. A first version that indexed all 128 counters through one `$shiftx` came to 6,906 LUT4s, and the same multiplexer over tables with power-of-two strides to 7,088.

Two changes brought it down:

- `pd_mux8` places the eight-to-one multiplexer by hand: four LUT4s, each a two-to-one multiplexer, then two PFUMX and one L6MUX21. That is half a LUT per data bit. The cells are declared as black boxes for the SystemVerilog front end under `SYNTHESIS` and replaced by the device library in `synth_ecp5`. Simulation uses the behavioral form.
- Only counters that the variant can count are multiplexed, packed in index order, and a 7-bit lookup turns the counter index into the packed one. Every other index reads 0: n of 6 or 7, the tap groups (5 to 9) on PHYs that are not taps, `REPLACED` in variant A, and the admission and tx groups (10 to 14) on PHYs that are not tool ports. This leaves 62 counters in A and 66 in B. Inputs that the packed index can never select get no LUT.

Smaller savings came from the clamps (OR of the high bits and short compares instead of four 32-bit carry chains), from driving MDIO straight from the held `MDIO_CMD` fields instead of a loaded 64-bit shift register, and from shifting the response bytes out of a register instead of selecting them.

| Version | LUT4 A | LUT4 B | TRELLIS_COMB A | TRELLIS_COMB B |
|---|---|---|---|---|
| one inferred multiplexer over every counter | 6,906 | | | |
| `pd_mux8` trees, countable counters only | 3,183 | 3,516 | 3,379 | 3,511 |
| unselectable inputs removed | 3,175 | 3,315 | | |
| clamps, MDIO and bridge reworked (present) | 3,097 | 3,265 | 3,199 | 3,367 |

## Not checked

- Paths between usb_clk and clk_core are not timed by nextpnr. The crossings are the two `pd_handshake` instances for requests and responses, the reset synchronizer of the link state, and the two-flop synchronizers on the twelve snapshot acknowledges. The rx and tx counter shadows are read across the boundary without a synchronizer, because they hold still from an acknowledge to the next request.
- The `pd_mux8` cell form was only synthesized, never simulated, and no gate-level simulation of `pd_host` was run.
- The bridge pin timing (usb_d, the strobes and the flags against usb_clk) is not covered, because the run has no pads.

## Registered read-back

On the full device the worst core path of both variants ended in `u_regs.rsp_data` (12.46 ns in A, 13.30 ns in B, `runs/pnr_full.md`). It was the register read multiplexer, six LUTs that the placer had spread across the die between the response handshake, the statistics multiplexer and the register file:

```
routing  2.68  3.07 Net ... (66,24) -> (33,28)
routing  3.66  7.58 Net ... (33,28) -> (109,30)
routing  1.96 10.36 Net ... (109,30) -> (87,26)
  setup  0.00 12.46 Source u_host.u_regs.rsp_data_TRELLIS_FF_Q_3.DI
```

The read now takes two register stages. Each group of eight registers (word index bits 4 to 2) is selected into its own group register, and `rsp_data` is then loaded through one `pd_mux8` from the four group registers, the counter word that `pd_stats` already registers, the snapshot flags, or a fixed 0 or 1. A select register, set when the command executes, drives that `pd_mux8`. So `rsp_data` is one multiplexer from registers, and the counter word reaches it beside the group registers. Counter reads keep their three cycles. Register reads, writes and snapshots take one more core cycle before the response, which the host protocol leaves free. The host testbench passed unchanged.

A first version used `pd_mux8` for the group stage as well. It came to 3,440 (A) and 3,615 (B) LUTs, because the hand-placed LUTs keep every constant input, and B went over the budget of 3,500. The group stage is now left to synthesis, which drops the constant and empty inputs. Under `-nowidelut`, as in the full flow, an eight-way multiplexer becomes up to three LUT levels, all from registers of the register file except `STATUS`, the debug data and flags, the MDIO data and the snapshot flags.

| Version | LUTs A | LUTs B | FFs A | FFs B | clk_core A (MHz) | clk_core B (MHz) | usb_clk A (MHz) | usb_clk B (MHz) |
|---|---|---|---|---|---|---|---|---|
| e95be66 (before) | 3,199 | 3,367 | 897 | 931 | 190.22 | 190.77 | 181.03 | 163.32 |
| `pd_mux8` in both stages | 3,440 | 3,615 | 1,028 | 1,062 | 174.98 | 205.72 | 188.75 | 163.43 |
| group stage by synthesis (after) | 3,229 | 3,420 | 1,025 | 1,059 | 188.29 | 219.64 | 167.93 | 168.01 |

These are `make host-ooc` on seed 1. `make host-test` passed in both variants, in Icarus and Verilator, on the final version, and it failed (58 checks, a time-out) with the answer select pointing one group off.

### Not checked

- One full place and route of variant A was run (commit e95be66 with these changes, seed 1, `flow/regions.py` of that commit, router2). The read-back no longer sets the core clock, but the core reached only 63.02 MHz, on a path inside the table: the clear of the table's write data, one net with 1,137 flip-flop loads, took 11.60 ns of routing (`u_core.u_table.stage2` to `u_core.u_table.wr_data[0]` LSR, 15.87 ns). Whether the read-back is the next path after it cannot be read from the report, and variant B was not run.
- `STATUS` and the debug read data come from the core, and their route to the group registers is not timed out of context.

## Release 1.2.1 design

`make host-ooc` at 17373d2 (host sources as in 855de1d, with `TX_HELD` in the counter multiplexer), seed 1:

| Variant | LUTs | FFs | Distributed RAM | usb_clk (MHz) | clk_core (MHz) |
|---|---|---|---|---|---|
| A | 3,451 | 3,290 | 2 TRELLIS_RAMW | 186.29 | 179.92 |
| B | 3,621 | 3,200 | 2 TRELLIS_RAMW | 170.91 | 188.47 |

Both clocks pass a third above their rates in both variants. The LUT count of B is above the 3,500 of the budget when counted as TRELLIS_COMB cells, which include carry halves and the LUTs of distributed RAM. Synthesized in place, the unit takes 3,314 (A) and 3,483 (B) LUT4 (`make unit-figures`). The flip-flop count grew from 897 and 931 since the first run, and we did not trace which change added them. Only seed 1 was run.
