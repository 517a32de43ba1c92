# Unit testbench checks

## Simulation checks under Icarus

The RTL carries simulation checks (`$error`) in `pd_sram`, `pd_table`, `pd_merge` and `pd_core`. Verilator stops on them, but Icarus prints them and runs on, so a unit testbench could still print its "passed" line. Every Icarus unit target (`unit-sram`, `unit-clocks`, `unit-table`, the core, host, fallback and library FIFO testbenches) now also fails when its log holds a line starting with `ERROR: `. The top-level runner `tb/run_cases.py` already failed on such a line.

We saw the new check fail once. A copy of `pd_sram.sv` was made to open the write side in the cycle after a read grant (`write_open <= rst_side == '0;` without `&& !grant_read`), and the SRAM testbench was run on it under Icarus:

| RTL | Testbench result | `ERROR:` lines | Target |
|---|---|---|---|
| `pd_sram.sv` as committed | 8 passed, 0 failed | 0 | passes |
| copy with the idle cycle after a read removed | 8 passed, 0 failed | 181 ("a write directly after a read, or a read directly after a write") | fails on the new grep |

The functional checks of `sram_tb` did not notice the missing idle cycle, because the SRAM model does not model bus contention. Only the RTL's own check catches it, which is why the Icarus half of the target needs the grep.

## Late write met in other buckets

Design review row D3 asks that a late companion write be forwarded only to an operation on the same subtable, bucket and way. `table_tb` now builds three chains of three identical frames whose companions all sit at way 2: the writer's in bucket 5 of subtable 0, and two readers' in bucket 5 of subtable 1 and in bucket 9 of subtable 0. A copy on tap 1 that matches an older frame of the writer's chain writes its companion late, and 4, 5 or 6 cycles later the reader either looks up a copy of its own first frame or releases it. The twelve combinations are checked against the testbench's reference, the companions' pointers against values worked out by hand, and every bucket is read back and then released empty.

`make unit-table` on the committed RTL, and on copies of `pd_table.sv` with the forward's match narrowed (runs with the machine loaded by place and route):

| Table RTL | Icarus A | Icarus B | Verilator A | Verilator B |
|---|---|---|---|---|
| as committed | 0 errors, passed | 0 errors, passed | 0 errors, passed | 0 errors, passed |
| forward on the way alone | 66 errors, failed | 79 errors, failed | 77 errors, failed | 83 errors, failed |

In Icarus runs without the random mix, all twelve directed combinations fail with the way-only forward, the six subtable-1 combinations fail when only the subtable comparison is dropped, and the six bucket-9 combinations fail when only the bucket comparison is dropped. Those two narrower copies were not run in Verilator. Without the new test, the random mix caught the way-only forward in three of the four runs (Icarus A passed it). The target takes about 2.5 minutes either way, most of it the Verilator build.
