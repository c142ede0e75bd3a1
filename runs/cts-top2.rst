cts-top2: the top's tree balanced against the partitions' registers
===================================================================

Trials of ``flow/cts.tcl`` with ``flow/lbc_top/cts.tcl`` on the top's
``3_place.odb``, with the views of the partition routed in cts-route1, run
outside make into scratch folders, four to eight threads. Reports are from
``scripts/report_clocks.tcl`` with placement parasitics, one corner a
session. The last trial is the tree of commit 737705f.

Port budgets
------------

cts-top1 showed every ``rx`` and ``tx`` pin of the partitions missing hold
by 180 ps. The budgets referred to clk_p2_N at the partition's clock pin,
while the registers behind it are clocked by the view's insertion delay later
(255 to 293 ps at SS). The timer sees no register behind a hardened block, so
the budgets now refer to clk_t2, the top's divided clock in phase with every
clk_p2, whose registers the tree balances with the partitions' registers.
After the change the worst rx pin holds with +42 ps before any repair.

Tree
----

The first trial of the new stage put buffers in series ahead of one tree root
only, because the builder makes separate roots for the gated and the free
registers. The chain now takes every root behind one input buffer. The
partitions' branch was then 288 ps long at SS, behind the port's small
driver and a single long trunk that the repair split into a chain. A root
buffer of its own beside the pin, a trunk buffer in the channel between ports
0 and 1, a hub at the top of the core band and a repeater at its foot brought
the partitions' pins to 238 to 247 ps.

The builder's register tree spread the top's registers over 125 ps, with
single leaves far from their drivers. Clusters of at most 20 registers and
30 um with balanced levels, and holding back early leaves and single early
registers, brought the spread down:

============================== ========= ========= ========= =========
At SS, placement parasitics    Trial 3   Trial 4   Trial A   Trial C
============================== ========= ========= ========= =========
Partition pins (ps)            288       243       243       243
clk_core min / max (ps)        470/595   476/588   427/550   451/574
clk_core skew (ps)             125       112       123       123
Worst crossing arrival (ps)    66        60        --        85
Setup WNS, clk_core (ps)       -41.3     -38.1     +9.9      +2.5
============================== ========= ========= ========= =========

Trial C's skew and its worst crossing come from one register
(``u_rotation.t0_request[113]``) on an inner tree buffer, 66 ps ahead of the
target. The stage now holds back such registers in up to three rounds. At FF
Trial C has 86 ps of clk_core skew.

Global route
------------

With Trial 4's tree the top's global route had no overflow, but setup fell
to -93.4 ps at SS (97 endpoints, most of them writes into the SRAMs from
registers on late leaves), and hold to -63.8 ps at FF. The global route stage
now repairs setup on global-route parasitics and, at the top, hold at FF and
at SS in sessions of their own. On Trial 4's tree that left -82.0 ps of setup
and -25.6 ps of hold at FF, which is why the tree was reworked.

Not checked
-----------

These trials used the partition's views from cts-route1. The partition is
being rerouted with its scan enable buffered, and the top is built again on
its new views.
