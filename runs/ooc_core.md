# Out-of-context timing of the core domain

We place and route `pd_core` alone, pending table included, with `make ooc-core`. Each variant is synthesized with `read_slang -D SYNTHESIS` and `synth_ecp5 -nowidelut`, then placed with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 125` on seeds 1 and 2 side by side, a third above the 93.75 MHz core clock. The figures are post-route. LUTs are TRELLIS_COMB cells, which include carry halves and the LUTs of distributed RAM. `--timing-allow-fail` is set only so that a failing run still writes its report.

## Result

| Variant | LUTs | FFs | RAMW | Block RAM | Fmax seed 1 (MHz) | Fmax seed 2 (MHz) |
|---|---|---|---|---|---|---|
| A | 9,677 | 10,576 | 150 | 96 | 105.04 (fail) | 103.93 (fail) |
| B | 11,110 | 11,663 | 175 | 100 | 95.00 (fail) | 100.15 (fail) |

Block RAMs are as planned: 64 in the table, 16 in the wheel (2,048 x 9, four wide and four deep) and 4 per tap (three for the record word, one for the held bit and the frame's word count). Both variants meet 93.75 MHz on both seeds but miss 125 MHz.

The table synthesized alone gives 2,998 LUT4 (A) and 3,447 LUT4 (B). The 64-bit counters take 64 LUTs each in carry cells, 2,048 (A, 32 counters) and 2,176 (B, 34). That leaves about 4,600 LUTs (A) and 5,500 (B) for the merge, wheel, records, free path and admission, against the plan's 4,500 for the wheel, descriptors and free list. Most of the excess in B is the fifth tap's record queue (25 RAMW of 97-bit words) and its record RAM logic.

## Changes that decided it

| Run | A seed 1 | A seed 2 | B seed 1 | B seed 2 |
|---|---|---|---|---|
| first version | 70.11 | 66.39 | | |
| RAM outputs registered, counters fed from flops | 104.64 | 103.01 | 98.03 | 92.58 |
| merge pick registered, queue full registered | 105.04 | 103.93 | 95.00 | 100.15 |

The first run failed from a held-bit RAM output (4.26 ns clock to output) through the free decision into the 64-bit DOUBLE_FREE counter:

```
clk-to-q  4.26  4.26 Source u_records.g_tap[3].hold_mem.0.0.DOB8
routing   2.58 10.96 Net u_records.f1_clear (21,12) -> (66,3)
... carry chain of pd_core.sv counter ...
```

Every block RAM output that feeds logic now goes through a fabric register first. The free path became three cycles (read, register, decide and clear), so a free compares its record with the clears of the two cycles before it. Reclaim reads one record in three cycles per tap. The record read for admission is two cycles, and a four-entry queue behind it takes every read in flight, so admission never has to hold a RAM output. Counter increments are registered once before the carry chain.

The second run failed in the merge, from the pick register through the record multiplexer into the table's RAM address pins (11.7 ns in B), and from the record queue pointers through `full` and `rec_ready` into the free path. The picked candidate is now registered with all its fields, so an issue starts from flops and the merge issues at most once in three cycles, which the four-cycle table does not notice. The queue's full flag is registered, and an arrival that meets a free of the same record is recognized one cycle later from registered copies.

## Remaining paths

Both variants now fail in the free arbiter, from the free queues' head flags through the round-robin grant and the handle multiplexer into the held-bit RAM's read address:

```
A seed 1: u_records.g_source[2].u_queue.fill ... f0_handle ... hold_raddr -> g_tap[3].hold_mem ADB3   9.52 ns
B seed 1: u_records.g_source[3].u_queue.fill ... f0_handle ... hold_raddr -> g_tap[2].hold_mem ADB8  10.53 ns
```

The fix is a registered grant: the arbiter chooses into a register and the RAM is read the next cycle, with the forwarding window growing from two cycles to three. It has not been made. After it, the next candidates are expected in the table itself and in the admission backlog loop, which were not the worst paths in any run.

## Not checked

- No run with the full design, so the core region's placement and the paths to the shell are unknown.
- Hold time is not reported by these out-of-context runs.
- Only seeds 1 and 2 were run.
