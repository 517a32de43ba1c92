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
