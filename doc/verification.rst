pallet-dedup verification
=========================

The top-level testbench drives the engine from a case file and writes a trace. The model then replays the case with the timestamps and register changes seen in the trace and compares every tool-port frame, its order, its wire time and every counter.

Case files
----------

A case file (``tests/cases/*.case``) is text, one event per line, ``#`` starting a comment. Times are simulation nanoseconds from the start of the run. The engine is ready at 100 us, so traffic starts no earlier. Hexadecimal fields have no prefix.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``P phy ppm``
     - receive clock offset of a PHY in ppm, before any event (default 0)
   * - ``F t phy flags hex``
     - a frame whose preamble starts at ``t``; ``hex`` is every byte from the destination address through the FCS; ``flags`` is ``-`` or ``E`` (RX_ER asserted on byte 20). A frame that would overlap the previous one on its PHY starts 12 bytes after it ends.
   * - ``W t addr data``
     - register write through the host bridge
   * - ``R t addr``
     - register read through the host bridge
   * - ``S t``
     - statistics snapshot
   * - ``K t phy stop`` / ``K t phy start``
     - stop or restart the PHY's receive clock
   * - ``END t``
     - last stimulus time; the testbench then waits until the wheel is empty and the tool ports are idle, takes a snapshot and reads every counter

Trace files
-----------

Times in a trace are core cycles ``cyc``, counted from the first core clock edge after the engine reset is released. A timestamp ``ts`` is the 20-bit value from the RTL, and the model unwraps it as ``cyc - ((cyc - ts) mod 2^20)`` using the ``cyc`` of its line.

.. list-table::
   :header-rows: 1

   * - Line
     - Written when
   * - ``REC cyc tap rec ts len digest fcs_ok len_ok tool``
     - a record is accepted by ``pd_core`` (``digest`` in hex)
   * - ``CFG cyc name value``
     - ``W`` when ``w_ack`` is asserted, ``T``, ``PREF`` or ``INGEST`` when the ``pd_core`` input changes
   * - ``TXHOLD cyc port value``
     - ``tx_hold`` of a tool port index changes
   * - ``TX cyc phy hex``
     - a frame leaves a PHY; ``cyc`` is the core cycle current when TX_EN rises for its preamble
   * - ``RD cyc addr data``
     - a register read returns
   * - ``SNAP cyc flags``
     - a snapshot response
   * - ``CNT i value``
     - counter ``i`` after the final snapshot
   * - ``DONE cyc``
     - the run ended normally

The checker pairs stimulus frames with ``REC`` lines in order per tap, matching length and digest. A stimulus frame with no matching record was dropped at SOF and must be counted in ``RX_SOF_DROP``.

Model
-----

The bit-exact model is the Python package ``pdmodel`` in ``model/``. It needs only the standard library and runs from the repository root with ``PYTHONPATH=model``. It replays frames with their taps, bytes and unwrapped timestamps, and register values with the core cycle at which each took effect, and it returns each tool port's frames in order with their due time, virtual start (in quarter cycles) and deadline, every counter and the reason for every freed buffer. Time is kept in unbounded core cycles, so it never wraps.

Decisions that the specification leaves to the model:

- The receive counters count every frame that the model is given, errors included. A frame with an FCS or length error skips the table and is counted in ``BAD_RECORDS``. A frame on a PHY that is not a tap, or whose SOF (``ts`` less 0.75 cycle a byte) falls while ``INGEST_EN`` is clear, is counted in ``RX_SOF_DROP``. No other SOF drop is modelled, and the checker passes no ``INGEST`` changes, because a frame dropped at SOF has no ``REC`` line and never reaches the model.
- The seed, mask, exclusions, ``SELECT_EN`` and ``PREFERENCE`` are taken at the frame's ``ts``. ``T`` and ``tx_hold`` are taken at the survivor's due time. ``STATS_CLEAR`` clears every counter at its cycle.
- A hold interval is half open, ``[start, end)``. The backlog is zero after a hold. An admitted frame counts as flushed (``ADMITTED`` and ``TX_RESET_DROP``) when a hold starts after its due time and no later than its virtual start, the only case in which it must still be queued.
- Core and SRAM resets and table debug accesses are not modelled.

Drop reasons are ``RX_FCS_ERR``, ``RX_LEN_ERR``, ``RX_SOF_DROP``, ``DUP_DROP``, ``REPLACED`` (the held copy that was replaced), ``WHEEL_FULL``, ``RATE_DROP`` and ``TX_RESET_DROP``.

.. list-table::
   :header-rows: 1

   * - Command
     - Use
   * - ``make model-test``
     - unit tests of the model
   * - ``make cases``
     - regenerate ``tests/cases/*.case`` and fail if they differ from the committed files
   * - ``make rates``
     - print the missed-duplicate table (about three minutes)
   * - ``python3 -m pdmodel check --case C --trace T --variant A``
     - check one testbench trace
   * - ``python3 -m pdmodel gen SCENARIO --variant A -o FILE``
     - write one case
   * - ``python3 -m pdmodel synth --case C --variant A``
     - write the trace that an engine agreeing with the model could produce, to test the checker

Checking a trace
~~~~~~~~~~~~~~~~

The checker pairs stimulus frames with ``REC`` lines as above. A parser may see a change of the seed, mask or exclusions up to 10 us after the host write, so a frame near such a write may carry either digest. It unwraps each ``ts`` with its ``cyc``, applies the ``CFG`` lines for ``W``, ``T`` and ``PREF`` at their cycles and turns the ``TXHOLD`` lines into hold intervals. Then it runs the model and checks the following:

- every ``REC`` digest, ``len_ok`` and ``fcs_ok`` (not judged for a length error) and, in variant A, the tool bit;
- each tap's timestamps do not go backwards and lie within 32 cycles of the stimulus EOF time, after the median offset between the two clocks is removed;
- each tool PHY's ``TX`` frames equal the model's in order, byte for byte, and no other PHY transmits;
- each ``TX`` cycle lies between the floor of the frame's virtual start and its deadline;
- every ``CNT`` equals the model's counter, with ``RX_SOF_DROP`` raised by the unpaired stimulus frames, and ``LATE`` and ``DOUBLE_FREE`` are zero;
- each snapshot flags a PHY whose clock is stopped and no PHY that is running;
- ``ID``, ``LATENCY`` and ``DELAY`` read back correctly, and ``DONE`` is present.

The RTL samples ``tx_hold`` when it issues a release, about ``D`` after the due time, so the model cannot know on which side of a hold edge such a release fell. A survivor whose due time lies within ``[edge - D - L, edge + L]`` of an edge, or an admitted frame still queued when a hold starts, may be sent or dropped. The checker accepts either, accepts a frame cut short by the reset, and compares that port's ``ADMITTED``, ``RATE_DROP``, ``TX_RESET_DROP``, ``TX_FRAMES`` and ``TX_BYTES`` within the number of such frames. It says so in a note. Frames on a PHY between a clock stop and 60 us after the restart, or during a receive reset, may be cut or never seen, and their receive counters get the same kind of tolerance.

The checker prints one line for each failed check and ends with ``N passed, M failed``. It exits non-zero on a failure, on a line that it cannot parse or when ``DONE`` is missing.

Generated cases
~~~~~~~~~~~~~~~

Each case begins with the command that wrote it and its variant, and its file name starts with the variant. Every case offsets the receive clocks by up to 100 ppm. Traffic starts at 105 us. W stays at its reset value unless a case changes it, because a decrease ramps at one cycle in four and would take almost 4 ms to reach 10 us. A case therefore ends about 1.3 ms after its last first copy, and a case with copies that miss their window runs to about 2.3 ms.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Variants
     - Contents
     - Simulated
   * - ``skew``
     - A, B
     - copies on every tap with skews from 0 to exactly 1 ms, some routed (new TTL and MACs)
     - 1.35 ms
   * - ``window_edge``
     - A
     - copies at skews of 1 ms and just under W at its maximum
     - 1.2 ms
   * - ``release_race``
     - A, B
     - copies aimed at the original's due cycle, three cycles early to three late
     - 2.3 ms
   * - ``replace_expiry``
     - B
     - higher-rank copies aimed at the held copy's due cycle, and a chain of replacements
     - 2.2 ms
   * - ``preference``
     - B
     - reversed ranks with two taps equal, copies in every order
     - 1.3 ms
   * - ``min_max``
     - A, B
     - 64, 1,518 and tagged 1,522-byte frames, length errors from 60 to 2,100 bytes, maximum frames at line rate
     - 1.5 ms
   * - ``fcs_errors``
     - A, B
     - bad first copies (FCS and RX_ER), bad later copies, all copies bad, errors mixed into traffic
     - 1.4 ms
   * - ``full_bucket``
     - A, B
     - 17 live frames sharing ``digest[39:0]`` and their copies on two taps
     - 1.3 ms
   * - ``same_tap``
     - A, B
     - identical frames repeated on one tap, with and without copies
     - 1.4 ms
   * - ``ttl_mac``
     - A, B
     - IPv4 and IPv6 copies differing in TTL, hop limit, checksum and MACs, untagged, 802.1Q and 802.1ad, 64 to 1,518 bytes, and near misses that are not copies
     - 1.5 ms
   * - ``oversubscribed``
     - A, B
     - unique traffic at line rate on every tap into one tool port with ``T`` at its floor, then into both (A)
     - 1.2 ms
   * - ``idle_gap``
     - A, B
     - traffic, 6 ms of silence, then two taps of minimum frames at line rate carrying copies of each other
     - 7.2 ms
   * - ``w_step``
     - A, B
     - W stepped down, up, down and up again with frames pending, copies near the moving window edge
     - 2.2 ms
   * - ``debug_read``
     - A
     - table debug reads during traffic, a debug write refused during traffic and accepted once idle
     - 1.5 ms
   * - ``tx_reset``
     - A, B
     - a transmit reset of each tool port while survivors are released, asserted while the port is idle
     - 1.4 ms
   * - ``rx_stop``
     - A
     - a tap's RXC stopped in mid-frame and restarted, the other taps near line rate
     - 1.3 ms
   * - ``snapshot_stop``
     - A
     - a snapshot, counter reads and MDIO access with one RXC stopped, and a snapshot after it rejoins
     - 1.35 ms

The full-bucket frames are found by solving the CRC. The digest has no final inversion, so flipping a set of fed bits changes it by the XOR of the changes of the single bits. The generator records the change that each of 64 payload bits makes, eliminates over GF(2) on the low 40 bits, and uses distinct combinations from the null space, which change only bits 63 to 40.

Missed-duplicate rates
~~~~~~~~~~~~~~~~~~~~~~

``make rates`` runs the engine on synthetic traffic and prints, with its command line and seed, the fraction of duplicate copies that reached a tool port. The base scenario is variant A with two copies, a skew of 100 us between them, 50 % of line rate per tap, mixed sizes (7:4:1 of 64, 576 and 1,518 bytes) and W of 1 ms. Each row changes one of these: skews of 0, 100 us, 500 us and 1 ms, two to five copies (five in variant B), loads of 10, 50 and 100 % with 64-byte and mixed frames, and windows of 10 us and 1 ms. Timestamps lag the EOF by two to four cycles at random. Two rows show the limits. One loads the table with four unique streams of minimum frames at line rate in variant B, so about 6,000 entries are live. The other sends one frame every 20 us on one tap, with a copy on another tap, so about 50 identical frames are live and only 16 of them can be tracked.
