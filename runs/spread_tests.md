# Tests of the spread rule

These tests and cases came onto main with the restructured spread table (commit 7bf490d, `runs/ooc_table.md`, Spread rule, restructured), unchanged. The runs below were made on the earlier table RTL named in each.

The specification's pending table now places a new digest in the open candidate whose pair holds the fewest primaries, ties to the lowest subtable, and puts a companion in the bucket of the pair with more free ways, its primary's bucket on a tie. We changed the reference of `table_tb` to this rule and added directed cases to it and two top-level cases in both variants. Each was run on the table of dbf2f36, which still follows the buddy rule, and on d2a64be, which merges the spread table RTL of f13e939.

## table_tb

The buddy cases and the forward test of design review D3 had reached their states through the old placement, which sends a digest to the bucket with the fewest valid ways. Under spread the same digests land elsewhere, so their setup now aims digests at a bucket by giving them full buckets in the other three subtables. The D3 chains also get two blockers in each buddy, so their companions stay at way 2 of their own buckets. Every check of these cases is kept as it was, the port-conflict check and the hold after a late writer included.

| Case | Checks | dbf2f36, Icarus A | d2a64be |
|---|---|---|---|
| placement by pair primaries | an empty bucket whose buddy holds 3 primaries loses to a bucket holding 2 | fail, `directed: new digest at 0140, not in the emptier bucket` | pass |
| full candidate never chosen | a full bucket of two chains (2 primaries in its pair) is passed over, and the digest takes the last way of a bucket with 3 in its pair rather than one with 1 valid way and 4 in its pair | fail, `directed: new digest at 224d, not in the full bucket` | pass |
| pair tie to the lowest subtable | equal pair counts go to subtable 0, although subtable 1 offers an empty bucket | fail, `directed: tie goes to subtable 0, got 12d0` | pass |
| companion to the emptier buddy | a repeat with three free ways at home puts its companion at way 0 of the empty buddy, and copies match both frames | fail, `directed: P names its companion at way 0 of the buddy, low bits 00010` | pass |
| equal free ways keep the companion home | two free ways in each bucket, companion at way 2 of the primary's bucket | pass (both rules agree) | pass |
| release of a chain of two from the buddy | the first frame's release empties the companion's way in the buddy and leaves P single with tap 0 | fail, `directed: P names its companion at way 0 of the buddy, low bits 00010` | pass |
| no hold without a late write (kept as it was) | its chain now has its companion in the buddy | fail, 10 errors | pass |

On dbf2f36 the same cases failed in Verilator A (`make table-verilator-A`). Variant B was not run on dbf2f36. On d2a64be `make unit-table unit-table-planted` passed:

    table_tb A: 24578 results checked, 182 late writes, 5/4 on the bucket and 36/30 on the buddy 4/5 cycles after them, 6 held, 194 chains, 142 companions in the buddy, 3 without a way, 0 replacements, 0 table RAM port conflicts, 0 errors
    table_tb B: 60871 results checked, 332 late writes, 7/5 on the bucket and 69/32 on the buddy 4/5 cycles after them, 6 held, 1024 chains, 890 companions in the buddy, 3 without a way, 1478 replacements, 0 table RAM port conflicts, 0 errors
    unit-table-planted: caught: table_tb A: cycle 10108: table RAM port A of subtable 2 way 1: a read and a write in one cycle

The first line is Icarus with 4,000 random operations, the second Verilator with 40,000. The whole target took 13.5 minutes of wall time on 3 to 4 cores, mostly the two Verilator builds. The new cases add about 600 operations to each run.

Before the RTL was available, the directed expectations were checked against the testbench's own reference alone, in a copy outside the repository in which every result and debug read was taken from the reference instead of the table. All of them passed there in both variants.

## Top-level cases

`spread_placement` fills one bucket per subtable with a group of 16 colliding frames, then aims three digests at the buddy of an empty bucket A of subtable 0 and two at bucket B of subtable 1. A new digest D with A and B as candidates goes to way 2 of B, and debug reads of B and A show it there. Copies of D on two other taps are caught. `spread_companion` sends P and, 100 us later, P again on the same tap. P sits alone in its bucket, so its companion goes to way 0 of the empty buddy. Debug reads show both buckets after the repeat, after the first frame's release and after the last release, and two copies on another tap match the two frames. The frames are solved for their candidate buckets (`aimed_frames` in `model/pdmodel/gen.py`), and each generator checks the model's placement.

| Case | dbf2f36 | d2a64be |
|---|---|---|
| `a_spread_placement` | fail, `case line 51: read of 0070 returned 00000000, expected 47f802a1` | pass, 44.9 s |
| `b_spread_placement` | fail, `case line 51: read of 0070 returned 00000000, expected 7de002a1` | pass, 40.1 s |
| `a_spread_companion` | fail, `case line 17: read of 0070 returned 00000000, expected 08000000` | pass, 41.7 s |
| `b_spread_companion` | fail, `case line 17: read of 0070 returned 00000000, expected 08000000` | pass, 44.8 s |

The times are Verilator wall times, two cases at a time (`tb/run_cases.py --sim verilator`). The four cases are in the CI list and add about 170 s of Verilator time to `make test`. `make cases` with only the four new scenarios reproduces the committed files.

## Not run

- The rest of the CI list and `make test` on d2a64be. The other generated cases are regenerated for the spread rule separately.
- Coverage, the Murphi models and Icarus runs of the new top-level cases.
- `make model-test` gives 16 failures and 327 passes, the model tests still written for the buddy rule.
