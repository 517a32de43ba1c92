# Host program in co-simulation

The host program's library drives the Verilator top level of each image through `SimTransport`, so every command goes through the RTL's bridge, register file, MDIO master and flash path, and every time-out and poll counts simulated time. The cases are in `host/tests/test_cosim.py`. Faults are made by wrapping the transport: `Interrupter` cuts the host's byte stream inside a chosen request until the program forces a usb reset, and `Watcher` corrupts the flash model just before the verify read starts. Variants A and B run the full engine at about 50 us of simulated time per wall second, and the fallback image at about 2 ms per second.

We ran every case once at commit 07c1189 in three processes, each given a third of the case list:

    PYTHONPATH=host PD_COSIM_BUILD=$PWD/build/cosim python3 -m pytest -q -m cosim --durations=0 <cases>

`make pdctl-cosim` runs the same list in one process, about 45 minutes of wall time, and appends each case's times to `build/pdctl/cosim-times.txt`.

## Results

34 of 38 cases passed. Simulated time counts from the start of the image, including the 110 us before the first command.

| Case | Image | Simulated (ms) | Wall (s) | Result |
|---|---|---|---|---|
| `test_bringup` | A | 1.336 | 28.3 | pass |
| `test_bringup` | B | 1.337 | 28.0 | pass |
| `test_traffic_counters` | A | 4.596 | 94.6 | pass |
| `test_traffic_counters` | B | 4.607 | 92.4 | fail, model check (4 of 990) |
| `test_traffic_counters_mismatch_is_seen` | A | 4.557 | 89.5 | pass |
| `test_identity_after_transmit_reset`, two taps | A | 4.613 | 90.6 | pass |
| `test_identity_after_transmit_reset`, two taps | B | 4.624 | 93.6 | fail, model check (11 of 1,406) |
| `test_identity_after_transmit_reset`, one tap | B | 4.608 | 94.2 | pass |
| `test_identity_after_engine_reset` | A | 5.603 | 126.1 | fail, model check (24 of 1,182) |
| `test_identity_after_engine_reset` | B | 5.608 | 125.3 | fail, model check (26 of 983) |
| `test_capture_sweep_partial_window`, 7.05 / 1.5 ns | A | 5.461 | 112.1 | pass |
| `test_capture_sweep_partial_window`, 7.05 / 1.5 ns | B | 5.461 | 111.2 | pass |
| `test_capture_sweep_partial_window`, 5.5 / 0.7 ns | A | 5.461 | 110.1 | pass |
| `test_capture_sweep_no_step_passes` | A | 5.460 | 120.4 | pass |
| `test_capture_sweep_no_step_passes` | B | 5.460 | 128.7 | pass |
| `test_flash_write_and_verify`, 1 KiB | A | 2.069 | 42.9 | pass |
| `test_flash_write_and_verify`, 1 KiB | B | 2.069 | 42.2 | pass |
| `test_flash_write_and_verify`, 3 x 64 KiB | fallback | 326.666 | 173.6 | pass |
| `test_flash_verify_catches_corrupt_byte` | A | 2.020 | 40.5 | pass |
| `test_flash_verify_catches_corrupt_byte` | fallback | 2.020 | 1.0 | pass |
| `test_flash_refuses_fallback_slot` | A | 0.110 | 2.3 | pass |
| `test_flash_refuses_fallback_slot` | fallback | 0.110 | 0.2 | pass |
| `test_flash_multi_page_busy`, 3 pages | A | 10.885 | 227.5 | pass |
| `test_flash_multi_page_busy`, 3 pages | B | 10.885 | 227.2 | pass |
| `test_flash_multi_page_busy`, 6 pages | fallback | 21.142 | 10.0 | pass |
| `test_mdio_back_to_back` | A | 0.806 | 17.1 | pass |
| `test_mdio_back_to_back` | B | 0.806 | 16.6 | pass |
| `test_mdio_back_to_back` | fallback | 0.806 | 0.6 | pass |
| `test_usb_reset_in_page_program` | A | 5.443 | 110.8 | pass |
| `test_usb_reset_in_page_program` | B | 5.443 | 110.0 | pass |
| `test_usb_reset_in_page_program` | fallback | 5.443 | 4.0 | pass |
| `test_usb_reset_in_register_write`, cut after 4 bytes | A | 2.221 | 45.0 | pass |
| `test_usb_reset_in_register_write`, response held | A | 2.220 | 50.4 | pass |
| `test_usb_reset_in_register_write`, cut after 4 bytes | B | 2.221 | 47.5 | pass |
| `test_usb_reset_in_register_write`, response held | B | 2.220 | 46.6 | pass |
| `test_usb_reset_in_register_write`, cut after 4 bytes | fallback | 2.221 | 1.2 | pass |
| `test_usb_reset_in_register_write`, response held | fallback | 2.220 | 1.2 | pass |
| `test_compare_helpers_catch_faults` | none | 0 | under 0.1 | pass |

The counting identity held in every run, the four failing ones included. Each of them fails only in the model's checker on the finished trace.

## Failures

**Engine reset, A and B.** `WINDOW` reads 938 after `RESET.CORE`, but the checker finds every survivor that arrived after the reset offered 92,829 core cycles later than the model, which is 93,767 less 938:

    FAIL trace line 132: frame 73 offered on PHY 5 with due 111075, model PHY 5 due 109353

`pd_window` returns its window to the reset value on an engine reset, while the register file keeps the written value, as the specification's reset table says for `RESET.CORE`. The engine therefore runs with a 1 ms window that no register shows until the host writes `WINDOW` again, and the model follows the register. The checker also reports one frame of tap 0 cut at the reset (`RX_FRAMES[0] is 59, model 60`, with `RX_BYTES[0]` and `RX_SOF_DROP` of taps 0 and 1). Neither was changed here.

**Variant B, two taps at line rate into PHY 5.** Some survivors get the opposite admission outcome to the model, in pairs of neighbouring frames:

    FAIL trace line 132: frame 29 admission outcome A, model RATE_DROP
    FAIL trace line 135: frame 30 admission outcome R, model ADMITTED

This happens in plain traffic (4 failed checks) and with a transmit reset (11). With one tap into PHY 5, and in A, the same cases pass. The cause was not traced.

## Capture phase windows

`set_sram_window(early, late)` makes the SRAM model drive valid data from `early` ns after its clock edge to `late` ns after the next one. The passing steps below come from the sweep cases and from a one-off script on the A binary (not kept), with 12 frames of 64 to 128 bytes per step after the window ramp.

| Window (ns) | Passing steps | Chosen by `capture_sweep` |
|---|---|---|
| 7.05 / 1.5 | 5 to 7 | 6 |
| 5.5 / 0.7 | 0 to 6 | 3 |
| 6.383 / 0.216 | none | not run |
| 8.0 / 0.5 | none | `PdError` |

With the model's default of 3.8 / 1.5 ns every step passes, as the capture phase record shows for the top-level testbench. That record puts the read window at phases from `early` - 6.3 ns to `late` + 0.367 ns, which matches the rows above except 6.383 / 0.216 ns, where it predicts steps 1 to 3. None passed there, and we did not find out why.

## Notes for the cases

- A decrease of `W` ramps at one cycle in four, so the settings file's 938 cycles take 3.96 ms to apply after the reset value. The traffic cases wait 4.1 ms first, which is most of their simulated time. A first sweep without the wait saw no frame leave within 150 us at any step.
- B has one tool port, so two taps at line rate drop some survivors for rate, and the traffic case checks `ADMITTED` + `RATE_DROP` against the frames sent.
- The 64 KiB blocks are written in the fallback only. In A and B one block would take about 40 minutes, so they write 1 KiB through the same bridge and flash path.

## Fast cases in CI

`make pdctl-test` runs the 113 tests on the fake bridge and the nine co-simulation cases marked fast: the fallback's flash write, verify, refusal and usb reset cases, its MDIO case, and A's slot refusal and register-write reset. From an empty build folder at 07c1189, `make -j2 BUILD=/tmp/ptests_cibuild pdctl-test` took 125 s, of which about 45 s built the fallback and A binaries side by side and 80 s ran the tests. 121 tests passed and one failed (`test_window_limits_in_time[10us-938]`, below).

## Fake bridge tests

`host/tests/fake.py` answers the byte protocol of the interface document with the register file, MDIO busy time, snapshots, a SPI NOR flash with program and erase time, usb resets that drop the bridge's read-ahead, and injected faults. At 07c1189, 112 of 113 tests pass in about 17 s. The failing one shows that a settings file with `window 10us` is refused as 937 cycles, below the 938 minimum, because 10 us times 93.75 MHz is rounded after a floating-point product of 937.4999.

Before the program was merged, the fake tests were run against a throwaway stand-in (not committed) with ten planted faults (no busy poll after a page program, no write disable after a reset, the even-run rule reversed, a usb reset of 0.5 us, `TX_HELD` left out of the identity, split passing steps accepted, no verify, no protected range, no read-back after a lost write, no `STATS_CLEAR` per step). Each fault failed between 1 and 27 tests.

## Checks seen to fail

| Check | Bad input | Test |
|---|---|---|
| flash verify | a byte corrupted in the flash model before the verify read | `test_flash_verify_catches_corrupt_byte` (A, fallback), `test_verify_catches_bad_byte` (fake) |
| capture sweep | an SRAM window that no step meets | `test_capture_sweep_no_step_passes` (A, B), `test_sweep_fails_when_no_step_passes` (fake) |
| counting identity | each of its four counters off by one, and a high word | `test_identity_fails_on_each_side` (fake), `test_traffic_counters_mismatch_is_seen` (A) |
| time-out recovery | a fake that drops or loses a response, and one that never answers | `test_missing_response_recovers`, `test_silent_bridge_is_an_error` (fake) |
| byte and counter comparisons | a changed byte and a changed counter | `test_compare_helpers_catch_faults`, `test_compare_catches_one_byte` |

## Not covered

- Nothing ran on a board. `FtdiTransport` is only checked to report a missing chip.
- Erase times are 200 us in the flash model, and 500 us in the busy cases, against a real 64 KiB erase of a large fraction of a second. Page programs are 20 us, and 3 ms in the busy cases.
- The MDIO PHY models are plain register files, so the board file's vendor delay register is only written and read back.
- The usb reset is made by stopping the simulated `usb_clk`. That the FIFO chip drops both of its buffers when it leaves synchronous FIFO mode is an assumption of the transport model and of the fake.
