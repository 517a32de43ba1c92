# Out-of-context timing of the SRAM controller

We place and route `pd_sram` alone with `make ooc-sram`, once with the variant A sizes (4 taps, 2 tool ports) and once with the variant B sizes (5 taps, 1 tool port). The flow is `flow/ooc_sram.tcl` (`synth_ecp5 -nowidelut`) and `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed 1`, with `clk_sram` and `clk_sram_cap` at 200 MHz and `clk_core` at 125 MHz, a third above their rates. The pads, the forwarded clock's ODDRX1F and the I/O register attribute are removed before placement, because those cells need real pins. The pin registers then sit in the fabric and the pad paths are not timed here. The figures are nextpnr's post-route ones. LUTs are TRELLIS_COMB cells, which include carry halves and the LUTs of distributed RAM.

## Result

| Variant | LUTs | FFs | Block RAM | clk_sram (MHz) | clk_core (MHz) |
|---|---|---|---|---|---|
| A, 4 taps, 2 readers | 1,956 | 2,477 | 6 | 201.8 | 154.7 |
| B, 5 taps, 1 reader | 1,285 | 2,114 | 3 | 211.1 | 150.3 |

Both variants meet 200 MHz on seed 1, with the library FIFO of commit d6338bc (`pd_async_fifo` with registered counts and a read enable one LUT from flip-flops). With the library FIFO of commit e95be66 the same controller reaches 166.0 / 189.3 MHz, so the result needs both changes. The worst path left in both variants is inside the free FIFO's write side, its full flag fed back through the push:

```
A  clk-to-q  0.40  0.40  u_free.wr_rptr_sync.q_...   (pd_async_fifo.sv:58)
A  setup     0.00  4.96  u_free.wr_rptr_sync.q_...   1.80 ns logic, 3.16 ns routing
B  setup     0.00  4.74  u_free.wr_rptr_sync.q_...   1.76 ns logic, 2.97 ns routing
```

The controller is 500 LUTs larger in A and 265 in B than before. About 120 and 70 of them come with the library FIFO, and the rest with this change (the crossing FIFOs, the flush logic and the added pipeline registers). Both stay well inside the 3,000 LUTs of the budget.

The transmit port's sram side (`make rxtx-ooc`, `pd_tx_port` with IS_TOOL 1) reaches 221.0 MHz with the same library FIFO, against 186.2 MHz at e95be66, as the run record of the receive and transmit ports shows. Its own logic did not change in this round.

## This round

The controller of e95be66 reached 161.1 / 178.4 MHz. With the library FIFO of d6338bc alone it reached 169.9 / 174.0 MHz, and the worst path in both variants became the descriptor queue's block RAM output into the reader's descriptor register:

```
B  clk-to-q  4.26  4.26  g_reader[0].u_reader.u_queue.mem.0.2
B  routing   1.48  5.75  g_reader[0].u_reader.frame_TRELLIS_FF_Q_2
```

Yosys maps these RAMs without their output register, so a RAM output leaves 0.74 ns at 200 MHz, and in each run where this path led the placer put the capturing register 15 to 17 rows from the RAM. A register of its own for the RAM output did not help (1.48 ns of routing again). We therefore read the 1,024-entry queue on the core clock, where the RAM output has a whole 10.67 ns, and cross to the sram clock through a 16-entry distributed RAM FIFO. The flush marker rides in the same queue, so it costs one bit.

The other paths were in our own logic, and each was cut by a register or a shorter structure:

- The reader decoded the marker from the RAM output at first (126.3 / 130.1 MHz). The entry is now stored first and recognized a cycle later.
- The tap's written-up-to pointer went through a five-way multiplexer into the distance subtraction. It is registered first.
- The frame's word count ran a compare and an adder in series, and the room check an adder and a compare. The cap at 1,528 bytes is now tested beside the adder, and the words owed are summed a cycle ahead.
- The last-word test added and compared in the grant cycle. A down counter now gives it.
- A grant reached the reader through the request's own decode. The read request is now a register (`reading`), the counters load on the grant alone, and a read is allowed from a registered flag instead of the write granted the cycle before.
- The write arbiter shared its valid bits with the 400 stage registers that they enable, and updated its mask from the pick in the same cycle. It now has a private copy of the valid bits, takes the lowest requester from one carry chain over the doubled request vector, and updates its mask from the command register a cycle later. A tap granted in between no longer requests, so no tap waits more than one round.
- The free FIFO's write valid came from a register with other loads placed away from the FIFO. It now has a copy of its own.

Together the checks before a frame's first read take one more sram cycle and the read request one more, and the descriptor crossing takes longer. The first read of a frame on an idle port now follows its descriptor by 11.3 core cycles at the shortest in the unit testbench, against 6.1 before. The specification's `L` table carries 12 for this step and its total stays 448.

| Run, clk_sram (MHz) | A | B | Worst path after it |
|---|---|---|---|
| e95be66 | 161.1 | 178.4 | descriptor FIFO read enable / write arbiter |
| e95be66 with the library FIFO of d6338bc | 169.9 | 174.0 | queue RAM output into the descriptor register |
| flush handshake and pin side resets, marker decoded from the RAM output | 126.3 | 130.1 | RAM output into the marker test |
| marker stored first | 172.2 | 171.9 | write arbiter / RAM output, 1.55 ns routing |
| RAM output into a register of its own, round robin from a carry chain | 174.3 | 158.1 | RAM output, 1.48 ns routing / write arbiter |
| queue read on the core clock, crossing FIFO | 154.0 | 180.1 | read grant into the reader / pointer multiplexer |
| pointer registered, registered read gate, counters on the grant | 185.9 | 173.6 | read arbitration / last-word test |
| down counter, mask kept as the last grant (one-hot) | 191.1 | 171.7 | reader / mask decode before the chain |
| mask back to a thermometer register, room sum a cycle ahead | 186.4 | 186.3 | read grant / word count |
| word count from one chain, registered read request | 197.0 | 178.6 | free FIFO full flag / write arbiter |
| private valid bits for the arbiter | 203.0 | 182.0 | mask update from the pick |
| mask from the command register, writer index registered | 194.5 | 187.6 | reader / stage multiplexer |
| read start registered | 176.0 | 203.8 | free FIFO full flag, valid register far away |
| copy of the free valid for the FIFO (final) | 201.8 | 211.1 | free FIFO full flag |
| final RTL with the library FIFO of e95be66 | 166.0 | 189.3 | free FIFO full flag |

Runs of nearly the same logic spread by up to 20 MHz, because most of every failing path is routing. The last rows show it: after the read start was registered, A's worst path moved into the free FIFO, whose valid register had been placed 11 tiles away, and the copy of that register brought A back above 200 MHz. Keeping the mask as the one-hot last grant was tried and dropped, because decoding it before the carry chain cost B more than it saved.

## Write-enable copies, reader reset stages and the frame FIFO registers

Commit 39ef75d gives WE# and each BW# an inverted copy of the write flag of its own, so their pad registers have no LUT in front of them, and gives each reader its own branch of the sram reset tree. `make ooc-sram` on that commit, seed 1, post-route figures:

| Variant | LUTs | FFs | Block RAM | clk_sram (MHz) | clk_core (MHz) |
|---|---|---|---|---|---|
| A, 4 taps, 2 readers | 2,161 | 2,676 | 6 | 205.93 | 145.69 |
| B, 5 taps, 1 reader | 1,385 | 2,217 | 3 | 202.02 | 155.33 |

Both meet 200 MHz on the committed seed. The figure for A before was 196.9 MHz on seed 1 (and 205.0 / 208.6 on seeds 2 and 3), so the earlier miss is gone on seed 1. The worst paths are the write grant into the command writer (A, 4.86 ns) and the write FIFO's valid into its ready (B, 4.95 ns). The frame FIFO's input and free-count registers that came with the same commit are in `pd_tx_port` and do not appear here. Seeds 2 to 4 were not run.

## Pin side resets

In the full design the SRAM reset synchronizer drove the set and reset of every SRAM I/O register on both sides of the die (11.1 ns in B). Each side now has its own synchronizer inside `g_io[k]`, so it is placed in that side's region, and only the side stage and CE# use it. The address, WE# and byte-write registers have no reset, because the part ignores them while CE# is high. The arbiter grants nothing until both sides are out of reset, three cycles after the sram reset. None of this shows out of context, where the pads are removed.

## Earlier rounds

The first RTL reached 105 MHz. Every step below was a path in the controller's own logic, found in the critical path report and moved behind a register: the descriptor stored on pop, the last word and address registered, the flush path registered, the write multiplexers a cycle after the grant, the issue register, the free register and round robin masks, the parity checked beside the bank with a bus enable per pad, and the frame FIFO room registered on arrival.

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

## Not checked here

- The full design was not placed and routed again, so the pin side resets are not yet seen in a routed report. The sram reset still runs from the clocks region to the two side synchronizers, and nextpnr times that net as a recovery path although the synchronizers make its release safe.
- The pad paths, the capture clock's phase and the crossing between `clk_sram` and `clk_sram_cap`. They are budgeted in the pinout document and can only be read from the full design's routing.
- Other seeds. Only seed 1 was run.

## Write grant kept beside the arbiter

On the full device (`runs/pnr_full.md`, eleventh attempt) the write pick missed the sram clock by about 1 ns in variant A: the carry chain's result went through two LUTs into `stage_next`, which loaded the stage, ready and request flops of every tap, and those sit towards the taps' FIFOs across the die. The arbiter now keeps its requests in flops of its own that drop with the grant, and a registered copy of the grant per tap (`g_ready[t].grant_copy`) empties the stage a cycle later. Nothing beside the taps depends on the carry chain in the same cycle. A stage therefore takes a word at most every third cycle (50 M words/s against the 15.49 M words/s a tap writes; `doc/specification.rst`, SRAM bandwidth and arbiter). The unit testbench checks that the requests equal the full stages not yet granted and that at most one write is granted, each with a requester (`make unit-sram`, 8 passed in both simulators; with the requests not dropped on the grant, Verilator stops on the first of these checks).

`make ooc-sram`, seed 1, post-route figures, in the order the RTL changed on the working tree after 6d3f50a:

| RTL | A clk_sram (MHz) | B clk_sram (MHz) | Worst path |
|---|---|---|---|
| requests drop with the grant, stage emptied by the grant copy | 181.85 | not recorded | A: request flop, the LUT that masks it with the taps after the last grant, carry chain, pick, grant, request flop (5.50 ns) |
| masked requests kept as flops of their own, so both halves of the chain come from flops | 197.55 | 205.38 | A: request flop, chain, pick, grant and two LUTs, request flop (5.06 ns) |
| the pick, the absence of reads and the stage's next state masked with the taps after the grant kept as nets (`(* keep *)`), so one LUT follows the pick | 211.42 | 208.03 | A: the free choice into the free FIFO's write side (4.73 ns); B: the free FIFO's full flag (4.81 ns) |

The last row is the RTL committed with this section: A has 1,967 LUTs, 2,697 flip-flops and 6 block RAMs, B 1,290, 2,243 and 3. clk_core is 146.89 MHz in A and 146.16 MHz in B. The word FIFOs' new output register is in `pd_rx_port` and does not appear here.

## Sent count decode, stage data enable and the FIFO's full flag (0ba871f to 77a89d6)

On the full device, A seed 3 of the eighteenth attempt met the sram clock with 0.03 ns to spare on reader 0's sent count, from its synchronizer through seven LUTs into `sent_now`, all inside the sram region:

```
A seed 3  u_sram.g_reader[0].u_reader.u_sent_sync.q_TRELLIS_FF_Q_7 -> (7 x LUT4) -> sent_now_TRELLIS_FF_Q_1   1.66 ns logic, 4.98 ns routing, 6.64 ns
```

`gray2bin` writes each bit as its own XOR reduction, but mapping shares the XORs and chains them: in the out-of-context netlist of f76d536 the decode runs up to five LUTs deep in reader 0 and six in reader 1. The reader now decodes in two registered steps, each nibble first and then the upper nibble's parity into the lower one, at most three LUT levels per step (0ba871f). The count reaches the loss logic one sram cycle later. Every send from before a tx reset has crossed long before the flush can end (the marker alone passes two synchronizers, the settle count, the queue and the crossing FIFO), so the extra cycle does not change which frames are counted as lost. `make unit-sram` passes, and with the parity bit of the fold taken from the wrong nibble it fails the short tx reset pulse test.

The same commit range changes the library FIFO, which this unit uses for its free FIFO and the readers' queues: the read side's pointer compares are kept as trees (999f7b6), and the write side's full flag is chosen by the push between two kept compares of the count before it (77a89d6), so the loop from the flag through the push back to the flag is two LUTs and no carry chain. That loop was A's worst path at f76d536 (4.77 ns, 1.76 ns logic) and the transmit frame FIFOs' write sides missed on it in the fourteenth to sixteenth full-device attempts.

After 0ba871f, variant B missed 200 MHz on seeds 2 and 3 on the write stage loop. Mapping had shared each stage's data enable (`wr_valid` and the stage's ready copy, 82 loads) with the stage's next state, and the placer put that LUT among the 81 data flops:

```
B seed 2  g_ready[0] ready copy [34, 2] -> routing 1.69 -> data enable LUT [56, 8] -> routing 1.49 -> stage_hold [34, 2] -> hold_after -> request flop   5.04 ns
```

A third kept ready flop per tap now drives the data enable alone (c5e7d62), and the unit testbench checks it against the other two copies.

`make ooc-sram` on seed 1 and the same netlists on seeds 2 to 4 by hand, post-route clk_sram (MHz), target 200:

| RTL | A 1 | A 2 | A 3 | A 4 | B 1 | B 2 | B 3 | B 4 |
|---|---|---|---|---|---|---|---|---|
| f76d536 | 209.82 | 208.86 | 210.79 | 213.08 | 220.07 | 233.37 | 174.13 FAIL | 202.14 |
| 0ba871f (decode, FIFO read compares) | 206.57 | 215.19 | 212.81 | 214.04 | 214.32 | 198.57 FAIL | 197.47 FAIL | 205.13 |
| c5e7d62 (stage data enable) | 222.37 | 197.55 FAIL | 213.72 | 208.64 | 229.20 | 221.14 | 212.04 | 223.46 |
| 77a89d6 (full flag) | 217.39 | 207.30 | 192.49 FAIL | 203.96 | 217.39 | 225.07 | 226.60 | 210.66 |

Both variants meet 200 MHz on the committed seed. Variant B now meets it on all four seeds, against three at f76d536. Variant A misses on one seed at c5e7d62 and at 77a89d6, each time on a different path: the free FIFO's full flag at c5e7d62 seed 2, and the read arbitration at 77a89d6 seed 3 (`read_pick` through `read_index` and reader 1's `read_grant` back to `read_pick`, 5.20 ns with 3.91 ns of routing). The spread between seeds (up to 30 MHz) is larger than any of these changes, so the table shows which paths went, not a gain in A's figure. At 77a89d6 A has 2,120 LUTs, 2,718 flip-flops and 6 block RAMs, B 1,375, 2,257 and 3 (TRELLIS_COMB, TRELLIS_FF and DP16KD in the place log), against 2,179, 2,698 and 6 and 1,405, 2,244 and 3 at f76d536.

Not checked here:

- The full device was not placed and routed on this RTL. The reader's decode was never the worst out-of-context path, so its effect is seen only as logic depth.
- The read arbitration path of A seed 3 was not worked on.

## On the side stage of 3f65825, seeds 1 to 4

The run above predates the SRAM side stage of 3f65825. We repeated `make ooc-sram` at 7100753, whose SRAM unit is that of release 1.2.1, on seeds 1 to 4 (`SHELL_SEED`), post-route, in MHz:

| Variant, clock (target) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| A, sram (200) | 206.40 | 224.27 | 211.73 | 218.67 |
| A, core (125) | 144.49 | 145.03 | 151.19 | 147.15 |
| B, sram (200) | 217.06 | 226.04 | 238.21 | 221.78 |
| B, core (125) | 151.40 | 151.75 | 158.08 | 151.98 |

Every clock passes on all four seeds in both variants (2,124 / 1,374 TRELLIS_COMB and 2,752 / 2,291 TRELLIS_FF on seed 1). The seed 3 miss of 77a89d6 (192.49 MHz in A) does not recur. The burst reader of the frames up to 9,600 bytes changes these figures again (`runs/frames_9600.md`).
