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

## Closing at 125 MHz

We reran `make ooc-core` unchanged first and got the figures of the first table again. Then we took the worst path of every run, fixed its structure, and put every fix that the report justified into the next run. nextpnr reports only the worst path, so we also counted LUT levels on the synthesized netlist between flops and RAM pins, to find paths of the same kind before they showed up. No setting of the flow was changed.

### Causes and fixes

- Free arbiter into the held-bit RAM. The round-robin grant, the handle multiplexer and the reclaim multiplexer sat in front of the read address, and the held-bit RAMs are placed far from the arbiter (4.30 ns of routing in B seed 1). The grant is now registered, and each tap's read address and read enable are registered again, so the RAM pins are driven from flops. The clear is written one stage after the decision. The free path is five stages (grant, read, RAM output, fabric register and decision, write) and still takes one free per cycle. A free now checks the three clears written after its read instead of two. The handles are compared one stage early, so the decision only joins their valid bits. Reclaim reads the tail record once in four cycles per tap.
- Queue and wheel occupancy. `wptr - rptr` fed `filling`, `full` and the wheel's `waiting`, so a pop reached the merge's pick through a carry chain. The count is now a register, and the flags of the next count are compared on the present count and selected by push and pop.
- Table read address. `op_kind` and `op_loc` were decoded from the merge's chosen flops, three LUTs before the address multiplexer that drives all 64 table RAMs (5.18 ns of routing in A seed 1). Both are now registered from the next values of the flops they depend on, so the address is one LUT after a flop. A simulation check compares them with the old decode at every issue.
- Wheel RAM output. The ring is four RAMs deep, and synthesis put the depth multiplexer between the RAM outputs (4.26 ns clock to output) and the fabric register. The ring is now four banks, each with its own fabric register, and the bank is selected after it. The head buffer shifts towards entry 0 at a pop, so the wheel head is a register.
- Merge issue. The pop of a record queue decoded `chosen_tap`, and every issue waited on `op_ready` from the table's stage flops. A one-hot copy of the tap is registered with the pick, and the merge keeps its own copy of the table's ready flag, rebuilt a cycle ahead from the operations it issued. The copy sees the end of the sweep a cycle late and is otherwise exact, which a simulation check confirms after the first operation.
- Admission. The record read is registered before it reaches the record RAMs, so it is answered three cycles after a release is taken, and the credit limit of five is unchanged. The decision is registered (stage 3) before it loads the descriptor and free registers, and its counter events are registered too. A decision is made only when stage 3, the port's descriptor register and the free register are empty, so `desc_ready` no longer reaches the backlog loop. Admission then takes one survivor in three cycles, the merge's own issue rate.
- Frees into the free queues. The merge and admission frees are registered on the way, after their room check. Nothing else enters those queues, so they still have room a cycle later. `pd_core` checks in simulation that no free of the merge, the table or admission meets a full queue.

The ordering, due times, admission arithmetic and counters are unchanged. `make unit-core` passed all 16 cases in both variants after every change, and `make core-iverilog` passed 16 of 16 in A and in B on the final RTL, with no simulation check printed. The latency from due + D to the descriptor grew by two to four cycles in the testbench, to at most 35 cycles, or 61 in the late-record case, against the 160 that it allows.

### Runs

Fmax in MHz, post-route, at 125 MHz.

| Run | A seed 1 | A seed 2 | B seed 1 | B seed 2 | Worst path |
|---|---|---|---|---|---|
| before | 105.04 | 103.93 | 95.00 | 100.15 | free arbiter into the held-bit RAM address |
| free path, occupancy counts, record read registered | 100.54 | 104.40 | 102.68 | 114.77 | merge into the table read address (A), merge pop into the queue count (B seed 1) |
| table address registered, flags selected, frees registered | 109.22 | 114.38 | 111.99 | 108.11 | wheel RAM depth multiplexer (A), table RAM output (B) |
| wheel banks and head register | 116.70 | 117.32 | 111.89 | 115.65 | table (A, B seed 2), admission backlog loop (B seed 1) |
| admission events registered | 119.26 | 119.30 | 105.94 | stopped | table (A), admission backlog loop (B seed 1) |
| admission decision registered | 111.23 | 128.01 | 122.59 | 108.28 | merge issue on `op_ready` (A seed 1), table (B) |
| table ready copied in the merge | 123.85 | 127.47 | 119.96 | 122.85 | table RAM output into the compare terms (A seed 1, B) |

The B seed 2 run of the fifth row was stopped during routing once the next change was ready.

| Variant | LUTs | FFs | RAMW | Block RAM | LUTs outside the table and counters |
|---|---|---|---|---|---|
| A before | 9,677 | 10,576 | 150 | 96 | 4,631 |
| A after | 10,028 | 11,242 | 141 | 96 | 4,982 |
| B before | 11,110 | 11,663 | 175 | 100 | 5,487 |
| B after | 11,386 | 12,348 | 166 | 100 | 5,763 |

The last column subtracts the table synthesized alone (2,998 / 3,447 LUT4) and the counters' carry chains (2,048 / 2,176) from the TRELLIS_COMB count, as above. Both variants stay over the 4,500 of the plan. The changes of this round cost 351 LUTs in A and 276 in B, mostly the wheel's bank registers and head buffer and the longer free path.

### Remaining paths

A seed 2 meets 125 MHz. In the three other runs the worst path lies inside `pd_table`, from a table RAM output across the device into the registers of the compare terms:

```
A seed 1: u_table.g_sub[1].g_way[3].g_slice[3].u_ram DOB12 4.26, routing 3.51 (53,70) -> (53,19), terms[1]   8.07 ns
B seed 1: u_table.g_sub[0].g_way[0].g_slice[2].u_ram DOB14 4.26, routing 3.78 (55,82) -> (54,27), terms[0]   8.34 ns
B seed 2: u_table.g_sub[3].g_way[0].g_slice[2].u_ram DOB14 4.26, routing 3.58 (53,70) -> (53,14), terms[3]   8.14 ns
```

The RAM clock-to-output takes 4.26 ns of the 8 ns, and the 64 table RAMs are spread over the RAM rows of the device, so a register of its own behind each RAM output is the likely fix inside the table. In the earlier runs the table also showed the path from the terms through the subtable priority into the write data (8.52 ns in A seed 2 of the fourth row, 9.23 ns in B seed 2 of the sixth). We made no change to `pd_table`. Whether a path of the core outside the table is the next one after the table cannot be read from these reports, because nextpnr lists only the worst path.

### Not checked

- Only seeds 1 and 2 were run, out of context, and hold time is not reported.
- The testbench has no case that sends two frees of one held record within three cycles from two different sources. One case repeats a reader free on the next cycle, which goes through the same queue and covers the forwarding of the latest clear. With that forwarding removed, the case fails with `DOUBLE_FREE` at 2 instead of 3.
- The simulation checks in `pd_merge` and `pd_core` use `$error`. Verilator stops on them, but Icarus only prints them, so `make core-iverilog` passes even if one fires.

## Table floorplan and the merge issue

`make ooc-core` now places the 64 table RAMs at the sites of `TABLE_FLOORPLAN` in `mk/table.mk`, the same sites that `flow/synth.tcl` gives them in the full design, and it fails unless all four runs report a frequency and pass 125 MHz. The runs below start from commit e95be66. They also carry the change that takes `T` and `PREFERENCE` at an operation's key, which adds a key compare per merge candidate, the registers of the two values and `T` in every release queue entry.

### Causes and fixes

- Table RAM outputs. Out of context the placer was free to spread the table RAMs, and every worst path of the last round was a 3.5 to 3.8 ns route from a RAM output to the compare terms. The full flow never places them that way. With the floorplan alone, commit e95be66 reaches 141.66 / 134.23 MHz (A) and 127.03 / 133.39 MHz (B). A register behind each RAM output would remove the path in the table itself, but it lengthens the table schedule and is a change to `pd_table`, which was not made here.
- Table address kind and location. With the key compares added, A seed 1 failed (123.47 MHz) on the next value of `op_kind`, seven LUTs from the chosen flops through the issue decision and the debug write acceptance:

  ```
  routing  1.01  4.02 Net ingest_en_LUT4_B_Z_LUT4_D_Z[3] (66,53) -> (74,56)
  routing  1.15  6.38 Net u_merge.chosen_ok_next_LUT4_C_D[1] (81,59) -> (71,63)
    setup  0.00  8.10 Source u_merge.op_kind_TRELLIS_FF_Q.DI
  ```

  `op_kind` and `op_loc` now follow the pick whether or not it is issued, because they only matter with an issue, and the simulation check that compares them with the plain decode at every issue still runs. A debug write is accepted on the values sampled with its pulse, as before, and goes pending one cycle later. The merge is idle then, so nothing else can be issued in that cycle.
- Record queue pops. B failed (115.50 / 120.28 MHz) from the chosen flops through the issue decision into the fill logic of the record queues, which were placed 30 to 47 columns from the merge:

  ```
  routing  1.48  4.21 Net due_start (85,53) -> (56,53)
  routing  1.95  7.87 Net u_merge.g_queue[0].u_queue.fill (38,53) -> (70,57)
    setup  0.00  8.66 ... u_queue ... .DI
  ```

  The pops of the record queues and of the wheel are now registered, and the next pick waits one more cycle for the heads. The merge then issues at most once in four cycles, the table's own rate. Only operations that skip the table (bad records, wheel-full frees and untracked releases) lose a cycle each.

### Runs

Fmax in MHz, post-route, at 125 MHz, seeds 1 and 2.

| Run | A seed 1 | A seed 2 | B seed 1 | B seed 2 | Worst path |
|---|---|---|---|---|---|
| e95be66, table free (before) | 123.85 | 127.47 | 119.96 | 122.85 | table RAM output into the compare terms |
| e95be66, table floorplanned | 141.66 | 134.23 | 127.03 | 133.39 | admission backlog (A1), wheel RAM output (A2, B2), table cycle 3 into `res_loc` (B1) |
| `T` and `PREFERENCE` at the key | 123.47 | 139.16 | 115.50 | 120.28 | issue into `op_kind` (A1), issue into the record queue pops (B) |
| `op_kind` from the pick, pops registered (after) | 131.18 | 134.19 | 140.37 | 127.10 | inside `pd_table` |

Every worst path of the last row lies in the table's own cycles 2 and 3:

```
A seed 1: u_table.sub_hit_q -> match -> write enables -> u_table.res_loc      7.62 ns, 5.97 ns routing
B seed 1: u_table.terms[1] -> lead -> candidates -> u_table.sub_hit_q         7.12 ns
B seed 2: u_table.terms[2] -> hits -> g_compare[2] update -> u_table.wr_data  7.87 ns, 6.39 ns routing
```

| Variant | LUTs | FFs | RAMW | Block RAM |
|---|---|---|---|---|
| A before | 10,028 | 11,242 | 141 | 96 |
| A after | 10,170 | 11,426 | 149 | 96 |
| B before | 11,386 | 12,348 | 166 | 100 |
| B after | 11,790 | 12,549 | 173 | 100 |

Most of the growth is the key compare per candidate and the 15 bits of `T` carried through the release queue and admission.

`make unit-core` (Verilator) and `make core-iverilog` passed 17 of 17 cases in both variants on the final RTL, including a new case that moves `T` and `PREFERENCE` in traffic. With `T` and the ranks taken at issue instead, that case fails in both variants (A: `ADMITTED` 5 and `RATE_DROP` 7 against 8 and 4, B: the same and two descriptors of the wrong tap). The latency from due + D to the descriptor is at most 35 cycles, and 61 in the late-record case, as before.

### Not checked

- B seed 2 passes by 1.7 %, on a path inside `pd_table`. The table is being reworked for identical live frames, and none of these runs contains that version, so `make ooc-core` must be run again on it.
- The floorplan puts only the table RAMs. The wheel and record RAMs are placed freely, and the wheel RAM output still sets 134 MHz in two of the floorplanned runs of e95be66.
- Only seeds 1 and 2, out of context, no hold analysis, and no full place and route with these changes.

## Commit 9887ea7 (the core of be16165 with simulation checks only)

`make ooc-core CORE_OOC_LOGS="build/core/ooc-A-1.log build/core/ooc-B-1.log"`, seed 1, post-route, on the RTL of 9887ea7, whose core differs from be16165 only by checks under `ifndef SYNTHESIS`:

| Variant | LUTs | FFs | Block RAM | clk (MHz) against 125 |
|---|---|---|---|---|
| A | 17,383 | 12,060 | 110 | 108.35 FAIL |
| B | 18,426 | 13,169 | 114 | 120.47 FAIL |

The figures equal those taken by hand at be16165, whose logs were lost. The worst paths are both inside `pd_table`, from the registered compare terms of one subtable through its tag compare tree:

```
A 9.23 ns: terms[1] flop -> quad -> partial -> quad -> hits of subtable 3 -> hit_any -> routing 2.64 -> chosen_q[3]
B 8.30 ns: terms[2] flop -> quad -> partial -> hit_raw (2 LUTs) -> raw_way -> routing 1.75 -> comp -> comp_q[2]
```

In A the choice of subtable needs the hits of every subtable, and its route crosses from one subtable's rows to another's. A fix moves the compare tree's first levels into the cycle that registers the terms, so that the hits leave a register one LUT deep; it changes cycle 1 of the table, which the Murphi table model does not describe at that level, and was not made. On the full device the core clock is 93.75 MHz (10.67 ns period), which the eleventh attempt of `runs/pnr_full.md` met on all eight runs; out of context these paths would leave 1.44 ns (A) and 2.37 ns (B) of it.

## Release 1.2.1 design (spread table)

`make -j4 ooc-core` at b462908, whose design sources are those of 855de1d (release 1.2.1), seeds 1 and 2, post-route, beside the release run's place and route:

| Variant | LUTs | FFs | RAMW | Block RAM | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|---|---|---|
| A | 20,539 | 14,157 | 149 | 110 | 113.38 FAIL | 113.31 FAIL |
| B | 21,723 | 15,094 | 173 | 114 | 109.53 FAIL | 114.29 FAIL |

The target stays the third above the core clock (125 MHz), and every run misses it. Every worst path lies in the pending table:

```
A seed 1: own_primary[0] -> placement, 8 LUTs -> chosen_q[3]           1.84 ns logic, 6.99 ns routing
A seed 2: terms[1] -> hit, companion select, 8 LUTs -> pointed_buddy_q  1.84 ns logic, 6.99 ns routing
B seed 1: lx_q[1] -> 7 LUTs -> g_words[1].last_two                     1.65 ns logic, 7.47 ns routing
B seed 2: pointed_buddy_q[1] -> 3 LUTs -> u_link RAM address            1.11 ns logic, 7.64 ns routing
```

The placement and the companion select are the paths that `runs/ooc_table.md` names for the table alone, and here the core's other units stretch the routes further. On the full device the core clock met 93.75 MHz on every routed seed of the release run of 855de1d (98.98 to 107.24 MHz, `runs/release_1.2.1.md`).
