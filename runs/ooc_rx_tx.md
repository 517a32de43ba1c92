# Out-of-context timing of the receive and transmit ports

We place and route `pd_rx_port` (IS_TAP 1) and `pd_tx_port` (IS_TOOL 1) alone with `make rxtx-ooc`. Each is synthesized with `synth_ecp5 -nowidelut` and placed with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed 1`, every clock a third above its rate: rx and tx at 166 MHz, sram at 200 MHz, core at 125 MHz. IDDRX1F and ODDRX1F must sit beside a package pin, which an out-of-context run lacks, so SYNTHESIS is left undefined and the fabric model of the DDR registers stands in for the I/O cells. The figures below are the post-route ones. LUTs are TRELLIS_COMB cells, which include carry halves and the LUTs of the record FIFO's distributed RAM.

## Result

| Unit | LUTs | FFs | Block RAM | Fmax (MHz) |
|---|---|---|---|---|
| `pd_rx_port`, IS_TAP 1 | 1,450 | 1,748 | 3 | rxc 140.5 (fail), sram 129.1 (fail), core 171.7 |
| `pd_tx_port`, IS_TOOL 1 | 447 | 582 | 2 | tx 125.7 (fail), sram 123.2 (fail) |

Every failing path ends inside `pd_async_fifo`, on a block RAM pin:

```
rxc       word FIFO: wcount -> wready -> write address     ...u_word_fifo.mem.0.2.ADA0   2.36 ns logic, 4.76 ns routing
sram (rx) word FIFO: rcount != 0 -> fill -> read enable     ...u_word_fifo.mem.0.2.CEB    2.55 ns logic, 5.20 ns routing
tx        frame FIFO: rcount != 0 -> fill -> read enable    ...u_fifo.mem.0.0.CEB         2.55 ns logic, 5.41 ns routing
sram (tx) frame FIFO: wcount -> wready -> write address     ...u_fifo.mem.0.0.ADA3        2.44 ns logic, 5.68 ns routing
```

In both cases the synchronized Gray pointer is converted to binary, subtracted and compared in the same cycle that enables the RAM. Yosys also folds the write pointer register into the RAM's address register, so `wready` reaches the address pins. Neither FIFO is in these ports' own logic, so the fix belongs in the common library.

## Changes that decided it

The first run failed in the ports' own logic too. The packer added `frame_words(len)` to the head at stop, three carry chains in one cycle, and its admission test compared the FIFO counts and the ring and record distances in one registered AND. The head now comes from a count of words begun, which equals `head_addr + frame_words(len)`, and each admission check has its own register. The transmit MAC decoded the byte count straight from the block RAM output (4.26 ns clock to output) into the FIFO read enable. It now pops into a staging register that the RAM output feeds directly.

To see what the ports reach once the FIFO is fixed, we repeated the run with a local copy of `pd_async_fifo` in which `rptr_w` and `wptr_r` are registered after the Gray-to-binary conversion, `wready` is a registered full flag computed from the next write pointer, and the prefetch tests `wptr_r != rptr` instead of `rcount != 0`. That copy passes `async_fifo_tb`. The same change was then made to the library FIFO, and the last row of the table below is `make rxtx-ooc` run again on the library (seed 1).

| Run | rxc | sram (rx) | core | tx | sram (tx) | LUTs rx / tx |
|---|---|---|---|---|---|---|
| first RTL, library FIFO | 135.0 | 126.4 | 167.0 | 107.4 | 126.1 | 1,464 / 430 |
| present RTL, library FIFO | 140.5 | 129.1 | 171.7 | 125.7 | 123.2 | 1,450 / 447 |
| present RTL, FIFO with registered pointers and full flag | 179.7 | 200.9 | 230.2 | 167.8 | 226.2 | 1,492 / 470 |
| present RTL, library FIFO after the change | 174.0 | 198.8 (fail) | 275.1 | 187.3 | 186.2 (fail) | 1,450 / 455 |

With that FIFO the worst rxc path (5.56 ns) runs through the record FIFO's write side (its new full flag, going by the cell names), and the tx path is the block RAM output into the staging register (4.26 ns clock to output plus 1.70 ns of routing). The rx sram clock passes by 0.02 ns, and `wr_data` leaves the port straight from the RAM output, so the SRAM arbiter has well under 1 ns of its 200 MHz cycle for it. It should register `wr_data` before use, or the FIFO should use the RAM's output register.

The library run misses the 200 MHz sram target by 1.2 MHz on the receive side and 13.8 MHz on the transmit side, where the frame FIFO's write side sits, so both ports reach about a quarter above the 150 MHz sram clock rather than a third.

## Budget

The parser alone and the ports of the other kind were run by hand with the same commands (`read_slang -G IS_TAP=0` and so on).

| Part | LUTs | Block RAM | Fmax (MHz) |
|---|---|---|---|
| `pd_parser` | 324 | 0 | 220.2 |
| `pd_rx_port`, IS_TAP 0 (MAC and counters) | 405 | 0 | 264.0 |
| `pd_tx_port`, IS_TOOL 0 | 3 | 0 | |

A tap PHY therefore takes 1,453 LUTs and 3 block RAMs, of which 324 LUTs are the parser, against 2,000 LUTs and 4 RAMs for MAC, FIFOs and counters and 2,800 LUTs and 2 RAMs for the parser. A tool PHY takes 852 LUTs and 2 block RAMs.

## Not checked

- Only seed 1 was run.
- No clock on clk_tx90 is reported, because the TXC model has no register on it out of context. The RGMII pin timing is not covered by these runs.
- Paths between clocks are not timed by nextpnr. The crossings are the async FIFOs, the handshake, the Gray-coded time and frame count, and the two-flop toggles.
