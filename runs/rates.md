# Missed-duplicate rates from the model

We ran `make rates` (the model's own engine, seed 1, 40,000 packets per scenario unless a scenario sets its own share) on the working tree based on commit e95be66, with the model that tracks identical live frames in chains. The run took 332 s. A copy counts as missed when the table did not catch it, so that it took a wheel slot of its own. The first run of the model, at commit 908df12, counted copies that reached a tool port instead. That count hid misses behind admission drops in the scenarios that oversubscribe variant B's single tool port, so we changed it. The two counts agree wherever nothing was dropped for rate.

```
command: python3 -m pdmodel rates --seed 1 --packets 40000
seed: 1
Missed duplicates are copies that the table did not catch, so that each took a wheel slot of its own.
Base scenario: variant A, 2 copies, skew 100 us, 50% of line rate per tap, mixed sizes (7:4:1 of 64, 576 and 1,518 bytes), W = 1 ms.
scenario                                             frames  packets    copies   missed missed rate untracked rate drop
-----------------------------------------------------------------------------------------------------------------------
skew 0                                                80000    40000     40000        0    0.00e+00         0         0
skew 100 us                                           80000    40000     40000        0    0.00e+00         0         0
skew 500 us                                           80000    40000     40000        0    0.00e+00         0         0
skew 1 ms                                             80000    40000     40000        0    0.00e+00         0         0
2 copies                                              80000    40000     40000        0    0.00e+00         0         0
3 copies                                             120000    40000     80000        0    0.00e+00         0         0
4 copies                                             160000    40000    120000        0    0.00e+00         0         0
5 copies (B)                                         200000    40000    160000        0    0.00e+00         0         0
load 10%, 64 B                                        80000    40000     40000        0    0.00e+00         0         0
load 50%, 64 B                                        80000    40000     40000        0    0.00e+00         0         0
load 100%, 64 B                                       80000    40000     40000        0    0.00e+00         0         0
load 10%, mixed                                       80000    40000     40000        0    0.00e+00         0         0
load 50%, mixed                                       80000    40000     40000        0    0.00e+00         0         0
load 100%, mixed                                      80000    40000     40000        0    0.00e+00         0         0
load 100%, 64 B (B)                                   80000    40000     40000        0    0.00e+00         0         0
window 10 us, skew 5 us                               80000    40000     40000        0    0.00e+00         0         0
window 10 us, skew 20 us                              80000    40000     40000    40000    1.00e+00         0        37
window 1 ms, skew 5 us                                80000    40000     40000        0    0.00e+00         0         0
full table (B), 4 unique taps at 100%, 64 B           50000    40000     10000        0    0.00e+00         0     29933
repeats: 50 identical live frames on one tap          20000     5000      5000        0    0.00e+00         0         0
repeats: 50 identical live, 100%, 64 B                80000     1301      1301        0    0.00e+00         0         0
repeats: 50 identical live, 100%, 64 B (B)            50253      334       334        0    0.00e+00         0     29337
identical on every tap, 100%, 64 B                   160000    40000    120000        0    0.00e+00         0         0
identical on every tap, 100%, 64 B (B)               200000    40000    160000        0    0.00e+00         0         0
identical, 1 ms window on every tap, 64 B            160000    40000    120000        0    0.00e+00         0         0
identical, 1 ms window on every tap, 64 B (B)        200000    40000    160000        0    0.00e+00         0         0
unique, then identical on every tap, 64 B            124276    40000     84276        0    0.00e+00         0      5753
unique, then identical on every tap, 64 B (B)        140460    40000    100460        0    0.00e+00         0     11841
unique, then identical, taps in phase, 64 B (B)      140460    40000    100460        0    0.00e+00         0     11841
chains: every packet twice, 100%, 64 B                53336    40002     13334        0    0.00e+00         0     13128
chains: every packet twice, 100%, 64 B (B)            50000    40000     10000        1    1.00e-04         5     29861
chains: every packet twice, 100%, mixed (B)           50000    40000     10000        0    0.00e+00         0     31134
chains: full table (B), every frame twice, 64 B      160000   160000         0        0    0.00e+00       120    127860

Table operations in the busiest millisecond of keys, in M/s. A late write is a match of a frame older than its digest's newest.
Back to back is an operation on the bucket that the one before writes late. Cycles in M/s, of 93.75, are 4 per operation with
forwarding and 3 more per back-to-back pair with an interlock.
scenario                                              ops   late    b2b  forwarded  interlock entries  chain
------------------------------------------------------------------------------------------------------------
skew 0                                               0.50   0.00   0.00       2.02       2.02     173      0
skew 100 us                                          0.50   0.00   0.00       2.02       2.02     172      0
skew 500 us                                          0.50   0.00   0.00       2.02       2.02     174      0
skew 1 ms                                            0.51   0.00   0.00       2.02       2.02     172      0
2 copies                                             0.50   0.00   0.00       2.01       2.01     172      0
3 copies                                             0.67   0.00   0.00       2.68       2.68     172      0
4 copies                                             0.84   0.00   0.00       3.35       3.35     173      0
5 copies (B)                                         1.01   0.00   0.00       4.03       4.03     172      0
load 10%, 64 B                                       0.45   0.00   0.00       1.79       1.79     149      0
load 50%, 64 B                                       2.23   0.00   0.00       8.93       8.93     745      0
load 100%, 64 B                                      4.46   0.00   0.00      17.86      17.86    1489      0
load 10%, mixed                                      0.10   0.00   0.00       0.40       0.40      34      0
load 50%, mixed                                      0.50   0.00   0.00       2.02       2.02     172      0
load 100%, mixed                                     1.10   0.00   0.00       4.41       4.41     404      0
load 100%, 64 B (B)                                  4.46   0.00   0.00      17.86      17.86    1489      0
window 10 us, skew 5 us                              0.51   0.00   0.00       2.04       2.04       7      0
window 10 us, skew 20 us                             0.68   0.00   0.00       2.71       2.71      10      0
window 1 ms, skew 5 us                               0.50   0.00   0.00       2.02       2.02     173      0
full table (B), 4 unique taps at 100%, 64 B         13.39   0.00   0.00      53.57      53.57    5956      0
repeats: 50 identical live frames on one tap         0.20   0.03   0.00       0.81       0.82      36     34
repeats: 50 identical live, 100%, 64 B               4.16   0.04   0.00      16.63      16.63    1343     46
repeats: 50 identical live, 100%, 64 B (B)          13.08   0.05   0.00      52.34      52.34    5810     46
identical on every tap, 100%, 64 B                   7.44   4.46   4.46      29.76      43.16       2   1489
identical on every tap, 100%, 64 B (B)               8.93   5.95   5.95      35.72      53.58       2   1489
identical, 1 ms window on every tap, 64 B            7.44   4.47   4.46      29.77      43.16       2   1489
identical, 1 ms window on every tap, 64 B (B)        8.93   5.95   5.95      35.72      53.58       2   1489
unique, then identical on every tap, 64 B           11.90   4.12   1.32      47.62      51.59    5954   1489
unique, then identical on every tap, 64 B (B)       14.88   5.52   0.00      59.52      59.52    7442   1489
unique, then identical, taps in phase, 64 B (B)     14.88   5.52   4.15      59.52      71.97    7445   1489
chains: every packet twice, 100%, 64 B              10.42   0.74   0.00      41.67      41.67    4467      2
chains: every packet twice, 100%, 64 B (B)          13.39   0.74   0.00      53.57      53.57    5956      2
chains: every packet twice, 100%, mixed (B)          3.10   0.18   0.00      12.40      12.40    1453      2
chains: full table (B), every frame twice, 64 B     14.88   0.00   0.00      59.52      59.52    7445      2
(332 s)
```

The scenarios of distinct packets lose no copy, as before. With W = 10 us and a 20 us skew every copy falls outside the window, as it must. The new scenarios all run at line rate:

- 50 identical frames live on one tap, with a copy of each on a second tap, now lose nothing. The first run of the model let 58 % of their copies through, because one digest could use only the 16 ways of its candidate buckets.
- One identical 64-byte frame on every tap, with skews up to 100 us and up to 999 us, keeps 1,489 frames in one chain and two table entries. Every copy is caught in both variants.
- Every frame sent twice on five taps (the last row) makes every digest need a companion in its primary's bucket, with 7,445 entries live. 120 of 160,000 frames (7.5e-4) found that bucket full and were untracked, and unique frames at the same load left none. With copies on two of the taps (the B row above it) 5 frames were untracked and 1 copy passed.

| Scenario | Missed rate, first run | Missed rate, this run |
|---|---|---|
| 50 identical live frames on one tap | 0.58 | 0 |
| window 10 us, skew 20 us | 0.999 (copies sent) | 1 (copies not caught) |
| every other scenario of the first run | 0 | 0 |

The second table counts table operations in the busiest millisecond of each run. It supports the table-rate derivation in the specification. In "unique, then identical, taps in phase" the table carries 14.88 M operations/s, the worst-case load, and 4.15 M/s of them directly follow a late companion write to their bucket. With the forwarding that the specification requires they cost 59.5 M of the 93.75 M cycles/s (margin 1.58). An interlock would have cost 72.0 M (margin 1.30). The same scenario with the taps out of phase has no such pairs, so the figure depends on how the copies line up, and the specification takes the worst case, 5.95 M/s, for the interlock.

Not checked here: the model runs at the operation level, so it counts late writes and their followers but not the pipeline itself. That is the table Murphi model's job, which still models the old table, and no RTL has the chains yet.

## Repeat gap sweep

Design review D1 found that the second live frame of a digest needs a companion in its primary's own bucket, so a repeat can be untracked under table pressure when a new digest is not. We added a sweep of the repeat gap to `make rates` and ran it on the same working tree, with the model also counting an untracked release as a table operation (design review D2). The whole run took 714 s. The scenario table above came out the same, and so did the operation figures except the last row, whose busiest millisecond now costs 59.54 M cycles/s with forwarding, up from 59.52, for its 120 untracked releases.

```
Repeat gap sweep: variant B, 64-byte frames at line rate, W = 1 ms, every packet sent again on its own tap after the gap.
Repeats are the frames sent again. Untracked frames are counted by the lookup step that left them untracked: step 2 with
all four candidate buckets full, step 4 with no free way for the companion in the primary's bucket.
scenario                                     frames  repeats  step 2  step 4  repeats at 4 missed rate entries
--------------------------------------------------------------------------------------------------------------
repeat gap 7 us, copies on tap 4 (B)         160000    64000       0       0      0.00e+00    0.00e+00    5956
repeat gap 20 us, copies on tap 4 (B)        160000    64000       0       2      3.13e-05    0.00e+00    5956
repeat gap 50 us, copies on tap 4 (B)        160000    64000       2      25      3.13e-04    1.56e-04    5956
repeat gap 100 us, copies on tap 4 (B)       160000    64000       3      92      1.09e-03    6.87e-04    5956
repeat gap 200 us, copies on tap 4 (B)       160000    64000       0     281      3.52e-03    1.78e-03    5956
repeat gap 300 us, copies on tap 4 (B)       160000    64000       1     506      6.41e-03    3.00e-03    5955
repeat gap 538 us, copies on tap 4 (B)       160000    64000       0     769      1.02e-02    4.66e-03    5956
repeat gap 700 us, copies on tap 4 (B)       160000    64000       0     674      8.84e-03    4.59e-03    5956
repeat gap 900 us, copies on tap 4 (B)       160000    64000       0     237      3.66e-03    1.81e-03    5956
repeat gap 1000 us, copies on tap 4 (B)      160000    64000       0       0      0.00e+00    0.00e+00    5956
repeat gap 7 us, 5 unique taps (B)           160000    80000       4       4      5.00e-05    0.00e+00    7445
repeat gap 20 us, 5 unique taps (B)          160000    80000      15      12      1.50e-04    0.00e+00    7445
repeat gap 50 us, 5 unique taps (B)          160000    80000      23      88      1.10e-03    0.00e+00    7445
repeat gap 100 us, 5 unique taps (B)         160000    80000      19     387      4.84e-03    0.00e+00    7443
repeat gap 200 us, 5 unique taps (B)         160000    80000      22    1040      1.30e-02    0.00e+00    7444
repeat gap 300 us, 5 unique taps (B)         160000    80000      11    1755      2.19e-02    0.00e+00    7445
repeat gap 538 us, 5 unique taps (B)         160000    80000       0    3002      3.75e-02    0.00e+00    7444
repeat gap 700 us, 5 unique taps (B)         160000    80000       0    2745      3.43e-02    0.00e+00    7445
repeat gap 900 us, 5 unique taps (B)         160000    80000       0    1393      1.74e-02    0.00e+00    7445
repeat gap 1000 us, 5 unique taps (B)        160000    80000       0       0      0.00e+00    0.00e+00    7445
(714 s)
```

- With tap 4 copying tap 0, the rate of repeats untracked at step 4 rises from nothing at 7 us to 1.0e-2 at 538 us and falls again, and 4.7e-3 of tap 4's copies pass at 538 us. The review's occupancy estimate gave 1.1 % at 538 us.
- With five unique taps the table holds 7,444 entries and the rate peaks at 3.75e-2 at 538 us. The review's estimate was 5.3 %.
- New digests are untracked at step 2 at most 23 times in 160,000 frames, so step 4 accounts for nearly every untracked frame at gaps over 50 us.
- At a gap of 1 ms, 16 cycles under W, no repeat was untracked in either setting. We have not worked out why the rate falls from 900 us to 1 ms, and took the figures as the model gives them.

## Companion in the buddy bucket

The change was not adopted. Its commits are kept in the history of main through merge e168190, whose tree is that of release 1.0's table, so `git show` or a checkout of a named commit gives the code that made these figures.

A companion may now take a way of the buddy bucket when its primary's bucket is full (design review B1, B2, B5). We ran the repeat gap sweep on the model of release 1.0 (commit 3c71017, exported with `git archive`, with the sweep printout of e83c6a5 copied in) and on the model of e83c6a5, each on seeds 1 to 6, with `python3 -m pdmodel rates --seed N --packets 40000 --only 'repeat gap'` and three runs at a time. Each run took 138 to 157 s. The printout now gives the step-2 frames that are not repeats (new at 2) and the fraction of repeats untracked at step 2 or 4 (repeats 2+4). Release 1.0 on seed 1 gives the same step-2 and step-4 counts as the sweep above.

Release 1.0, seed 1:

```
Repeat gap sweep: variant B, 64-byte frames at line rate, W = 1 ms, every packet sent again on its own tap after the gap.
Repeats are the frames sent again. Untracked frames are counted by the lookup step that left them untracked: step 2 with
all four candidate buckets full, step 4 with no free way for the companion. New at 2 are step-2 frames that are not repeats,
and repeats at 2+4 is the fraction of repeats untracked at either step.
scenario                                     frames  repeats  step 2  new at 2  step 4   repeats 2+4 missed rate entries
------------------------------------------------------------------------------------------------------------------------
repeat gap 7 us, copies on tap 4 (B)         160000    64000       0         0       0      0.00e+00    0.00e+00    5956
repeat gap 20 us, copies on tap 4 (B)        160000    64000       0         0       2      3.13e-05    0.00e+00    5956
repeat gap 50 us, copies on tap 4 (B)        160000    64000       2         1      25      3.28e-04    1.56e-04    5956
repeat gap 100 us, copies on tap 4 (B)       160000    64000       3         2      92      1.11e-03    6.87e-04    5956
repeat gap 200 us, copies on tap 4 (B)       160000    64000       0         0     281      3.52e-03    1.78e-03    5956
repeat gap 300 us, copies on tap 4 (B)       160000    64000       1         1     506      6.41e-03    3.00e-03    5955
repeat gap 538 us, copies on tap 4 (B)       160000    64000       0         0     769      1.02e-02    4.66e-03    5956
repeat gap 700 us, copies on tap 4 (B)       160000    64000       0         0     674      8.84e-03    4.59e-03    5956
repeat gap 900 us, copies on tap 4 (B)       160000    64000       0         0     237      3.66e-03    1.81e-03    5956
repeat gap 1000 us, copies on tap 4 (B)      160000    64000       0         0       0      0.00e+00    0.00e+00    5956
repeat gap 7 us, 5 unique taps (B)           160000    80000       4         2       4      7.50e-05    0.00e+00    7445
repeat gap 20 us, 5 unique taps (B)          160000    80000      15         8      12      2.37e-04    0.00e+00    7445
repeat gap 50 us, 5 unique taps (B)          160000    80000      23        13      88      1.22e-03    0.00e+00    7445
repeat gap 100 us, 5 unique taps (B)         160000    80000      19        14     387      4.90e-03    0.00e+00    7443
repeat gap 200 us, 5 unique taps (B)         160000    80000      22        19    1040      1.30e-02    0.00e+00    7444
repeat gap 300 us, 5 unique taps (B)         160000    80000      11        11    1755      2.19e-02    0.00e+00    7445
repeat gap 538 us, 5 unique taps (B)         160000    80000       0         0    3002      3.75e-02    0.00e+00    7444
repeat gap 700 us, 5 unique taps (B)         160000    80000       0         0    2745      3.43e-02    0.00e+00    7445
repeat gap 900 us, 5 unique taps (B)         160000    80000       0         0    1393      1.74e-02    0.00e+00    7445
repeat gap 1000 us, 5 unique taps (B)        160000    80000       0         0       0      0.00e+00    0.00e+00    7445
(157 s)
```

Buddy, seed 1:

```
Repeat gap sweep: variant B, 64-byte frames at line rate, W = 1 ms, every packet sent again on its own tap after the gap.
Repeats are the frames sent again. Untracked frames are counted by the lookup step that left them untracked: step 2 with
all four candidate buckets full, step 4 with no free way for the companion. New at 2 are step-2 frames that are not repeats,
and repeats at 2+4 is the fraction of repeats untracked at either step.
scenario                                     frames  repeats  step 2  new at 2  step 4   repeats 2+4 missed rate entries
------------------------------------------------------------------------------------------------------------------------
repeat gap 7 us, copies on tap 4 (B)         160000    64000       0         0       0      0.00e+00    0.00e+00    5956
repeat gap 20 us, copies on tap 4 (B)        160000    64000       0         0       2      3.13e-05    0.00e+00    5956
repeat gap 50 us, copies on tap 4 (B)        160000    64000       2         1       6      7.81e-05    6.25e-05    5956
repeat gap 100 us, copies on tap 4 (B)       160000    64000       2         1       6      9.38e-05    6.25e-05    5957
repeat gap 200 us, copies on tap 4 (B)       160000    64000       0         0      39      5.31e-04    1.88e-04    5957
repeat gap 300 us, copies on tap 4 (B)       160000    64000       1         1      66      8.28e-04    4.38e-04    5957
repeat gap 538 us, copies on tap 4 (B)       160000    64000       0         0     162      2.25e-03    1.09e-03    5956
repeat gap 700 us, copies on tap 4 (B)       160000    64000       0         0      44      6.41e-04    2.50e-04    5957
repeat gap 900 us, copies on tap 4 (B)       160000    64000       0         0       2      3.13e-05    0.00e+00    5956
repeat gap 1000 us, copies on tap 4 (B)      160000    64000       0         0       0      0.00e+00    0.00e+00    5956
repeat gap 7 us, 5 unique taps (B)           160000    80000       4         2       2      5.00e-05    0.00e+00    7445
repeat gap 20 us, 5 unique taps (B)          160000    80000      12         6       2      1.00e-04    0.00e+00    7445
repeat gap 50 us, 5 unique taps (B)          160000    80000      22        14      30      4.75e-04    0.00e+00    7445
repeat gap 100 us, 5 unique taps (B)         160000    80000      21        14      91      1.22e-03    0.00e+00    7445
repeat gap 200 us, 5 unique taps (B)         160000    80000      30        23     236      3.04e-03    0.00e+00    7445
repeat gap 300 us, 5 unique taps (B)         160000    80000      20        20     458      5.73e-03    0.00e+00    7445
repeat gap 538 us, 5 unique taps (B)         160000    80000       2         2     796      9.95e-03    0.00e+00    7445
repeat gap 700 us, 5 unique taps (B)         160000    80000       0         0     400      5.00e-03    0.00e+00    7445
repeat gap 900 us, 5 unique taps (B)         160000    80000       0         0      91      1.14e-03    0.00e+00    7445
repeat gap 1000 us, 5 unique taps (B)        160000    80000       0         0       0      0.00e+00    0.00e+00    7445
(141 s)
```

Worst row of each sweep:

| Seed | Step 2, 1.0 | Step 2, buddy | Repeats 2+4, 1.0 | Repeats 2+4, buddy | Missed rate, 1.0 | Missed rate, buddy |
|---|---|---|---|---|---|---|
| 1 | 23 | 30 | 3.75e-02 | 9.95e-03 | 4.66e-03 | 1.09e-03 |
| 2 | 29 | 34 | 3.63e-02 | 9.01e-03 | 5.19e-03 | 1.03e-03 |
| 3 | 28 | 28 | 3.73e-02 | 9.23e-03 | 4.19e-03 | 7.81e-04 |
| 4 | 35 | 31 | 3.76e-02 | 9.69e-03 | 4.75e-03 | 6.56e-04 |
| 5 | 34 | 34 | 3.72e-02 | 8.66e-03 | 4.78e-03 | 7.19e-04 |
| 6 | 30 | 38 | 3.70e-02 | 8.43e-03 | 4.66e-03 | 1.03e-03 |

- The step-2 ceiling of 43 was set from the release 1.0 runs alone (mean 29.8, standard deviation 4.4, plus three standard deviations) before the buddy runs were read. The buddy stays under it on every seed (38 at worst, mean 32.5).
- The bar of row B5 is missed. The worst fraction of repeats untracked is 9.95e-3 against 3.8e-3, and the worst fraction of copies missed 1.09e-3 against 4.7e-4. The buddy gains a factor of 3.8 and 4.8 where 10 was asked.
- Not run: the scenario list of `make rates` on all six seeds (only seed 1, below), and variant A in the sweep, which has no fifth tap.

Scenario list of `make rates` on the model of e83c6a5 (`python3 -m pdmodel rates --seed 1 --packets 40000`, 259 s with the sweep). Only the rows that differ from the runs above are shown, with the row behind the table-rate figure. The two scenarios that send every frame twice in variant B lose fewer frames, and the operation counts of the chains scenarios move by under 0.02 M cycles/s, because the model now counts a late write against a following operation on either bucket of the pair. The figure used in the table-rate derivation, 4.15 M/s of operations behind a late write in "taps in phase", is unchanged.

```
chains: every packet twice, 100%, 64 B (B)            50000    40000     10000        0    0.00e+00         0     29860
chains: full table (B), every frame twice, 64 B      160000   160000         0        0    0.00e+00        60    127860
chains: every packet twice, 100%, 64 B              10.42   0.74   0.00      41.66      41.68    4467      2
chains: every packet twice, 100%, 64 B (B)          13.39   0.74   0.00      53.57      53.58    5956      2
chains: full table (B), every frame twice, 64 B     14.88   0.00   0.00      59.54      59.54    7445      2
unique, then identical, taps in phase, 64 B (B)     14.88   5.52   4.15      59.52      71.97    7445   1489
```

## Candidates for the next attempt

The buddy falls short of the bar of design review B5 by a factor of about 2.6 in repeats untracked and 2.3 in copies missed. We tried five other table rules in the model. Each is selected with `--rule` on `python3 -m pdmodel rates`, and the default, `buddy`, is the table above (at 77c4218 seed 1 gives the same sweep as the buddy run above). The table keeps 4 subtables of 1,024 buckets of 4 ways in its 64 block RAMs. Every rule except `group` keeps today's reads. In cycle 0 every operation reads a bucket and its buddy in each subtable, on ports B and A, and a release finds the primary from the location in its wheel slot.

| Rule | New primary, among candidate buckets with a free way, ties to the lowest subtable | Companion |
|---|---|---|
| `buddy` | fewest valid ways in the bucket | lowest free way of the primary's bucket, else of the buddy |
| `pair` | fewest valid ways in the bucket and its buddy together | as `buddy` |
| `reserve` | a bucket whose pair holds fewer than 6 entries first, then as `buddy` | as `buddy` |
| `commit` | fewest primaries in the bucket and its buddy | as `buddy` |
| `spread` | as `commit` | lowest free way of whichever bucket of the pair has more free ways, the primary's bucket on a tie |
| `group` | as `buddy` | the primary's bucket, the buddy, then the other two buckets of the group of four (index bits 1:0) |

A digest holds at most two ways, its primary and its companion, and the companion always sits in the primary's pair. A pair with four primaries or fewer can therefore take every companion that its digests will need, and `commit` places a new digest in the candidate pair with the fewest digests. The model computes the count as valid ways plus single primaries, which is twice the number of primaries.

We ran `python3 -m pdmodel rates --seed N --packets 40000 --only 'repeat gap' --rule RULE` for seeds 1 to 6, three runs at a time, on an export of the commit named in the table (`pair` and `commit` at 77c4218, the others at eb881fc, which changes neither). Each run took 160 to 189 s. The figures are the worst row of the 20 in each run and the worst of the six seeds. The step-2 ceiling of 43 is on the step-2 column, as it was derived.

| Rule | Commit | Repeats untracked at 2 and 4 | Copies missed | Step 2 | New at 2 |
|---|---|---|---|---|---|
| release 1.0 | 3c71017 | 3.76e-2 | 5.19e-3 | 35 | 19 (seed 1 only) |
| `buddy` | e83c6a5 | 9.95e-3 | 1.09e-3 | 38 | 23 (seed 1 only) |
| `pair` | 77c4218 | 4.56e-3 | 4.06e-4 | 287 | 147 |
| `reserve` | eb881fc | 9.92e-3 | 8.75e-4 | 50 | 31 |
| `commit` | 77c4218 | 1.59e-3 | 3.75e-4 | 263 | 136 |
| `spread` | eb881fc | 1.00e-4 | 0 | 2 | 2 |
| `group` | eb881fc | 7.88e-4 | 6.25e-5 | 39 | 24 |
| Bar | | 3.8e-3 | 4.7e-4 | 43 | |

`spread`, seeds 1 to 6:

| Seed | Repeats untracked at 2 and 4 | Copies missed | Step 2 |
|---|---|---|---|
| 1 | 1.00e-4 | 0 | 0 |
| 2 | 5.00e-5 | 0 | 0 |
| 3 | 8.75e-5 | 0 | 2 |
| 4 | 5.00e-5 | 0 | 0 |
| 5 | 2.50e-5 | 0 | 0 |
| 6 | 1.00e-4 | 0 | 0 |

`spread` on seed 1:

```
command: python3 -m pdmodel rates --seed 1 --packets 40000 --only 'repeat gap' --rule spread
seed: 1
Repeat gap sweep: variant B, 64-byte frames at line rate, W = 1 ms, every packet sent again on its own tap after the gap.
Repeats are the frames sent again. Untracked frames are counted by the lookup step that left them untracked: step 2 with
all four candidate buckets full, step 4 with no free way for the companion. New at 2 are step-2 frames that are not repeats,
and repeats at 2+4 is the fraction of repeats untracked at either step.
scenario                                     frames  repeats  step 2  new at 2  step 4   repeats 2+4 missed rate entries
------------------------------------------------------------------------------------------------------------------------
repeat gap 7 us, copies on tap 4 (B)         160000    64000       0         0       0      0.00e+00    0.00e+00    5956
repeat gap 20 us, copies on tap 4 (B)        160000    64000       0         0       0      0.00e+00    0.00e+00    5956
repeat gap 50 us, copies on tap 4 (B)        160000    64000       0         0       0      0.00e+00    0.00e+00    5956
repeat gap 100 us, copies on tap 4 (B)       160000    64000       0         0       0      0.00e+00    0.00e+00    5956
repeat gap 200 us, copies on tap 4 (B)       160000    64000       0         0       0      0.00e+00    0.00e+00    5956
repeat gap 300 us, copies on tap 4 (B)       160000    64000       0         0       0      0.00e+00    0.00e+00    5956
repeat gap 538 us, copies on tap 4 (B)       160000    64000       0         0       0      0.00e+00    0.00e+00    5956
repeat gap 700 us, copies on tap 4 (B)       160000    64000       0         0       0      0.00e+00    0.00e+00    5956
repeat gap 900 us, copies on tap 4 (B)       160000    64000       0         0       0      0.00e+00    0.00e+00    5956
repeat gap 1000 us, copies on tap 4 (B)      160000    64000       0         0       0      0.00e+00    0.00e+00    5956
repeat gap 7 us, 5 unique taps (B)           160000    80000       0         0       0      0.00e+00    0.00e+00    7445
repeat gap 20 us, 5 unique taps (B)          160000    80000       0         0       0      0.00e+00    0.00e+00    7445
repeat gap 50 us, 5 unique taps (B)          160000    80000       0         0       0      0.00e+00    0.00e+00    7445
repeat gap 100 us, 5 unique taps (B)         160000    80000       0         0       0      0.00e+00    0.00e+00    7445
repeat gap 200 us, 5 unique taps (B)         160000    80000       0         0       0      0.00e+00    0.00e+00    7445
repeat gap 300 us, 5 unique taps (B)         160000    80000       0         0       0      0.00e+00    0.00e+00    7445
repeat gap 538 us, 5 unique taps (B)         160000    80000       0         0       1      1.25e-05    0.00e+00    7445
repeat gap 700 us, 5 unique taps (B)         160000    80000       0         0       8      1.00e-04    0.00e+00    7445
repeat gap 900 us, 5 unique taps (B)         160000    80000       0         0       4      5.00e-05    0.00e+00    7445
repeat gap 1000 us, 5 unique taps (B)        160000    80000       0         0       0      0.00e+00    0.00e+00    7445
(189 s)
```

- `pair` and `commit` place a new digest by its pair and leave the companion in the primary's bucket first, so the two buckets of a pair fill unevenly. At short gaps, where nearly every digest is chained for its whole life, new digests then find all four candidate buckets full. With five unique taps and a gap of 7 us, step 2 rises to 247 (`pair`) and 263 (`commit`) on seed 1, against 4 for `buddy`, and with copies on tap 4 the copies of those frames pass (3.75e-4 for `commit`).
- `spread` puts the companion in the emptier bucket of the pair, so both stay open to new primaries. It left at most 8 repeats of 80,000 untracked in any row, no copy was missed and step 2 never exceeded 2.
- `reserve` gains almost nothing, and its step 2 reached 50 on seed 5, over the ceiling. We think the least-loaded bucket seldom lies in a pair of 6 entries or more when a digest is placed, and the pair fills afterwards with the primaries of other digests, which the reserve does not hold back.
- `group` meets the bar on repeats and copies but falls short of `spread` by a factor of about 8 on repeats, and it cannot be built in the table's RAMs (below).

The scenario list of `make rates` with `spread` (`python3 -m pdmodel rates --seed 1 --packets 40000 --rule spread` at eb881fc, 332 s with the sweep) matches the buddy run above in every row but these:

```
chains: full table (B), every frame twice, 64 B      160000   160000         0        0    0.00e+00         0    127860
unique, then identical on every tap, 64 B (B)       14.88   5.52   0.00      59.52      59.53    7442   1489
unique, then identical, taps in phase, 64 B (B)     14.88   5.52   4.15      59.52      71.96    7445   1489
```

The 60 frames of the last chains scenario that the buddy left untracked are all tracked. The operation rate behind a late write in "taps in phase", 4.15 M/s, is unchanged.

### Cost in the table

| Rule | Reads in cycle 0 | RAM ports and block RAMs | Added logic |
|---|---|---|---|
| `pair` | as today | as today | cycle 2 counts valid ways over 8 ways per subtable instead of 4 and compares four counts of 0 to 8 |
| `reserve` | as today | as today | cycle 2 adds one "6 of 8 valid" term per subtable ahead of today's compare |
| `commit` | as today | as today | as `pair`, counting primaries (kind 01 or 10) instead of valid ways |
| `spread` | as today | as today | as `commit`, and at step 4 a compare of the free-way counts of the bucket and the buddy, which chooses the companion's bucket |
| `group` | four buckets per subtable for every operation | four reads of every way RAM in cycle 0, which has two ports | cycle 1 registers 32 more ways (2,304 flip-flops), cycle 2 selects the companion among 16 positions and searches 16 ways, and the late-write forward compares four buckets |

Nothing new is registered in cycle 1 by `pair`, `reserve`, `commit` or `spread`, because the buddy's ways are registered already, and the release is the same as today. The count of 8 ways and the compare of four counts sit on the placement path of cycle 2, parallel to the tag compare. Today's placement compares thermometer codes of 4 valid ways. With 8 ways we expect one or two more LUT levels there. Cycle 2 is the table's worst path out of context, so these levels must be checked in `make ooc-table`.

`group` cannot be built within the table's 64 block RAMs. A cycle 0 read of every bucket of the group takes 4 x 4 x 4 x 72 = 4,608 bits, and the 64 RAMs give 64 x 2 ports x 18 bits = 2,304 bits per cycle. It needs either a second copy of the table (64 more block RAMs, written alike in cycles 3 and 6), which leaves 12 / 10 of the 208 free in variants A / B, or two of the four reads in cycle 1. Port A carries the late write of an operation accepted 5 cycles earlier in that cycle, so the table would need a further hold, and the data of those reads would come a cycle after the rest and delay the writes of cycle 3. The primary would name the companion's bucket offset in bits 3:2.

### Recommendation

We propose `spread` for the next attempt. It meets the bar on every seed with a margin of about 38 on repeats (1.00e-4 against 3.8e-3), missed no copy and kept step 2 at 2 or less. It keeps the table's RAMs, ports, reads and the release unchanged, and it adds logic only to the placement and companion choice of cycle 2.

The model's audit, which checks every digest's chain after each operation, passed on seed 1 for `pair`, `commit`, `spread` and `group` in the rows of 538 us with five unique taps and 200 us with copies on tap 4. It was run from the engine directly, not through `rates`, and not for `reserve`.

No RTL has the rule, so the cycle 2 timing is an estimate. The table Murphi model models neither the placement nor the companion's choice of bucket. The scenario list ran on seed 1 only, and variant A is not in the sweep.

## Spread as the table's rule

At commit dbf2f36 the specification takes `spread` and it is the model's default rule. We ran the sweep again on that commit, exported with `git archive`, with `python3 -m pdmodel rates --seed N --packets 40000 --only 'repeat gap'` for seeds 1 to 6, three runs at a time, and the scenario list once with `python3 -m pdmodel rates --seed 1 --packets 40000`. The sweeps took 183 to 191 s each and the scenario list 319 s.

Every figure is identical to the `spread` runs of eb881fc above. The sweep of seed 1 differs from the printout above only in its command line and its time (188 s against 189 s), and the scenario list matches the three rows quoted for `spread`, with no frame untracked in "chains: full table (B), every frame twice, 64 B".

Worst row of each sweep, by repeats untracked at steps 2 and 4:

```
seed 1: repeat gap 700 us, 5 unique taps (B)         160000    80000       0         0       8      1.00e-04    0.00e+00    7445
seed 2: repeat gap 700 us, 5 unique taps (B)         160000    80000       0         0       4      5.00e-05    0.00e+00    7445
seed 3: repeat gap 700 us, 5 unique taps (B)         160000    80000       0         0       7      8.75e-05    0.00e+00    7445
seed 4: repeat gap 700 us, 5 unique taps (B)         160000    80000       0         0       4      5.00e-05    0.00e+00    7445
seed 5: repeat gap 700 us, 5 unique taps (B)         160000    80000       0         0       2      2.50e-05    0.00e+00    7445
seed 6: repeat gap 700 us, 5 unique taps (B)         160000    80000       0         0       8      1.00e-04    0.00e+00    7445
```

| Figure, worst of seeds 1 to 6 | Release 1.0 | `buddy` | `spread`, dbf2f36 | Bar |
|---|---|---|---|---|
| Repeats untracked at steps 2 and 4 | 3.76e-2 | 9.95e-3 | 1.00e-4 | 3.8e-3 |
| Copies missed | 5.19e-3 | 1.09e-3 | 0 | 4.7e-4 |
| Frames untracked at step 2, per 160,000 | 35 | 38 | 2 (seed 3, gap 900 us) | 43 |

No copy was missed on any seed, and step 2 left 2 frames untracked on seed 3 and none on the others. Not run: the scenario list on seeds 2 to 6, variant A in the sweep, and the audit on these runs. The spread table RTL (commits f13e939 and d4f00d9) agrees with `table_tb`'s reference and passes the spread cases (`runs/spread_tests.md`), but none of these rate figures has been compared with a simulation. The restructured spread table is the table of release 1.2 (`runs/ooc_table.md`, Spread rule, restructured), and these are its rates.

At commit 527ff53 the model counts a pair's primaries by kind, as the table does, instead of its valid ways plus its single primaries. The two counts are equal while every companion lies in its primary's pair, which only a host debug write can break. We reran the sweep on seeds 1 and 3 (`python3 -m pdmodel rates --seed N --packets 40000 --only 'repeat gap'`, 212 s each) and got the worst rows above again (8 and 7 repeats untracked at 700 us, 1.00e-4 and 8.75e-5, no copy missed, and on seed 3 the 2 frames untracked at step 2 at 900 us). Seeds 2, 4, 5 and 6 were not rerun.

### Rules tried in a scratch copy

Looking for a rule with cheaper placement logic, we added six rules to an uncommitted copy of the model of eb881fc and ran the sweep on seed 1 only (`--only 'repeat gap'`, 160 to 210 s each). The copy was not kept, so these figures cannot be reproduced from the repository, and they stand here only as a pointer for the next attempt.

| Rule | New primary | Companion | Worst repeats untracked | Worst copies missed |
|---|---|---|---|---|
| bucket primaries | fewest primaries in the bucket | the primary's bucket only | 2.19e-2 | 1.28e-3 |
| buddy placement, spread companion | fewest valid ways in the bucket | the emptier bucket of the pair | 1.17e-2 | 1.22e-3 |
| pair load, spread companion | fewest valid ways in the pair | the emptier bucket of the pair | 4.31e-3 | 9.38e-5 |
| pair primaries, then bucket load | fewest primaries in the pair, then fewest valid ways in the bucket | the emptier bucket of the pair | 2.00e-4 | 0 |
| pair primaries up to 4 | fewest primaries in the pair, counted up to 4 | the emptier bucket of the pair | 4.50e-4 | 0 |
| pair primaries up to 3 | the same, up to 3 | the emptier bucket of the pair | 2.67e-2 | 7.19e-4 |

Counting primaries exactly gave the same sweep as `spread`, whose placement key (valid ways plus single primaries in the pair) is twice the primary count while every companion sits in its primary's pair. A table without the buddy read cannot reach the bar with placement alone, and counting the pair's primaries only up to 4, which needs fewer count bits in the placement logic (its depth was not measured), keeps the bar with a margin of about 8 instead of 38.
