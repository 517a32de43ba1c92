# Missed-duplicate rates from the model

We ran `make rates` (the model's own engine, seed 1, 40,000 packets per scenario) at commit 908df12, which added the model. The run took 211 s. A missed duplicate is a copy that reached a tool port after the first copy of its packet.

```
command: python3 -m pdmodel rates --seed 1 --packets 40000
seed: 1
Missed duplicates are copies that reached a tool port after the first of their packet.
Base scenario: variant A, 2 copies, skew 100 us, 50% of line rate per tap, mixed sizes (7:4:1 of 64, 576 and 1,518 bytes), W = 1 ms.
scenario                                         frames  packets    copies   missed missed rate untracked rate drop
-------------------------------------------------------------------------------------------------------------------
skew 0                                            80000    40000     40000        0    0.00e+00         0         0
skew 100 us                                       80000    40000     40000        0    0.00e+00         0         0
skew 500 us                                       80000    40000     40000        0    0.00e+00         0         0
skew 1 ms                                         80000    40000     40000        0    0.00e+00         0         0
2 copies                                          80000    40000     40000        0    0.00e+00         0         0
3 copies                                         120000    40000     80000        0    0.00e+00         0         0
4 copies                                         160000    40000    120000        0    0.00e+00         0         0
5 copies (B)                                     200000    40000    160000        0    0.00e+00         0         0
load 10%, 64 B                                    80000    40000     40000        0    0.00e+00         0         0
load 50%, 64 B                                    80000    40000     40000        0    0.00e+00         0         0
load 100%, 64 B                                   80000    40000     40000        0    0.00e+00         0         0
load 10%, mixed                                   80000    40000     40000        0    0.00e+00         0         0
load 50%, mixed                                   80000    40000     40000        0    0.00e+00         0         0
load 100%, mixed                                  80000    40000     40000        0    0.00e+00         0         0
load 100%, 64 B (B)                               80000    40000     40000        0    0.00e+00         0         0
window 10 us, skew 5 us                           80000    40000     40000        0    0.00e+00         0         0
window 10 us, skew 20 us                          80000    40000     40000    39973    9.99e-01         0        28
window 1 ms, skew 5 us                            80000    40000     40000        0    0.00e+00         0         0
full table (B), 4 unique taps at 100%, 64 B       50000    40000     10000        0    0.00e+00         0     29933
repeats: 50 identical live frames on one tap      20000     5000      5000     2910    5.82e-01      5231         0
(211 s)
```

Every skew up to 1 ms, every copy count and every load loses no copy. The two scenarios that do are expected:

- With W = 10 us and a 20 us skew every copy falls outside the window, as it must.
- Fifty identical live frames on one tap overflow the 16 ways that one digest's candidate buckets offer. 58 % of their copies pass. This is the limit stated in the specification under "Pending table", and it is listed as a known issue.

The table in the "full table" scenario held about 6,000 live entries with no untracked survivor. Its drops are admission drops of an oversubscribed tool port, not misses.
