# Protocol models

`make model` builds and runs the two Murphi models in `model/murphi/` with rumur (v2025.02.02, Debian package), compiles each verifier with `cc -O2 -mcx16 -lpthread` and stops either one after 300 s. `make model-planted` runs copies with one protocol error planted in each and fails unless every copy is caught.

- `ownership.m` follows every buffer through the packer, the record and word FIFOs, the core's held bits and reclaim, the wheel, admission, the descriptor FIFO, the egress reader, the free FIFO and the transmit frame FIFO. A tap can lose its clock at any time, in mid-frame too, and rejoin. The transmit domain can be reset at any time. It checks that a buffer is freed once, that it is never allocated, reclaimed or rewritten while a read is still to be issued, that no read is issued before the frame's own words are written, that every admitted frame leaves or is flushed in admission order, that records arrive in sequence and tails never move backwards, and that the engine never stops with work in flight.
- `table.m` runs the merge and the pending table cycle by cycle. Records reach the merge 0 or 1 cycle after their EOF time, the merge issues once `key <= now - D`, an operation reads on its first cycle and writes on its fourth, and the next read waits for the cycle after the write. Every operation is also applied at once to a reference table and wheel in (key, class, tap) order, and the pipelined table and wheel must equal the reference after every write.

## What the models leave out

The ownership model has 2 taps of 3 records (2 live), 2 wheel slots, one tool port, word FIFOs of 2 and every other queue of 1. A record is its own buffer, so the word ring, its 192-word room check and frame lengths are not modelled. The table is not modelled either: a lookup may free the record, send it to the wheel or replace any held copy of another tap, which covers both variants and more. The channels are untimed, so orders that the real latencies rule out are explored too. Timestamps, the merge order, statistics and the core and SRAM reset sweep are left out. The transmit reset is assumed to last until the core has seen it.

The table model has 3 taps (rank equal to tap), 2 subtables of 1 bucket of 1 way, 2 digest tags, a 3-slot wheel and at most 4 frames, 2 per tap. Time is scaled down to W = 5, D = 2 and a record latency of at most 1 cycle. W does not change, so ramps and segments are left to the Python model's tests, and so is the order of ways inside a bucket (one way here). Admission, debug reads and late records are left out, and a late record is checked never to occur.

## What they found and what we decided

Transmit flush. Our first ownership model reported the flush complete when the reader saw the reset and its queue was empty. The invariant failed in six steps: the reset was asserted, seen by the core and the reader, released, and the reader saw the release before it reported. The core then waited for a report that never came, and every later survivor of the port was dropped. The kept model makes the flush a handshake: the core raises the request when it sees the reset and ignores any earlier acknowledgement, and the reader finishes the flush and acknowledges even when the reset has already ended. Case `tests/cases/murphi_a_tx_reset_pulse.case` gives the shortest reset the host can make while survivors are being released.

Written-up-to pointer. With `PTR_FIX` 0 the pointer follows every word written, and the model found in ten steps a tap that lost its clock after the first words of a long frame, rejoined at the same record and address, and received a shorter frame. Its read was allowed at once, because the pointer already stood past its last word, and was issued before its own words were written. In the real engine W of at least 938 cycles hides this, but the read-wait rule alone does not. The kept model advances the pointer only at the last word of a complete frame. Case `tests/cases/murphi_a_rejoin_short_frame.case` replays it.

The table model found no fault in the pipeline as specified. Its invariant that a lookup never sees an entry at or past its due time holds for all three races of the requirements.

One failure was in the model itself. Words of an abandoned frame still queued ahead of the next frame in the same buffer were first flagged as a rewrite. They are written before that frame's own words, so the check now ignores words of an earlier allocation.

Rejoin. The model needs the packer's tail as well as its head when a tap rejoins, because its local reset clears both. We decided that the rejoin transfer carries `next_rec`, `next_addr`, `tail_rec` and `tail_addr` together, and that a tail transfer in flight when the tap goes down is dropped. A stale tail arriving after the rejoin would otherwise move the packer's tail backwards, which the model flags.

## Runs

| Run | States | Time | Result |
|---|---|---|---|
| table, 3 taps, 2 x 1 x 2, 5 frames, wheel 5 | over 466 M | over 10 min | cut down |
| table, 2 taps, 2 x 1 x 2, 5 frames, wheel 5 | 57.0 M | 88 s | full bucket reached, wheel full not reachable |
| table, 2 taps, 2 x 1 x 2, 5 frames, wheel 4 | 76.8 M | 232 s | wheel full reached, full bucket not reachable |
| table, 3 taps, 2 x 1 x 1, 4 frames, wheel 3 (kept) | 25.9 M | 40 s | no error, every cover hit |
| ownership, generation counters, queues of 2 | over 41 M | over 300 s | cut down |
| ownership, liveness property | 33.9 M explored in 132 s | proof unfinished at 300 s | replaced by an invariant |
| ownership, flush reported while the reader sees the reset | 673 | 0 s | deadlock, see below |
| ownership, kept | 9.6 M | 47 to 59 s | no error, every cover hit |

The kept pair, from `make model` (both runs 2 min 7 s of wall time on 15 cores):

```
cover "tap lost mid-frame" hit 1657745 times
cover "rejoin with buffers still held" hit 4326834 times
cover "partly read frame flushed" hit 486776 times
No error found.
9624154 states, 80572510 rules fired in 59s.
cover "copy on its original's release key" hit 152376 times
cover "replacement one cycle before expiry" hit 92448 times
cover "full bucket" hit 253440 times
cover "wheel full" hit 18688 times
No error found.
25906873 states, 27170809 rules fired in 40s.
```

A cover that is never hit is an error in rumur, so each race listed is known to be reached. With one way per bucket a full bucket needs three live frames, not five, and that is what brought every race into one run under a minute.

## Planted errors

```
reader-frees-at-first-read: caught, Assertion failed: ...: free with a read still to issue
pointer-moved-by-abandoned-words: caught, Assertion failed: ...: read issued before the frame is written
lookup-before-release: caught, Assertion failed: ...: lookup sees an entry at or past its due
```

`make model` also failed, as it must, with rumur missing from `PATH` ("rumur is not installed", exit 2), with the limit set to 5 s (`table: over 5 s`, exit 2) and on a copy of the planted table model (`FAILED, trace in build/verify/...`, exit 2).

Not checked: the models with their full sizes, both tool ports of variant A, the timed orderings that the untimed channels over-approximate, and the core and SRAM reset sweep.
