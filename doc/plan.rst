Gilgit-LBC specification
========================

Gilgit-LBC correlates loss and bursts per flow for a four-port 100GbE
fronthaul test analyzer. Each of the four port partitions (``lbc_port``,
instances ``u_port0`` to ``u_port3``) parses its 256-bit word stream, classifies
every message against a timing window around the radio time and looks up its
flow. The top (``lbc_top``) serves the ports in a fixed rotation at one message
per clk_core cycle, keeps per-flow and per-symbol state in ten SRAM macros and
writes event records into a FIFO of two more. Every word leaves the block 11
clk_p2 cycles after it enters, and the end-of-packet word of each frame carries
its verdict. The block is built on ASAP7 for 1.125 GHz at the SS corner
(0.63 V, 100 C).

Ports, registers and the bit formats are in the interface guide. This
document gives the function, the pipeline, clocks and resets.

Message parsing
---------------

A frame starts with a start-of-packet word and ends with an end-of-packet
word. All headers lie in its first word, where byte 0 is ``data[255:248]``.
Bytes 12 and 13 hold the EtherType. If it is 0x8100, one VLAN tag is skipped
and the EtherType is read from bytes 16 and 17, so every later offset moves by
o = 4 bytes.

eCPRI (EtherType 0xAEFE)
   The common header starts at byte 14+o. Byte 14+o holds the revision in bits
   [7:4], which must be 1. Byte 15+o is the message type. Types 0 (IQ data)
   and 2 (real-time control) are tracked, every other type gets verdict kind
   3. Bytes 18+o and 19+o are PC_ID (or RTC_ID). Byte 20+o is the sequence
   ID, and byte 21+o holds the E bit in bit 7 and the subsequence ID in bits
   [6:0]. The O-RAN radio application header follows at byte 22+o: frameId is
   byte 23+o, subframeId is byte 24+o bits [7:4], slotId is byte 24+o bits
   [3:0] followed by byte 25+o bits [7:6], and symbolId is byte 25+o bits
   [5:0].

IEEE 1914.3 (EtherType 0xFC3D)
   The header starts at byte 14+o with subType and flowID, the length in
   bytes 16+o and 17+o, and the ordering information in bytes 18+o to 21+o.
   The analyzer takes its 1914.3 traffic in sequence-number format with
   orderingInfo[31:24] as the sequence ID and orderingInfo[19:0] as the
   running symbol number. The E bit is taken as 1 and the subsequence ID as
   0.

Running symbol number
   For eCPRI it is n = ((frameId x 10 + subframeId) x 2^mu + slotId) x 14 +
   symbolId, with mu from CONTROL. For 1914.3 it is carried in the message.

Verdict kind
   The checks are made in this order: a one-word frame or a frame cut short
   by the next start of packet gives kind 1, another EtherType gives kind 0,
   an eCPRI revision other than 1 gives kind 1, an eCPRI type other than 0 or
   2 gives kind 3, a field or symbol number out of range gives kind 1, and
   the lookup then gives kind 2 or 4.

Parse errors
   A frame gets verdict kind 1 and makes no request if its first word is also
   its last, if the eCPRI revision is not 1, if subframeId is above 9, slotId
   is not below 2^mu, symbolId is above 13, or the running symbol number is
   not below P. A frame whose start-of-packet word is followed in the very
   next clk_p2 cycle by another start-of-packet word makes no request and gets
   kind 1, so a broken stream can never raise the request rate.

Classification and lookup
-------------------------

The arrival time of a frame is the partition's radio time register at the
edge at which P0 loads its start-of-packet word. ``rt_time`` is captured at
each clk_t4 edge and passes one clk_core register in the top and one at the
partition boundary, so the arrival time is the ``rt_time`` value captured at
the last clk_t4 edge that lies at least three clk_core cycles before that P0
edge. The time tag is the running
symbol number with a zero fraction. The difference d = arrival - tag is taken
modulo P x 4096 into the range [-P x 2048, P x 2048) and is a 32-bit signed
number. The message is early if d < EARLY, late if d > LATE, and on time
otherwise. Frames of other kinds than eCPRI types 0 and 2 and 1914.3 get
class 3.

The key ``{kind, id}`` is compared with every valid lookup entry of the port.
The lowest matching entry gives the flow index and the tracking bit. A miss
gives verdict kind 2 and makes no request. A lookup entry holds a restart
flag that is set whenever software writes the entry and cleared by the first
request that hits it, which carries ``req_restart``.

Flow state and sequence rules
-----------------------------

The top reads the flow word of the request's flow index, updates it and
writes it back. Only a request with ``req_track`` set changes the word. For an
untracked request the sequence result is 3 and the word is unchanged.

For a tracked request, the word is first cleared if ``req_restart`` is set.
If ``known`` is clear, the message only sets the expected sequence: the
result is 3 and ``run`` becomes 255. Otherwise, with d = (seq - exp_seq)
modulo 256:

=================================== ========== ========================================
Case                                Result     Update
=================================== ========== ========================================
d = 0 and sub = exp_sub             in order   run + 1 (saturating)
d = 0 and sub > exp_sub             loss       losses + (sub - exp_sub)
1 <= d <= 127                       loss       losses + d
d = 0 and sub < exp_sub, or d >= 128 old       none
=================================== ========== ========================================

After an in-order or loss message, or the first one, the expected sequence is
(seq + 1, 0) if the E bit is set or the subsequence ID is 127, and (seq, sub +
1) otherwise, and ``known`` is set. Subsequence ID 127 ends its sequence ID
even with the E bit clear, so that a late subsequence 0 of that sequence ID is
never taken as in order. A loss starts a new loss burst when ``run`` is at least the burst gap
from CONTROL: ``bursts`` is incremented and the event kind ``burst`` is set.
A loss with ``run`` below the burst gap extends the current burst. Every loss
sets ``run`` to 0. If the addition to ``losses`` or ``bursts`` carries out
of the field, event kind ``wrap`` is set.

Symbol state and correlation
----------------------------

Each flow has four symbol slots. The slot of a message is n modulo 4, which
for eCPRI equals (2 x slot number in the frame + symbolId) modulo 4, so the
four slots hold the four latest symbols. After the flow step, the top reads the
symbol word of (flow, slot):

* If the entry is empty, or holds an older symbol (its symbol number lies in
  the half period before n, that is in [``req_symbol_floor``, n) modulo P), or
  has expired (its first arrival is not in (``req_expiry_floor``,
  arrival] modulo P x 4096), the entry is replaced by {n, this port,
  arrival, 1}. The message is not correlated.
* If the entry holds the same symbol, the port's bit is added to the mask and
  the count is incremented. The message is correlated if the mask held another
  port's bit, and its transit time is arrival - first, saturated to 16 bits
  (a negative difference gives 0).
* If the entry holds a newer symbol that has not expired, it is left
  unchanged and the message is not correlated.

A message whose flow step found it old (a duplicate) does not change the
symbol word, is not correlated and has a transit time of 0. An entry is empty
when its port mask is zero, whatever its symbol number.

The period P follows CONTROL, so symbol and arrival values written under
another numerology are not defined under the new one. Change the numerology
only while no traffic flows, and assert ``rst_n`` afterwards so that the table
clear empties every entry.

Events
------

At stage R one record is formed for every request that sets at least one of
the kinds ``burst``, ``window`` (class early or late) or ``wrap``. The record
enters the event FIFO of 64 entries. When the FIFO is full the record is
dropped and counted, and the next record written carries the number dropped
since the previous written record. The FIFO is read on clk_t4, one record per
cycle while ``evt_ready`` is high.

Pipeline
--------

Each port partition runs on its own clk_p2 except a band of clk_core
boundary registers on its top-facing edge. Times are counted in clk_core edges
from the edge at which P0 loads the start-of-packet word (a clk_p2 edge).

========= ========= ====== ====================================================
Stage     Clock     Edge   Work
========= ========= ====== ====================================================
P0        clk_p2    0      Input register at the west pins
P1        clk_p2    2      Header extraction, EtherType and VLAN offset, fields
P2        clk_p2    4      Key compare against every entry, arrival minus tag
P3        clk_p2    6      Hit encode to flow index, window class
P4        clk_p2    8      Request register
B1        clk_core  9      Partition boundary register, request strobe out
T0        clk_core  10     Top capture register, one per port
wait      clk_core  11..   0 to 3 cycles until the port's rotation slot
F0        clk_core  11+w   Slot mux, flow read address sampled by the macro
F1        clk_core  12+w   Flow compare and update with bypass; symbol read
S1        clk_core  13+w   Symbol compare and update with bypass; flow write
R         clk_core  14+w   Response and event record registers; symbol write
hold      clk_core  18     Response register of the port (held 2 cycles)
B2        clk_core  19     Partition boundary register, response in
V         clk_p2    20     Verdict entry (clk_p2 cycle 10)
last rank clk_p2    22     Word leaves at the east pins (clk_p2 cycle 11)
========= ========= ====== ====================================================

The rotation gives port k the slot at every clk_core edge whose count since
the divider phase is k modulo 4, so the wait w is 0 or 2 for one parity of
port number and 1 or 3 for the other. The port's response register loads
4 - w cycles after R and holds for two cycles, so every response is in B2 at
edges 19 and 20 and the clk_p2 edge at 20 takes it. Verdicts of frames that make no
request are delayed in the partition to the same clk_p2 cycle, so a port's
verdicts enter in frame order.

Verdict delivery
~~~~~~~~~~~~~~~~

Every start-of-packet word produces one verdict entry at clk_p2 cycle 10. When
a start-of-packet word is loaded into the last rank (cycle 11), its verdict
moves from the entry register into a holding register, and the end-of-packet
word of that frame takes the verdict from there. An end-of-packet word with no
start of packet in front of it gets the fixed verdict ``{kind 1, class 3, seq
3}`` and takes nothing. A start-of-packet word that meets an unfinished frame
at the last rank discards that frame's verdict. The two verdict registers are
the port's two-entry verdict queue.

Flow and symbol read-modify-write
---------------------------------

A read sampled at or before the edge that writes the same address returns the
old word, and the wrappers add no register in front of the macros. The flow
write is launched from the F1 result register one cycle after F1, so the F1
stage forwards the results of the two messages ahead of it. The symbol write
is launched from the S1 result register at R, and a register after R holds the
second forward. The forward selects are compared one stage early from the
registered flow indices. There is no other bypass and no stall.

Memories
--------

========== ====================== ===== ===============================================
Use        Macro                  Count Organisation
========== ====================== ===== ===============================================
flow state ``fakeregfile_128x64`` 2     256 flows, bank by flow index bit 7
symbol     ``fakeregfile_128x64`` 8     bank by flow index bit 7 and symbol slot
event FIFO ``fakeregfile_64x64``  2     64 records of 128 bits, [127:64] and [63:0]
========== ====================== ===== ===============================================

At reset release the top writes zero to all 128 addresses of the ten table
macros, one address per cycle, and the partitions hold ``rx_ready`` low until
that ends.

Clocks and dividers
-------------------

Every divider is a register that drives the enable of a clock gate, and the
divided clock is the gate's output. The edge at which the north-edge register
captures ``div_sync`` is count 0. clk_p2 and clk_t2 rise at even counts and
clk_t4 at multiples of 4, and the rotation slot at count c belongs to port c
modulo 4. ``div_sync`` is registered the same number of times on every path to
a divider. The first pulse after ``rst_n`` asserts loads every divider. A load
that changes the phase lengthens the divided period and never shortens it.
Later pulses are compared with the running phase, and a mismatch sets the phase
error flag without a reload.

Resets
------

Both resets are synchronized on both edges, so every register sees reset
assert and deassert at a clock edge of its own domain. Scan flops on ASAP7
have no asynchronous reset, and every register resets synchronously.

=============== ============================ ===========================================
Reset           Domains                      Behavior
=============== ============================ ===========================================
``rst_n``       clk_core, clk_p2, clk_t4     Clears pipelines, starts the table clear;
                                             divided domains stay in reset until the
                                             phase load
``rst_axi_n``   clk_t2                       Resets the AXI4-Lite slave alone; register
                                             contents are kept
=============== ============================ ===========================================

``rx_ready`` is a clk_p2 register that falls at the same edge at which the
port's pipeline enters reset, so no word is taken while the logic behind it is
in reset. A word taken before that edge is discarded with the rest of the
pipeline. The AXI slave holds AWREADY, WREADY and ARREADY low while the
clk_core domain is in reset, clearing tables or waiting for the phase load.
A transaction cut off by ``rst_n`` is answered SLVERR. Each ``cfg_`` access
carries a tag that changes at every ``rst_axi_n``, and a response with an old
tag is dropped.
