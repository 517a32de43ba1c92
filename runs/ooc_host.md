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
