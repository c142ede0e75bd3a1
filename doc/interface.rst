Gilgit-LBC interface
====================

This guide lists every port of the two levels, the formats that cross them and
the register map that software sees through AXI4-Lite. Times are given in
clk_core cycles (888.9 ps) unless a clock is named. All buses are big-endian
in the sense used on the MAC word stream: byte 0 of a frame is ``data[255:248]``.

Top level (``lbc_top``)
-----------------------

North edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     - (clock)
     - 1.125 GHz core clock from the clock controller; scan_clk in mode shift
   * - ``div_sync``
     - in
     - 1
     - clk_core
     - One-cycle phase pulse, registered in the clock controller, repeated at
       a multiple of 4 cycles
   * - ``rst_n``
     - in
     - 1
     - async
     - Block reset, active low, minimum low time 4 cycles
   * - ``rst_axi_n``
     - in
     - 1
     - async
     - AXI4-Lite slave reset, active low, minimum low time 8 cycles; at
       power-up, 12
   * - ``axi_awaddr``
     - in
     - 16
     - clk_t2
     - Write address (byte address, bits [1:0] ignored)
   * - ``axi_awvalid`` / ``axi_awready``
     - in / out
     - 1
     - clk_t2
     - Write address handshake
   * - ``axi_wdata``
     - in
     - 32
     - clk_t2
     - Write data
   * - ``axi_wstrb``
     - in
     - 4
     - clk_t2
     - Byte strobes; a write with any strobe low is answered SLVERR and
       changes nothing
   * - ``axi_wvalid`` / ``axi_wready``
     - in / out
     - 1
     - clk_t2
     - Write data handshake
   * - ``axi_bresp``
     - out
     - 2
     - clk_t2
     - OKAY (0) or SLVERR (2)
   * - ``axi_bvalid`` / ``axi_bready``
     - out / in
     - 1
     - clk_t2
     - Write response handshake
   * - ``axi_araddr``
     - in
     - 16
     - clk_t2
     - Read address (byte address, bits [1:0] ignored)
   * - ``axi_arvalid`` / ``axi_arready``
     - in / out
     - 1
     - clk_t2
     - Read address handshake
   * - ``axi_rdata``
     - out
     - 32
     - clk_t2
     - Read data, zero with SLVERR
   * - ``axi_rresp``
     - out
     - 2
     - clk_t2
     - OKAY (0) or SLVERR (2)
   * - ``axi_rvalid`` / ``axi_rready``
     - out / in
     - 1
     - clk_t2
     - Read data handshake
   * - ``rt_time``
     - in
     - 64
     - clk_t4
     - Radio time from the timing unit (format below)
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - Scan shift enable; held low in mode func
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode; opens every clock gate and bypasses the reset synchronizers
   * - ``scan_in`` / ``scan_out``
     - in / out
     - 20 / 20
     - scan_clk
     - Scan chains; chains 4k to 4k+3 run through port partition k, chains
       16 to 19 through the top

West and east edges
~~~~~~~~~~~~~~~~~~~

Each port k (0 to 3, port 0 northmost) has one ingress group ``rxk_`` on the
west edge and one egress group ``txk_`` on the east edge, both on that port's
clk_p2.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rxk_data``
     - in
     - 256
     - Word; byte 0 of the frame in bits [255:248] of its first word
   * - ``rxk_valid``
     - in
     - 1
     - Word valid; a word is taken at a clk_p2 edge where valid and ready are
       both high
   * - ``rxk_sop`` / ``rxk_eop``
     - in
     - 1
     - Start and end of packet
   * - ``rxk_empty``
     - in
     - 5
     - Unused bytes at the low end of the end-of-packet word
   * - ``rxk_err``
     - in
     - 1
     - MAC error flag on the end-of-packet word; passed on unchanged
   * - ``rxk_ready``
     - out
     - 1
     - Ready; low only while the port's logic is in reset, before the divider
       phase is loaded, or while the tables are cleared
   * - ``txk_data``, ``txk_valid``, ``txk_sop``, ``txk_eop``,
       ``txk_empty``, ``txk_err``
     - out
     - as rx
     - The ingress word, exactly 11 clk_p2 cycles after it was taken
   * - ``txk_verdict``
     - out
     - 32
     - Verdict of the frame, valid on the end-of-packet word, zero on every
       other word

East edge, event records
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``evt_data``
     - out
     - 128
     - clk_t4
     - Event record at the head of the FIFO
   * - ``evt_valid`` / ``evt_ready``
     - out / in
     - 1
     - clk_t4
     - Record handshake; one record leaves at each clk_t4 edge where both
       are high

Port partition (``lbc_port``)
-----------------------------

The partition has the same ingress and egress groups without the port number
(``rx_``, ``tx_``) and these ports on its top-facing edge. Every one of them is
registered on clk_core inside the partition, and the signal at the other end
is registered on clk_core in the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock; the partition divides it into its own clk_p2
   * - ``req_valid``
     - out
     - 1
     - Request strobe, high for exactly one clk_core cycle per message
   * - ``req_flow``
     - out
     - 8
     - Flow index from the lookup
   * - ``req_track``
     - out
     - 1
     - The lookup entry's tracking bit
   * - ``req_restart``
     - out
     - 1
     - First request since the lookup entry was written
   * - ``req_class``
     - out
     - 2
     - Window class (verdict encoding)
   * - ``req_seq``, ``req_ebit``, ``req_subseq``
     - out
     - 8, 1, 7
     - Sequence ID, E bit and subsequence ID
   * - ``req_symbol``
     - out
     - 20
     - Running symbol number of the message
   * - ``req_symbol_floor``
     - out
     - 20
     - Running symbol number half a period earlier, modulo the period
   * - ``req_time``
     - out
     - 32
     - Arrival time (radio time low word at P0)
   * - ``req_expiry_floor``
     - out
     - 32
     - Arrival time less the symbol expiry, modulo the period
   * - ``rsp_valid``
     - in
     - 1
     - Response for the oldest outstanding request; held for two clk_core
       cycles
   * - ``rsp_seq``
     - in
     - 2
     - Sequence result (verdict encoding)
   * - ``rsp_correlated``
     - in
     - 1
     - Symbol seen at another port
   * - ``rsp_transit``
     - in
     - 16
     - Transit time between the two tap points
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_tag``
     - in
     - 1, 1, 10, 32, 2
     - One register access, strobe of one clk_core cycle; address within the
       port's block
   * - ``cfg_ack``, ``cfg_rdata``, ``cfg_rtag``
     - out
     - 1, 32, 2
     - Access done (strobe), read data, the request's tag
   * - ``rt_time``
     - in
     - 32
     - Radio time low word
   * - ``ctl_div_sync``
     - in
     - 1
     - Phase pulse, 2 clk_core cycles after capture at the north edge
   * - ``ctl_rst_n``
     - in
     - 1
     - Synchronized block reset, active low
   * - ``ctl_ready``
     - in
     - 1
     - Tables cleared and top phase loaded
   * - ``ctl_numerology``
     - in
     - 3
     - Numerology mu (0 to 4)
   * - ``ctl_expiry``
     - in
     - 8
     - Symbol expiry in symbols
   * - ``ctl_phase_error``
     - out
     - 1
     - Strobe of one clk_core cycle for each div_sync pulse that the
       partition's divider found at the wrong phase
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - Scan

Formats
-------

Radio time
~~~~~~~~~~

``rt_time[31:0]`` is ``{symbol[19:0], fraction[11:0]}``. The symbol field is
the running symbol number within the frame-number period, which is
P = 35840 x 2^mu symbols (256 frames of 10 subframes of 2^mu slots of 14
symbols), so it is always below P. The fraction counts 1/4096 of a symbol.
``rt_time[63:32]`` counts frame-number periods. Time differences in this
design are taken modulo P x 4096 and are in units of 1/4096 symbol.

Flow key
~~~~~~~~

A lookup key is 18 bits, ``{kind[1:0], id[15:0]}``:

==== =========================== ===================================
kind message                     id
==== =========================== ===================================
0    eCPRI type 0 (IQ data)      PC_ID
1    eCPRI type 2 (real-time     RTC_ID
     control)
2    IEEE 1914.3                 ``{subType, flowID}``
3    (never matches)
==== =========================== ===================================

Verdict (``tx_verdict``)
~~~~~~~~~~~~~~~~~~~~~~~~

======== =========== ===========================================================
Bits     Field       Values
======== =========== ===========================================================
[31:29]  kind        0 other EtherType, 1 parse error, 2 no flow (lookup miss),
                     3 untracked eCPRI message type, 4 checked by the top
[28:27]  class       0 on time, 1 early, 2 late, 3 none (kinds 0, 1 and 3)
[26:25]  seq         0 in order, 1 loss, 2 old (duplicate or reordered),
                     3 not checked (untracked tap, first message, or kind not 4)
[24]     correlated  symbol already seen at another port (kind 4 only)
[23:16]  flow        flow index (kinds 2 and 4 use the lookup result; 0 for 2)
[15:0]   transit     time since the first arrival recorded for the symbol, in
                     1/4096 symbol, saturating at 0xFFFF; 0 unless correlated
======== =========== ===========================================================

Flow state word (SRAM)
~~~~~~~~~~~~~~~~~~~~~~

======== ============ ==================================================
Bits     Field        Meaning
======== ============ ==================================================
[63]     known        expected sequence is known
[62:55]  exp_seq      expected sequence ID
[54:48]  exp_sub      expected subsequence ID
[47:24]  losses       lost PDUs, wrapping
[23:8]   bursts       loss bursts, wrapping
[7:0]    run          in-order messages since the last loss, saturating
                      at 255
======== ============ ==================================================

Symbol state word (SRAM)
~~~~~~~~~~~~~~~~~~~~~~~~

======== ============ ==================================================
Bits     Field        Meaning
======== ============ ==================================================
[63:44]  symbol       running symbol number
[43:40]  ports        mask of the ports that saw the symbol
[39:8]   first        arrival time of the first message of the symbol
[7:0]    count        messages seen, saturating at 255
======== ============ ==================================================

An all-zero word (after the table clear) is an empty entry. Symbol 0 with an
empty port mask is treated as empty.

Event record (``evt_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

========== ============ =================================================
Bits       Field        Meaning
========== ============ =================================================
[127]      burst        a new loss burst started
[126]      window       the message was early or late
[125]      wrap         the addition to the loss or burst count
                        carried out of its field
[124]      correlated   as in the verdict
[123:122]  port         ingress port
[121:120]  class        as in the verdict
[119:112]  flow         flow index
[111:104]  dropped      records dropped since the last record written,
                        saturating at 0xFF
[103:96]   copies       count of the message's symbol entry after this
                        message: 1 when it replaced the entry, the
                        incremented count when it matched, 0 when the entry
                        was left unchanged or the message was old
[95:64]    time         arrival time
[63:40]    losses       loss count after this message
[39:24]    bursts       burst count after this message
[23:16]    seq          sequence ID of the message
[15:0]     transit      as in the verdict
========== ============ =================================================

Register map
------------

Addresses are byte addresses on ``axi_awaddr`` and ``axi_araddr``. Every
register is 32 bits wide. An access to an address that is not listed is
answered SLVERR. A write to a read-only register is ignored and answered
OKAY. Bits that a register's description does not name read as 0. A write is
in force for every message whose start-of-packet word is taken after BVALID
rises. A message taken earlier may see the old or the new value.

======================= ============ ====== =========== ====================================
Address                 Name         Access Reset       Description
======================= ============ ====== =========== ====================================
0x0000                  ID           RO     0x4C424301  Block identifier
0x0004                  CONTROL      RW     0x00100800  [2:0] numerology mu (values above 4
                                                        act as 4 and read back as written),
                                                        [15:8] burst gap, [23:16] symbol
                                                        expiry in symbols
0x0008                  STATUS       RO/W1C 0           [0] table clear busy, [1] divider
                                                        phase loaded, [2] phase error
                                                        (sticky, write 1 to clear)
0x000C                  EVT_LEVEL    RO     0           [6:0] records in the event FIFO
0x0010                  EVT_DROPS    RO     0           Records dropped since reset, wrapping
0x0014                  RT_LOW       RO     0           Reading it captures all 64 bits of
                                                        radio time and returns bits [31:0]
0x0018                  RT_HIGH      RO     0           Bits [63:32] of the last capture
0x1000 + 0x400 k        EARLY        RW     0x80000000  Port k early edge (signed)
0x1004 + 0x400 k        LATE         RW     0x7FFFFFFF  Port k late edge (signed)
0x1008 + 0x400 k        FRAMES       RO     0           Start-of-packet words taken
0x100C + 0x400 k        REQUESTS     RO     0           Requests sent to the top
0x1010 + 0x400 k        PARSE_ERRORS RO     0           Frames with verdict kind 1
0x1014 + 0x400 k        NO_FLOW      RO     0           Frames with verdict kind 2
0x1100 + 0x400 k + 4 i  LOOKUP[i]    RW     0           i below LOOKUP_ENTRIES: [31] valid,
                                                        [30] track, [25:18] flow index,
                                                        [17:0] key
======================= ============ ====== =========== ====================================

CONTROL, STATUS, the event FIFO and radio time capture live in the top. The
port blocks live in the partitions and are reached through ``cfg_``. Counters
wrap. Register contents are reset by ``rst_n`` and kept through ``rst_axi_n``.
