grt-top2: top level global route with M7 open over the partitions
==================================================================

The placed top of placement1, globally routed from ``3_place.odb``, since
the top has no clock tree yet: first again with grt-trial1's settings
(signal layers M2 to M7, a layer adjustment of 0.25, congestion allowed,
eight threads), then by ``flow/grt.tcl`` with the fix below (two threads).

Cause
-----

grt-trial1 overflowed on 13,065 gcell edges, 12,005 of them on M3 over
ports 1 and 2, while M7 was 3.7% used. The gcell capacities after the route
show why: over every partition, M7 is as full as M2 to M6, although the
partition's abstract blocks only M1 to M6 and the top's M7 straps take
about a tenth of the layer::

  gcell over u_port1 (100, 160)   M3 16/17  M5 12/12  M6 9/9  M7 9/9
  gcell in channel 0-1 (100, 183) M3 16/1   M5 12/0   M6 9/0  M7 9/0

The global router closes the top routing layer over any block whose
obstructions reach the layer just below it, because such a layer cannot be
left by a via there. M7 is the top signal layer and the partitions block M6,
so M7 is closed over all four partitions, and the crossing nets of ports 0
and 3 have nowhere to go but the blocked layers. The detailed router has no
such rule: a net can run straight across on M7 and leave it in the channel
and in the core band.

Fix
---

For the top only, the global route admits M8 with its capacity set to zero
(``flow/lbc_top/route.tcl``). M7 is then a middle layer, stays open over the
partitions, and no guide can use M8. The stage sets the signal layers back
to M2 to M7 after the route, and stops if any guide lies above M7::

  Gate passed: every route guide on M2 to M7

Result
------

========== ========== ========= =========== ========== ==========
Run        M3 overfl. M7 usage  Overflow    Wirelength Time
========== ========== ========= =========== ========== ==========
before     12,005     3.7%      13,065      338,919 um 11 min 58 s
after      0          11.1%     0           260,038 um 57 s
========== ========== ========= =========== ========== ==========

Over the partitions, M7 now carries the crossing nets of ports 0 and 3 and
the north pins' nets to the core band. M7 capacity left over each strip,
from the gcell grid of both routes:

========== =================== ===================
Strip      full gcells before  free tracks after
========== =================== ===================
port 0     97.0%               23.3%
port 1     95.5%               20.7%
port 2     98.5%               21.8%
port 3     98.5%               28.5%
========== =================== ===================

After the fix, 13 to 17% of the gcells over a strip are full, most of them
under the top's M7 straps. Port 3, which no net crosses, shows what the
straps and the layer adjustment leave.

With ideal clocks and global-route parasitics, the worst top path at SS is
-32.5 ps (+16.8 ps at placement), on the engine's transit path, and the
response paths into ports 0 and 3 keep over 425 ps of slack, so the
crossing nets need no channel repeaters for timing.

M7 usage before (left) and after (right), all clocks ideal. Red is full;
the partitions are the four wide strips:

.. image:: images/lbc_top_grt_m7_before.png
   :width: 300

.. image:: images/lbc_top_grt_m7_after.png
   :width: 300

Not checked
-----------

The top is not detailed-routed, so whether the full columns of M7 over
ports 1 and 2 route cleanly is open. Parasitics are estimates.
