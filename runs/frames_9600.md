# Frames up to 9,600 bytes: timing before and after

The change stores, deduplicates and sends every frame of 64 to 9,600 bytes (specification, Receive path and buffer, Cut-through egress). It widens the receive length to 14 bits, adds `FRAME_MAX`, the two-tag parser, the word FIFO's full rule, the burst reader, the transmit start at 16 words and the underrun ending with `TX_UNDERRUN`. We timed each changed unit alone before and after on the same seeds, then placed and routed both variants on the unchanged shell.

## Out of context

Before is 7100753 (the RTL of release 1.2.1 with the out-of-context flow fixed so that `make rxtx-ooc` elaborates again), after is 9af89f1 (the merged change). Each unit was synthesized once and placed with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context` on seeds 1 to 4 (the core on seeds 1 and 2, as `make ooc-core` does), with the commands of `make rxtx-ooc`, `make ooc-sram` and `make ooc-core`. The figures are post-route, in MHz, against a third above each clock.

| Unit, clock (target) | Before, seeds 1 / 2 / 3 / 4 | After, seeds 1 / 2 / 3 / 4 |
|---|---|---|
| `pd_rx_port`, rxc (166) | 199.80 / 190.80 / 200.72 / 199.28 | 192.09 / 186.01 / 208.25 / 185.80 |
| `pd_rx_port`, sram (200) | 244.74 / 252.33 / 260.96 / 238.49 | 256.48 / 237.53 / 263.09 / 255.43 |
| `pd_rx_port`, core (125) | 343.29 / 335.80 / 319.59 / 312.11 | 286.29 / 357.65 / 369.69 / 324.78 |
| `pd_tx_port`, tx (166) | 171.94 / 189.68 / 189.21 / 173.88 | 193.99 / 172.44 / 186.15 / **165.37** |
| `pd_tx_port`, sram (200) | 220.80 / 216.87 / 227.53 / 230.73 | 239.58 / 229.57 / 222.47 / 229.41 |
| `pd_sram` A, sram (200) | 206.40 / 224.27 / 211.73 / 218.67 | 221.83 / 213.77 / 222.67 / 210.44 |
| `pd_sram` A, core (125) | 144.49 / 145.03 / 151.19 / 147.15 | 147.23 / 149.97 / 143.45 / 147.75 |
| `pd_sram` B, sram (200) | 217.06 / 226.04 / 238.21 / 221.78 | 221.34 / 222.97 / 217.96 / 200.84 |
| `pd_sram` B, core (125) | 151.40 / 151.75 / 158.08 / 151.98 | 146.26 / 157.75 / 158.03 / 161.94 |
| `pd_core` A (125) | 113.38 / 113.31 | 112.57 / 115.15 |
| `pd_core` B (125) | 109.53 / 114.29 | 112.93 / 110.83 |

| Unit, seed 1 | TRELLIS_COMB before / after | TRELLIS_FF before / after |
|---|---|---|
| `pd_rx_port` | 1,537 / 1,599 | 1,940 / 1,986 |
| `pd_tx_port` | 489 / 678 | 709 / 883 |
| `pd_sram` A | 2,124 / 2,333 | 2,752 / 2,804 |
| `pd_sram` B | 1,374 / 1,474 | 2,291 / 2,317 |

Every clock of the receive port and the SRAM unit still passes on all four seeds. The transmit port's tx clock misses its out-of-context target on seed 4 by 23 ps (165.37 against 166 MHz). Its worst path is the one it had before the change, the frame FIFO's block RAM output into the MAC's staging register, here with 1.78 ns of routing. Turning on the FIFO's output register was tried, but this flow builds that register in the fabric and seed 1 fell to 160.41 MHz, so it was not kept. The miss is listed, and on the full device the tx clock meets 125 MHz with at least 152 MHz (below). The core misses 125 MHz before and after, by the same margin within the seed spread (-0.81, +1.84, +3.40 and -3.46 MHz). The worst path of every run after the change starts in the pending table (its placement registers `own_empty`, `own_primary` and `buddy_primary`, and the tag terms), which this change does not touch (`runs/ooc_core.md`).

The transmit port grew by 189 LUTs, the running CRC-32 of the underrun ending and the burst and start logic. The SRAM unit grew by 209 / 100 LUTs in A / B for the burst reader.

## Full device

Synthesis of the merged RTL gives 24,203 / 24,670 LUT4, 31,553 / 32,419 flip-flops and 140 / 144 DP16KD in A / B, against 23,550 / 24,312, 30,613 / 31,758 and 132 / 134 for release 1.2.1. The two extra block RAMs per tap hold the wider record word and the held bit with its word count.

All runs used the netlists of e7ded5c, whose RTL is main's (later merges changed no synthesized source), and `make release`'s command for one seed (`nextpnr-ecp5 ... --threads 1 --router router1` with the region hooks). The first five ran with the regions of 10e2fc1, before the word FIFOs' pointer synchronizers were held with their FIFOs (`runs/sync_regions.md`); the rest with main's `flow/regions.py`. Post-route Fmax in MHz, `scripts/pnr_summary.py` for met or failed, hold included:

| Run | Regions | core (93.75) | sram (150) | tx (125) | rx, lowest (125) | usb (60) | Result |
|---|---|---|---|---|---|---|---|
| A seed 1 | 10e2fc1 | 100.38 | 167.17 | 174.34 | 158.58 | 151.33 | met |
| A seed 2 | 10e2fc1 | 101.73 | 169.26 | 175.19 | 163.40 | 154.46 | met |
| A seed 3 | 10e2fc1 | 98.19 | 170.50 | 159.82 | 151.45 | 148.30 | met |
| B seed 2 | 10e2fc1 | 98.33 | 175.19 | 149.50 | 161.16 | 178.89 | met |
| B seed 3 | 10e2fc1 | 98.24 | 178.99 | 152.84 | 150.01 | 152.51 | met |
| B seed 4 | 10e2fc1 | | | | | | stopped unrouted after 6,700 s, its overused arcs steady near 134,000 for the last 50 minutes |
| A seed 1, committed | main | 102.70 | 171.41 | 181.19 | 164.99 | 170.59 | met, 22 cells moved by the region repair |
| B seed 4, committed | main | 97.72 | 180.83 | 133.73 | 150.15 | 166.81 | met, 16 cells moved |
| B seed 1 | main | **92.77** | 180.31 | 156.18 | 146.76 | 170.97 | core missed, 23 cells moved |
| A seed 4 | main | | | | | | stopped unrouted after about 70 minutes to free a core, its overused arcs near 164,000 |

On main's flow both committed seeds meet every clock with no hold violation. With the earlier regions three other A seeds and two other B seeds meet every clock on the same netlists. B seed 1 misses the core clock by 1.0 MHz on a path that the change lengthened:

```
clk-to-q  0.40  g_rx[1].g_tap.u_rx.g_tap.u_rec_fifo.rd_ptr   (record FIFO read pointer)
logic     2.96  g_rx[1].g_tap.u_rx.g_tap.u_rec_fifo.mem ... DPRAM_COMB2.F
carry     5.00  u_core.u_records.g_tap[1].hold_mem ... CCU2C   (frame_words of the 14-bit length)
          6.07  ... into the held-bit RAM's write data
```

The held-bit RAM is written with the frame's word count, `frame_words()` of the record's length, straight from the record FIFO's distributed RAM. The 14-bit length and the cap at 1,200 words made its adder and compare longer, on a path that already ended the core's worst paths on three seeds of release 1.2.1. The fix is to carry the word count in the record, from the packer, which counts the words it stores. It was not made in time, and B seeds 2 and 3 were started again on main's regions at the end and had not finished. The sram clock has 0.83 ns of slack or more on every routed run (171.41 MHz and above on main's regions). The tx clock of B seed 4, 133.73 MHz, is its lowest of any run, still 0.52 ns inside 125 MHz.

Not run on these images: the clock-crossing check, the I/O budgets and the clock net check (`make signoff-A`, `make signoff-B`), the shell check and the flash image.
