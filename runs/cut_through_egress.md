# Cut-through egress and transmit underrun

The egress reader now reads a frame in bursts of up to `BURST_WORDS` (16) words, each once the frame FIFO has room for the burst and the words still pending, and drops its request between bursts. The transmit port counts a frame as startable on its 16th word, or on the EOF word of a shorter frame, and the MAC starts from that count. A MAC that finds the next word missing when its first byte is due sends the inverted FCS of the bytes sent so far under TX_ER, drops the frame's remaining words up to its EOF word and then steps the sent count and `TX_UNDERRUN` (counter group 17).

The receive MAC of 32f4c2f does not elaborate, because it still names `MAX_FRAME`. `make lint`, the three syntheses and the top-level cases below were therefore run on a copy of the tree with that one name replaced by `FRAME_MAX_HIGH`. The same copy was made of 32f4c2f for the figures marked "before".

## Unit testbenches

| Target | Result on d80ccd5 |
|---|---|
| `make unit-sram` | 8 passed, 0 failed in Icarus and in Verilator |
| `sram_tb` with frames up to 9,600 bytes (a local copy, lengths changed only) | 8 passed, 0 failed in Icarus |
| `make rxtx-test` | stops at `rxtx-lint` on `pd_mac_rx` (`MAX_FRAME`), as on 32f4c2f |
| `tx_port_tb` alone, Icarus and Verilator | 0 passed, 1 failed, 20 errors in each |
| `host-iverilog-A`, `host-iverilog-B` | 10 checks failed in each, the same 10 as on 32f4c2f (`WINDOW` and `TICK` reset values and clamps) |

Every error of `tx_port_tb` comes from the new behaviour, and the testbench has not yet been rewritten for it:

- Frames 35 (600 bytes, a word every 41 sram cycles) and 37 (300 bytes, every 26) start after 16 words and underrun after 160 and 200 bytes. Each shows 4 bytes with TX_CTL low on the falling edge, a short length and a byte mismatch at the inverted FCS.
- `TX_FRAMES` and `TX_BYTES` miss those two frames, which count in `TX_UNDERRUN` instead.
- The first snapshot sees `sent_gray` one step short, because frame 37's EOF word is still being written when the check runs. The later checks see every step.
- Frames 38, 39, 41 and 42 start before their last word is written.

A local testbench fed the transmit port with stalls and checked the wire bytes in Python. Two frames underran (after 160 of 600 bytes and 320 of 1,000), each ended with exactly the bitwise inverse of `zlib.crc32` of the prefix under TX_ER, and 11 frames of 64 to 9,600 bytes, including a 9,600-byte frame with a 2,000-cycle stall at word 600, left whole. The counters read 11 frames, 20,347 bytes and 2 underruns, and `sent_gray` stepped 13 times.

In the run with frames up to 9,600 bytes, reader 0 left between 5 and 77 sram cycles without a grant between two bursts of one frame (1,069 bursts). Five is the least that the reader allows, because the next burst's room check waits until the last grant of the burst is in the pending count.

The reader checks in simulation that the count owed never falls below zero. With `handed` tied low in a copy of the reader, `sram_tb` prints the error 5 times and fails.

## Out-of-context timing

The netlists were made from d1543b1, and the later commits change only simulation checks and comments. `make rxtx-ooc` stops on the receive port, so the transmit port's netlist was made with its own target and placed with the same command. `make ooc-sram` ran as is. Post-route figures, seed 1:

| Unit | Clock | Target | Before (32f4c2f) | After |
|---|---|---|---|---|
| `pd_tx_port` | clk_tx | 166 | 191.20 | 193.99 |
| `pd_tx_port` | clk_sram | 200 | 235.18 | 239.58 |
| `pd_sram`, A | clk_sram | 200 | 198.33 FAIL | 221.83 |
| `pd_sram`, A | clk_core | 125 | 146.37 | 147.23 |
| `pd_sram`, B | clk_sram | 200 | 216.54 | 221.34 |
| `pd_sram`, B | clk_core | 125 | 145.20 | 146.26 |

The transmit port grows from 494 to 678 LUTs and from 712 to 883 flip-flops. Its worst tx path is still the frame FIFO's RAM output into the MAC's staging register (4.26 ns clock to output and 0.89 ns of route), not the running CRC. On seeds 2, 3 and 4 the transmit port reaches 172.44, 186.15 and 165.37 MHz on clk_tx, so seed 4 misses by 0.63 MHz on that same route (1.78 ns). We tried the RAM output register of `pd_async_fifo` (`OUT_REG`) on the frame FIFO. The out-of-context flow reads the port without `SYNTHESIS`, so the register is built in the fabric, and the MAC's read enable then reaches its 70 clock enables through the FIFO's load logic (1.29 ns of logic and 4.94 ns of route on seed 1). That form reached 160.41, 167.84, 165.29 and 178.41 MHz on seeds 1 to 4, so the change was not kept. The route from the RAM to the staging register is left for the full-device runs, where the tx clock runs at 125 MHz. The SRAM unit meets both clocks on seeds 2 to 4 in both variants after the change, with clk_sram at 213.77, 222.67 and 210.44 MHz in A and 222.97, 217.96 and 200.84 MHz in B. The missed seed 1 of A before the change was on the reader's state (1.40 ns of logic, 2.40 ns of route), and the spread between seeds is larger than the change.

## Synthesis

After is the RTL of f62a9ec, which differs from the last commit only in simulation checks and comments.

| Image | LUT4 | CCU2C | Flip-flops | DP16KD |
|---|---|---|---|---|
| A, before | 23,566 | 3,828 | 30,745 | 136 |
| A, after | 23,971 | 3,934 | 31,284 | 136 |
| B, before | 24,394 | 3,987 | 31,887 | 139 |
| B, after | 24,462 | 4,037 | 32,138 | 139 |

The fallback image synthesizes (3,182 LUT4). `make pack-A` and `make pack-B` pass the I/O register check. `make lint` gives no warning that 32f4c2f does not also give.

## Top-level cases

The top-level cases cannot pass at 32f4c2f. The packer still counts stored words in 8 bits and stops at 176 (1,199 mod 256), and its word FIFO rule subtracts 1,201 from 512. With those two lines also patched in both copies, six A cases (`a_oversubscribed`, `a_tx_reset`, `murphi_a_tx_reset_pulse`, `a_core_reset_egress`, `a_snapshot_tx_unlock`, `a_idle_gap`) fail with the same checker messages before and after the change, and with no PHY, bridge, SRAM or TX_ER error. The frames leave about 109 core cycles earlier after the change. The failures themselves (due times one cycle late, outcomes that differ from the model, a nonzero `DOUBLE_FREE`) are the same before and after it.

### Planted underrun

On the patched copy of the change, `a_oversubscribed` in A was run with a local addition to `tb_top` that forces `dut.u_sram.read_open` low for 15 us, starting 24 sram cycles after reader 0 is granted the first word of a frame of more than 100 words. While it is forced the arbiter grants no read, and because a write is granted only when no reader requests, the taps' writes wait as well.

| Event | Time (ns) |
|---|---|
| read grants stopped | 1,163,816.6 |
| `u_mac.starved` on PHY 4 | 1,175,812 |
| read grants resumed | 1,178,816.6 |
| `u_tx.underrun` on PHY 4 (EOF word dropped) | 1,180,420 |

The frame left as 164 bytes, 160 of the 1,518-byte frame and then the bitwise inverse of the CRC-32 of those 160 bytes (checked with `zlib.crc32` on the trace), with TX_ER on the last 4. The testbench's PHY model reported exactly two errors for it (TX_ER in a frame, and the bad FCS). The other 136 frames of the run, 95 of them after the underrun, had good FCS, the reader never reported more frames sent than handed, and `TX_FRAMES` and `TX_BYTES` of PHY 4 were 88 and 10,588 against 89 and 12,106 in a run with a 3 us stall from the same point, which did not underrun. The testbench does not read counter group 17, so `TX_UNDERRUN` was seen only in the transmit port run above.

## Not checked

- No committed case plants an underrun, and no B case ran with the packer patched.
- The full device was not placed and routed.
