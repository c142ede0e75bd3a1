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

Ports, registers and bit formats are given in Gilgit-LBC interface. What you
connect at each edge of the block is summarized in Gilgit-LBC integration
notes.

The RTL is frozen at commit e1c98ed: both levels are built from it to GDS
(runs route2 and route-top2). A later change to it needs a reason from a
report, a review or a failing test, and comes with its bench runs and a
sign-off run.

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
   The checks are made in this order: a one-word frame, or a frame whose
   start-of-packet word is followed in the very next clk_p2 cycle by another,
   gives kind 1, another EtherType gives kind 0,
   an eCPRI revision other than 1 gives kind 1, an eCPRI type other than 0 or
   2 gives kind 3, a field or symbol number out of range gives kind 1, and
   the lookup then gives kind 2 or 4.

Parse errors
   A frame gets verdict kind 1 and makes no request if its first word is also
   its last, if the eCPRI revision is not 1, if subframeId is above 9, slotId
   is not below 2^mu, symbolId is above 13, or the running symbol number is
   not below P. A frame whose start-of-packet word is followed in the very
   next clk_p2 cycle by another start-of-packet word makes no request and gets
   kind 1, so a broken stream can never raise the request rate. A frame cut
   short by a later start of packet is checked and counted as its first word
   says, and its verdict is discarded.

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
otherwise. If both hold, it is early. Frames of other kinds than eCPRI types
0 and 2 and 1914.3 get class 3.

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
If ``known`` is clear, the message only sets the expected sequence. The
result is 3 and ``run`` becomes 255. Otherwise, with d = (seq - exp_seq)
modulo 256:

===================================== ========== ========================================
Case                                  Result     Update
===================================== ========== ========================================
d = 0 and sub = exp_sub               in order   run + 1 (saturating)
d = 0 and sub > exp_sub               loss       losses + (sub - exp_sub)
1 <= d <= 127                         loss       losses + d
d = 0 and sub < exp_sub, or d >= 128  old        none
===================================== ========== ========================================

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
  arrival + 4096] modulo P x 4096), the entry is replaced by {n, this port,
  arrival, 1}. The message is not correlated.
* If the entry holds the same symbol, the port's bit is added to the mask and
  the count is incremented. The message is correlated if the mask held another
  port's bit, and its transit time is arrival - first, saturated to 16 bits
  (a negative difference gives 0).
* If the entry holds a newer symbol that has not expired, it is left
  unchanged and the message is not correlated.

The rotation can serve a request before one that another partition took a
clk_p2 cycle earlier, and the request served first can then carry an arrival
one clk_t4 capture later. An entry therefore stays live while its first
arrival lies up to one symbol after the message's arrival, so two sightings
of one symbol at two ports are correlated in either order: the second one
served gets its port's bit and the count, is correlated, and has transit 0
when its arrival lies before the first arrival, which the entry keeps.

A message whose flow step found it old (a duplicate) does not change the
symbol word, is not correlated and has a transit time of 0. An entry is empty
when its port mask is zero, whatever its symbol number.

The period P follows CONTROL, so symbol and arrival values written under
another numerology are not defined under the new one. Change the numerology
only after ``rst_n`` and before traffic starts, while the table clear has left
every entry empty.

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
F1        clk_core  12+w   Flow compare and update with bypass, symbol read
S1        clk_core  13+w   Symbol compare and update with bypass, flow write
R         clk_core  14+w   Response and event record registers, symbol write
hold      clk_core  18     Response register of the port (held 2 cycles)
B2        clk_core  19     Partition boundary register, response in
V         clk_p2    20     Verdict entry (clk_p2 cycle 10)
last rank clk_p2    22     Word leaves at the east pins (clk_p2 cycle 11)
========= ========= ====== ====================================================

The rotation gives port k the slot at every clk_core edge whose count since
the divider phase is k modulo 4, so the wait w is 0 or 2 for one parity of
port number and 1 or 3 for the other. The port's response register loads
4 - w cycles after R and holds for two cycles, so every response is in B2 at
edges 19 and 20 and the clk_p2 edge at 20 takes it. Verdicts of frames that
make no request are delayed in the partition to the same clk_p2 cycle, so a
port's verdicts enter in frame order.

Latency
~~~~~~~

Every word leaves the east pins exactly 11 clk_p2 cycles after P0 takes it at
the west pins. This holds on every port, for every frame type and for every
word of a frame, because the delay line is 12 ranks of clk_p2 registers (P0
and 11 more) and never stalls. The requirements allow at most 12 cycles, so
the line is one cycle inside the limit.

The verdict sets the length of the line. Count clk_p2 cycles from the edge at
which P0 loads a frame's start-of-packet word (cycle 0). A request that waits
three slots reaches B2 at clk_core edge 19, so the verdict entry of every frame
is loaded at cycle 10. The start-of-packet word enters the last rank at cycle
11 and moves the entry into the holding register at that edge. The
end-of-packet word of a minimum frame enters P0 at cycle 1, reaches the last
rank at cycle 12 and takes the verdict from the holding register there. A
one-word frame takes the entry directly at cycle 11. With a line of 10 cycles
the start-of-packet word would reach the last rank at cycle 10, the same edge
at which the entry loads, and its frame would miss the verdict (Design review,
First review, R1). Eleven cycles is therefore the shortest line that works.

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

Clocks
------

The block has one clock input, clk_core at 1.125 GHz, and makes every other
functional clock itself. A divider is a register that drives the enable of a
clock gate (``lbc_clock_gate``, a wrapper of the kit's ICG cell), and the
divided clock is the gate's output. The divided clocks therefore share the clk_core tree down to
their gate, and a register on a divided clock can be balanced against the
clk_core register at the other end of a 2:1 or 4:1 path.

.. list-table::
   :header-rows: 1

   * - Clock
     - Defined at
     - Period (ps)
     - Waveform
     - Mode
   * - clk_core
     - Port ``clk_core`` of both levels
     - 888.9
     - Root
     - func
   * - clk_p2
     - GCLK of ``u_divider.u_gate.u_cell`` in ``lbc_port``
     - 1777.8
     - clk_core edges {1 2 5}
     - func
   * - clk_t2
     - GCLK of ``u_divider_t2.u_gate.u_cell`` in ``lbc_top``
     - 1777.8
     - clk_core edges {1 2 5}
     - func
   * - clk_t4
     - GCLK of ``u_divider_t4.u_gate.u_cell`` in ``lbc_top``
     - 3555.6
     - clk_core edges {1 2 9}
     - func
   * - clk_p2_0 to clk_p2_3
     - Pin ``clk_core`` of ``u_port0`` to ``u_port3`` in ``lbc_top``
     - 1777.8
     - clk_core edges {1 2 5}
     - func
   * - scan_clk
     - Port ``clk_core`` of both levels
     - 10000
     - Root
     - shift

The divided clocks are generated clocks on the gate outputs, because that is
where the division takes place. A gate passes one clk_core pulse in two, or in
four, so the divided clock rises with clk_core edge 1, falls with edge 2 and
rises again with edge 5 (clk_p2 and clk_t2) or edge 9 (clk_t4). Its high phase
is one clk_core high phase. The partition's timing model has no arcs for a
clock generated on an inner pin, and it models the registers behind the gate on
clk_core. The top therefore defines clk_p2_0 to clk_p2_3 on the partitions'
clock pins, and the partition of port k captures and launches at its ``rx``
and ``tx`` pins on clk_p2_k. The budgets of the top's ``rx`` and ``tx`` ports
refer to clk_t2, which is in phase with every clk_p2. The partitions' registers
lie behind their timing views, where the timer finds no register to measure
the mean arrival at, while the top's clk_t2 registers are balanced with them
by the clock tree.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Setup uncertainty
     - 3% of each period (26.67 ps on clk_core, 53.34 ps on clk_p2 and
       clk_t2, 106.67 ps on clk_t4, 300 ps on scan_clk)
     - The requirements' figure
   * - Hold uncertainty
     - 8 ps on every clock
     - The requirements' figure
   * - OCV derate
     - 5% early and 5% late on every cell and net delay
     - The requirements ask for setup at SS and hold at SS and FF with 5% OCV
   * - SRAM derate
     - 10% early and 10% late on the cell delays of the ``fakeregfile``
       macros
     - The macros have only a typical view, which is read at every corner
   * - ``test_mode``, ``scan_en``
     - 0 in mode func, 1 in mode shift
     - Mode func never shifts and never bypasses a gate or a synchronizer, and
       mode shift only shifts
   * - ``rst_n``, ``rst_axi_n``
     - Mode func: maximum delay of 888.9 ps without clock latency, no hold
       check. Mode shift: 1 by case analysis
     - Both are asynchronous and feed only their synchronizers, so only the
       wire is bounded. The tester holds both high during shift
   * - Port budgets
     - Referred to the mean clock arrival at the port's registers
     - The insertion delay of the tree must not eat the external budget

The requirements also set a skew of 100 ps within each clock across all
partitions, an insertion delay of 595 ps for clk_core and 714 ps for the
divided clocks, and an arrival within 50 ps of each other for clk_core and the
divided clock at both ends of every 2:1 and 4:1 path, at SS and FF. These apply
to the clock tree described under Floorplan.

Divider phase
~~~~~~~~~~~~~

The clock controller sends ``div_sync``, a registered pulse of one clk_core
cycle, to set the phase of every divider in the block and in its neighbors. The
edge at which the north-edge register of the top captures it is count 0.
``div_sync`` passes the same number of registers on every path to a divider,
and none of them is reset, so a pulse that arrives during reset still reaches
every divider.

===== ==============================================================
Count Register that loads the pulse
===== ==============================================================
0     North-edge capture register in the top
2     ``ctl_div_sync`` output register of the top
3     Partition boundary register, and the top's own divider pulse
      register
4     Every divider samples the pulse, and a load sets its count to zero
===== ==============================================================

clk_p2 and clk_t2 rise at even counts and clk_t4 at multiples of 4, and the
rotation slot at count c belongs to port c modulo 4. Every pulse that a divider
samples while its clk_core reset is asserted loads the phase, and so does the
first pulse after that reset ends. That first pulse after the reset also sets
the divider's loaded flag. The clk_p2 and clk_t4 logic stays in reset until its
divider is loaded, and ``rx_ready`` and the AXI ready signals stay low until
then.

Later pulses are compared with the running phase. A pulse whose distance from
the loading pulse is not a multiple of the divider's ratio raises its phase
error strobe and does not reload it. The strobe sets STATUS[2], which is
sticky. You must therefore repeat ``div_sync``, if at all, at a multiple of 4
clk_core cycles. A load that changes the phase lengthens one divided period
and never shortens it, so no pulse can shorten a clock period in traffic.

The divider's count and gate enable registers are not reset. After power-up
they hold any value until the first clk_core edge, and the gate enable of that
first cycle can let two clk_core pulses through in a row. This gives one
divided period of a single clk_core cycle. It can only happen at the first
clk_core edge after power-up, before any register holds a defined value.
``rst_n`` must be low then, and the clk_p2 and clk_t4 logic stays in reset
until the first phase load, so the short period has no effect on operation. The divider
proofs (SymbiYosys, run by ``make formal`` for both ratios) show from any start
state that every later divided period lasts at least the ratio in clk_core
cycles, also across phase loads, that the first pulse after reset sets the
phase and the loaded flag, and that a later pulse at another phase only raises
the phase error strobe. Their check starts one cycle after power-up for the
reason above, and a copy of the divider whose reload shortens a period fails
the period check, as it should.

Resets
------

Both resets are active low and may be asserted and released at any time. Each
enters a two-flop synchronizer in the top (``lbc_reset_sync``), ``rst_n`` on
clk_core and ``rst_axi_n`` on clk_t2, and both edges pass through it. Every
register behind a synchronizer therefore sees assertion and release at an edge
of its own clock. Scan flops on ASAP7 have no asynchronous reset, so no
register has one. Registers that hold state or settings have a synchronous
reset, and pure data registers, the dividers and the ``div_sync`` pipeline have
none.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains
     - Minimum low time
     - Behavior
   * - ``rst_n``
     - clk_core, clk_p2, clk_t4
     - 4 clk_core cycles
     - Clears every pipeline, the software registers, the lookup entries and
       the event FIFO, and starts the table clear. The divided domains stay in reset until the
       next phase load.
   * - ``rst_axi_n``
     - clk_t2
     - 8 clk_core cycles; at power-up, 12
     - Resets the AXI4-Lite slave alone. Register contents and traffic are
       not affected.

The minimum low time is given in Gilgit-LBC interface (section North edge).
It is long enough for the following reasons:

* A low level of 4 clk_core cycles is sampled by the clk_core synchronizer at
  three edges or more. Once clk_t2 runs, a low level of 8 clk_core cycles
  spans four clk_t2 periods, so the first flop of the clk_t2 synchronizer
  samples it cleanly at three edges at least, even when both ends fall in its
  setup or hold window. The slave enters reset two clk_t2 edges after the
  first of them, before the edge that takes the release, so RVALID and BVALID
  are low when a master that leaves its own reset samples them.
* One synchronized cycle of reset clears every clk_core pipeline, because each
  of their registers resets in one edge.
* The divided domains do not depend on the length. The first edge of the
  clk_core reset clears the loaded flag of every divider, and the clk_p2 and
  clk_t4 logic then stays in reset until the first ``div_sync`` pulse after
  the release, however short ``rst_n`` was.
* The table clear starts when the clk_core reset starts and runs for 128 clk_core
  cycles after it ends, so it needs no longer reset. The ready signals stay low
  until it ends.
* The AXI slave only needs to see the clk_core side close. That state lasts
  from the synchronizer's output to the end of the table clear, whatever the
  length of ``rst_n``.
* The synchronized ``rst_axi_n`` lasts one clk_t2 cycle at least. This resets
  the slave, and the configuration bridge on clk_core sees it and changes the
  ``cfg_`` tag.

No order between the two resets is required. At power-up you must hold
``rst_n`` low until clk_core has run for at least 4 cycles, because every reset
is synchronous, and ``rst_axi_n`` for at least 12. The ``div_sync`` pipeline has
no reset, and while it holds ones the clk_t2 divider reloads its count with its
gate shut, so clk_t2 may first rise at clk_core edge 5, or at edge 6 when
``div_sync`` is high before the first edge. Twelve cycles give the clk_t2
synchronizer three clean samples from edge 6.

Assertion of ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~

Counted in clk_core edges from the edge at which the synchronizer's first flop
takes the low level, the synchronized reset falls at edge 2 and closes the
clk_core side to the AXI slave at once. The top's clk_core logic is in reset
from edge 4 and each partition's clk_core band from edge 5. The partition
holds its clk_p2 logic in reset from edge 6. The clk_p2 side takes this into a
register at its next edge, and at the clk_p2 edge after that ``rx_ready``
falls and the delay line empties. ``rx_ready`` is a clk_p2 register, and it
falls at the same edge at which the port's pipeline enters reset, within 10
clk_core edges. No word is taken while the logic behind the port is in reset.
A word taken at that edge or before it that has not left by then is discarded
with the rest of the pipeline. The word that reaches the east pins at that edge
still leaves. ``tx_valid`` then stays low until the first word taken after the
reset leaves. The clk_t4 logic, with the read side of the
event FIFO, enters reset at the second clk_t4 edge that sees the synchronized
reset or the cleared loaded flag of its divider.

The AXI slave holds AWREADY, WREADY and ARREADY low while the clk_core side is
in reset, clearing tables or waiting for the phase load. A transaction that is
waiting for the clk_core side when it closes is answered SLVERR, with zero read
data.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone resets everything except the AXI slave. The slave keeps its
state, answers a transaction cut off by the reset with SLVERR and accepts no new
one until the block is ready again. Register contents return to their reset
values, the words in the delay lines and the records in the event FIFO are
lost, and EVT_DROPS starts again from zero.

``rst_axi_n`` alone resets the AXI slave and nothing else. Traffic continues,
and no register changes. The slave drops its valid and ready outputs and
abandons an access in progress. That access may already have reached its
register, so a write cut off by ``rst_axi_n`` may or may not have taken effect.
Each ``cfg_`` access carries a tag that changes at every ``rst_axi_n``, and a
partition's late answer to the abandoned access carries the old tag and is
dropped. You should assert ``rst_axi_n`` together with the reset of the AXI
master.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A master or MAC shell may present an access or a word in the first cycle after
either reset ends. It is held, with its valid signal high and the block's ready
low, until the block can take it, and it then completes normally.

After ``rst_n`` the AXI ready signals and ``rx_ready`` stay low until the table
clear has ended and every divider has loaded its phase. Counted from the edge
at which the synchronizer's first flop takes the release, the top's clk_core
reset ends at edge 4 and the table clear writes its last address at edge 132.
The AXI slave can then raise its ready signals from edge 135, and the
partitions raise ``rx_ready`` from about edge 137. This holds when a
``div_sync`` pulse is sampled during the table clear, which is certain when
``div_sync`` repeats at least every 128 clk_core cycles. Otherwise the ready
signals wait for the first pulse.

After ``rst_axi_n`` the slave leaves reset at the second clk_t2 edge after its
synchronizer's first flop takes the release, and it raises AWREADY and WREADY,
or ARREADY, at that edge when a transaction is waiting. The first
access gets its own answer, never the answer of an access abandoned by the
reset.

Scan
----

Every register is a scan flop except the four flops of the two reset
synchronizers. After synthesis the flow replaces each plain DFFHQN by the SDFH
of the same drive and threshold flavor, which has the same D, CLK and QN pins,
and ties its SE pin to ``scan_en``. After global placement it stitches the
scan flops into chains by location. Each partition has four chains and the top
has four, 20 in all, and the scan ports of each level sit on its north edge
(the top-facing edge of a partition).

================== ============== =========================================
Chains             Level          Flops per chain (placement1)
================== ============== =========================================
4k to 4k+3         ``u_port``\ k  1,595, 1,595, 1,595 and 1,592
16 to 19           ``lbc_top``    550, 550, 550 and 547
================== ============== =========================================

The lengths are those of placement run placement1 in Runs. Once the clock
tree is built, the tree stage stitches the chains again with the same
lengths, in the order of a walk of the tree from the clock port: the flops
of one leaf follow each other, then those of the next leaf of the same
branch. A link between two flops of one leaf shares their clock path up to
the leaf and meets hold at FF without delay, where a link between branches
takes the early and late derates on every buffer below the branch point.
Each chain starts at the free flop nearest its scan input and ends at the
one nearest its scan output, since the scan ports of a level sit together on
its edge, and a link longer than 20 um is driven through a buffer beside its
flop. The kit's SDFH has
only an inverting output, and each chain runs from QN to the next flop's SI,
so every flop inverts the shifted data. A chain of odd length returns the
pattern inverted, and the test program must allow for it.

The reset synchronizer flops are kept out of the chains. Their first flop
samples ``rst_n`` or ``rst_axi_n``, which is asynchronous to its clock, so a
scan flop there would capture a value that no test pattern can predict. Their
outputs are bypassed in test mode anyway. Synthesis lists the synchronizers,
and the flow stops unless it keeps exactly two flops for each of them.

``test_mode`` opens every clock gate, through the gates' test enable, and
bypasses the reset synchronizers. The tester holds ``rst_n`` and
``rst_axi_n`` high for the whole of a shift, because in test mode a reset
reaches the registers behind its synchronizer unsynchronized. The shift
constraints state this by case analysis, and the scan shift check holds both
high and fails if the shift constraints do not. In mode shift the tester's clock reaches ``clk_core`` through the
clock controller, and with every divider gate open it reaches every register
of both levels.

Hold repair
-----------

Hold is repaired at FF and SS in both modes, with a margin over the
constraints' 8 ps uncertainty that covers the change in slack from the
repair's parasitics to the routed extraction. Each margin is derived from
the measured change in run route-top6 (runs/hold1.rst):

==================================== ========== ============================================
Repair                               Margin     Derivation
==================================== ========== ============================================
Partition, after the tree, on        5 ps       1% of 4,821 endpoints within 20 ps of a miss
placement estimates                             lost more than 5.6 ps to the extraction
Top, global route rounds             7 ps       5% of 2,046 endpoints lost more than 6.5 ps;
                                                the median change was -2.0 ps
Partition, on the routed extraction  2 ps       only the nets that a round touches change in
(route stage's rounds), mode func               its detailed route; after the last such round
                                                of route-top6 sign-off read 0.8 ps less at
                                                worst at FF
Both levels, on the routed           5 ps       the shift budgets' reference register, which
extraction, mode shift                          sign-off picks over three corners, lay 2.7 ps
                                                earlier at FF than the flow's (route-top7)
Top, on the routed extraction,       5 ps       flat timing found the top's paths into the
mode func (ECO rounds)                          partitions 2.9 ps worse at FF than the top's
                                                session with their timing views (route-top7)
==================================== ========== ============================================

In mode shift the flow's timer passes no clock through a clock gate whose
test enable is held at 1, where sign-off's does, so the flow reads the shift
constraints with test_mode free; otherwise the registers behind the gates
go unclocked and the port budgets refer to another register than sign-off's
(11 ps later at FF in route-top7's partition). The top's ECO rounds repair
setup to 10 ps, so that the top keeps release 1.0's +8.1 ps.

The partition's route stage ends with hold rounds at FF on its extraction,
in mode shift and then in mode func, and routes again in detail only if
they changed something; the top's ECO rounds do the same at the top.

Before each hold repair, the port buffer of an input whose paths miss hold
by less than the margin becomes one of the kit's delay cells, HB1xp67 to
HB4xp67, the smallest that meets it, if the paths have at least 500 ps of
setup slack at that corner and the buffer drives at most two pins. HB4xp67
gives about 40 ps at FF into a small load, three BUFx2, at 1.4 times the
area of one; at SS the delay cells are about three times slower than at FF,
so only the ``rx_``, ``rt_time`` and AXI inputs of the top and the ``rx_``
inputs of the partition, whose budgets leave most of a period, take them. The dont-use
lists keep every xp cell from the repairs themselves.

The partition's timing view puts the hold constraint of its response inputs
(``rsp_``) 12.4 ps under what flat timing finds: on u_port2's rsp_transit[11],
in a trial on route-top7's top (runs/eco-trial1.rst), the view gave 128.2
ps, and flat timing a capture latency of 181.7 ps, a hold time of 7.2 ps and
48.3 ps of data path inside the partition at FF, 140.6 ps. The cause inside
the model writer was not found; the figures fit the 5% derates left off the
latency and the data path inside the partition. The ``rx_`` inputs, 750 of whose
pins lay under 12 ps in the view, passed flat timing. So in the top's hold
rounds at FF in mode func (flow/lbc_top/eco_repair.tcl), a partition input
outside the ``rx_`` interface whose hold slack in the view is under 17.4 ps (the
top's 5 ps and the 12.4 ps gap) gets a BUFx2 of its own, up to three. In
the trial every such pin had over 100 ps of setup slack at SS but one
scan_in pin (77.6 ps), and the last ECO round repairs setup after them.

Long nets at the top: upsizing a driver does not mend a pin whose slew comes
from its wire. In the top's ECO rounds at SS, where the pins of a net over
288 ps of slew (0.9 times the 320 ps limit) lie more than 40 um from the
driver, a BUFx4 halfway between the driver and their centre drives them.
Nets of tie cells, and groups of more than 8 pins, are left to
repair_design.

Floorplan
---------

The die is 200.016 um wide and 235.17 um tall, with a core margin of 1.08 um.
Its rows are 0.27 um high. The four port partitions are strips of 192.024 by
38.07 um at x = 4.32 um, which leaves the top 3.24 um on the west side and
2.59 um on the east side for its port buffers. The 256-bit delay line of each partition runs west
to east. From south to north the die holds these bands:

============== ========== =========== ====== ========================================
Band           y (um)     Height (um) Rows   Content
============== ========== =========== ====== ========================================
Margin         0          2.16        8      Core margin and four rows left empty
Port 3         2.16       38.07       141    ``u_port3``, orientation R0
Channel        40.23      7.29        27     Repeaters of port 3's M7 crossings
Port 2         47.52      38.07       141    ``u_port2``, orientation R0
Core band      85.59      54.54       202    Twelve SRAM macros and the engine
Port 1         140.13     38.07       141    ``u_port1``, orientation MX
Channel        178.20     7.29        27     Repeaters of port 0's M7 crossings
Port 0         185.49     38.07       141    ``u_port0``, orientation MX
North band     223.56     11.61       43     North pins and their first registers,
                                             with the core margin
============== ========== =========== ====== ========================================

Each partition lies on the top's row grid and on its M4 and M5 track grids,
so that every pin of the partition lies on a top track. An R0 partition's y is
a multiple of 2.16 um, and an MX partition's is 1.89 um plus such a multiple,
because its pins are mirrored about its height of 38.07 um. With the first
offsets (x = 3.996 um, ports at 187.38, 141.21, 47.25 and 1.08 um) the pins
were 12 nm off the M5 tracks and 18 nm off the M4 tracks, and the router found
no access point for one pin of each partition, a different pin for each
offset that was tried.

Ports 0 and 1 are mirrored about the x axis (MX), so that every partition's
top-facing edge, with its ``req_``, ``rsp_``, ``cfg_``, ``rt_``, ``ctl_``, scan
and clock pins, faces the core band. Ports 0 and 3 reach the core band on M7
over their neighbor, with repeaters in the channel. A soft blockage over each
channel keeps global placement out, because logic placed there pulls the
engine's wires over the partitions, where only M7 is free. Repair buffers may
still be placed in it. Each channel is 7.29 um wide, inside the requirements'
limit of 12 um.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
     - Layer
   * - ``lbc_port``
     - West
     - ``rx_`` (266)
     - M4
   * - ``lbc_port``
     - East
     - ``tx_`` (297)
     - M4
   * - ``lbc_port``
     - North, the top-facing edge
     - ``clk_core``, ``req_``, ``rsp_``, ``cfg_``, ``rt_``, ``ctl_``,
       ``scan_``, ``test_mode`` (292)
     - M5
   * - ``lbc_top``
     - West
     - ``rx0_`` to ``rx3_`` (4 x 266)
     - M4
   * - ``lbc_top``
     - East
     - ``tx0_`` to ``tx3_`` (4 x 297), ``evt_`` (130)
     - M4
   * - ``lbc_top``
     - North
     - ``clk_core``, ``div_sync``, ``rst_n``, ``rst_axi_n``, ``axi_`` (114),
       ``rt_time`` (64), ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out`` (224 in all)
     - M5

Nothing is placed on the south edge of either level. In a partition, bit i of
the word enters and leaves at the same height, so every bit of the delay line
runs straight west to east. The controls and the verdict take the slots
nearest the top-facing edge. The west edge is padded to the east edge's 297
slots. Each top pin on the west and east edges is placed at the height of the
partition pin that it feeds, so the port buffers sit in the side margins and
the wires run straight. The ``evt_`` pins lie on the east edge within the core
band, beside the FIFO macros, half above and half below the last macro, since
the macro row reaches the core's east edge. The clock pin of each level is at the middle of
its north edge.

SRAM macros
~~~~~~~~~~~

The twelve macros stand in one row along the middle of the core band, all in
orientation R0. From west to east the row holds ``u_symbol0`` to
``u_symbol3``, ``u_flow0`` and ``u_flow1``, ``u_symbol4`` to ``u_symbol7``, and
the FIFO pair ``u_fifo_high`` and ``u_fifo_low`` at the east end beside the
``evt_`` pins. Every macro has its pins on its west edge, and the row takes
the core's width at a pitch of 16.272 um (113 times 0.144 um): each macro's
width of 8.36 um and a pin channel of 7.912 um on its west side. Between the
halos of two macros this leaves a slice of rows 5.9 um wide, wider than the
M5 straps' pitch of 5.4 um, so every slice holds a VDD and a VSS strap. The
row starts at x = 9.072 um and ends at 196.424 um. Each macro sits on the
top's M4 track grid in y, since its pins lie 0.012 um plus a multiple of
0.048 um above its origin, as the top's tracks do, and on a 0.144 um grid in
x, which puts the M3 and M5 tracks at the same offset from every macro's
pins. Off the M4 grid by half a pitch, the pins left detailed routing without
a path at the first iteration (run route-top1). The 128x64 macros are 33.6 um
tall and sit at y = 96.048 um. The 64x64 macros are 28.0 um tall and sit at
y = 98.88 um, the nearest track position to the row's middle. Every macro has
a hard halo of 1.0 um on each side.
A soft blockage over its pin channel keeps global placement out and leaves
room for hold buffers at the pins.

The register file sits in the north band beside the configuration bridge,
except for its control register. The burst gap in that register feeds the
flow update's compare, whose result is written to the flow SRAMs in the same
clk_core cycle, and from the north band that path crossed ports 0 and 1 and
missed setup by 17.6 ps (run route-top2). The control register, its clock
gate included, is therefore placed in a region at the top of the core band,
over the two flow SRAMs and the channels beside them.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - ``lbc_port``
     - ``lbc_top``
   * - M1, M2
     - Rails along the rows, 0.018 um wide
     - Rails along the rows in the top's own area
   * - M5
     - Straps 0.12 um wide at a pitch of 5.4 um
     - Straps in the top's own area, and at a pitch of 1.08 um over each
       SRAM, joined down to its M4 rails and up to M6
   * - M6
     - Straps 0.288 um wide at a pitch of 5.4 um, which are the supply pins
     - Straps in the top's own area
   * - M7
     - None
     - Straps 0.544 um wide at a pitch of 8.136 um (half the SRAM pitch, so
       that a VDD and a VSS strap lie over every SRAM) over the whole die,
       joined to the partitions' M6 straps
   * - M8, M9
     - None
     - Mesh of straps 1.6 um wide at a pitch of 12.5 um, supply pins on M9

The supplies are fed at bump sites on M9 at a pitch of 50 um. The static IR
drop of 3% per rail is shared as 0.5% inside a partition and 2.5% in the top
grid. Each SRAM macro is taken at its Liberty power plus 3 mW. At a pitch of
25 um the M8 and M9 mesh dropped about 1.7% across the core band, where the
SRAMs draw most of the current (run route-top2), so it was made twice as
dense. M8 and M9 carry no signals. That left 2.544% on VSS at an SRAM with
no VSS strap on M7 above it (run route-top3); with the M5 and M7 straps above
every SRAM the drop is 1.03% (run route-top4).

Routing layers
~~~~~~~~~~~~~~

============ ============ ============ ============================
Level        Signals      Clocks       Power only
============ ============ ============ ============================
``lbc_port`` M2 to M6     M4 to M6     None
``lbc_top``  M2 to M7     M4 to M7     M8 and M9
============ ============ ============ ============================

Clock structure
~~~~~~~~~~~~~~~

The clock enters at the middle of the north edge. Right behind the pin it
splits into two branches, each behind a buffer of its own, so that the port's
small driver sees two light loads.

The partitions' branch is built by hand. A trunk runs down the middle of the
die, through the channel between ports 0 and 1, to a hub at the top of the core
band. The hub drives a leaf buffer in front of the clock pins of ports 0, 1
and 2, and a repeater at the foot of the band drives the leaf of port 3, so
that no wire of the branch is longer than 60 um. The leaves of the nearer
partitions get small buffers ahead of them until the four clock pins lie
within 12 ps of each other.

The register side is built from the other branch. The SRAM and partition
clock pins are taken off the net first. The registers above partition 1 (the
north band and the channel between ports 0 and 1) and those of the core band
lie 90 um apart, across two partitions, and one tree over both put its inner
buffers in that channel, 100 um from the core band's leaves. So the input
buffer beside the pin drives two roots: a north root beside it, and a hub in
the core band through a trunk with a repeater in the channel between ports 0
and 1, like the partitions' branch. The tree builder then builds one tree on
each root, and moves each root to the middle of its registers (the hub to
the middle of the core band). The clock gates hang ahead of the trees: those
of the north band (clk_t2's divider gate and the register file's capture
gate) on the input buffer's net, the register file's control gate and clk_t4's
divider gate on the trunk's repeater. Each divider gate's output gets a tree
of its own. The register file's two gates drive their registers directly,
because their enables come from clk_t2 registers and a gate's clock pin must
arrive within 50 ps of those registers, as its own registers do. With a tree
below it, a gate's clock pin came 95 ps ahead of them (run route-top2). Each
gate gets delay buffers ahead of its clock pin until its registers reach the
partitions' target and its clock pin lies within 35 ps of clk_t2's
registers. The capture gate's registers take the radio time from clk_t4's
registers, so that gate is an ICGx8DC, which drives its 32 registers in
32 ps at SS (51 ps for an ICGx4, run route-top4), and the leaves of the
radio_time registers are held back while the gate's registers lie more than
35 ps after them; in run route-top5 every crossing pair lies within 34.6 ps
at SS. A register more than 40 um from its tree buffer gets a leaf buffer
beside it at the level of that buffer's leaves, fed from higher up the tree
while its registers come late; the engine's SRAM clocks are never held
back, since their reads start the top's longest paths. clk_t4's registers lie in
both bands, so a buffer beside its gate drives the core band's part, and a
second one drives the root of the north part, which the tree builder moves
into the north band. The hand-built trunks are routed at double spacing.
At double width as well, their vias broke the kit's via rules. Each
SRAM then gets a buffer of its own, driven from the net of the tree leaf
nearest to it, because its clock pins are too heavy for a leaf that already
drives 20 registers.

The partitions' registers sit behind their clock pins by the insertion delay
of their timing views (254 to 307 ps at SS). The tree stage balances the
branches on global-route parasitics, since the trunks and the upper levels of
the core band's tree run 50 to 70 um and their delay grew by 60 ps over the
placement estimate there, against 8 ps for the north tree. Every balancing
round routes its new buffers incrementally. In order:

#. Buffers ahead of the nearer partitions' leaves bring the four clock pins
   within 12 ps of each other.
#. Buffers ahead of the earlier root bring the north and core trees' mean
   arrivals within 13 ps of each other, and the same for the two parts of
   clk_t4's tree.
#. Where a gate's registers arrive more than 8 ps after the free trees',
   buffers go ahead of both roots.
#. Buffers ahead of the input buffer, or ahead of the partitions' branch,
   bring the free trees' registers within 13 ps of the partitions'
   registers.
#. Buffers ahead of each gate bring its registers' mean to no more than 8 ps
   ahead of the partitions' registers. The rx and tx budgets refer to
   clk_t2's registers, and registers of a gate that come early miss hold at
   the partitions' inputs at FF, so a gate's registers rather come late than
   early.
#. A leaf whose registers still arrive more than 20 ps early gets a small
   buffer, and a single register more than 40 ps early one of its own.

The top repairs hold only at global route, a corner and a mode at a time,
since on placement estimates the balanced tree shows hold misses that are not
there. Inside a partition the gate of the clk_p2 divider is fixed beside the
clock pin, so that the clk_p2 and clk_core trees share only the pin's short
stub.

Sizes and margins
-----------------

The plan estimated 25,000 cells for each partition and 15,000 for the top,
about 115,000 in all. The first synthesis gave 20,842 cells for a partition
with ``LOOKUP_ENTRIES`` at 64, the largest value that the requirements accept,
so sizing cannot bring the partition nearer the estimate. It gave 9,948 cells
for the top, of which 16 are the SRAM macros and the partition instances. The
planned sizes are corrected to the placed figures below, about 98,200 cells
for the block.

============================= ========= =============== =====================
Level                         Estimate  First synthesis Placed (placement1)
============================= ========= =============== =====================
``lbc_port``, each            25,000    20,842          21,398
``lbc_top``, own cells        15,000    9,932           12,608
Block                         115,000   about 93,300    about 98,200
============================= ========= =============== =====================

Placed figures come from placement run placement1 in Runs. Clock trees,
hold repair and the ECO rounds brought the final databases to 25,774 cells
for each partition (route2) and 14,744 for the top's own cells
(route-top2), 117,840 for the block.

Partition strip
~~~~~~~~~~~~~~~

The partition's cells take 3,560.6 um2 once the scan flops are swapped in
(3,095.8 um2 at synthesis). At 52% they need 6,847 um2 of core. The strip is
the die's width less the two margins, 192.024 um, which leaves a core of
189.864 um between the core margins, so the core needs about 36.1 um of height.
The nearest row count, 133 rows of 0.27 um (35.91 um), gives a core of
6,818 um2 and 52.2% at the floorplan. With the core margin of 1.08 um on each
side the strip is 38.07 um, or 141 rows. After placement the cells take
3,611.0 um2 of the same core, or 53.0% (placement1).

Core band and die
~~~~~~~~~~~~~~~~~

Twelve macros at a pitch of 16.272 um take 195.264 um of the width, the
core's width of 197.856 um less 2.592 um: the die width of 200.016 um (3,704
sites of 0.054 um) holds the row with its west pin channel, and the
partitions take that width less the two side margins. The core band is the
macro height of 33.6 um, a halo of 1.0 um above and below and about 9.5 um of
rows on each side, in all 54.54 um or 202 rows. The rows above and below the
macro row hold about 3,700 um2, and the slices between the macros about
2,500 um2 more. The top's own cells
take 1,733 um2 after placement (placement1), so even if all of them sat there,
about 57% would stay free for the partition buses and their repeaters. The
north band has 39 rows (10.53 um) for the north pins and their first
registers. The die's height is the sum of the bands, 235.17 um.

Pins per edge
~~~~~~~~~~~~~

Edge pins lie on M4 tracks at a pitch of 0.048 um, and north pins on M5
tracks at the same pitch.

================================= ====== ============ ============ ==========
Edge                              Pins   Length (um)  Tracks       Use
================================= ====== ============ ============ ==========
``lbc_port`` west or east         297    34.91        727          41%
``lbc_port`` top-facing           292    192.02       4,000        7%
``lbc_top`` west or east, a port  297    34.91        727          41%
``lbc_top`` east, ``evt_``        130    18.71        389          33%
``lbc_top`` north                 224    200.02       4,167        5%
================================= ====== ============ ============ ==========

The partition's west and east pins take 297 slots each, spread between points
0.5 um inside the core margins, a slot every 0.1175 um or about 2.4 tracks. The
top's west and east pins of a port lie level with the partition's pins.

F1 timing budget
~~~~~~~~~~~~~~~~

The flow read-modify-write must close in one clk_core cycle, from the macro's
read clock at F0 to the F1 result register. The figures below rest on the
SRAM's typical-only view and are estimates.

=========================================================== ==========
Item                                                        ps
=========================================================== ==========
clk_core period                                             888.9
Setup uncertainty, 3%                                       -26.7
Setup of the result register at SS (scan flop, about)       -30.0
Macro clock-to-output, 218 ps with the 10% derate           -239.8
Left for logic and wire before OCV                          592.4
5% late derate on that logic and wire                       -28.2
5% on the unshared clock paths, about 150 ps at each end    -15.0
Left for compare, update, forward mux and wire              about 550
=========================================================== ==========

Port budgets
~~~~~~~~~~~~

The time left inside is the period less the setup uncertainty and the external
budget. It must cover the wire, buffers and logic between the pin and the
register at the other end, with that register's setup or clock-to-output.

============================== ========= =========== ============ ============
Interface                      Clock     Period (ps) Budget (ps)  Left (ps)
============================== ========= =========== ============ ============
West, ``rx`` inputs            clk_p2    1777.8      620          1,104.5
West and east, outputs         clk_p2    1777.8      710          1,014.5
East, ``evt_``                 clk_t4    3555.6      1,600        1,848.9
North, ``rt_time``             clk_t4    3555.6      1,950        1,498.9
North, ``axi_``                clk_t2    1777.8      890          834.5
North, ``div_sync``            clk_core  888.9       400          462.2
Partition, top-facing pins     clk_core  888.9       444          418.2
============================== ========= =========== ============ ============

The top-facing pins of a partition are registered on clk_core at both ends,
and each side gets half the clk_core period. The tightest budgets are those of
``div_sync`` and the partition boundary, so the registers that capture them
must be placed next to their pins.
