# Register settings across an engine reset, and admission after a long idle

## Window after an engine reset

The co-simulated host program found `WINDOW` reading 938 after `RESET.CORE` while the engine ran with a 1 ms window. `pd_window` returned its segment and `w_now` to 93,767 on the engine reset, and the register file kept the written value. We checked every other core-side or rx-side copy of a setting:

| Setting | Copy | After an engine reset at fd58b88 |
|---|---|---|
| `WINDOW` | `pd_window` segment and `w_now` | reset value 93,767 (the fault) |
| `TICK`, `PREFERENCE` | `pd_merge` `t_active`, `pref_active` | register value three cycles after the reset, long before the sweep ends |
| `SEED`, `MASK`, `EXCLUDE`, `SELECT_EN`, `INGEST_EN` | control link to each tap | zero until the first word, which also carries the end of the sweep, and the link sends the current value again continuously |
| `CAPTURE_PHASE` | `pd_clocks` step flops | not reset by the engine |

`pd_window` now loads `w_value` flat in the first cycle after its reset. The wheel is empty and no lookup runs before the sweep ends, so no ramp is needed. A write acknowledged during the reset is picked up by the same load. The model ends a ramp at an engine reset in the same way, and its checker gives each epoch the cycle at which the engine left reset.

| Run | fd58b88 | be66c27 |
|---|---|---|
| `a_settings_reset` | fail, `frame 50 offered on PHY 5 with due 115647, model PHY 5 due 26580` | pass, 17.4 s |
| `b_settings_reset` | fail, `frame 50 offered on PHY 5 with due 116031, model PHY 5 due 26964` | pass, 17.2 s |
| `core_tb` A, core reset in traffic with W at 2,500 | `W is 93767 after the reset, the register holds 2500` | pass |
| co-simulation, engine reset, A | 24 of 1,182 checks failed (host program record) | 4 failed, then 1,182 passed at bfe0f3e |

The four checks left at be66c27 were the receive counters of taps 0 and 1 (`RX_FRAMES[0] is 59, model 60`, `RX_BYTES[0]`, `RX_SOF_DROP[0]` and `[1]`). The engine reset stops the MACs, so a frame of tap 0 was cut uncounted and a record of tap 1 was lost from its FIFO, as the specification says. The checker opened its tolerance window only for a forced reset in the case, and the co-simulation resets through a `RESET` write. At bfe0f3e a `RESET.CORE` or `RESET.SRAM` write opens the same window.

## Admission after a long idle

In B, with two taps of 64 to 200-byte frames at line rate into PHY 5, some survivors got the opposite outcome to the model in pairs. We reproduced it in the top-level testbench only with the co-simulation's short window, printed the decision stage of `pd_admit` in a scratch build, and compared its backlog with the model's rule offer by offer:

    0 due 385741 now-due 114 rtl_b 0 model_b 0 diff 0 rtl 1 model 1 cost 261
    1 due 385795 now-due 114 rtl_b 0 model_b 45 diff -45 rtl 1 model 1 cost 474
    ...
    31 due 387481 now-due 114 rtl_b 4590 model_b 4635 diff -45 rtl 1 model 0 cost 297

The second offer was also taken as stale, so the backlog of the first (45 quarter cycles) was lost and stayed lost while the port was oversubscribed. The idle flag compares `now` with the old `t_ref` in the cycle of an offer and set `zero` again in that cycle. It only matters when an offer comes more than 2^17 cycles after the previous one, which the co-simulation's 4 ms window ramp and no earlier case provided. `zero` is no longer set in the cycle of an offer.

| Run | bfe0f3e | 8bc9475 |
|---|---|---|
| `a_idle_admission` | fail, 28 checks (`frame 24 admission outcome A, model RATE_DROP`) | pass, 36 s |
| `b_idle_admission` | fail, 17 checks (`frame 21 admission outcome A, model RATE_DROP`) | pass, 36 s |
| two taps, W at 938, T at 1,605 (not kept) | fail, 20 of 1,405 checks | pass |
| co-simulation, `test_traffic_counters[B]` | 4 of 990 checks failed (host program record) | pass, 92 s |
| co-simulation, `test_identity_after_engine_reset[B]` | 2 of 983 failed, both admission | pass, 93 s |

## Place and route

`make PNR_THREADS=1 pnr-A` on be66c27 (seed 1, router1 in 727 s) met every clock after routing:

| Clock | Target (MHz) | A (MHz) |
|---|---|---|
| `clk_core` | 93.75 | 104.83 |
| `clk_sram` | 150 | 158.43 |
| `clk_tx` | 125 | 184.26 |
| `rx_clock[4]`, `rx_clock[5]` | 125 | 221.24, 225.78 |
| `phy_rxc[0]` to `phy_rxc[3]` | 125 | 174.52, 182.25, 165.76, 172.06 |
| `usb_clock` | 60 | 185.39 |

`make pnr-B` and `make pack-B` stop in nextpnr while packing flip-flops (`std::out_of_range`, `array::at: __n (which is 18446744073709551612) >= _Nm (which is 32)`). The same happens on B synthesized from a clean export of fd58b88, so it comes before these changes, and B was not placed. The admission fix was not placed and routed.
