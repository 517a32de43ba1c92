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

## Counting across engine resets and snapshots

Two counting rules of the interface were added with new unit checks (Statistics counters, Counting across resets and Snapshots):

- `core_tb` has a phase "frames in flight at engine resets". The reader model holds frames for 300 to 600 cycles and the wire model sends one frame per 97 cycles, so the first engine reset meets frames queued, held and handed to the wire. One frame is reported lost from a frame FIFO before the reset and one in its first cycle, the last port of variant A is held across the reset, and a second reset comes 24 cycles after the first ends, while the loss is still being counted. After the sweep, `ADMITTED + held = sent + TX_RESET_DROP` must hold on every tool port.
- `host_tb` lets the tx lock go between the acknowledgements of tx ports 4 and 5, and lets rx 3, which missed an odd number of requests, copy late when its clock returns. Every tx `COUNTER` and rx 3's `COUNTER` registers must keep the values of the last snapshot.

The new testbenches were run on the RTL of the previous commit, with `pd_core.sv` given the new `tx_sent_gray` port and no other change, and with the second-reset check on the internal loss count left out because that count does not exist there:

| RTL | `core_tb` A, Verilator | `host_tb` A, Icarus | `host_tb` B, Icarus |
|---|---|---|---|
| previous `pd_core.sv`, `pd_stats.sv` | 22 passed, 1 failed (port 0: ADMITTED 52, 2 sent, TX_RESET_DROP 2; port 1: ADMITTED 53, 2 sent, TX_RESET_DROP 21) | 7 checks failed | 6 checks failed |
| as committed | 23 passed, 0 failed (port 0: 52, 2 sent, 50; port 1: 53, 2 sent, 51) | 0 failed | 0 failed |

`make core-verilator-A core-verilator-B host-test unit-fallback` pass at 9a22ef2. `unit-fallback` had failed two checks at 1d6f53c, because the snapshot's copies had no power-up value and every domain is skipped in the fallback image, and 9a22ef2 clears them at power-up. `make lint` and `make tb-ci` (22 A and 17 B cases in Verilator) pass at 9a22ef2. `core-iverilog` (outside CI) was not run.

## Top-level cases for counting, snapshots and the capture phase

Four scenarios, each in both variants, check the interface's Counting across resets, Snapshots and SRAM capture phase at the top level against the model. Their contents are in the scenario table of the verification notes.

| Case | What the checker holds it to |
|---|---|
| `core_reset_egress` | every admitted frame left whole or is counted once in `TX_RESET_DROP`, including frames queued, in the reader, in the frame FIFO and cut on the wire at `RESET.CORE`; `ADMITTED + H = TX_FRAMES + TX_RESET_DROP` on every tool port |
| `core_reset_overlap` | the same with `RESET.TX` of the first tool port held across the engine reset, so that `H` and flushed frames are counted too, and a second `RESET.CORE` while the first one's loss is still being counted |
| `snapshot_rejoin` | the skipped tap's `COUNTER` words keep the counts of the last snapshot it took part in, read right after its RXC restarts, in the rejoin hold, after the rejoin and after more frames; every `COUNTER` read between two snapshots returns one value; the next snapshot returns F = 0 with the tap's counts up to date |
| `capture_phase` | `ID` reads version 1.0.0; `CAPTURE_PHASE` reads back its target at once and the phase reached once a move has ended; the capture clock moves one step at a time, at least 8 core cycles apart, within 0 to 7 steps, and ends at the last target; some step has an SRAM access in the cycle after it; every frame and counter as usual |

The checker gained three rules for them, each with model tests (`test_engine_reset_counts.py`, `test_snapshots.py`, `test_capture_phase.py`): frames lost in an engine reset count in `TX_RESET_DROP`, the per-port identity on the final counters, and repeated `COUNTER` reads with no snapshot between must agree. The testbench writes a `STEP` line for each change of the capture clock's phase, measured from the `clk_sram` edge to the next `clk_sram_cap` edge.

We ran each case in Verilator on the RTL before the change (f76d536, with the new testbench and checker) and on the RTL merged from both changes (0f04240, with the loss count of 9ea10f4, the snapshot copies of 9a22ef2 and the capture phase of 38ad58a):

| Case | f76d536, A | f76d536, B | 0f04240, A | 0f04240, B |
|---|---|---|---|---|
| `core_reset_egress` | fail: `TX_RESET_DROP[4]` 0, model 25; identity 37 against 12 + 0 | fail: `TX_RESET_DROP[5]` 0, model 49; identity 52 against 3 + 0 | pass (37 = 12 + 25, 45 = 20 + 25) | pass (52 = 3 + 49) |
| `core_reset_overlap` | fail: `TX_RESET_DROP[4]` 19, model 39; `TX_RESET_DROP[5]` 0, model 28 | fail: `TX_RESET_DROP[5]` 72, model 79 | pass (29 + 12 = 2 + 39) | pass (48 + 33 = 2 + 79) |
| `snapshot_rejoin` | fail: `RX_FRAMES[1]` reads 0x10 after the restart, 4 before (20 failed checks) | fail: 0xf against 3 (20 failed checks) | pass | pass |
| `capture_phase` | fail: no `STEP` line, `CAPTURE_PHASE` reads 0, `ID` 0x41000100 | fail: the same | pass, 160 steps, 19 with a read and 31 with a write in the cycle after | pass, 160 steps, 10 reads and 36 writes after |

`make tb-ci` (run with three jobs) passes on 0f04240, 26 cases in A and 21 in B, the new ones taking 26 to 34 s each. The 31 cases outside the CI list passed (14 in A, 17 in B) on the merged RTL one commit earlier, before 9a22ef2, which changes only the power-up value of the snapshot copies. They were not run again on 0f04240. `make model-test` passes 304 tests and `make cases` finds the generated cases unchanged.

On f76d536 the late copy at the restart is what `snapshot_rejoin` catches, and the engine reset clearing the count owed is what the two reset cases catch. The old RTL passes the existing CI cases under the new checker, apart from `a_debug_read` and `a_usb_reset`, whose `ID` reads give version 0.1.0.

The following remain weak or unchecked:

- `capture_phase` cannot catch a read or write window problem at a legal phase, because every step passes in this testbench (Capture phase register run record). It checks the stepping, the register and that traffic runs on across steps.
- The access after a step is taken at `pd_sram`'s issue, not at the pins, and the case does not aim one at a chosen step. It relies on the traffic, so its count changes with the case's frames.
- Whether a write lands while a move is still running depends on the bridge's latency. In both variants four moves turned round exactly 9 cycles after the step that reached their target, so the new target had been written while the logic was busy, but no move turned round before reaching its target, and nothing in the checker requires either.
- No case stops a domain in the middle of a snapshot, and the tx domains' skip (bit 6) is not driven at the top level.

## Placement in `core_tb`'s reference model

`core_tb`'s reference model still placed a new digest in the candidate bucket with the fewest valid ways and a companion in the primary's bucket only, as release 1.0 did. None of its 23 phases told that rule from the spread rule, so they passed against the table either way. The model now places by the spread rule:

- A new digest goes to the candidate with a free way whose pair holds the fewest primaries (kinds 01 and 10 in the 8 ways), ties going to the lowest subtable, and takes its lowest free way. With all four candidates full it is untracked.
- A second live frame puts the companion in the lowest free way of the bucket of the pair with more free ways, the primary's bucket on a tie, and sets the buddy flag when it lands in the buddy. With both buckets full it is untracked.
- A match and a release find the companion through the buddy flag.

The model records the way that it gives each new primary and companion. Two new phases read the table through the debug port while the frames are live, and compare the way of every new entry with a way written in the phase and with the model's:

- "new digest placed by the primaries of the pair". Two primaries fill the buddy of subtable 0's candidate and one sits in each other candidate. The next digest finds subtable 0's bucket empty but its pair holding two primaries, so it must go to subtable 1 (one valid way, one primary), and the one after it to subtable 2.
- "companion in the buddy". A repeat puts its companion in the empty buddy at the primary's way index although the primary's bucket has three free ways. A digest placed in that buddy then puts its companion back in the first bucket, and in a second pair a companion stays in its own bucket on a tie. Copies from taps 1 and 2 match through the companions, tap 2 one key behind tap 1's late write into the buddy.

`expect_table_empty` now reads both buckets of each candidate pair, because a companion can sit in the buddy.

To see the new phases fail, we put the old rule back in the model in an uncommitted copy of the testbench and ran `make core-verilator-A core-verilator-B`. Both variants printed the same lines, and every counter and descriptor check passed:

```
ERROR [new digest placed by the primaries of the pair] primary of record 5 at subtable 1 bucket 0x0b0 way 1, model places it at subtable 0 bucket 0x0a0 way 0
ERROR [new digest placed by the primaries of the pair] primary of record 6 at subtable 2 bucket 0x0c0 way 1, model places it at subtable 0 bucket 0x0a0 way 1
ERROR [companion in the buddy] new way of record 1 at subtable 0 bucket 0x1e1 way 0, model places it at subtable 0 bucket 0x1e0 way 1
ERROR [companion in the buddy] new way of record 5 at subtable 0 bucket 0x1e1 way 1, model places it at subtable 0 bucket 0x1e1 way 0
ERROR [companion in the buddy] new way of record 6 at subtable 0 bucket 0x1e0 way 1, model places it at subtable 0 bucket 0x1e1 way 1
```

Two narrower faults in the model were also caught in Verilator A. A companion that goes to the buddy on a tie failed "companion in the buddy" at record 9, and a pair count of valid ways instead of primaries failed it at records 5 and 6.

The first full Icarus run of the new phases failed. The placement reads of the first phase came back wrong (the first record held the last record's way and the others zero), and `vvp` then crashed with a segmentation fault, leaving an empty log, so both targets failed on the missing "passed" line. Icarus loses an output argument bound to an array element indexed by a loop variable when the task waits, which a small test reproduced. The read tasks now leave their result in a module variable, and the crash has not recurred.

| Reference model | Verilator A | Verilator B | Icarus A | Icarus B |
|---|---|---|---|---|
| release 1.0 rule, 23 phases (855de1d) | 23 of 23 | not rerun | 23 of 23 | not rerun |
| release 1.0 rule, with the new phases (uncommitted copy) | 23 of 25 | 23 of 25 | not run in full | not run |
| spread rule, with the new phases | 25 of 25 | 25 of 25 | 25 of 25 | 25 of 25 |

The last row is `make core-verilator core-iverilog`. The copy with the old rule was also run under Icarus in A, in a shortened testbench of the sweep and the two new phases, and gave the same five lines.
