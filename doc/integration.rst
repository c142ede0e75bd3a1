Gilgit-LBC integration notes
============================

Gilgit-LBC is one hard block, 200.016 um wide and 235.17 um tall, with its
ingress ports on the west edge, its egress ports and event records on the east
edge, and its clock, resets, AXI4-Lite, radio time and scan ports on the north
edge. No pin is on the south edge. The block routes signals up to M7 and takes
its supplies on an M8 and M9 mesh at a pitch of 12.5 um, with supply pins on
M9 for bump sites at a pitch of 50 um. Every port and register is listed in
Gilgit-LBC interface, and the function, clocks and resets are specified in
Gilgit-LBC specification.

Clock and phase pulse
---------------------

Connect ``clk_core`` (1.125 GHz) from the clock controller. The pin is at the
middle of the north edge. In mode shift the clock controller passes the
tester's scan_clk (100 MHz) on the same pin. Plan for an insertion delay of
up to 595 ps from the pin to the registers on clk_core and up to 714 ps on
the divided clocks, the block's targets. Measured in run route-top10 (release 1.2), flat
across the hierarchy:

=========== =============== =============== ==========
Clock       Insertion, SS   Insertion, FF   Skew, SS
=========== =============== =============== ==========
clk_core    414.7 to 490.5  240.8 to 300.5  75.9
clk_p2      453.8 to 501.0  272.8 to 308.9  47.2
clk_t2      445.1 to 448.4  254.8 to 257.5  3.3
clk_t4      414.5 to 437.5  239.8 to 256.1  23.0
=========== =============== =============== ==========

``div_sync`` must be a pulse of exactly one clk_core cycle, launched from a
register in the clock controller with an external delay of at most 400 ps.
Send it at least once, launched at least one clk_core cycle after every
release of ``rst_n``, because the block
stays closed until its dividers have loaded their phase. You may repeat it,
but only at a multiple of 4 clk_core cycles, since every later pulse is
compared with the running phase and a mismatch sets STATUS[2]. With a period
of at most 128 cycles the phase is loaded during the table clear, and the
pulse adds no time after a reset.

Counted from the clk_core edge at which the block's north-edge register
captures ``div_sync``, the block's clk_p2 and clk_t2 rise at even counts and
clk_t4 at multiples of 4. The MAC shell, the AXI master, the timing unit and
the event sink must run their 562.5 MHz and 281.25 MHz clocks in this phase,
so their dividers must take the same pulse.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Resets
     - Ready again
   * - ``rst_n``
     - 4 clk_core cycles
     - Everything except the AXI slave, including the software registers, the
       tables and the event FIFO
     - About 138 clk_core cycles after the release, once the table clear has
       ended and a ``div_sync`` pulse has loaded the dividers
   * - ``rst_axi_n``
     - 8 clk_core cycles; at power-up, 12
     - The AXI slave alone
     - At the third clk_t2 edge after the release

Both resets are active low, and you may assert and release them at any time
and in any order, because each is synchronized inside the block. clk_core
must run while a reset is low, since every reset is synchronous. At power-up,
hold ``rst_n`` low until clk_core has run for at least 4 cycles and
``rst_axi_n`` for at least 12, because clk_t2 may not run in the first 6
cycles while the ``div_sync`` pipeline, which has no reset, empties. Assert
``rst_axi_n`` together with the reset of the AXI master. A write that
``rst_axi_n`` cuts off may or may not have taken effect, so read the register
back. To change the numerology, stop traffic, assert ``rst_n``, and write
CONTROL and the other registers before traffic starts again.

MAC shell, west and east edges
------------------------------

Each port k has its ingress group ``rxk_`` on the west edge and its egress
group ``txk_`` on the east edge, port 0 northmost, both on that port's clk_p2.
A word is taken at a clk_p2 edge where ``rxk_valid`` and ``rxk_ready`` are
both high, and the MAC shell holds the word while ``rxk_ready`` is low.
``rxk_ready`` is low only while the port's logic is in reset, before the
divider phase is loaded and during the table clear, so the block never
back-pressures the MAC shell in traffic. A frame starts with ``rxk_sop`` and
ends with ``rxk_eop``, and ``rxk_valid`` may be low between its words.

The egress side has no ready signal. Every word leaves exactly 11 clk_p2
cycles after it was taken, and the sink must take every word on which
``txk_valid`` is high. ``txk_verdict`` is valid on the end-of-packet word and
zero on every other word. When ``rst_n`` takes effect, the words inside the
block are discarded, including a word taken at the edge at which ``rxk_ready``
falls.

The ``rx`` inputs have a budget of 620 ps and the ``rxk_ready`` and ``tx``
outputs one of 710 ps, counted from the mean clock arrival at the port's
registers.

AXI4-Lite master, north edge
----------------------------

The AXI4-Lite port runs on clk_t2 (562.5 MHz) in the phase above, with a
16-bit byte address, 32-bit data and a budget of 890 ps each way. The slave
takes one transaction at a time and a write before a read. It accepts a
write only when AWVALID and WVALID are both high, so your master must not wait
for AWREADY before it asserts WVALID, as the AXI protocol requires anyway.
The ready signals stay low while the block is in reset, clearing its tables or
waiting for the phase load. A write with any strobe low, an address that is
not mapped and a transaction cut off by ``rst_n`` are answered SLVERR, with
zero read data. Your master may hold BREADY and RREADY low as long as it needs.

Radio time, north edge
----------------------

The timing unit drives ``rt_time[63:0]`` on clk_t4 (281.25 MHz), with a budget
of 1,950 ps, since it sits across the die. The block captures it at every
clk_t4 edge, so it must come from a register on clk_t4 in the phase above.

============ ===================================================================
Bits         Content
============ ===================================================================
[63:32]      Count of frame-number periods
[31:12]      Running symbol number within the period, always below
             P = 35840 x 2^mu
[11:0]       Fraction of a symbol in 1/4096
============ ===================================================================

The numerology mu of the source must match CONTROL[2:0].

Event sink, east edge
---------------------

Event records leave on ``evt_data[127:0]`` with ``evt_valid``, and the sink
answers with ``evt_ready``, all on clk_t4 with a budget of 1,600 ps each way.
The pins lie beside the core band. One record leaves at each clk_t4 edge where
``evt_valid`` and ``evt_ready`` are both high, and the record and
``evt_valid`` hold while ``evt_ready`` is low. The FIFO holds 64 records. When
it is full, new records are dropped and counted in EVT_DROPS and in the
``dropped`` field of the next record written. ``evt_valid`` is low while the
clk_t4 logic is in reset. At power-up it can keep its power-up value up to
clk_core edge 14, before that logic enters reset, so the sink takes no record
before edge 15.

Modes and constraints
---------------------

The block is constrained in two modes only.

====== ============= =========== ================================ ================================
Mode   ``test_mode`` ``scan_en`` ``lbc_top``                      ``lbc_port``
====== ============= =========== ================================ ================================
func   0             0           constraints/lbc_top.func.sdc     constraints/lbc_port.func.sdc
shift  1             1           constraints/lbc_top.shift.sdc    constraints/lbc_port.shift.sdc
====== ============= =========== ================================ ================================

Each file reads constraints/lbc_common.sdc (derates, port drive and load) and
the SDC helper of the sign-off installation (/opt/signoff/sdc.tcl). Its
``at_mean_arrival`` refers every port budget to the mean clock arrival at the
port's registers once the clock tree exists, and to the ideal clock before.

Scan
----

============== ===== ====== =======================================================
Port           Dir   Width  Use
============== ===== ====== =======================================================
``scan_en``    in    1      Shift enable, low in mode func
``test_mode``  in    1      Static, opens every clock gate and bypasses both reset
                            synchronizers
``scan_in``    in    20     Chain inputs
``scan_out``   out   20     Chain outputs
============== ===== ====== =======================================================

All scan ports are on the north edge. Chains 4k to 4k+3 run through port
partition k, and chains 16 to 19 through the top. In run route-top10
(release 1.2) each partition's chains hold 1,595, 1,595, 1,595 and 1,592
flops and the top's chains 555, 555, 555 and 552. Every scan flop inverts the shifted
data, so a chain of odd length returns the pattern inverted. The four flops of
the reset synchronizers are not in any chain. In mode shift you must hold
``rst_n`` and ``rst_axi_n`` high, since the synchronizers are bypassed in test
mode and a reset that moved during shift would reach their registers
unsynchronized.

Hierarchy
---------

The top holds the four port partitions as hard macros and reads each through
its abstract (LEF) and its timing views (Liberty). Both come from the routed
partition: the abstract blocks every layer that the partition uses, and the
timing views model the registers behind the partition's divider on
``clk_core``, with the partition's clock tree as the clock pin's insertion
delay (299.1 ps at SS in releases 1.1 and 1.2; 307.1 ps in release 1.0). The top defines clk_p2_0 to clk_p2_3 on the
partitions' clock pins. Views of mode func serve sign-off at every corner,
and views written from the shift constraints serve the top's own
shift-mode repair, since the functional views time the partition's rx and
tx pins in mode shift too. Flat timing across the hierarchy reads both
levels' final netlists and parasitics.

Power
-----

======== ====================================================================
Layer    Grid of the top
======== ====================================================================
M1, M2   Rails along the rows, 0.018 um wide
M5       Straps 0.12 um wide at 5.4 um in the top's own area, and at 1.08 um
         over each SRAM, joined to the SRAMs' M4 rails
M6       Straps 0.288 um wide at 5.4 um in the top's own area
M7       Straps 0.544 um wide at 8.136 um (half the SRAM pitch, so that a VDD
         and a VSS strap lie over every SRAM), joined to the partitions' M6
         supply pins
M8, M9   Straps 1.6 um wide at 12.5 um; the supply pins are the M9 straps
======== ====================================================================

The static drop budget of 3% per rail is shared as 0.5% inside a partition and
2.5% on the top's grid, with every SRAM macro taken at its Liberty power plus
3 mW. Sign-off feeds each rail over its M9 pins.

======================= =========== =========== ===============================
Figure                  VDD         VSS         Run
======================= =========== =========== ===============================
Drop inside lbc_port    0.36%       0.37%       route-top10
Drop on the top         0.98%       1.03%       route-top10
======================= =========== =========== ===============================

The power on the sign-off workload is 9.15 mW for one partition and 149.99
mW for the block (route-top10, release 1.2; release 1.1 had 9.15 and 149.65
mW, release 1.0 9.71 and 152.35 mW).
These top figures are estimates, because the SRAMs have a typical view only.

Hand-off views
--------------

``make handoff``, run after ``make signoff``, writes into build/handoff/:

* for each level, the final database, GDS, netlist and SPEF (one set of
  extraction rules serves every corner) and the constraints of both modes,
  written whole from the final database, so that they need neither
  constraints/lbc_common.sdc nor the sign-off installation's helper;
* for ``lbc_port``, the abstract LEF and the timing views of both modes at SS,
  TT and FF, as the top reads them;
* the clock report (skew, insertion delay and crossing arrival at SS and FF),
  the flat timing summary and the latency report, as the own scripts print
  them;
* a manifest of every file with its size and SHA-256.

It copies the text views (LEF, Liberty, SDC, reports and manifest) into
handoff/ in the repository, each with a first line that names its generator.
``make signoff`` writes the text views alone (``make handoff-views``) before
it runs the sign-off command, whose ``rebuilt`` check then holds the
committed partition views and constraints in handoff/lbc_port/ equal to the
ones just built. The top's constraints name clock-tree pins as reference pins
of their port budgets, which move with every layout, so they are committed
for reading and held by the manifest, not by that check.

What is not signed off
----------------------

In run route-top10 (release 1.2) both
levels pass the sign-off command, and flat timing, the flat clock report and
the latency report pass. The sign-off command reads the partition through
its functional timing view in mode shift too; the flat shift timing, which
sees the partition's scan flops, meets hold there (+4.7 ps at FF). The
partition's timing view puts the hold constraint of its ``rsp_`` inputs about
12 ps under flat timing's: a top that reads the view should keep that much
more hold slack at those pins, as this top does (doc/plan.rst, Hold
repair). The
block's README gives the state of the latest run.
