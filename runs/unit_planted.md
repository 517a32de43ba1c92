# Planted bugs in the transmit, SRAM and receive unit testbenches

Three make targets, all outside CI, show that the checks of `tx_port_tb`, `sram_tb` and `rx_port_tb` fail on a bad design. Each run copies one RTL file into the build folder, plants one bug in the copy with sed, fails at once if the copy is unchanged, builds the testbench in Verilator against the copy and runs it. The run passes only when the log holds every message listed for that plant and the testbench does not print its pass line. The RTL under `rtl/` is never edited.

| Target | Testbench | Files planted | Plants |
|---|---|---|---|
| `make unit-tx-planted` | `tx_port_tb` | `pd_mac_tx.sv`, `pd_tx_port.sv`, `pd_rgmii_tx.sv` | 16 |
| `make unit-sram-planted` | `sram_tb` | `pd_sram_reader.sv`, `pd_sram.sv`, `pd_sram_io.sv` | 34 |
| `make unit-rx-planted` | `rx_port_tb` | `pd_packer.sv` | 3 |

We ran `make -k -j3 unit-tx-planted unit-rx-planted unit-sram-planted` at 85e82a6 from an empty planted folder. Every plant was caught, and all three targets passed in 11.5 minutes of wall time. The lines below are the targets' own outcome lines, with the expected message as a regular expression.

## Transmit port

`tx_port_tb` prints its errors as `<time> ERROR <message>` and stops printing after 20. It now takes `+error_limit=N`, as `sram_tb` does, and the planted runs print up to 100,000, so a message that comes late in a failing run is not hidden.

| Plant | File | Bug | Check that fires |
|---|---|---|---|
| `fcs_kept` | `pd_mac_tx` | the underrun ending sends the FCS itself, not its inverse | underrun byte value |
| `abort_er_low` | `pd_mac_tx` | TX_ER low during the four ending bytes | underrun byte TX_ER, TX_ER byte count |
| `er_pin_low` | `pd_rgmii_tx` | TX_CTL's falling edge carries TX_EN alone | underrun byte TX_ER, TX_ER byte count |
| `abort_five` | `pd_mac_tx` | five ending bytes | underrun position |
| `er_early` | `pd_mac_tx` | TX_ER rises with the last data byte | TX_ER byte count |
| `er_late` | `pd_mac_tx` | TX_ER stays up for one byte after TX_EN falls | TX_ER without TX_EN |
| `rest_sent` | `pd_mac_tx` | the MAC leaves the drop state without waiting for the EOF word | next frame's length |
| `drop_early` | `pd_mac_tx` | the drop stops after one word | next frame's length |
| `no_underrun_count` | `pd_tx_port` | `TX_UNDERRUN` never counts | counters after the underruns |
| `underrun_as_frame` | `pd_tx_port` | an underrun frame also counts in `TX_FRAMES` | counters after the underruns |
| `no_sent_step` | `pd_tx_port` | the sent count does not step for an underrun | sent count step |
| `early_step` | `pd_mac_tx` | the underrun pulse comes at the abort, before the EOF word | step before the EOF word, step at a reset in the drop |
| `reset_counts` | `pd_mac_tx` | a transmit reset in the drop state pulses `underrun` | step at a reset in the drop, `TX_UNDERRUN` after it |
| `sent_reset` | `pd_tx_port` | the sent count is cleared by the transmit reset | sent count moved backwards |
| `start15` | `pd_tx_port` | a frame counts as startable at its 15th word | start before the start word |
| `ready_ignored` | `pd_mac_tx` | the MAC starts on the first staged word | start before the start word |

    fcs_kept: caught, underrun byte 0 is [0-9a-f]* with TX_ER 1, expected
    abort_er_low: caught, underrun byte 0 is [0-9a-f]* with TX_ER 0
    abort_er_low: caught, TX_ER on 0 bytes, expected on the last 4
    er_pin_low: caught, underrun byte 3 is [0-9a-f]* with TX_ER 0
    er_pin_low: caught, TX_ER on 0 bytes, expected on the last 4
    abort_five: caught, underrun after [0-9]* bytes, expected after
    er_early: caught, TX_ER on 5 bytes, expected on the last 4
    er_late: caught, TX_ER without TX_EN
    rest_sent: caught, frame [0-9]*: [0-9]* bytes, expected 300
    drop_early: caught, frame [0-9]*: [0-9]* bytes, expected 300
    no_underrun_count: caught, after the planted underruns: TX_FRAMES [0-9]* TX_BYTES [0-9]* TX_UNDERRUN 0, expected [0-9]*, [0-9]* and 3
    underrun_as_frame: caught, after the planted underruns: TX_FRAMES
    no_sent_step: caught, sent_gray did not step for an underrun
    early_step: caught, before its EOF word came
    early_step: caught, sent_gray stepped for an underrun frame cut by a transmit reset
    reset_counts: caught, sent_gray stepped for an underrun frame cut by a transmit reset
    reset_counts: caught, after a reset in an underrun: TX_FRAMES [0-9]* TX_BYTES [0-9]* TX_UNDERRUN 4, expected [0-9]*, [0-9]* and 3
    sent_reset: caught, sent_gray moved from [0-9a-f]* to 00
    start15: caught, started at .* before its start word was written
    ready_ignored: caught, started at .* before its start word was written

`rest_sent` and `drop_early` are seen as the remainder of the 800-byte underrun frame leaving as the next frame (640 and 632 bytes where 300 are expected), and the run then times out. The plants were run in Verilator only.

The three planted underruns of the testbench now go through one task, `underrun_then`, which takes the underrun frame's length, the word before which the feeder stops, the stop and the length of the frame queued behind it. Its checks and the pass line are those of the four lines it replaces. We ran the testbench with the compile options of `rxtx-sim-icarus` and `rxtx-sim-verilator` (Verilator building with one job) before the change (c2f3452) and after it (32a0f28):

| Simulator | Before | After |
|---|---|---|
| Icarus | 63 frames, 0 errors, 1 passed, 0 failed | 63 frames, 0 errors, 1 passed, 0 failed |
| Verilator | 63 frames, 0 errors, 1 passed, 0 failed | 63 frames, 0 errors, 1 passed, 0 failed |

Apart from Verilator's wall time, each simulator's log is the same line for line before and after.

## SRAM controller

The earlier 13 plants of `unit-sram-planted` all change the reader. A plant can now name `pd_sram.sv` or `pd_sram_io.sv` instead, and Verilator's own error limit is raised, because the RTL's `$error` checks would otherwise stop the run before the testbench prints anything.

`sram_tb` prints 40 different `ERROR:` messages of its own and its SRAM model 11 more. The table gives each message and the plants whose runs must print it. Plants marked "(added)" existed before and now also require that message, which their runs already printed.

| Message | Plants |
|---|---|
| SRAM k and the controller both drive the data bus | `bus_fight` |
| tap t ready in reset | `ready_in_reset` |
| port p: transmit reset for 16 core cycles without tx_hold | `hold_never` |
| record r of tap t reused before its free | none, see below |
| port p: second last read of record | `second_last_read` |
| port p: record r of tap t freed before its last read | `early_free` |
| port p: record r of tap t freed n cycles after its last read | `late_free`, `double_free` |
| port p: frame FIFO empty inside a frame at the tx rate | `tx_starved` |
| port p: read of record r of tap t before its last word was written | `early_read` |
| port p: burst of n reads | `burst17` |
| port p: burst of n reads with room for m beside the words read | `room_ignored` |
| port p: burst of n reads with m words of the frame left | `burst15` |
| frame FIFO p overflow | `room_ignored` (added) |
| port p: word with no frame expected | none, see below |
| port p tap t record r word w: data, sof, eof, bytes, expected | `halves_swapped` |
| free of unknown record | `double_free` (added) |
| free of record r of tap t names port p | `port_named` |
| reader free of record r of tap t, which admission freed | none, see below |
| traffic did not drain | `stalled` (added) |
| tx_hold did not fall after a transmit reset | `hold_stuck` |
| port p: transmit reset never raised tx_hold | `hold_never` |
| phase: record r of tap t freed n times | `double_free` (added) |
| phase: record owed to a flush but not flushed | `flush_as_read` (added) |
| phase: record flushed without a reset | `read_as_flush` |
| phase: record flushed after its last read | `flush_after_read` |
| phase: record flushed after it was delivered | none, see below |
| phase: record read but never sent, with no reset | `eof_dropped` |
| phase: port p counted n frames lost from the frame FIFO, expected m | `lost_dropped` |
| port p never reached word w of record r | `one_burst` |
| run limit of 3 ms reached | `stalled` |
| frame read before its words were written | `data_ignored` (added) |
| frame of 1,200 words read before its words were written | `data_ignored` |
| frame written over abandoned words was read before its own words | `early_read` (added) |
| n parity errors counted, 2 expected | `parity_ignored` |
| frame of 1,200 words not delivered and freed once | `long_as_flush` |
| n bursts of 16 reads for five frames of 1,200 words | `short_bursts` |
| frame of 1,200 words met between bursts or in a burst | `flush_as_read` |
| n resets met a frame read in full but not delivered, 2 or more expected | none, see below |
| frame read in part was not freed once as flushed | `flush_as_read` (added) |
| queued record r of tap t not flushed | `queued_as_read` |
| SRAM k: hold of address or control | `address_late` |
| SRAM k: hold of write data | `data_hold` |
| SRAM k: CEN# unknown | none, see below |
| SRAM k: setup of address or control | `clock_early` |
| SRAM k: setup of write data | `data_late` |
| SRAM k: unknown write data | none, see below |
| SRAM k: bad parity written | `parity_odd` |
| SRAM k: CE# or ADV/LD# unknown | none, see below |
| SRAM k: burst continue is not used by the controller | `burst_continue` |
| SRAM k: WE#, address or BW# unknown | none, see below |
| SRAM k: read of an address while its write is still in the pipeline | none, see below |

The new plants:

| Plant | File | Bug |
|---|---|---|
| `bus_fight` | `pd_sram_io` | the data pads are never released |
| `ready_in_reset` | `pd_sram` | a tap's FIFO ready is set by the reset |
| `hold_never` | `pd_sram_reader` | `tx_hold` falls after the reset's flush and never rises again |
| `hold_stuck` | `pd_sram_reader` | `tx_hold` never falls |
| `port_named` | `pd_sram` | every free names port 0 |
| `read_as_flush` | `pd_sram_reader` | every frame is freed as flushed |
| `flush_after_read` | `pd_sram_reader` | a frame read in full is freed as flushed when a flush has started |
| `eof_dropped` | `pd_sram` | the EOF word is not written into the frame FIFO |
| `lost_dropped` | `pd_sram_reader` | the loss pulse to the core never comes |
| `one_burst` | `pd_sram_reader` | the request stays up until the frame's last read |
| `halves_swapped` | `pd_sram` | the two SRAMs' halves of a word are swapped |
| `parity_ignored` | `pd_sram` | no parity error is reported |
| `long_as_flush` | `pd_sram_reader` | frames of 1,024 words or more are freed as flushed |
| `queued_as_read` | `pd_sram_reader` | a queued frame met by a flush is freed as read |
| `address_late` | `pd_sram_io` | 3.3 ns more pad delay on the address |
| `clock_early` | `pd_sram_io` | 0.5 ns of pad delay on the SRAM clock instead of 2.75 |
| `data_late` | `pd_sram_io` | 1.5 ns more pad delay on the write data |
| `data_hold` | `pd_sram_io` | 2.5 ns more pad delay on the write data |
| `parity_odd` | `pd_sram_io` | odd parity written |
| `burst_continue` | `pd_sram_io` | ADV/LD# held high |
| `ce_async` | `pd_sram_io` | CE#'s pad register is set asynchronously by `rst_side` again, as before 7ecea61 |

The pad delay plants change the delays that `pd_sram_io` models outside synthesis, so they test the SRAM model's pin checks, not the controller's logic.

    burst17: caught, burst of 17 reads
    burst15: caught, burst of 15 reads with [0-9]* words of the frame left
    short_bursts: caught, bursts of 16 reads for five frames of 1,200 words
    room_ignored: caught, reads with room for [0-9]* beside the words read
    room_ignored: caught, frame FIFO [0-9] overflow
    tx_starved: caught, frame FIFO empty inside a frame at the tx rate
    early_read: caught, before its last word was written
    early_read: caught, frame written over abandoned words was read before its own words
    data_ignored: caught, frame of 1,200 words read before its words were written
    data_ignored: caught, frame read before its words were written
    early_free: caught, freed before its last read
    late_free: caught, freed [0-9]* cycles after its last read
    second_last_read: caught, second last read of record
    double_free: caught, freed [0-9]* cycles after its last read
    double_free: caught, free of unknown record
    double_free: caught, traffic: record [0-9]* of tap [0-9] freed 0 times
    flush_as_read: caught, frame of 1,200 words met between bursts
    flush_as_read: caught, owed to a flush but not flushed
    flush_as_read: caught, frame read in part was not freed once as flushed
    stalled: caught, run limit of 3 ms reached
    stalled: caught, traffic did not drain
    bus_fight: caught, SRAM [0-9] and the controller both drive the data bus
    ready_in_reset: caught, tap [0-9] ready in reset
    hold_never: caught, transmit reset for 16 core cycles without tx_hold
    hold_never: caught, transmit reset never raised tx_hold
    hold_stuck: caught, tx_hold did not fall after a transmit reset
    port_named: caught, free of record [0-9]* of tap [0-9] names port 0
    read_as_flush: caught, flushed without a reset
    flush_after_read: caught, flushed after its last read
    eof_dropped: caught, read but never sent, with no reset
    lost_dropped: caught, counted 0 frames lost from the frame FIFO, expected [1-9]
    one_burst: caught, never reached word 600 of record
    halves_swapped: caught, port [0-9] tap [0-9] record [0-9]* word 0: data
    parity_ignored: caught, 0 parity errors counted, 2 expected
    long_as_flush: caught, frame of 1,200 words not delivered and freed once
    queued_as_read: caught, queued record [0-9]* of tap [0-9] not flushed
    address_late: caught, SRAM [0-9]: hold of address or control
    clock_early: caught, SRAM [0-9]: setup of address or control
    data_late: caught, SRAM [0-9]: setup of write data
    data_hold: caught, SRAM [0-9]: hold of write data
    parity_odd: caught, SRAM [0-9]: bad parity written
    burst_continue: caught, SRAM [0-9]: burst continue is not used by the controller

Ten messages have no plant:

- "reused before its free" checks the testbench's own record numbering. `check_frees` clears every record at the end of each phase, and no phase sends 2,048 frames on one tap, so no fault in the RTL can make it fire.
- "word with no frame expected" needs words on a port that has no frame left to receive. We tried a return tag that sends the first word of each port 1 frame to port 0, and one that sends every word to port 1. In both the other reader's pending count never falls, the traffic phase waits out its drain limits, and the run reaches its 3 ms limit before any port is idle.
- "which admission freed" needs a descriptor that the reader takes and that admission also frees, which the descriptor handshake rules out. A reader that treats the flush marker as a frame gave "names port", "free of unknown record" and "freed n times" instead.
- "flushed after it was delivered" cannot fire before "flushed after its last read", which `check_frees` tests first, because a frame is delivered only with its last read.
- "resets met a frame read in full but not delivered" counts the resets that land between the last read of a lone frame and the arrival of its words. `flush_after_read` was expected to bring the count below two and did not.
- The four checks for unknown pin values cannot fire in Verilator, which has two states. The Icarus half of `make unit-sram` runs them on the committed RTL only.
- "read of an address while its write is still in the pipeline" needs a read in the cycle after a write of the same word. The arbiter's idle cycle between a write and a read prevents it, and so does the reader's wait for the frame's last word, so one edit does not reach it.

Each of the plants `early_free` and `second_last_read` makes two sed edits. The target checks that the copy differs from the original, not that each edit changed it.

### Engine reset against the sram clock

`sram_tb` has an eleventh phase that asserts the engine reset 0.05 to 6.6 ns after a `clk_sram` edge in steps of 0.05 ns, 132 resets in all, each in a cycle in which CE# is low and was low in the cycle before, with traffic running. From the assertion until 20 cycles after the hold ends the two SRAM models must count no setup or hold violation, and the phase then sends 30 frames and checks every free, as the existing engine reset phase does. In this testbench an asynchronous change of CE# reaches the part 4.0 ns after the reset (3.0 ns of pad and 1.0 ns of trace), and the part's clock edge comes 0.417 ns after the next `clk_sram` edge. Resets from 1.58 to 3.08 ns after an edge would therefore break setup and those from 3.08 to 3.58 ns would break hold, while resets 0.05 to 1 ns after the edge meet neither window. That is why the sweep covers the whole period. `make unit-sram` at dcdb269 passes 11 of 11 in Icarus and in Verilator, and the Icarus run now ends at 1.66 ms of simulated time. The MAC model's count of frames sent is now cut to 8 bits before its Gray code, because the phase sends more than 255 frames on a port and the reader then saw the count step backwards.

`ce_async` puts the asynchronous set of `ce_n_q` back. Its run flagged exactly the 40 resets from 1.60 to 3.55 ns, 30 with one setup violation per SRAM and the 10 from 3.10 ns on with one hold violation per SRAM. The SRAM model prints only its first 10 errors, which are setup lines here, so the plant expects the phase's own line. `make -k -j2 unit-sram-planted` at dcdb269 caught all 34 plants in 15.4 minutes of wall time:

    ce_async: caught, engine reset [0-9.]* ns after an sram edge: [1-9][0-9]* hold

The phase's two other messages ("no word delivered before the engine reset" and "no access on the SRAM pins for the engine reset") have no plant.

## Receive port and the record's word count

| Plant | Bug | Check that fires |
|---|---|---|
| `words_short` | the record carries the words filled (`words`) instead of the words begun | `rx_port_tb`'s record compare, for every frame whose length is not a multiple of 8 |
| `begun_kept` | `begun` is not cleared at SOF | the packer's `$error` at the frame's stop |
| `begun_full` | `begun` counts a word when its last byte arrives, not its first | the packer's `$error` at the frame's stop |

    words_short: caught,  ERROR record [0-9]* (frame [0-9]*): got rec .* words [0-9]* fcs .*, expected rec
    begun_kept: caught, %Error.*pd_packer: [0-9]* words begun for a frame of [0-9]* bytes
    begun_full: caught, %Error.*pd_packer: [0-9]* words begun for a frame of [0-9]* bytes

In `words_short` the packer's count stays right, so its `$error` does not fire and the record compare alone catches the bug. In the other two Verilator stops the run at the first `$error`:

    [2674000] %Error: pd_packer.sv:199: Assertion failed in rx_port_tb.dut.g_tap.u_packer: pd_packer: 12 words begun for a frame of 100 bytes, frame_words gives 13
