# Host program in co-simulation

The host program's library drives the Verilator top level of each image through `SimTransport`, so every command goes through the RTL's bridge, register file, MDIO master and flash path, and every time-out and poll counts simulated time. The cases are in `host/tests/test_cosim.py`. Faults are made by wrapping the transport: `Interrupter` cuts the host's byte stream inside a chosen request until the program forces a usb reset, and `Watcher` corrupts the flash model just before the verify read starts. Variants A and B run the full engine at about 50 us of simulated time per wall second, and the fallback image at about 2 ms per second.

We ran every case once at commit 0c942e4 in three processes, one for each of the two slow A flash cases and one for the rest:

    PYTHONPATH=host PD_COSIM_BUILD=$PWD/build/cosim python3 -m pytest -q -m cosim --durations=0 <cases>

`make pdctl-cosim` runs the same list in one process, about 93 minutes of wall time, and appends each case's times to `build/pdctl/cosim-times.txt`.

## Results

28 of 33 cases passed at 0c942e4. The corrupt-byte case failed there because the program now reads a block before erasing it, and the case planted its byte at that first read, which the erase then wiped. At 53ce4f1 it plants the byte at the first read after a page program and passes (0.095 ms simulated, 40.4 s). The other four failures are in the model's check of the finished trace. Simulated time counts from the start of the image, including the 110 us before the first command.

| Case | Image | Simulated (ms) | Wall (s) | Result |
|---|---|---|---|---|
| `test_bringup` | A | 1.336 | 25.0 | pass |
| `test_bringup` | B | 1.336 | 25.4 | pass |
| `test_traffic_counters` | A | 4.596 | 80.4 | pass |
| `test_traffic_counters` | B | 4.606 | 86.2 | fail, model check (4 of 990) |
| `test_traffic_counters_mismatch_is_seen` | A | 4.557 | 88.4 | pass |
| `test_identity_after_transmit_reset`, two taps | A | 4.613 | 83.6 | pass |
| `test_identity_after_transmit_reset`, two taps | B | 4.623 | 81.8 | fail, model check (8 of 1,407) |
| `test_identity_after_transmit_reset`, one tap | B | 4.607 | 83.0 | pass |
| `test_identity_after_engine_reset` | A | 5.603 | 101.0 | fail, model check (24 of 1,182) |
| `test_identity_after_engine_reset` | B | 5.608 | 103.1 | fail, model check (26 of 983) |
| `test_capture_sweep_partial_window`, 7.05 / 1.5 ns | A | 5.461 | 98.3 | pass |
| `test_capture_sweep_partial_window`, 7.05 / 1.5 ns | B | 5.460 | 98.1 | pass |
| `test_capture_sweep_partial_window`, 5.5 / 0.7 ns | A | 5.461 | 104.0 | pass |
| `test_capture_sweep_no_step_passes` | A | 5.460 | 102.2 | pass |
| `test_capture_sweep_no_step_passes` | B | 5.460 | 102.9 | pass |
| `test_flash_write_and_verify`, 3 x 64 KiB | fallback | 326.666 | 155.4 | pass |
| `test_flash_verify_catches_corrupt_byte` | fallback | 94.581 | 44.3 | fail, byte planted before the erase |
| `test_flash_refuses_fallback_slot` | A | 0.110 | 2.3 | pass |
| `test_flash_refuses_fallback_slot` | fallback | 0.110 | 0.1 | pass |
| `test_flash_multi_page_busy`, 3 pages | A | 103.813 | 1,920.6 | pass |
| `test_flash_multi_page_busy`, 6 pages | fallback | 112.969 | 57.9 | pass |
| `test_mdio_back_to_back` | A | 0.806 | 16.3 | pass |
| `test_mdio_back_to_back` | B | 0.806 | 15.7 | pass |
| `test_mdio_back_to_back` | fallback | 0.806 | 0.8 | pass |
| `test_usb_reset_in_page_program` | A | 98.371 | 1,850.2 | pass |
| `test_usb_reset_in_page_program` | fallback | 98.371 | 44.6 | pass |
| `test_usb_reset_in_register_write`, cut after 4 bytes | A | 2.221 | 41.3 | pass |
| `test_usb_reset_in_register_write`, response held | A | 2.220 | 42.0 | pass |
| `test_usb_reset_in_register_write`, cut after 4 bytes | B | 2.221 | 38.9 | pass |
| `test_usb_reset_in_register_write`, response held | B | 2.220 | 38.7 | pass |
| `test_usb_reset_in_register_write`, cut after 4 bytes | fallback | 2.221 | 1.1 | pass |
| `test_usb_reset_in_register_write`, response held | fallback | 2.220 | 1.0 | pass |
| `test_compare_helpers_catch_faults` | none | 0 | under 0.1 | pass |

The counting identity held in every run, the four failing ones included.

## Failures

**Engine reset, A and B.** `WINDOW` reads 938 after `RESET.CORE`, but the checker finds every survivor that arrived after the reset offered 92,829 core cycles later than the model, which is 93,767 less 938:

    FAIL trace line 296: frame 73 offered on PHY 5 with due 495450, model PHY 5 due 402621

`pd_window` returns its window to the reset value on an engine reset, while the register file keeps the written value, as the specification's reset table says for `RESET.CORE`. The engine therefore runs with a 1 ms window that no register shows until the host writes `WINDOW` again, and the model follows the register. Nothing was changed here.

**Variant B, two taps at line rate into PHY 5.** Some survivors get the opposite admission outcome to the model, in pairs of neighbouring frames:

    FAIL trace line 132: frame 29 admission outcome A, model RATE_DROP
    FAIL trace line 135: frame 30 admission outcome R, model ADMITTED

This happens in plain traffic (4 failed checks) and with a transmit reset (8). With one tap into PHY 5, and in A, the same cases pass. The cause was not traced.

## Capture phase windows

`set_sram_window(early, late)` gives the SRAM model's valid data from `early` ns after its clock edge to `late` ns after the next one. Each sweep step sends 12 frames of 64 to 128 bytes on tap 0 after the window ramp.

| Window (ns) | Passing steps | Chosen by `capture_sweep` |
|---|---|---|
| 7.05 / 1.5 | 5 to 7 (A and B) | 6 |
| 5.5 / 0.7 | 0 to 6 (A) | 3 |
| 8.0 / 0.5 | none (A and B) | `PdError` |

These agree with the rule of the verification document's section on the SRAM read window, under which step k passes when `early` - 6.3 <= 0.167 k <= `late` + 0.367. An earlier version of the SRAM model narrowed the window on the pins, where the pad's inertial delay swallowed a window of 0.5 ns, and a one-off sweep at 6.383 / 0.216 ns then passed no step instead of steps 1 to 3. The model now judges the capture edge, and that window was not run again.

## Notes for the cases

- A decrease of `W` ramps at one cycle in four, so the settings file's 938 cycles take 3.96 ms to apply after the reset value. The traffic cases wait 4.1 ms first, which is most of their simulated time. A first sweep without the wait saw no frame leave within 150 us at any step.
- B has one tool port, so two taps at line rate drop some survivors for rate, and the traffic case checks `ADMITTED` + `RATE_DROP` against the frames sent.
- A flash write reads the rest of every 64 KiB block it touches and verifies the whole block, about 95 ms of simulated time a block. This takes 31 and 32 minutes in A, so A runs only the page-program reset and the busy timing, and B runs no flash write. The fallback carries the same bridge and flash path and runs every flash case.

## Fast cases in CI

`make pdctl-test` runs the 113 tests on the fake bridge and seven co-simulation cases marked fast: the fallback's page-program reset, register-write reset, slot refusal and MDIO case, A's register-write reset and slot refusal, and the comparison check. From an empty build folder at 53ce4f1, `make BUILD=/tmp/ptests_cibuild pdctl-test` took 149 s of wall time: about 50 s to build the fallback and A binaries one after the other and 99 s of tests, 43 s of them in the page-program reset and 39 s in A's register-write reset. 119 tests passed and one failed (`test_window_limits_in_time[10us-938]`, below).

## Fake bridge tests

`host/tests/fake.py` answers the byte protocol of the interface document with the register file, MDIO busy time, snapshots, a SPI NOR flash with program and erase time, usb resets that drop the bridge's read-ahead, and injected faults. At 3474d87, 112 of 113 tests pass in about 12 s. The failing one shows that a settings file with `window 10us` is refused as 937 cycles, below the 938 minimum, because 10 us times 93.75 MHz is rounded after a floating-point product of 937.4999.

Before the program was merged, the fake tests were run against a throwaway stand-in (not committed) with ten planted faults (no busy poll after a page program, no write disable after a reset, the even-run rule reversed, a usb reset of 0.5 us, `TX_HELD` left out of the identity, split passing steps accepted, no verify, no protected range, no read-back after a lost write, no `STATS_CLEAR` per step). Each fault failed between 1 and 27 tests.

## Checks seen to fail

| Check | Bad input | Test |
|---|---|---|
| flash verify | a byte corrupted in the flash model before the verify read | `test_flash_verify_catches_corrupt_byte` (fallback), `test_verify_catches_bad_byte` (fake) |
| capture sweep | an SRAM window that no step meets | `test_capture_sweep_no_step_passes` (A, B), `test_sweep_fails_when_no_step_passes` (fake) |
| counting identity | each of its four counters off by one, and a high word | `test_identity_fails_on_each_side` (fake), `test_traffic_counters_mismatch_is_seen` (A) |
| time-out recovery | a fake that drops or loses a response, and one that never answers | `test_missing_response_recovers`, `test_silent_bridge_is_an_error` (fake) |
| byte and counter comparisons | a changed byte and a changed counter | `test_compare_helpers_catch_faults`, `test_compare_catches_one_byte` |

## Not covered

- Nothing ran on a board. `FtdiTransport` is only checked to report a missing chip.
- Erase times are 200 us in the flash model, and 500 us in the busy cases, against a real 64 KiB erase of a large fraction of a second. Page programs are 20 us, and 3 ms in the busy cases.
- Variant B writes no flash, and A writes one block, because of the simulation speed above.
- The MDIO PHY models are plain register files, so the board file's vendor delay register is only written and read back.
- The usb reset is made by stopping the simulated `usb_clk`. That the FIFO chip drops both of its buffers when it leaves synchronous FIFO mode is an assumption of the transport model and of the fake.

## After the RTL fixes

The two RTL faults behind the failures above were fixed in `pd_window` (the engine reset now loads the `WINDOW` register's value) and `pd_admit` (the idle flag no longer restarts the backlog at the second offer), and the checker learnt that a `RESET.CORE` or `RESET.SRAM` write cuts receive frames as a forced engine reset does (`runs/engine_reset_settings.md`). At commit 98cec7b we ran the seven traffic and reset cases again, one process each, side by side with other runs:

| Case | Image | Wall (s) | Result |
|---|---|---|---|
| `test_traffic_counters` | A | 91 | pass |
| `test_traffic_counters` | B | 94 | pass |
| `test_identity_after_transmit_reset`, two taps | A | 97 | pass |
| `test_identity_after_transmit_reset`, two taps | B | 97 | pass |
| `test_identity_after_transmit_reset`, one tap | B | 101 | pass |
| `test_identity_after_engine_reset` | A | 93 | pass |
| `test_identity_after_engine_reset` | B | 93 | pass |

The other cases of the table above were not run again at 98cec7b, apart from the fast set, which CI runs (`make pdctl-test`).

## Release 1.2.1

At b462908, whose RTL is that of release 1.2.1 (855de1d), we ran the whole list with `make pdctl-cosim`, one process, beside the release run's place and route and the core's out-of-context runs:

```
33 passed, 113 deselected, 2 warnings in 2684.30s (0:44:44)
```

The two warnings are Python deprecation notices about SWIG types at import time. The longest cases were `test_flash_multi_page_busy[A-3]` (246.9 s) and `test_flash_write_and_verify[fallback-8388608-196608]` (241.8 s). All 33 co-simulation cases passed, the traffic and reset cases included.
