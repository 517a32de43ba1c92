# Out-of-context timing of the SRAM controller

We place and route `pd_sram` alone with `make ooc-sram`, once with the variant A sizes (4 taps, 2 tool ports) and once with the variant B sizes (5 taps, 1 tool port). The flow is `flow/ooc_sram.tcl` (`synth_ecp5 -nowidelut`) and `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed 1`, with `clk_sram` and `clk_sram_cap` at 200 MHz and `clk_core` at 125 MHz, a third above their rates. The pads, the forwarded clock's ODDRX1F and the I/O register attribute are removed before placement, because those cells need real pins. The pin registers then sit in the fabric and the pad paths are not timed here. The figures are nextpnr's post-route ones. LUTs are TRELLIS_COMB cells, which include carry halves and the LUTs of the free FIFO's distributed RAM.

## Result

| Variant | LUTs | FFs | Block RAM | clk_sram (MHz) | clk_core (MHz) |
|---|---|---|---|---|---|
| A, 4 taps, 2 readers | 1,458 | 2,079 | 6 | 161.1 (fail at 200) | 170.4 |
| B, 5 taps, 1 reader | 1,020 | 1,910 | 3 | 178.4 (fail at 200) | 175.5 |

Both are well inside the budget of 3,000 LUTs for a controller with its buffer writers. The block RAMs are the descriptor FIFOs, 1,024 x 41 bits in three DP16KD each. The two controllers together may use 8 by the budget.

The 200 MHz target is missed in both. In A the limit is inside the descriptor FIFO, in B it is the write arbiter:

```
A  clk-to-q  0.40  0.40 Source g_reader[1].u_reader.u_queue.rptr_TRELLIS_FF_Q_4.Q
A  setup     0.26  6.21 Source g_reader[1].u_reader.u_queue.mem.0.0.CEB      2.20 ns logic, 4.01 ns routing
B  clk-to-q  0.40  0.40 Source cmd_writer ... TRELLIS_FF_CE.Q
B  setup     0.00  5.61 Source cmd_writer ... TRELLIS_FF_DI.DI                  1.65 ns logic, 3.95 ns routing
```

In A the FIFO's prefetch compares the synchronized write pointer with the read pointer and enables the RAM in the same cycle. In the run before, the other FIFO path led: the block RAM's output, which `pd_async_fifo` uses without the RAM's output register (4.26 ns clock to output), goes straight into the reader's descriptor register and leaves 0.74 ns for routing at 200 MHz. Both paths are inside the common FIFO. Registering the not-empty test and using the RAM's output register would cure them, and both changes belong in the common library. The same paths limit the receive and transmit ports. In B the round robin and its grant take 1.65 ns of logic but 3.95 ns of routing.

## Changes that decided it

The first run reached 105 MHz. Every step below was a path in the controller's own logic, found in the critical path report and moved behind a register:

- The reader decoded the frame size straight from the descriptor FIFO's RAM output. It now stores the descriptor when it pops it, also during a flush, and derives the size, the distance to the written-up-to pointer and the two checks in the following cycles.
- The last-word test of a frame was a subtraction feeding the read request. It is now a register set one grant ahead, and the read address is a counter.
- The count of words owed to the frame FIFO took the whole frame at the room check and gave back the unread rest on a flush, in one adder. It now counts each read a cycle after it issues, which is exact because a frame's room is checked only after the previous frame's last read.
- The write data and address multiplexers followed the arbiter in the same cycle. The grant now only stores the winner's index, and the issue register takes address and data a cycle later, before the write stage can refill.
- The free arbiter drove the free FIFO's write side directly. The chosen free now waits in a register.
- The round robin compared each index with the last grant. Each class now keeps a mask of the requesters after its last grant.
- For the full design, the read parity is checked next to the bank, the bus enable has a copy per pad, and the frame FIFOs' room is registered before the reader compares it.

| Run (variant A unless noted) | clk_sram (MHz) | Worst path |
|---|---|---|
| first RTL | 105.3 | FIFO RAM output into the frame size |
| descriptor registered on pop | 119.3 | last-word test into the arbiter |
| last word and address registered | 139.7 | inside the descriptor FIFO |
| flush path registered | 145.7 | inside the descriptor FIFO |
| write multiplexers a cycle later, A / B | 156.2 / 171.6 | descriptor FIFO / arbiter |
| issue register, A / B | 136.6 / 166.3 | descriptor FIFO / arbiter |
| free register and round robin masks, A / B | 179.1 / 182.1 | descriptor FIFO in both |
| parity checked beside the bank, bus enable per pad, A / B | 155.0 / 181.7 | descriptor FIFO / arbiter |
| frame FIFO room registered on arrival, A / B | 161.1 / 178.4 | descriptor FIFO / arbiter |

The last two changes add about 230 flip-flops. They are aimed at the full design, where the pin logic sits beside its bank, half the die away from the arbiter, and only registers should cross that distance. Out of context it makes no difference, and the spread between runs of nearly the same logic is large, because most of each failing path is routing. The controller's own logic reaches about 180 MHz, and the real clock, 150 MHz, is met in both variants here.

## Not checked here

- The pad paths, the capture clock's phase and the crossing between `clk_sram` and `clk_sram_cap`. They are budgeted in the pinout document and can only be read from the full design's routing.
- Other seeds. Only seed 1 was run.
