# Full place and route of both variants

Both variants were synthesized from commit d3d7c44 with `flow/synth.tcl` (Yosys 0.69, `synth_ecp5 -nowidelut`, the 64 table RAMs floorplanned) and placed and routed once with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/pallet_dedup.lpf --seed 1 --threads 4 --pre-place flow/regions.py --router router2`, with no allow-fail or allow-unconstrained option. The regions were those of `flow/regions.py` with the FIFOs that cross to the sram or core clock and the statistics read multiplexer left free, the change committed with this record. Both runs routed completely and both fail timing, so nextpnr exited with an error after writing its reports. Router2 took 1,434 s (A) and 1,387 s (B).

| Resource | A | B | Device |
|---|---|---|---|
| TRELLIS_COMB (LUTs and carry halves) | 22,493 | 24,235 | 83,640 |
| TRELLIS_FF | 23,633 | 25,176 | 83,640 |
| DP16KD | 118 | 120 | 208 |
| TRELLIS_IO | 220 | 220 | 365 |
| EHXPLLL | 2 | 2 | 4 |

## Clocks

| Clock | Target (MHz) | A routed | B routed |
|---|---|---|---|
| core | 93.75 | 80.25 FAIL | 75.17 FAIL |
| sram | 150 | 86.29 FAIL | 90.06 FAIL |
| tx | 125 | 131.94 | 140.69 |
| usb | 60 | 118.13 | 140.86 |
| rx 0 | 125 | 109.47 FAIL | 141.58 |
| rx 1 | 125 | 106.16 FAIL | 109.12 FAIL |
| rx 2 | 125 | 111.76 FAIL | 116.29 FAIL |
| rx 3 | 125 | 80.18 FAIL | 89.28 FAIL |
| rx 4 | 125 | 220.46 (tool port) | 85.00 FAIL |
| rx 5 | 125 | 200.08 (tool port) | 215.01 (tool port) |

nextpnr does not time the clock crossings, and it reports no hold analysis for this device, so neither is covered here.

## Where the worst paths lie

- core: from the host's response handshake into the register file's read data (`u_host.u_response` to `u_host.u_regs.rsp_data`), 12.46 ns in A and 13.30 ns in B. The read data is selected from the statistics multiplexer, which now floats, in the same cycle.
- sram: in A inside the SRAM unit's read return (`u_sram.returned`), 11.59 ns. In B the SRAM reset synchronizer drives the set/reset of every SRAM I/O register on both sides of the die (`u_clocks.u_sram_reset` to `sram_a[36]` IOL LSR), 11.10 ns.
- rx: the packer's SOF room checks (`ring_room`, `rec_room`, `rec_fifo_room`) in every tap, 7.1 to 12.5 ns. With the word FIFO left free, the FIFO's write-side count is placed away from the packer that compares it.
- The table's RAM-to-compare paths, which limited the core out of context, are not the worst paths here.

## What failed before this run

- A first run of an earlier netlist with the default router (router1) and no regions still had 99,183 arcs to route after 1,395 s. Router2 on the same netlist went from 34,159 overused wires to 805 in 19 iterations, so the flow now uses router2.
- A run with every shell unit inside its region, FIFOs included, gave placement estimates of 53 MHz core and 56 MHz sram, because the taps' word FIFO RAMs sat in the PHY regions at the top of the die while their readers sit at the bottom. It was stopped in routing when the run above finished.

## Next fixes

- Register the register file's read data one more cycle and keep the statistics multiplexer next to it.
- Give each side's SRAM I/O registers their own reset synchronizer, or leave the data-path I/O registers without reset.
- Keep each FIFO's write-side pointer logic in its writer's region and free only the RAM and the read side.
- Register the packer's room checks from the FIFO counts one cycle earlier.
- Then run the four seeds of `make release`.

The placement pictures are `runs/placement-A.png` and `runs/placement-B.png` (red: pending table, orange: rest of the core, green: receive ports, light green: transmit ports, blue: SRAM unit, purple: host bridge).
