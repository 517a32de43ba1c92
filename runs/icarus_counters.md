# Unknown core counters in Icarus

An Icarus run of `a_min_max` in A on 1577195 ends with every counter that the core counts reading X. The bridge model fails on each unknown byte of their reads, 8 bytes for each of the 30 counters:

    ERROR: 1937359.4 ns bridge: unknown byte written
    tb_top: 0 PHY, 240 bridge, 0 pin, 0 port, 0 underrun, 0 SRAM and 0 SRAM timing errors

The 30 counters are `DUP_DROP`, `UNTRACKED`, `SURVIVORS` and `LATE` of taps 0 to 3, `ADMITTED`, `RATE_DROP`, `TX_RESET_DROP` and `TX_HELD` of PHYs 4 and 5, and the six global counters of group 15 (`CNT 40` to `43`, `56` to `59`, `64` to `67`, `72` to `75`, `84`, `85`, `92`, `93`, `100`, `101`, `120` to `125`, `132` and `133` in the trace). Every receive and transmit counter reads a number. Apart from the counter reads and the missing `DONE` line, the trace is the same as the one from the passing change below. A shorter case, `a_window_writes`, fails in the same way. We expect every top-level case that runs to its end in Icarus to fail like this, because the testbench reads every counter there, but only these two were run.

## Cause

The core's counters have no reset, because an engine reset must keep them (interface document, Counting across resets), so they depend on their power-up values. `value` and `shadow` have one, but the event register `step` and the registered `clear_here` and `snap_here` have none. In simulation, every core-domain flop that has an asynchronous reset also stays unknown until the first `clk_core` edge (5.333 ns). Its reset stage starts at 1 from its initial value, which is not an event, so the first clock edge is what resets the flop. We printed the core's signals at each falling edge of `clk_core` from a monitor module compiled beside `tb_top` in a scratch build. Three paths lead to X:

- At the first edge, `value <= value + step` adds the unknown `step`, so all 30 counters are X from 5.333 ns. The case never writes `STATS_CLEAR`, so they stay X.
- At the same edge, `step` takes `increment[i]`, whose events are still unknown for 24 of the 30 counters. With power-up values for `step`, `clear_here` and `snap_here` alone, those 24 counters go X at the second edge.
- At that edge, each tool port's in-flight count also takes `tx_lost`, which comes from `u_sram.g_reader[p].u_reader.lost` and is still unknown. Sixteen cycles after the engine reset ends, the move carries the unknown count into `loss`, and `engine_lost` then makes the step of `TX_RESET_DROP` X in every later cycle.

From the monitor (X2 and X3 lines are read before the edge, XMON lines at the next falling edge):

    X2 edge 1 at 5.333 ns pre-edge: rst x rst_local 1 ... ev_dup xxxx ... ev_survivor xxxx ... tx_lost xx ... c40 step xxx value 0000000000000000 clear_here x
    XMON 10666666 cyc -1 counter 40 (g 5 n 0) value X: xxxxxxxxxxxxxxxx
    XMON 10666666 cyc -1 counter 40 step X: 00x
    X3 edge 2 16.000 ns since_reset 0 move 0 tx_lost 00 flushed_seen xx | p0 in_flight xxx loss 000
    X3 edge 114 1210.667 ns since_reset 16 move 0 ... | p0 in_flight 000 loss xxx

On the device none of this happens. Configuration leaves every flip-flop at its set or reset value, as `pd_sync` and `pd_reset_stage` already assume and `tb/ecp5_sim_cells.sv` models for the netlist run. So `step`, `clear_here` and `snap_here` start at 0 and every event source starts in its reset state, and no event is counted in the first cycle. The X comes from the RTL not stating those power-up values, not from faulty logic. It does hide the core counters from every four-state run that reads them, so `make tb-icarus-A` cannot pass until it is fixed. We did not check the flops' initial values in a synthesized netlist or on a board.

## Proposed change

A flop `counting` starts at 0 from configuration and is set by the first core edge. It holds the event registers, the flushed-free register and the in-flight counts at zero during that first cycle. `step`, `clear_here` and `snap_here` get power-up values, as `value` and `shadow` already do. The device has no event in that cycle, so its behaviour does not change. The change adds one flip-flop and a select in front of 114 flops in A and 117 in B. This record comes from a copy of `rtl/core/pd_core.sv` outside the repository, and the RTL in the repository is unchanged:

```diff
@@ -223,6 +223,17 @@
+  // POWER-UP
+  // The event sources leave configuration in their reset state, but a four-state simulation
+  // holds them unknown until the first edge resets them. The counts below therefore take no
+  // event in that first cycle, which on the device carries none.
+  /* verilator lint_off PROCASSINIT */
+  logic counting = 1'b0;
+  /* verilator lint_on PROCASSINIT */
+
+  always_ff @(posedge clk)
+    counting <= 1'b1;
+
   // FRAMES IN FLIGHT
@@ -256,7 +267,7 @@
   always_ff @(posedge clk)
-    flushed_seen <= ev_flushed;
+    flushed_seen <= counting ? ev_flushed : '0;
@@ -283,7 +294,7 @@
       end else begin
-        in_flight <= flight_next;
+        in_flight <= counting ? flight_next : '0;
         loss      <= loss - 11'(loss != '0);
@@ -334,19 +345,19 @@
       /* verilator lint_off PROCASSINIT */
-      logic [63:0] value  = '0;
-      logic [63:0] shadow = '0;
+      logic [63:0] value      = '0;
+      logic [63:0] shadow     = '0;
+      logic [2:0]  step       = '0;
+      logic        clear_here = 1'b0;
+      logic        snap_here  = 1'b0;
       /* verilator lint_on PROCASSINIT */
 
-      logic [2:0] step;
-      logic       clear_here, snap_here;
-
@@
       always_ff @(posedge clk)
-        step <= increment[i];
+        step <= counting ? increment[i] : '0;
```

## Runs

| Run | 1577195 | 1577195 with the change |
|---|---|---|
| `a_min_max`, Icarus, A | fail, 240 bridge errors, 30 counters X (620 s) | pass, 580 checks, and the monitor finds no X in any counter, step, increment, in-flight or loss count (545 s) |
| `a_window_writes`, Icarus, A | fail, 240 bridge errors, the first `ERROR: 252659.4 ns bridge: unknown byte written` | pass, 137 checks, no X seen by the monitor |
| `a_min_max`, Verilator, A | pass | pass, with the same trace as before the change. The Icarus trace with the change differs from it only in the cycles of the `SNAP` and `DONE` lines (177765 and 191123 against 177756 and 191551) |
| Every case in Verilator, A | not rerun here (59 of 59 at 3823063 in the README) | 59 of 59 |
| Every case in Verilator, B | not rerun here (57 of 57 at 3823063 in the README) | 57 of 57 |
| `core_tb` in Verilator, A and B | not rerun here | 25 of 25 each |
| `core_tb` in Icarus, A | not rerun here | 25 of 25 |

With power-up values for `step`, `clear_here` and `snap_here` but no `counting` flag, the first 3 us of `a_min_max` in Icarus showed 24 counters X from the second edge (16.0 ns) and the step of `TX_RESET_DROP` X from cycle 17, so the power-up values alone do not fix the fault.

Not run with the change: `core_tb` in Icarus for B, the four-state run, B in the top-level testbench in Icarus, the netlist smoke test, synthesis, and place and route.
