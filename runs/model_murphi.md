# Protocol models

`make model` builds and runs the two Murphi models in `model/murphi/` with rumur (v2025.02.02, Debian package), the table model in three sizes, compiles each verifier with `cc -O2 -mcx16 -lpthread` and stops any run after 300 s. `VERIFY_THREADS` sets rumur's thread count (0, the default, takes one per core). `make model-planted` runs copies with one protocol error planted in each and fails unless every copy is caught.

- `ownership.m` follows every buffer through the packer, the record and word FIFOs, the core's held bits and reclaim, the wheel, admission, the descriptor FIFO, the egress reader, the free FIFO and the transmit frame FIFO. A tap can lose its clock at any time, in mid-frame too, and rejoin. The transmit domain can be reset at any time. It checks that a buffer is freed once, that it is never allocated, reclaimed or rewritten while a read is still to be issued, that no read is issued before the frame's own words are written, that every admitted frame leaves or is flushed in admission order, that records arrive in sequence and tails never move backwards, and that the engine never stops with work in flight.
- `table.m` runs the pending table of the identical-frames change cycle by cycle: the bucket read on port B in cycle 0, the forward from the late-write register in cycle 2, the writes on ports A and B in cycle 3 (a match of an older frame writes its tap's pointer as none there) and the late write on port A in cycle 6, the handle and link RAMs, the frame and release counters, and the wheel ring with its read-ahead copies. The merge is free. Whenever the table accepts, it may offer a lookup of a new record from any tap for any digest, the release at the wheel's head once the read-ahead holds it, or nothing, and a core reset may come in any cycle. Every operation is also applied at once to a reference that follows the specification's lookup and release steps, and the reference is audited after each operation against its digests' live frames and tap sets. The pipeline must take the reference's action on the same frame or slot, and its table and frame RAM must equal the reference whenever no write is pending.

## What the models leave out

The ownership model has 2 taps of 3 records (2 live), 2 wheel slots, one tool port, word FIFOs of 2 and every other queue of 1. A record is its own buffer, so the word ring, its 192-word room check and frame lengths are not modelled. The table is not modelled either: a lookup may free the record, send it to the wheel or replace any held copy of another tap, which covers both variants and more. The channels are untimed, so orders that the real latencies rule out are explored too. Timestamps, the merge order, statistics and the core and SRAM reset sweep are left out. The transmit reset is assumed to last until the core has seen it.

The table model's main run has 3 taps of distinct rank in variant B, one subtable of one bucket of 3 ways, 2 tags, a 4-slot wheel, up to 6 frames (3 per tap) and one core reset. Two more runs check the forward's address: two subtables of one bucket of 2 ways (`table-subtables`), and one subtable of two buckets of 2 ways with one tag (`table-buckets`). Neither can leave a frame untracked, so the covers of untracked frames are met only in the main run. Left out:

- the merge's key order and timing (W, D, the ramp, late records, the equal-key rule), which the first table model checked against the non-overlapped table and which the release-race cases and the Python model's tests cover now
- due times, the tool bit, admission and debug reads
- variant A, whose match is that of B without the handle read and the replacement
- the frame RAM's stale contents after a sweep, which the model treats as unknown, so that using one fails

## What they found and what we decided

Transmit flush. Our first ownership model reported the flush complete when the reader saw the reset and its queue was empty. The invariant failed in six steps: the reset was asserted, seen by the core and the reader, released, and the reader saw the release before it reported. The core then waited for a report that never came, and every later survivor of the port was dropped. The kept model makes the flush a handshake: the core raises the request when it sees the reset and ignores any earlier acknowledgement, and the reader finishes the flush and acknowledges even when the reset has already ended. Case `tests/cases/murphi_a_tx_reset_pulse.case` gives the shortest reset the host can make while survivors are being released.

Written-up-to pointer. With `PTR_FIX` 0 the pointer follows every word written, and the model found in ten steps a tap that lost its clock after the first words of a long frame, rejoined at the same record and address, and received a shorter frame. Its read was allowed at once, because the pointer already stood past its last word, and was issued before its own words were written. In the real engine W of at least 938 cycles hides this, but the read-wait rule alone does not. The kept model advances the pointer only at the last word of a complete frame. Case `tests/cases/murphi_a_rejoin_short_frame.case` replays it.

Untracked release. The table model was first written to the specification as it then stood, where an untracked slot carried its handle and did not go to the table, and it failed at once. With `UNTRACKED_PIPE` 0, which restores that rule in the kept model, it fails in 29 steps (one thread, 889,284 states): tap 0 inserted a digest and chained a second identical frame, tap 1 inserted another digest into the last way and repeated it, so that the repeat found the bucket full and was untracked, and the four slots were released 4 cycles apart. The untracked release reached admission in its own cycle, 2 cycles before the result of the tracked release accepted ahead of it.

```
Assertion failed: .../table-untracked-release-overtakes-tracked.m:775.3-67: release reaches admission out of ring order
```

Row D2 of the design review found the same case, and the specification now passes every release through the pipeline, an untracked one without a table or frame RAM access, and takes `x` from a release counter in the table. The kept model does both and asserts that the counter equals the wheel's head. The cases `murphi_a_untracked_release` and `murphi_b_untracked_release` fill the four candidate buckets of 16 colliding digests and repeat 16 of their frames on their own taps, 8 of them each 1 to 8 cycles behind a unique tracked frame and 8 between unique frames on every other tap at near line rate. Both pass in Verilator (57.7 s each) on the committed tree, whose table does not overlap and whose merge holds an untracked release until no operation is in flight. They also pass (59.3 s and 68.9 s) on the working tree with the table RTL of the change as it stood uncommitted at the time, so they must be run again once that RTL is committed. The Python model has no pipeline, so this fault has no model test.

Forward address. With one bucket the model could not tell a forward keyed on the way alone from one keyed on subtable, bucket and way (row D3). `FORWARD_ADDRESS` 0 passes the main run unchanged (3,439,695 states) and fails both new runs at once with "late write changed the kind of a way", so those runs were added.

Decided while writing the table model:

- A memory read in the cycle of a write to it returns the old word, so an operation accepted 6 cycles after a late writer depends on the forward alone. With the late-write register held only to cycle 7 of its writer, the model fails in 8,089 states.
- The handle and link words of a released slot are treated as unknown from the release's cycle 3, which is stricter than "written since the last reset".
- An operation in flight at a core reset loses its frame RAM writes too. In the device they land in the sweep.
- The read-ahead copies a slot in the cycle after its append.
- At most one slot is promised and not yet stored, because the next lookup reaches cycle 3 only after the previous result. Row D4 counts two lookups in flight, and the model's assertion holds with one.

The first table model, of the non-overlapped table, found no fault. Its invariant that a lookup never sees an entry at or past its due time held for all three races of the requirements.

One failure was in the model itself. Words of an abandoned frame still queued ahead of the next frame in the same buffer were first flagged as a rewrite. They are written before that frame's own words, so the check now ignores words of an earlier allocation.

Rejoin. The model needs the packer's tail as well as its head when a tap rejoins, because its local reset clears both. We decided that the rejoin transfer carries `next_rec`, `next_addr`, `tail_rec` and `tail_addr` together, and that a tail transfer in flight when the tap goes down is dropped. A stale tail arriving after the rejoin would otherwise move the packer's tail backwards, which the model flags.

## Runs

| Run | States | Time | Result |
|---|---|---|---|
| first table model, 3 taps, 2 x 1 x 2, 5 frames, wheel 5 | over 466 M | over 10 min | cut down |
| first table model, 2 taps, 2 x 1 x 2, 5 frames, wheel 5 | 57.0 M | 88 s | full bucket reached, wheel full not reachable |
| first table model, 2 taps, 2 x 1 x 2, 5 frames, wheel 4 | 76.8 M | 232 s | wheel full reached, full bucket not reachable |
| first table model, 3 taps, 2 x 1 x 1, 4 frames, wheel 3 | 25.9 M | 40 s | no error, replaced by the pipelined model |
| table, untracked release straight to admission, one thread | 889,284 | 53 s | out of ring order in 29 steps, see above |
| table, 1 x 2 x 2, 2 tags | not finished | over 600 s | cut down to one tag |
| table, 1 x 1 x 3, forward on the way alone | 3,439,695 | 56 s | not caught, so two more runs |
| table, late-write register held to cycle 7 | 8,089 | 0 s | fails, "pipeline took another action than the reference" |
| table, 1 x 1 x 3 (kept) | 3,439,695 | 38 s | no error, every cover hit |
| table-subtables, 2 x 1 x 2 (kept) | 2,769,923 | 47 s | no error |
| table-buckets, 1 x 2 x 2, one tag (kept) | 3,983,733 | 47 s | no error |
| ownership, generation counters, queues of 2 | over 41 M | over 300 s | cut down |
| ownership, liveness property | 33.9 M explored in 132 s | proof unfinished at 300 s | replaced by an invariant |
| ownership, flush reported while the reader sees the reset | 673 | 0 s | deadlock, see below |
| ownership, kept | 9.6 M | 47 to 81 s | no error, every cover hit |

Sizes are subtables x buckets x ways. The table runs take 4 threads, and the ownership run 81 s on 4 threads or 47 to 59 s on 15 cores. `make model VERIFY_THREADS=4` ran all four in 8 min 19 s of wall time, most of it in the C compiler:

```
No error found.
9624154 states, 80572510 rules fired in 81s.
cover "late write forwarded 4 cycles after it" hit 20411 times
cover "late write forwarded 6 cycles after it" hit 20155 times
cover "chained match meets the release of the frame it names" hit 28662 times
cover "append meets the release of the newest frame" hit 14765 times
cover "variant B replacement in a chain meets expiry" hit 4509 times
cover "handle replaced while its slot sits in the read-ahead" hit 159677 times
cover "untracked release right behind a tracked one" hit 14520 times
cover "core reset with an operation in flight" hit 1053282 times
No error found.
3439695 states, 6235779 rules fired in 38s.
No error found.
2769923 states, 4919623 rules fired in 47s.
No error found.
3983733 states, 6909280 rules fired in 47s.
```

A cover that is never hit is an error in rumur, so each race listed is known to be reached. The table model has 17 covers. In the two smaller runs the covers of untracked frames are written to pass, since those runs cannot reach them, and the figures printed for them there mean nothing.

## Planted errors

`make model-planted VERIFY_THREADS=4`, 8 min 17 s:

```
reader-frees-at-first-read: caught, Assertion failed: ...: free with a read still to issue
pointer-moved-by-abandoned-words: caught, Assertion failed: ...: read issued before the frame is written
late-write-not-forwarded: caught, Assertion failed: ...: pipeline took another action than the reference
release-reads-read-ahead-handle: caught, Assertion failed: ...: release hands out a handle other than the frame's current one
untracked-release-overtakes-tracked: caught, Assertion failed: ...: release reaches admission out of ring order
forward-on-way-alone-across-subtables: caught, Assertion failed: ...: late write changed the kind of a way
forward-on-way-alone-across-buckets: caught, Assertion failed: ...: late write changed the kind of a way
```

The make targets also failed, as they must, with rumur missing from `PATH` ("rumur is not installed", exit 2), with the limit set to 5 s (`table: over 5 s`, exit 2), with a run setting a constant that the model lacks (`table-buckets: constant NOPE not found`, exit 2) and with a plant that the main table run cannot catch (`forward-on-way-alone-in-one-bucket: NOT caught (status 0)`, exit 2). `make murphi-table VERIFY_SET_table=FORWARD=0` failed with `table: FAILED, trace in .../verify/table.log` (exit 2).

Not checked: the models with their full sizes, both tool ports of variant A, the timed orderings that the untimed channels over-approximate, the merge's key order against the overlapped table, a full bucket with more than one subtable or bucket, debug reads, and the core and SRAM reset sweep in the ownership model. The table RTL of the identical-frames change was not committed during this work, so the model's decisions have not been checked against it, and the two cases only against an uncommitted snapshot.

## Rerun after the table's input register

The RTL and the models were read at commit 8389e696a05535c3e41cb1885ba0cdcc15ec7d4b, where the models were still those of 964f5a3. The table now registers each operation as it is accepted, so its cycle 0 is the cycle after the accept and its result comes 7 cycles after it. The merge holds each lookup's due time until the result. The comparison below holds for the table, merge and wheel RTL of that commit, and a later change to them needs it again.

### Table model against the RTL

We read `pd_table.sv` with `stage[k]` as the model's cycle k, and the parts of `pd_merge.sv` and `pd_wheel.sv` that issue operations and append slots. Apart from the one-cycle shift of the input register, the numbering, the stall and the forward agree. Line numbers of `table.m` are those after the change below.

| Point | RTL | `table.m` |
|---|---|---|
| next operation accepted in cycle 3 at the earliest, so its cycle 0 comes in cycle 4 | `op_ready`, `pd_table.sv` line 72, and `table_ready`, `pd_merge.sv` line 312 | `ready()`, lines 205 to 212 |
| bucket read on port B and `link[x]` read in cycle 0, release counter advanced in cycle 0 | lines 173 to 174, 237 to 238 and 716 | lines 798 to 810 and 1154 |
| forward to an operation accepted 4 to 6 cycles after the late writer, taken in its cycle 2, word and address held to cycle 8 of the writer | `late_live` and `forward_now`, lines 329 and 787 to 796, `late_word`, lines 799 to 805 | lines 578 to 594 and 1008 to 1027 |
| primary on port A and companion on port B in cycle 3, frame counter advanced in cycle 3 | lines 520 to 528, 615 and 699 to 700 | lines 822 to 847 |
| `handle[x]` or `handle[f]` and `link[f]` read in cycle 3, rank and late word in cycle 5 | lines 719, 773 to 777 and 799 to 814 | lines 859 to 865 and 882 to 911 |
| late write, variant B `handle[f]`, result and wheel append in cycle 6 | lines 676, 687, 720 to 721 and 827, `wheel_append`, `pd_merge.sv` line 499 | lines 913 to 954 |
| core reset drops every operation in flight with its writes | `rst` clears `stage`, lines 76 to 80 | `sweep()`, lines 1040 to 1045 |

We found one mismatch. The RTL writes `handle[y]` in cycle 3 of every lookup and `link[newest] = y` in cycle 3 of every lookup that finds a primary (`pd_table.sv` lines 718 and 720 to 722), as the frame RAM table of the specification says. The model wrote them only for a lookup that appends a frame (`table.m` lines 836 to 848 at 8389e69), so it could not show that these extra words are never read, nor that they never land on a live slot. The difference is older than the input register, because the frame RAM accesses are the same at 964f5a3.

We changed the model. A lookup that matches, or whose frame is untracked, now writes those words in cycle 3 as unknown and counts them on the memory ports (`table.m` lines 682 and 836 to 870). The state counts did not change, because in every reachable state those words were already unknown. Two throwaway copies of the model show that the check works. Writing the unknown handle one slot below `y` fails with "handle RAM differs from the reference" in 810 states, and writing the unknown link at `f` in place of the newest frame fails with "link of a released frame used before it was written" in 5,036 states.

Three differences only widen the model, so they need no change:

- An untracked release reads a bucket at an address taken from its handle and, naming no way, writes nothing (`pd_table.sv` lines 217 and 238). The model does not read.
- The merge counts a lookup as holding a slot from its issue to its result (`reserved`, `pd_merge.sv` line 528), while the model counts it from cycle 3 and only when a frame is appended. The merge therefore issues lookups in a subset of the model's states.
- An appended slot reaches the wheel's head buffer 4 cycles after the result, and its release can start its cycle 0 in cycle 13 of the appending lookup at the earliest. The model allows cycle 8.

The due time held by the merge (`due_held`, `pd_merge.sv` lines 471 to 482) is outside the models, which leave out due times. We did not compare the ownership model with the RTL again. Its channels are untimed, so the added cycle does not reach it.

### Results

`make -k model BUILD=build/murphi VERIFY_THREADS=2` ran rumur with 2 threads, `cc -O2 -mcx16` and the 300 s limit, once on the committed models (10 min 46 s of wall time) and once with the change (10 min 53 s). Most of the time went to the C compiler.

| Run | Size | States | Rules fired | Time, committed | Time, changed | Result |
|---|---|---|---|---|---|---|
| ownership | 2 taps of 3 records, 2 wheel slots | 9,624,154 | 80,572,510 | 156 s | 152 s | no error, every cover hit |
| table | 1 x 1 x 3, 2 tags | 3,439,695 | 6,235,779 | 78 s | 79 s | no error, every cover hit |
| table-subtables | 2 x 1 x 2, 2 tags | 2,769,923 | 4,919,623 | 65 s | 72 s | no error |
| table-buckets | 1 x 2 x 2, one tag | 3,983,733 | 6,909,280 | 78 s | 80 s | no error |

The states and rules, and the cover counts listed above for 964f5a3, are unchanged. No run came near the limit. The times are about twice those above, which were taken with 4 threads. `make model-planted BUILD=build/murphi VERIFY_THREADS=2` on the changed model took 7 min 49 s and caught all seven plants with the messages listed under "Planted errors", for example:

```
late-write-not-forwarded: caught, Assertion failed: ...: pipeline took another action than the reference
untracked-release-overtakes-tracked: caught, Assertion failed: ...: release reaches admission out of ring order
```

Not run here are the cases `murphi_a_untracked_release` and `murphi_b_untracked_release`. The models still leave out the input register, due times and the merge's key order.

## The table RTL after 8389e69

The table model was last compared with the table RTL of 8389e69. Commits 445926c and be16165 changed `rtl/core/pd_table.sv` again, and the whole of `git diff 8389e69 cc64950 -- rtl/core/pd_table.sv rtl/core/pd_core.sv` was read against the model. Every change is a copy of an existing register kept beside the logic it feeds: the operation's kind, tap bit, `x` and `y` per subtable, loaded under the same `go` enable from the same expressions as the single registers; `link[x]` per subtable, loaded in cycle 1 as before; the compare probe per slice column and the read address per subtable and slice, loaded every cycle as before; the sweep counter once per subtable and once for the rest; and in `pd_core` the counters' clear and snapshot requests, registered once more per counter, which moves every counter's clear and copy by the same cycle. No stage, enable or write changed its cycle, so the model's schedule still describes the RTL. The diff had removed two simulation checks (the sweep copies against one counter, and no accept in cycle 2 of the operation before). The accept check is back, and a check that every kept copy equals the register it copies takes the place of the sweep check (`pd_table`, under `ifndef SYNTHESIS`). `make unit-table` passes with both in both simulators; with `x` of one copy loaded from the wrong slot, Verilator stops on the copy check at 10.4 us. The restored accept check was not seen to fail here: with `op_ready` allowed in cycle 2, `table_tb` stopped first on its own check of `op_ready`. The Murphi models were not rerun for this reading, because the models did not change.

## Companion in the buddy bucket

The change was not adopted. Its commits are kept in the history of main through merge e168190, whose tree is that of release 1.0's table, so `git show` or a checkout of a named commit gives the code that made these figures.

At f365687 the table model follows the buddy change of that commit's specification (Pending table, Pipeline). Every operation reads its bucket on port B and the buddy on port A in cycle 0, a companion takes a way of the buddy when its primary's bucket is full, the chained primary names it by way and buddy flag, and the late-write register keeps the companion's own bucket, so that a follower takes the forward whether it reads that bucket as its own or as its buddy. The table accepts no operation 6 cycles after a late writer, and the register is held to cycle 7 of its writer. Accesses are counted per port of each way's RAMs, so one write on each port of the same RAMs at two addresses passes, where the old count per port of the whole table would have failed it.

A fifth run, `table-buddy`, has one subtable of two buckets of one way each, one tag and otherwise the sizes of the main run. Its eight new covers show every situation of design review row B1. In the other runs these covers are written to pass. We checked on a throwaway copy that `table-buckets` never puts a companion in a buddy: an assertion to that effect held over its 3,970,925 states (112 s, one thread).

`make model VERIFY_THREADS=3`, 8 min 17 s of wall time:

| Run | Size | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| ownership | unchanged | 9,624,154 | 80,572,510 | 73 s | no error, every cover hit |
| table | 1 x 1 x 3, 2 tags | 3,428,466 | 6,205,120 | 38 s | no error, every cover hit |
| table-subtables | 2 x 1 x 2, 2 tags | 2,760,707 | 4,895,319 | 34 s | no error |
| table-buckets | 1 x 2 x 2, one tag | 3,970,925 | 6,875,550 | 37 s | no error |
| table-buddy | 1 x 2 x 1, one tag | 5,087,105 | 9,086,399 | 40 s | no error, every cover hit |

The table runs explore slightly fewer states than before (3,439,695 in the main run), because the hold removes the orders with an operation 6 cycles behind a late writer.

```
cover "companion in the buddy" hit 43460 times
cover "new digest untracked behind a companion from the buddy" hit 37906 times
cover "repeat untracked with its bucket and buddy full" hit 84452 times
cover "late write into the buddy forwarded 4 cycles after it" hit 10184 times
cover "late write into the buddy forwarded 5 cycles after it" hit 10062 times
cover "chain of two released with its companion in the buddy" hit 84350 times
cover "operation 7 cycles behind a late write into its buddy" hit 9264 times
cover "operation held 6 cycles behind a late write into the buddy" hit 1362 times
No error found.
5087105 states, 9086399 rules fired in 40s.
```

`make model-planted VERIFY_THREADS=2`, 9 min 45 s, caught all ten plants. The three new ones:

```
accepted-6-cycles-behind-late-writer: caught, Assertion failed: ...: two accesses on one table RAM port in a cycle
companion-over-full-buddy: caught, Assertion failed: ...: pipeline took another action than the reference
forward-on-own-bucket-only: caught, Assertion failed: ...: pipeline took another action than the reference
```

A throwaway copy with the late-write register held only to cycle 6 fails in 14,165 states ("pipeline took another action than the reference"), so cycle 7 is needed and enough.

Every run passed at its first attempt, so no counterexample came from a real fault and no model test was added. Not checked: a companion in the buddy at another way index than its primary, a bucket holding its own companion beside one from its buddy, and buddies in two subtables at once, which need two buckets of 2 ways with 2 tags, a size that ran past ten minutes before this change. The model's decisions have not been compared with the table RTL of the change, which is not in this tree.
