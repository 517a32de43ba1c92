pallet-dedup specification
==========================

The engine removes duplicate copies of packets that several network taps deliver to one analysis tool. Every received frame is written to an external delay buffer, a digest of its invariant bytes is looked up in a pending table, and the survivors leave on the tool ports in first-arrival order once their window has passed. One source tree builds two variants, selected by the top-level parameter ``VARIANT``.

.. list-table::
   :header-rows: 1

   * - Variant
     - Tap PHYs
     - Tool PHYs
     - Policy on a copy
   * - A
     - 0 to 3
     - 4 and 5
     - drop the later copy
   * - B
     - 0 to 4
     - 5
     - a copy from a tap of higher preference replaces the held one, which is freed

The device is the LFE5U-85F, speed grade 8, in the CABGA756 package. Both images use one pin file and one set of shell regions.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
   * - RGMII receive and MAC
     - ``pd_rx_port``, ``pd_rgmii_rx``, ``pd_mac_rx``, ``pd_rx_stats``
     - rx0 to rx5
   * - Parser and digest
     - ``pd_parser``
     - rx of its tap
   * - Buffer packer
     - ``pd_packer``
     - rx of its tap
   * - Ingress merge
     - ``pd_merge``
     - core
   * - Pending table
     - ``pd_table``
     - core
   * - Timing wheel, record RAMs, reclaim
     - ``pd_wheel``, ``pd_records``
     - core
   * - Egress admission
     - ``pd_admit``
     - core
   * - SRAM arbiter and controllers
     - ``pd_sram``, ``pd_sram_io``
     - sram, sram capture
   * - Egress reader and transmit MAC
     - ``pd_sram_reader``, ``pd_tx_port``, ``pd_mac_tx``, ``pd_rgmii_tx``
     - sram, tx
   * - Host bridge, registers, statistics, MDIO
     - ``pd_host``, ``pd_bridge``, ``pd_regs``, ``pd_stats``, ``pd_mdio``
     - usb, core
   * - Clocks, resets, clock monitor
     - ``pd_clocks``, ``pd_clock_monitor``
     - ref, core

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ref
     - 25 MHz
     - oscillator on a PLL input pin in bank 0
   * - core
     - 93.75 MHz (10.667 ns)
     - PLL 0, 25 MHz / 4 x 15 = 93.75 MHz, VCO 750 MHz
   * - sram
     - 150 MHz
     - PLL 0, VCO / 5
   * - sram capture
     - 150 MHz, phase from the SRAM budget
     - PLL 0, VCO / 5
   * - tx, tx90
     - 125 MHz at 0 and 90 degrees
     - PLL 1, 25 MHz x 5, VCO 625 MHz
   * - rx0 to rx5
     - 125 MHz, +-100 ppm
     - PHY RXC
   * - usb
     - 60 MHz
     - bridge clock output

Core and tx come from the same reference, so the ratio of the tool-port byte rate to the core clock is exactly 4/3, and one wire byte is exactly 3 quarter core cycles.

Time and the ordering rule
--------------------------

Core time ``now`` is a 20-bit count of core cycles (it wraps after 11.18 ms). All comparisons of times are modular: ``a`` is not later than ``b`` when ``(b - a) mod 2^20 < 2^19``. ``now`` reaches each receive domain as a Gray code through a two-flop synchronizer, and the packer samples it on the receive cycle after the last FCS byte. That sample is the frame's timestamp ``ts``. The sample lags true time by two to four core cycles and varies by up to two cycles between taps.

Table operations are applied in the order (key, class, tap):

- A lookup has key ``ts`` and class 1. Among lookups of equal key the lower tap goes first.
- A release has key ``due``, the due time stored in its wheel slot, and class 0. At equal key a release goes before every lookup. The window is therefore half open, and a copy whose ``ts`` equals its original's ``due`` misses and becomes a new first copy.
- A host debug read has no key. It is issued in a cycle where no traffic operation is eligible, so its order against traffic is free.

The merge issues the earliest candidate once ``key <= now - D``. ``D`` is 96 cycles (1.024 us). It must exceed the latency from a frame's EOF sample to its record reaching the merge, which is at most 3 rx cycles of packer, 6 core cycles through the record FIFO and 2 cycles of merge registers, well under 20 cycles. A record whose ``ts`` is earlier than the key of an operation already issued is late. It is counted (``LATE``) and issued next, so its order may then differ from the model.

Due time and the window ``W``
-----------------------------

A survivor's due time is ``due = ts + W_eff(ts)``, computed once at its lookup and stored in its wheel slot. ``W_eff(t)`` is the window in force at core time ``t``:

- A write of ``W`` takes effect at the core cycle ``c`` at which the register changes. Its new segment starts with ``W_start = W_eff(c)`` of the previous segment.
- For ``t >= c``, an increase gives ``W_eff(t) = W_new``. A decrease gives ``W_eff(t) = max(W_new, W_start - floor((t - c) / 4))``, a ramp of one cycle in every four.
- A later write of ``W`` is held in the register block until the merge has issued an operation with key ``>= c`` of the previous write, or has no operation waiting with a key before ``now - D``, so at most two segments are ever needed by pending lookups and an idle engine never holds the write. The register write completes only then.

Because ``ts + W_eff(ts)`` never decreases, due times are in ring order and the wheel is released from its head. During a ramp releases can come at most 4/3 as fast as arrivals, so table operations peak at 7.44 + 9.92 = 17.4 M/s.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Range (core cycles)
     - Default
     - Derivation
   * - ``W``
     - 938 to 93,766
     - 93,766
     - 10 us rounds up to 938. 1 ms is 93,750, and the guard of 16 covers the four-cycle timestamp spread plus 9.4 cycles of reference error at 100 ppm over 1 ms.
   * - ``T``
     - 1,605 to 32,767
     - 4,688 (50.0 us)
     - The floor is ``L`` plus one maximum wire frame, 1,542 bytes x 0.75 = 1,157 cycles. The ceiling keeps a tap's live records under 2,048 (below).
   * - ``L``
     - 448, fixed
     - 448 (4.78 us)
     - Latency bound from due time to first byte on the wire (below).
   * - ``D``
     - 96, fixed
     - 96 (1.024 us)
     - Merge delay (above).

Writes outside a range are clamped to it.

Digest
------

The parser computes a 64-bit digest as a reflected CRC-64 with the ECMA-182 polynomial (``0xC96C5795D7870F42`` reflected form), initial value ``SEED`` and no final inversion. For each byte ``b`` that is kept, ``crc = crc64_byte(crc, b)`` as in ``pd_pkg``. The frame's bytes are numbered from 0 at the first byte of the destination address, and the last four bytes (the FCS) are never fed. A byte at offset ``i`` is skipped when any of these holds:

- ``i < 64`` and bit ``i`` of ``MASK`` is set. The default mask skips bytes 0 to 11, the MAC addresses.
- It lies in an excluded IP field that is enabled in ``EXCLUDE``: the IPv4 TTL (L3 + 8), the IPv4 header checksum (L3 + 10, L3 + 11) or the IPv6 hop limit (L3 + 7).

The L3 offset is 14, or 18 when the EtherType at bytes 12 and 13 is 0x8100 or 0x88A8, in which case the inner EtherType is at bytes 16 and 17. A frame is IPv4 when that EtherType is 0x0800 and the high nibble of byte L3 is 4, and IPv6 when the EtherType is 0x86DD. Fields beyond the end of the frame are simply absent. After the last data byte the length term is fed as two bytes, ``n mod 256`` then ``n / 256``, where ``n`` is ``len - 4`` with ``len`` saturated at 2,047 as below, so a frame longer than 2,047 bytes (a length error, which skips the table) still has a defined digest. ``EXCLUDE`` bits 3 (skip an outer VLAN tag) and 4 (skip the IPv4 identification) are reserved for the digest-mask extension and read as zero.

The bucket index in subtable ``s`` is ``digest[10s+9:10s]``. The stored tag is ``digest[63:12]`` in every subtable.

Tool-port select (variant A)
----------------------------

The parser also computes one select bit. For IPv4 it is the XOR of all bits of the source and destination addresses (L3 + 12 to L3 + 19), for IPv6 of L3 + 8 to L3 + 39, and 0 for other frames. Because XOR is symmetric, both directions of a flow get the same bit. The bit is forced to 0 when ``CONTROL.SELECT_EN`` is clear. It is carried in the record and the wheel slot. Bit 0 selects PHY 4 and bit 1 PHY 5. In variant B every survivor goes to PHY 5 and the bit is ignored.

Receive path and buffer
-----------------------

The MAC accepts 1000 Mb/s RGMII only. A frame starts at the SFD after a preamble of 0x55 bytes and ends when RX_DV falls. Its length ``len`` counts the bytes after the SFD, FCS included, and saturates at 2,047. A frame is a length error when ``len < 64`` or ``len > 1522``, and otherwise an FCS error when RX_ER was asserted in it or its FCS is wrong.

The delay buffer is one memory of 512K words of 64 bits, split into eight rings of 64K words. Tap ``t`` uses ring ``t``, and the SRAM address is ``{t, word}``. Byte ``k`` of a frame is held in word ``addr + k / 8`` at bits ``[8(k mod 8)+7 : 8(k mod 8)]``. SRAM 0 stores bits 31:0 and SRAM 1 bits 63:32, each with one even parity bit per byte. At most 191 words (1,528 bytes) are stored, and a longer frame is a length error.

At SOF the packer allocates the next record index ``head_rec`` and the word address ``head_addr``. It drops the frame at SOF (``RX_SOF_DROP``) when ingest is disabled, the core is sweeping or the tap is in reset, ``(head_addr - tail_addr) mod 2^16 > 65,536 - 192`` or ``(head_rec - tail_rec) mod 2^11 = 2,047``. A dropped frame is still counted by the MAC counters. After EOF the packer advances ``head_addr`` by ``frame_words(len)`` and sends a record (``record_t``) to the core. The core returns its tail (``tail_t``) through a handshake synchronizer.

Records and reclaim
-------------------

The core keeps for each tap a record RAM of 2,048 x 27 bits (``recinfo_t``), a held bit per record, ``next_rec`` and ``next_addr`` (just after the last record received) and ``tail_rec`` and ``tail_addr``. A record is written and marked held when it arrives. Every buffer is freed exactly once, by one of these:

- the merge, for a record with a length or FCS error, which skips the table
- the table, for a copy dropped at lookup or a held copy replaced in variant B
- the merge, when the wheel is full (``WHEEL_FULL``)
- admission, for a survivor dropped for rate or while its tool port's transmit domain is in reset
- the egress reader, once it has issued the frame's last SRAM read, or when it flushes the frame

A free of a record that is not held is counted in ``DOUBLE_FREE`` and otherwise ignored. Reclaim advances ``tail_rec`` over records that are no longer held but never past ``next_rec``, and sets ``tail_addr`` to the address after the reclaimed frame. A tap therefore holds at most 1.488 records/us x (W + T + L) = 1.488 x (1,000.2 + 349.5 + 4.8) = 2,015 records, under 2,048.

Pending table
-------------

The table has 4 subtables of 1,024 buckets of 4 ways, 16,384 entries of 72 bits (``entry_t``) in 64 block RAMs, each subtable being 16 RAMs of 1,024 x 18. An operation reads one bucket in each subtable, decides, and writes at most one way. Operations do not overlap. An operation reads on its first cycle and writes on its fourth, and the next operation reads no earlier than the cycle after that write. The table therefore needs no interlock or forwarding, and its capacity is 93.75 / 4 = 23.44 M operations/s, 1.58 times the 14.88 M/s of five taps of minimum-size frames and 1.35 times the 17.4 M/s peak of a ramp.

Lookup of record ``r`` from tap ``t``:

1. A way matches when it is valid, its tag equals ``r.digest[63:12]`` and its tap set lacks ``t``. The first match in the order subtable 0 to 3, way 0 to 3 is taken.
2. On a match the tap set gains ``t``. In variant A, ``r`` is freed (``DUP_DROP[t]``). In variant B, when ``rank(t) > rank(held tap)``, the entry's handle becomes ``r``'s and the held buffer is freed (``REPLACED[t]``), and otherwise ``r`` is freed (``DUP_DROP[t]``). The wheel slot and its due time stay as they are.
3. With no match, the candidate bucket with the fewest valid ways is chosen, ties going to the lowest subtable, and the lowest free way there gets ``{1, tag, 1 << t, handle}``. A tracked slot with its location is appended to the wheel (``SURVIVORS[t]``).
4. With all four buckets full, an untracked slot holding the handle is appended (``SURVIVORS[t]`` and ``UNTRACKED[t]``). Its copies are not caught.
5. The merge checks the wheel before it issues a lookup. When the wheel has no room, counting the slots promised to operations in flight, the record is freed without a lookup (``WHEEL_FULL``), even if it is a copy, because an entry inserted without a slot would never be released.

A release reads the location in its slot, takes the entry's current handle and writes the way invalid. An untracked slot carries its handle. Either way the handle, due time and tool bit go to admission.

Identical frames from one tap are distinct packets, so each needs its own entry, and the 16 ways of one digest's candidate buckets bound how many identical live frames can be tracked. Beyond that they are untracked and their copies pass.

Egress admission
----------------

Admission keeps for each tool port a virtual backlog ``B`` in quarter core cycles (a wire byte is 3, a core cycle 4) and the due time ``t_ref`` of the last survivor offered to it. For a survivor with due time ``d`` and length ``len``:

1. ``B = max(0, B - 4 (d - t_ref))`` and ``t_ref = d``.
2. When the port's transmit domain is in reset or being flushed, the survivor is freed (``TX_RESET_DROP``).
3. Otherwise it is admitted when ``B + 4 L <= 4 T``, and then ``B = B + 3 (len + 20)`` (``ADMITTED``). If not, it is freed (``RATE_DROP``).

The virtual start ``d + B / 4`` bounds the wire start from below, and ``L`` bounds the real start from above, so every admitted frame's first byte leaves by ``ts + W_eff(ts) + T``. When ``(now - t_ref) mod 2^20 >= 2^17`` and ``B > 0`` the backlog is set to zero, which keeps an idle port from wrapping and changes no decision, because ``B / 4 < 2^16``.

Latency bound ``L``
-------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - Merge delay ``D``
     - 96
   * - Merge backlog behind a burst (five lookups and five releases at one key)
     - 40
   * - Table, wheel read, record read and admission
     - 16
   * - Descriptor FIFO to the sram domain
     - 6
   * - Whole frame read, 191 words, sharing the SRAM with the other tool port
     - 256
   * - Frame FIFO to the tx domain and MAC start
     - 16
   * - Total, rounded up
     - 448

Tool ports and the egress reader
--------------------------------

The SRAM arbiter serves reads before writes, in round robin within each class, one access per sram cycle. A read of a frame waits until its tap's written-up-to pointer has passed the frame's last word. The reader moves whole frames into the port's frame FIFO (512 words, room for two maximum frames) and the transmit MAC starts a frame only when all of it is in the FIFO. It sends 7 bytes of 0x55, the SFD, the stored bytes with their FCS and at least 12 bytes of gap.

Resets and clock loss
---------------------

Power-up and PLL lock release the core, sram and tx domains through per-domain reset synchronizers, asserted asynchronously and released synchronously. Statistics and the register file are cleared only at power-up and by ``CONTROL.STATS_CLEAR`` (counters only).

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - rx ``n`` (``RESET.RX[n]`` or loss of RXC)
     - The MAC, parser and packer of PHY ``n`` are reset and a partial frame is discarded. The FIFO pointers are kept, so words and records already sent are still used. The domain is held in reset until its record FIFO is empty, so ``next_rec`` and ``next_addr`` are steady when the packer loads them. On release the packer restarts from them, and any allocation it never reported is abandoned.
   * - tx ``n`` (``RESET.TX[n]`` or tx PLL unlock)
     - The transmit MAC and the frame FIFO of PHY ``n`` are reset. Admission frees every survivor offered to the port. The reader frees every queued descriptor, including a frame partly read, and drops the words that return for the port meanwhile. Admission resumes, with ``B = 0``, only when the reset has ended and the flush is complete.
   * - core or sram (``RESET.CORE``, ``RESET.SRAM``)
     - The whole engine except the register file, statistics and host bridge is reset. Either request is stretched to four core cycles and resets the core and sram domains together, and with them every rx and tx domain. The table, held bits and wheel are cleared by a sweep of 2,048 cycles, and no packer accepts a frame until it ends.
   * - usb
     - The host bridge drops a partial command. Registers are unaffected. A request already passed to the core still executes, its response is dropped, and the next command waits until it has finished.

The clock monitor in the core domain watches a toggle from each receive domain. With no edge for 64 core cycles the tap is down and its rx domain is held in reset. Once edges have been seen for 4,096 cycles (43.7 us) without a gap, and its record FIFO is empty, the rx reset is released and the tap rejoins with no system reset. A stopped usb clock stops only the command stream, and a command already in the core completes and is answered when the clock returns.

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Held off by
   * - Record FIFOs into the core
     - ``rec_ready`` low until the sweep has ended (``pd_core``)
   * - Packer at SOF
     - a drop until the end of the sweep reaches the tap through the control link, whose value after an engine reset is zero (``pd_packer``)
   * - Word FIFOs into the arbiter
     - ``wr_ready`` low in the sram reset and in the cycle after it (``pd_sram``)
   * - Descriptor FIFOs from admission
     - ``desc_ready`` low while the core reset is asserted (``pd_sram_reader``)
   * - Table operations
     - ``op_ready`` low while the sweep runs (``pd_table``)
   * - Free FIFO
     - both sides reset with the engine (``pd_sram``)
   * - Frame FIFOs
     - the sram side held in reset while its tx domain is in reset (top level)
   * - Receive MAC
     - no SOF is recognized while the rx domain is in reset (``pd_mac_rx``)
   * - Transmit MAC
     - TX_EN low (``pd_mac_tx``)
   * - FIFO bridge
     - strobes high and ``usb_d`` released (``pd_bridge``)

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Synchronizer
     - Maximum routed delay
   * - core
     - rx n
     - ``now``
     - Gray code, two flops
     - one rx period, 8 ns
   * - rx n
     - sram
     - buffer words
     - async FIFO, Gray pointers
     - one sram period, 6.67 ns
   * - rx n
     - core
     - records
     - async FIFO, Gray pointers
     - one core period
   * - core
     - rx n
     - tail, digest configuration, ingest enable, head on rejoin
     - handshake synchronizer
     - one rx period
   * - core
     - sram
     - descriptors
     - async FIFO
     - one sram period
   * - sram
     - core
     - frees
     - async FIFO
     - one sram period
   * - sram
     - tx
     - frame words
     - async FIFO
     - one tx period
   * - rx n, tx
     - core
     - clock monitor toggles
     - two flops
     - one core period
   * - core
     - every domain
     - resets
     - asynchronous assert, two-flop release
     - one period of the destination
   * - usb
     - core
     - register requests and responses
     - handshake synchronizer
     - one core period
   * - rx n, tx, core
     - core
     - statistics snapshot
     - handshake synchronizer per domain
     - one core period

Derived sizes and rates
-----------------------

The sizes below follow from the line rate. A minimum frame takes 84 bytes of wire time (672 ns, exactly 63 core cycles), so a tap delivers at most 1.488 Mpps and five taps 7.44 Mpps. The worst stored ratio is that of a 1,521-byte frame, which is stored as 191 words (1,528 bytes) and takes 1,541 bytes of wire time. A tap therefore writes at most 0.992 Gb/s, or 15.49 M words/s.

Table rate
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Entries
     - 16,384 of 72 bits (1,179,648 bits)
     - 4 subtables x 1,024 buckets x 4 ways
   * - Block RAMs
     - 64
     - four 1,024 x 18 slices per way, 16 ways
   * - Worst-case load
     - 14.88 M operations/s
     - a lookup and a release for each of 7.44 M frames/s
   * - Load at the peak of a ramp
     - 17.36 M operations/s
     - 7.44 M lookups and 4/3 x 7.44 = 9.92 M releases
   * - Sustained capacity
     - 23.44 M operations/s
     - one operation every 4 core cycles, 93.75 / 4
   * - Margin
     - 1.58 and 1.35
     - 23.44 / 14.88 and 23.44 / 17.36

The worst case must be covered 1.5 times, which needs 1.5 x 14.88 = 22.32 M operations/s, and the table gives 23.44. Operations never overlap, so back-to-back copies of one digest cause no stall and the capacity does not depend on the traffic. A decrease of ``W`` holds the load at 17.36 M/s for as long as the ramp runs, up to 4 x 92,828 cycles (3.96 ms), and the margin is then 1.35. The table still keeps up and the merge backlog does not grow, but the margin of 1.5 is not met during a ramp.

Wheel and table occupancy
~~~~~~~~~~~~~~~~~~~~~~~~~

A slot is appended when its lookup is issued, at ``ts + D`` plus the merge backlog, and removed when its release is issued, at ``due + D`` plus the merge backlog. It therefore lives ``W_eff`` plus at most the 40-cycle backlog of the ``L`` table, 93,806 cycles at the largest ``W``. ``L`` and ``T`` run after the release, while admission and the descriptor FIFO hold the survivor, so they take no slot, even with ``T`` at its maximum of 32,767. A table entry lives exactly as long as its slot.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Slots in use, ``W`` = 93,766 and ``T`` = 32,767
     - 5 x ceil(93,806 / 63) = 5 x 1,489 = 7,445, and one lookup in flight
   * - Wheel
     - 8,192 slots of 36 bits in 16 block RAMs of 2,048 x 9
   * - Margin
     - 746 slots (9.1 %)
   * - Live table entries
     - at most 7,445, which is 45.4 % of 16,384

If a slot were kept until its frame left, it would live ``W + D + L + T`` = 127,077 cycles, and five taps would need 5 x ceil(127,077 / 63) = 10,090 slots. The wheel relies on slots leaving at release.

Records per tap
~~~~~~~~~~~~~~~

A record is held from its allocation at SOF until its free, and reclaim returns records to the packer in order. Every free comes by ``ts + W_eff(ts) + T``, because the reader frees a frame at its last read and the MAC sends the first byte only after that. Timestamps only grow on one tap, so the in-order reclaim adds nothing to this bound. We add 52 cycles from SOF to the timestamp of a minimum frame (48 cycles of bytes and 4 of sampling lag) and about 35 cycles for the held-bit clear, reclaim and the control link back to the packer.

At the largest ``W`` and ``T`` a tap then holds at most ceil((52 + 93,766 + 32,767 + 35) / 63) = ceil(126,620 / 63) = 2,010 records, against the 2,047 that the packer can allocate. The bound of 2,015 under Records and reclaim counts ``L`` on top of ``T`` and is the looser of the two.

Buffer rings
~~~~~~~~~~~~

A ring holds 64K words (512 KiB). At 15.49 M words/s it lasts 65,536 / 15.49 M = 4.23 ms, and at the plain line rate of 15.63 M words/s 4.19 ms. The longest record life, 126,620 cycles (1.351 ms), covers at most 15.49 M/s x 1.351 ms = 20,925 words. With the 191 words of a frame being received a ring holds about 21,100 words, against the 65,344 that the packer allows before it starts a frame. At line rate the record count, not the ring, is the closer limit.

SRAM bandwidth and arbiter
~~~~~~~~~~~~~~~~~~~~~~~~~~

The two SRAMs run in lockstep as one 64-bit memory of 150 M accesses/s (9.6 Gb/s), and 70 % of it is 105 M/s (6.72 Gb/s). The arbiter issues one access per sram cycle. Reads go first, in round robin between the tool ports, and the taps share what is left in round robin. A read is never issued in the cycle after a write, because the write data still holds the bus when the read data would return. A reader issues a frame's reads back to back, so this idle cycle comes at most once per frame read.

.. list-table::
   :header-rows: 1

   * - Demand in M accesses/s, 1,521-byte frames
     - A
     - B
   * - Writes, 15.49 per tap
     - 61.97
     - 77.47
   * - Reads, 15.49 per tool port
     - 30.99
     - 15.49
   * - Idle cycles before reads, one per frame read (0.081 M frames/s per port)
     - 0.16
     - 0.08
   * - Total
     - 93.12
     - 93.04
   * - Share of 150 M/s
     - 62.1 %
     - 62.0 %

Both variants stay within the budget of 105 M/s with about 11.9 M/s to spare. The data alone is 92.96 M x 64 bits = 5.95 Gb/s against 6.72. Minimum frames give less, 74.4 M/s in A and 72.9 M/s in B with their 1.49 M idle cycles per port.

Reads take at most 31.2 M/s in variant A, so with every tap waiting each still gets (150 - 31.2) / 4 = 29.7 M words/s, 1.9 times what it writes. In variant B the share is (150 - 15.6) / 5 = 26.9 M words/s, 1.7 times. A tap's write stage takes a word at most every second cycle (75 M/s), which is not a limit. A frame read holds the SRAM for up to 191 cycles, or 382 while both ports read, and in that time a tap's word FIFO gains at most 40 words (2.55 us at 15.63 M words/s).

FIFOs and handshakes
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - FIFO
     - Module
     - Clocks
     - Depth x width
     - Block RAMs
     - Reason for the depth
   * - Record FIFO
     - ``pd_rx_port``
     - rx n to core
     - 16 x 125
     - 0
     - A tap sends at most one record per 63 core cycles and the core takes one per cycle once ready, so a few entries suffice. 16 is the depth of one distributed RAM cell. The packer drops a frame at SOF when more than 14 are in use, which leaves room for the new record and for the previous frame's record, still in the parser at that SOF.
   * - Word FIFO
     - ``pd_rx_port``
     - rx n to sram
     - 512 x 80
     - 3
     - It must take a whole maximum frame while the SRAM serves frame reads. 80 bits need three 512 x 36 RAMs, which give 512 entries. The packer drops a frame at SOF when more than 320 are in use (512 less 191 words for the frame and 1 for the last word of the previous frame).
   * - Record queue
     - ``pd_merge``
     - core
     - 16 x 97 per tap
     - 0
     - A record waits ``D`` and the 40-cycle backlog, 136 cycles, so at most 3 per tap are queued at line rate. A full queue holds back the record FIFO.
   * - Release queue
     - ``pd_merge``
     - core
     - 8 x 35
     - 0
     - The merge stops issuing releases with 8 outstanding, so the queue never overflows. Admission takes one per cycle.
   * - Offer queue
     - ``pd_admit``
     - core
     - 4 x 62 and a head register
     - 0
     - It covers the two-cycle record RAM read. A release is taken only while fewer than 5 are in flight or queued.
   * - Free queues
     - ``pd_records``
     - core
     - 4 x 14 per source
     - 0
     - The four sources are served in round robin, one free per cycle. The table's queue gets at most one free per 4-cycle operation and never fills.
   * - Descriptor FIFO
     - ``pd_sram_reader``
     - core to sram
     - 1,024 x 41 per tool port
     - 3
     - Admission holds a port's backlog to ``4 (T - L)`` quarter cycles plus the frame admitted, 129,528 at the largest ``T``. That is 514 minimum frames of 252 quarter cycles, two more than 512 entries hold.
   * - Free FIFO
     - ``pd_sram``
     - sram to core
     - 16 x 16
     - 0
     - Each reader frees one frame per frame read, and the core takes a free from it at least every fourth cycle. While it is full the readers wait, so no free is lost.
   * - Frame FIFO
     - ``pd_tx_port``
     - sram to tx
     - 512 x 70 per tool port
     - 2
     - It holds two maximum frames (382 words), so one frame is read while the previous one is sent. The MAC starts a frame only when all of it is in the FIFO, and the reader starts one only with room for all of it.
   * - Receive FIFO
     - ``pd_bridge``
     - usb
     - 4 x 8
     - 0
     - Read strobes run two edges ahead of the samples, so a strobe is raised only with room for every byte in flight.

.. list-table::
   :header-rows: 1

   * - Handshake
     - Module
     - Clocks
     - Contents
     - Timing
   * - Control link
     - ``pd_rx_port``
     - core to rx n
     - tail, sweep done, ``INGEST_EN`` and the digest configuration, 163 bits
     - Sent again as soon as a transfer ends. A transfer takes 3 rx and 3 core cycles each way, so a change reaches the packer and parser within two transfers, about 0.25 us.
   * - Request and response
     - ``pd_host``
     - usb to core and back
     - 50 and 32 bits
     - one host command at a time
   * - Snapshot and clear
     - ``pd_stats``, ``pd_rx_stats``
     - core to every rx and tx domain and back
     - request toggles and acknowledge toggles
     - The shadow counters hold still from the acknowledgement to the next request and are read without a synchronizer.
   * - Frame count
     - ``pd_tx_port``
     - sram to tx
     - 10-bit Gray count of frames written
     - A frame is counted a cycle after its last word is written.

Block RAM and LUT budget
~~~~~~~~~~~~~~~~~~~~~~~~

Block RAMs are counted here from the memory sizes in the RTL. The LUT figures are the requirements' estimates.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUTs, estimate A / B
     - RAMs, estimate A / B
     - RAMs in the RTL, A / B
   * - RGMII MAC, FIFOs and counters (6)
     - 12,000
     - 24
     - 16 / 17 (3 per tap for the word FIFO, 2 per tool port for the frame FIFO)
   * - Parser and digest (4 / 5)
     - 11,200 / 14,000
     - 8 / 10
     - 0
   * - Pending table
     - 6,500 / 7,300
     - 64
     - 64
   * - Timing wheel, record RAMs and reclaim
     - 4,500
     - 36
     - 32 / 36 (wheel 16, and per tap 3 for the 2,048 x 27 record RAM and 1 for 2,048 x 9 of held bits and word counts)
   * - SRAM controllers and buffer writers (2)
     - 6,000
     - 8
     - 0
   * - Egress admission and readers (2 / 1)
     - 4,400 / 2,200
     - 8 / 4
     - 6 / 3 (descriptor FIFOs)
   * - Host bridge, registers and statistics
     - 3,500
     - 4
     - 0
   * - Total
     - 48,100 / 49,500
     - 152 / 150
     - 118 / 120
   * - Device
     - 83,640
     - 208
     - 208

The synthesized LUT and block RAM figures of each unit, in both variants, are recorded in ``runs/``. So far only the receive and transmit ports have been run, and the run record "Out-of-context timing of the receive and transmit ports" found 3 block RAMs in a tap port and 2 in a tool port, as counted here.

Figures that contradict
-----------------------

Where two figures disagree we keep the external one, that is the package's, the part's or the arithmetic of external figures, and record the arithmetic here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Arithmetic
     - Kept
   * - The requirements put the SRAMs "along the bottom".
     - The bottom edge of the CABGA756 has bank 4 (24 I/O) and bank 8 (13 I/O, taken by the configuration flash), 37 in all, against 2 x 64 = 128 SRAM pins.
     - The package's pin count. SRAM 0 is placed in bank 6 and SRAM 1 in bank 3, the lower bank of each side, with 64 I/O each.
   * - The requirements give the SRAMs "about 65 pins each".
     - 19 address, 36 data, clock, CEN#, CE#, ADV/LD#, WE# and four byte writes make 64. OE# is tied low on the board, because the part drives its data pins only in read-data cycles.
     - 64, which fills bank 6 or bank 3 exactly.
   * - The requirements use "about 235 of the package's 365 I/O".
     - The port table in the interface document counts 1 + 1 + 36 + 36 + 3 + 18 + 38 + 72 + 1 + 8 + 2 + 4 = 220. The package's banks hold 56 + 48 + 48 + 64 + 24 + 64 + 48 + 13 = 365 (banks 0 to 4 and 6 to 8). The estimate of 6 x 12 + 3 + 2 x 65 = 205 leaves 30 for the bridge, reference clock and reset, which take 17.
     - 220 of 365, with 145 spare.
   * - The requirements' unit table against their totals of 48,100 / 49,500 LUTs and 152 / 150 RAMs.
     - LUTs in A are 6 x 2,000 + 4 x 2,800 + 6,500 + 4,500 + 2 x 3,000 + 2 x 2,200 + 3,500 = 48,100, and in B 12,000 + 14,000 + 7,300 + 4,500 + 6,000 + 2,200 + 3,500 = 49,500. RAMs in A are 24 + 8 + 64 + 36 + 8 + 8 + 4 = 152, and in B 24 + 10 + 64 + 36 + 8 + 4 + 4 = 150.
     - The sums match. There is no contradiction.
   * - The requirements give "6.7 Gb/s at 70%".
     - 0.7 x 64 bits x 150 MHz = 0.7 x 9.6 Gb/s = 6.72 Gb/s.
     - 6.72 Gb/s, or 105 M accesses/s.
   * - The requirements say a 1 ms window holds at most 7,440 entries.
     - 5 x 1,488 = 7,440 counts exactly 1 ms. With the 16-cycle guard in ``W`` and the 40-cycle merge backlog a slot lives 93,806 cycles, and five taps hold 5 x 1,489 = 7,445.
     - 7,445, still 45.4 % of the table and under half.

Missed-duplicate rates
----------------------

The model gives these rates with ``make rates`` (``python3 -m pdmodel rates --seed 1 --packets 40000``). The run record "Missed-duplicate rates from the model" in ``runs/`` keeps the output.

.. list-table::
   :header-rows: 1

   * - Scenario (variant A unless named, 2 copies, 100 us skew, 50 % load, mixed sizes, W = 1 ms)
     - Missed rate
   * - skew 0, 100 us, 500 us, 1 ms
     - 0
   * - 2, 3, 4 copies, 5 copies (B)
     - 0
   * - load 10 %, 50 %, 100 %, 64-byte and mixed frames, and 100 % in B
     - 0
   * - W = 10 us with a 5 us skew
     - 0
   * - W = 10 us with a 20 us skew (copies outside the window)
     - 0.999
   * - about 6,000 live entries (B, four unique taps at line rate)
     - 0
   * - 50 identical live frames on one tap
     - 0.58

No scenario with distinct packets left a survivor untracked. Identical frames on one tap are the exception: beyond 16 live copies of one digest they are untracked, and their copies pass.

Models
------

The bit-exact model in ``model/`` takes the frames with their taps, bytes and RTL timestamps, and the register writes with the core cycle at which each took effect. It produces each tool port's frames in order with their virtual start times and every statistics counter.

Protocol models
---------------

Two Murphi models in ``model/murphi/`` are run by ``make model``, and the run record "Protocol models" in ``runs/`` keeps their figures.

The ownership model follows each buffer from SOF allocation through the record and word FIFOs, the held bits and reclaim, the wheel, admission, the descriptor FIFO, the egress reader, the free FIFO and the frame FIFO, with a tap that loses its clock at any time and rejoins, and a transmit reset at any time. It checks that a buffer is freed once, is never allocated, reclaimed or rewritten while a read is still to be issued, is never read before its own words are written, and that admitted frames leave or are flushed in order with no deadlock. It leaves out addresses and frame lengths (a record is its own buffer), the table's contents (a lookup may drop, insert, replace any held copy of another tap or find the wheel full), timestamps and the core and SRAM sweep, and it has one tool port, 2 taps of 3 records, 2 wheel slots and queues of one or two entries. Its channels are untimed.

The table model runs the merge and the table cycle by cycle and compares them after every write with a reference that applies each operation at once in (key, class, tap) order. It has 3 taps, 2 subtables of 1 bucket of 1 way, a 3-slot wheel and 4 frames, with W = 5, D = 2 and a record latency of at most one cycle. It leaves out changes of W, admission, debug reads and the order of ways in a bucket. It found no fault. A lookup never sees an entry at or past its due time, so a copy on its original's release key misses, a replacement one cycle before expiry is the handle released, and a full bucket is never full because of an entry already due.

These rules were decided from the ownership model:

- The rejoin transfer carries ``next_rec``, ``next_addr``, ``tail_rec`` and ``tail_addr`` together. A tail transfer in flight when the tap goes down is dropped, because a stale tail would move the packer's tail backwards.
- The written-up-to pointer of a tap advances only at the last word of a complete frame. Words of a frame abandoned at a clock loss must not move it, or the first shorter frame written at the same address after the rejoin can be read before its own words are written.
- The transmit flush is a request from the core, raised when the core sees the reset, and an acknowledgement from the reader, given when it has freed every queued descriptor and any frame partly read, even when the reset has already ended. The core ignores an acknowledgement of an earlier request. A flush that is reported only while the reader sees the reset leaves admission blocked for good after a short reset. The request is raised after the last descriptor write and crosses with the same synchronizer depth as the descriptor FIFO pointers, so no descriptor admitted before the block can reach the reader after the acknowledgement.
