# Simulation checks under Icarus

The RTL carries simulation checks (`$error`) in `pd_sram`, `pd_table`, `pd_merge` and `pd_core`. Verilator stops on them, but Icarus prints them and runs on, so a unit testbench could still print its "passed" line. Every Icarus unit target (`unit-sram`, `unit-clocks`, `unit-table`, the core, host, fallback and library FIFO testbenches) now also fails when its log holds a line starting with `ERROR: `. The top-level runner `tb/run_cases.py` already failed on such a line.

We saw the new check fail once. A copy of `pd_sram.sv` was made to open the write side in the cycle after a read grant (`write_open <= rst_side == '0;` without `&& !grant_read`), and the SRAM testbench was run on it under Icarus:

| RTL | Testbench result | `ERROR:` lines | Target |
|---|---|---|---|
| `pd_sram.sv` as committed | 8 passed, 0 failed | 0 | passes |
| copy with the idle cycle after a read removed | 8 passed, 0 failed | 181 ("a write directly after a read, or a read directly after a write") | fails on the new grep |

The functional checks of `sram_tb` did not notice the missing idle cycle, because the SRAM model does not model bus contention. Only the RTL's own check catches it, which is why the Icarus half of the target needs the grep.
