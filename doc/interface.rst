pallet-dedup interface
======================

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Standard
     - Use
   * - ``clk_ref``
     - 1
     - in
     - LVCMOS33
     - 25 MHz reference
   * - ``rst_n``
     - 1
     - in
     - LVCMOS33
     - board reset, active low
   * - ``phy_rxc[n]``, ``phy_rx_ctl[n]``, ``phy_rxd[n][3:0]``
     - 6 x 6
     - in
     - LVCMOS25
     - RGMII receive of PHY n
   * - ``phy_txc[n]``, ``phy_tx_ctl[n]``, ``phy_txd[n][3:0]``
     - 6 x 6
     - out
     - LVCMOS25
     - RGMII transmit of PHY n
   * - ``phy_mdc``, ``phy_mdio``, ``phy_rst_n``
     - 3
     - out, inout, out
     - LVCMOS25
     - shared management
   * - ``sram_clk[k]``, ``sram_cen_n[k]``, ``sram_ce_n[k]``, ``sram_adv_ld[k]``, ``sram_we_n[k]``, ``sram_bw_n[k][3:0]``
     - 2 x 9
     - out
     - LVCMOS33
     - SRAM k control
   * - ``sram_a[k][18:0]``
     - 2 x 19
     - out
     - LVCMOS33
     - SRAM k address
   * - ``sram_dq[k][35:0]``
     - 2 x 36
     - inout
     - LVCMOS33
     - SRAM k data, bits 35:32 are the byte parity
   * - ``usb_clk``
     - 1
     - in
     - LVCMOS33
     - 60 MHz bridge clock
   * - ``usb_d[7:0]``
     - 8
     - inout
     - LVCMOS33
     - bridge data
   * - ``usb_rxf_n``, ``usb_txe_n``
     - 2
     - in
     - LVCMOS33
     - host data available, room toward the host
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - 4
     - out
     - LVCMOS33
     - bridge strobes

In the RTL the PHY and SRAM buses are flattened: ``phy_rxd[4n+3:4n]``, ``sram_a[19k+18:19k]``, ``sram_dq[36k+35:36k]`` and so on.

Host protocol
-------------

The bridge carries bytes in both directions. Multi-byte fields are big-endian. Commands are executed in order, one at a time.

.. list-table::
   :header-rows: 1

   * - Request
     - Bytes
     - Response
   * - register read
     - ``0x52 A1 A0``
     - ``0x72 D3 D2 D1 D0``
   * - register write
     - ``0x57 A1 A0 D3 D2 D1 D0``
     - ``0x77 S``, S = 0 accepted, 1 refused
   * - statistics snapshot
     - ``0x53``
     - ``0x73 F``, bit n of F set when rx domain n was down and skipped, bit 6 for the tx domain
   * - any other byte
     - 1
     - ``0x7F``

A register read of an unmapped address returns 0. A write to a read-only or unmapped address is accepted and ignored.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - variant
     - [31:24] ``0x41`` (A) or ``0x42`` (B), [23:0] version
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0x3
     - [0] ``INGEST_EN``, [1] ``SELECT_EN``, [8] ``STATS_CLEAR`` (self-clearing)
   * - 0x0008
     - ``RESET``
     - RW
     - 0
     - [5:0] ``RX[n]``, [13:8] ``TX[n]``, held while set; [16] ``CORE`` and [17] ``SRAM``, self-clearing pulses
   * - 0x000C
     - ``STATUS``
     - RO
     -
     - [5:0] rx up, [13:8] tx up, [16] sweep busy, [17] wheel empty, [18] core PLL lock, [19] tx PLL lock
   * - 0x0010
     - ``WINDOW``
     - RW
     - 93,766
     - [16:0] ``W`` in core cycles, clamped to 938 to 93,766
   * - 0x0014
     - ``TICK``
     - RW
     - 4,688
     - [14:0] ``T`` in core cycles, clamped to 1,605 to 32,767
   * - 0x0018
     - ``LATENCY``
     - RO
     - 448
     - ``L``
   * - 0x001C
     - ``DELAY``
     - RO
     - 96
     - ``D``
   * - 0x0020, 0x0024
     - ``SEED_LO``, ``SEED_HI``
     - RW
     - 0xFFFFFFFF
     - digest seed
   * - 0x0028, 0x002C
     - ``MASK_LO``, ``MASK_HI``
     - RW
     - 0x00000FFF, 0
     - bit i skips byte i (0 to 31, 32 to 63)
   * - 0x0030
     - ``EXCLUDE``
     - RW
     - 0x7
     - [0] IPv4 TTL, [1] IPv4 checksum, [2] IPv6 hop limit, [4:3] reserved
   * - 0x0034
     - ``PREFERENCE``
     - RW
     - 0x4688
     - [3t+2:3t] rank of tap t, higher wins (variant B); the reset gives tap t rank t
   * - 0x0040
     - ``SNAPSHOT``
     - RO
     -
     - [6:0] down flags of the last snapshot
   * - 0x0050
     - ``MDIO_CMD``
     - RW
     - 0
     - [31] start, reads as busy; [27:26] op (1 write, 2 read); [25:21] PHY; [20:16] register; [15:0] write data
   * - 0x0054
     - ``MDIO_DATA``
     - RO
     -
     - [15:0] read data
   * - 0x0060
     - ``DBG_LOC``
     - RW
     - 0
     - [13:0] location {subtable, bucket, way}
   * - 0x0064
     - ``DBG_CMD``
     - RW
     - 0
     - write [0] read, [1] write; reads [0] busy, [1] last write refused
   * - 0x0070 to 0x0078
     - ``DBG_DATA0`` to ``DBG_DATA2``
     - RW
     -
     - entry bits [31:0], [63:32], [71:64]
   * - 0x1000 + 8i
     - ``COUNTER[i]``
     - RO
     -
     - low word at +0, high word at +4, of the last snapshot

Statistics counters
-------------------

Counters are 64 bits. Counter ``i = 8 g + n``, where ``g`` is the group and ``n`` the PHY.

.. list-table::
   :header-rows: 1

   * - g
     - Name
     - Domain
     - Counts
   * - 0
     - ``RX_FRAMES``
     - rx n
     - frames with an SFD, all PHYs
   * - 1
     - ``RX_BYTES``
     - rx n
     - ``len`` of those frames
   * - 2
     - ``RX_FCS_ERR``
     - rx n
     - FCS errors
   * - 3
     - ``RX_LEN_ERR``
     - rx n
     - length errors
   * - 4
     - ``RX_SOF_DROP``
     - rx n
     - frames not stored
   * - 5
     - ``DUP_DROP``
     - core
     - copies from tap n freed at lookup
   * - 6
     - ``REPLACED``
     - core
     - held copies replaced by tap n (B)
   * - 7
     - ``UNTRACKED``
     - core
     - survivors of tap n with all buckets full
   * - 8
     - ``SURVIVORS``
     - core
     - first copies of tap n, tracked or not
   * - 9
     - ``LATE``
     - core
     - late records of tap n
   * - 10
     - ``ADMITTED``
     - core
     - survivors admitted to tool PHY n
   * - 11
     - ``RATE_DROP``
     - core
     - survivors dropped for rate on tool PHY n
   * - 12
     - ``TX_RESET_DROP``
     - core
     - survivors and queued frames freed for a transmit reset of PHY n
   * - 13
     - ``TX_FRAMES``
     - tx
     - frames sent on PHY n
   * - 14
     - ``TX_BYTES``
     - tx
     - their ``len``
   * - 15
     - global
     - core
     - n = 0 ``WHEEL_FULL``, 1 ``DOUBLE_FREE``, 2 ``SRAM_PARITY_ERR``, 3 ``LOOKUPS``, 4 ``RELEASES``, 5 ``BAD_RECORDS``
