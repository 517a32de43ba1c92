# Pending table, out-of-context timing

We timed `pd_table` alone for both variants. Synthesis is `synth_ecp5 -nowidelut` (Yosys 0.69, read through `read_slang`), and place and route is `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 125` (nextpnr 0.11.1) on seeds 1, 2 and 3. `make -f mk/table.mk ooc-table` repeats every run below into `build/table`. It runs each seed twice, once with the placer free and once with the 64 RAMs floorplanned (`fp` below).

## Result

| Variant | LUT4 (Yosys) | TRELLIS_COMB (nextpnr) | FF | DP16KD | Fmax seed 1 / 2 / 3, free | Fmax seed 1 / 2 / 3, floorplanned |
| --- | --- | --- | --- | --- | --- | --- |
| A | 2,998 of 6,500 | 3,014 | 4,043 | 64 | 130.58 / 130.70 / 129.48 MHz | 154.13 / 159.80 / 156.47 MHz |
| B | 3,447 of 7,300 | 3,463 | 4,128 | 64 | 137.01 / 130.80 / **124.83** MHz | 139.92 / 142.92 / 147.62 MHz |

No other cell uses block RAM, and the make target fails if the count is not 64. Every RAM is 1,024 x 18 with an unregistered output (`DATA_WIDTH_A = DATA_WIDTH_B = 18`, `REGMODE_B = NOREG`).

With the placer free, 5 of the 6 final runs pass, and variant B seed 3 misses by 11 ps. With the floorplan every run passes with at least 11 % margin. The floorplan puts each way's four RAMs side by side in one EBR group, subtables 0 and 1 on the EBR row at Y46 and subtables 2 and 3 on the row at Y70, over the middle eight groups of each row. It is written as Yosys `setattr -set BEL` commands in `mk/table.mk`, and the top-level constraints must place the table RAMs the same way (the architecture already plans four clusters in the core region).

Worst paths of the final runs:

- Free placement, every run except B seed 3: cycle 1, block RAM output to the first compare LUT. The RAM clock-to-output is 4.26 ns and the route is over 3 ns because the placer scatters a way's four RAMs over two rows.

  ```
  clk-to-q  4.26  4.26 Source g_sub[0].g_way[1].g_slice[1].u_ram.mem.0.0.DOB8
   routing  3.16  7.43 Net ram_rd[1034] (19,70) -> (19,18)
     logic  0.18  7.61 Source g_read[0].g_way[1].t_LUT4_Z_6.F
  ```

- Free placement, B seed 3: cycle 3, subtable hit register to a write enable, with the enable LUT of way 7 placed at Y69 and one of its RAMs at Y22.

  ```
   routing  2.67  4.86 Net ...wr_en_LUT4_Z_D_LUT4_C_Z[1] (32,15) -> (33,69)
     logic  0.18  5.04 Source g_sub[1].g_way[3].g_slice[0].u_ram.wr_en_LUT4_Z.F
   routing  2.77  7.81 Net write_way[7] (33,69) -> (33,22)
     setup  0.20  8.01 Source g_sub[1].g_way[3].g_slice[3].u_ram.mem.0.0.ADA0
  ```

- Floorplanned: the cycle 2 compare inside one subtable, six or seven LUTs from the compare terms to `sub_hit_q`, `held_handle` or a way's write data (6.2 to 7.1 ns), or the cycle 3 result path from `sub_hit_q` to `res_loc`.

## How we got there

The first version did what the schedule says in the plainest way. It registered the raw RAM output in cycle 1, compared, chose and built the entry in cycle 2, and merged the matched fields in cycle 3. It closed at 84 to 88 MHz. The worst path went from `tap_bit` through 15 LUTs to `res_loc`, with 8.4 ns of its 11.4 ns in routing. Each step below came from the critical path of the step before.

| Step | Change | LUT4 A / B | Fmax A, seeds 1 / 2 / 3 | Fmax B, seeds 1 / 2 / 3 | Worst path after the change |
| --- | --- | --- | --- | --- | --- |
| 1 | plain schedule | 3,057 / 2,802 | 87.83 / 88.00 / 83.94 | 87.83 / 87.02 / 83.54 | 15 LUTs from `tap_bit` to `res_loc` |
| 2 | tag compared in pairs before the cycle 1 registers, one-hot `op_loc`, per-subtable candidates | 2,237 / 2,357 | 105.79 / 102.52 / 103.19 | 97.78 / 95.89 / 98.96 | bucket fill count, written as `$countones`, became a carry chain behind the RAM |
| 3 | fill and first-hit written as sums of products | 2,228 / 2,338 | 122.82 / 120.73 / 121.27 | 128.19 / 124.52 / 129.07 | compare terms, 7 to 8 LUTs, to the subtable gating of the candidates |
| 4 | subtable priority moved into cycle 3 | 2,255 / 2,385 | 119.98 / 120.76 / 127.40 | 124.33 / 123.05 / 118.39 | RAM to compare LUT in cycle 1, 3.3 to 3.9 ns of route |
| 5 | tag copy beside each way, each compare LUT reads one RAM, fill moved to cycle 2 | 2,251 / 2,376 | 136.24 / 121.79 / 131.60 | 123.90 / 125.02 / 124.88 | the same, RAMs of one way still far apart |
| 6 | results registered, so `res_valid` comes in cycle 4 | 2,358 / 2,348 | 127.18 / 124.77 / 128.19 | 125.38 / 125.69 / 118.46 | the same |
| 7 | each way builds its own write data in cycle 2 | 2,965 / 3,434 | 133.89 / 124.42 / 135.87 | 130.23 / 130.31 / 131.77 | the same |
| final | step 7 with Icarus-friendly generate blocks | 2,998 / 3,447 | 130.58 / 130.70 / 129.48 | 137.01 / 130.80 / 124.83 | as above |
| final, fp | RAMs floorplanned | same | 154.13 / 159.80 / 156.47 | 139.92 / 142.92 / 147.62 | cycle 2 compare inside a subtable |

The RAM clock-to-output of 4.26 ns leaves 3.7 ns in cycle 1, so at most one LUT can sit behind the RAM, and only if it stays close. After step 4 almost every worst path was that route. The placement dump of step 6 showed why: the shared write data bus tied together the RAMs holding the same 18-bit slice of every way, so the placer grouped RAMs by slice and spread each way's four RAMs along a whole row. Step 7 gives each way its own write data registers, built from that way's fields in cycle 2, so the only wide net left between RAMs is the subtable's address. That removed the merge from cycle 3 and brought the free runs to 124 to 137 MHz. The free HeAP placer still spreads some ways across two rows, which the floorplan removes.

Variant B's rank compare costs no depth. `outranks` (rank of the arriving tap against each possible held tap) is registered in cycle 1 from the accepted tap and `PREF`, so the held handle's tap only indexes it in cycle 2, beside the tag compare.

We also ran the simulated annealing placer (`--placer sa`) on the step 7 netlist without a floorplan. It gave 146.11 / 147.65 / 135.76 MHz for A and 136.93 / 138.45 / 126.77 MHz for B, in 9 to 10 minutes of placement per run, against about 2 minutes for HeAP.

## Testbench

`tb/unit/table_tb.sv` keeps a reference model of the specification's rules in the testbench and compares every result field that the operation defines. It runs the directed cases, a random mix of lookups, releases, debug reads and debug writes on colliding buckets and on tags one bit apart, a sweep, a second mix and a read-back of all 16,384 entries. `make -f mk/table.mk unit-table` runs Icarus with 4,000 random operations and Verilator (`--binary --timing`) with 40,000, both variants, in about 70 s with `-j4`:

```
table_tb A: 20597 results checked, 0 errors      (Icarus)
table_tb B: 20604 results checked, 0 errors      (Icarus)
table_tb A: 56597 results checked, 0 errors      (Verilator)
table_tb B: 56604 results checked, 0 errors      (Verilator)
```

To show that it fails, we changed the expectation for the 17th entry on one set of buckets from `res_full` to `res_insert`, and `table-iverilog-A` stopped with exit status 1:

```
table_tb A: cycle 1129: directed: entry 17 of 17 finds the buckets full
table_tb A: 20426 results checked, 1 errors
0 passed, 1 failed
make: *** [mk/table.mk:21: table-iverilog-A] Error 1
```

With the expectation restored it passed again. As a spot check we also applied 40 single-token mutations of `pd_table.sv`, drawn with the operators of `scripts/mutants.py`, to variant B under Verilator. 27 failed the testbench, 11 failed to build, and the 2 that passed are equivalent (a part-select widened beyond the truncated width and a function result widened by a zero bit). The compare of tag bit 0 had escaped the first version of the testbench, so we added the directed case that flips each digest bit from 12 to 63.

## Open points

- The interface says the result pulse comes exactly 4 cycles after acceptance, and the schedule says the write happens in cycle 3 with `res_valid`. We write in cycle 3 and register the result at the same edge, so `res_valid` is high in cycle 4, when `op_ready` is high again. The core must use this timing.
- The free placement of variant B seed 3 misses 125 MHz by 11 ps. The floorplan closes it, and it must be carried into the top-level constraints.
- Out of context, nextpnr reports no path that starts at a port. In cycle 0 `op_kind`, `op_digest` and `op_loc` reach the 64 RAM read addresses through one LUT, `op_digest` also loads the 16 tag copies, and `op_valid` reaches about 150 register enables through `accept`. The core must drive them from registers.
- `pref` is sampled when the operation is accepted. An operation in flight when `sweep_start` arrives still returns its result, but its write is dropped.
