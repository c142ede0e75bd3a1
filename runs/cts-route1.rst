cts-route1: clock tree and routing of the partition
====================================================

``make route-lbc_port`` on the placed partition of placement1: the clock tree
stage (``4_cts.odb``), global routing (``5_1_grt.odb``) and detailed routing
(``5_2_route.odb``, then ``5_route.odb`` with fill). Eight threads, six for
the detailed route. Reports are written by ``scripts/report_clocks.tcl`` in a
session of one corner each, so a divided clock's latency is never mixed
between corners.

Clock tree
----------

The clk_p2 gate stays fixed beside the clock pin, and one tree is built from
the pin for all 6,377 registers and the 130 register-group gates. Two
settings decided the result:

* clk_p2 is removed while the tree is built. Defined at the gate, it hides
  the gated registers from clk_core, and the first trial clocked the clk_p2
  registers up to 231 ps after the clk_core band registers.
* The divider's gate is resized from ICGx1 to ICGx4, which took 75 ps off
  the insertion (424 to 339 ps at SS).

Sink clusters of at most 30 registers and 60 um brought the skew from 33 to
21 ps. Hold is then repaired at FF and at SS in sessions of their own, with
a margin of 10 ps. With both corners loaded, clk_p2 took the SS latency up
to its gate at FF as well, which showed -60 ps of hold on clk_p2 where FF
alone has -23 ps, and hid misses on the paths that clk_p2 launches.

Hold repair at FF found 2,079 endpoints, 723 of them below 0 ps (371 from
input ports, 291 scan-in pins, 59 other register inputs) and the rest inside
the margin, mostly scan-in pins. It inserted 3,002 buffers, +5.7% of area.
With the HB delay cells freed it would take 2,045 cells for about the same
area, so they stay barred.

The clk_p2 tree at SS after the tree stage, from the clock port through
the divider's gate to the registers:

.. image:: images/lbc_port_cts_clk_p2.png
   :width: 600

Routing
-------

Global routing (layer adjustment 0.25, M2 to M6) ends with no overflow in
47 s. The detailed router needs six iterations::

  [INFO DRT-0199]   Number of violations = 11373.   (iteration 0)
  [INFO DRT-0199]   Number of violations = 1272.
  [INFO DRT-0199]   Number of violations = 921.
  [INFO DRT-0199]   Number of violations = 72.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.    (stubborn tiles)

Most of the first iteration's markers are on M2 (eolKeepOut, shorts and
rechecks), where the horizontal buses and the cell pins meet: the global
route used 60% of M2 and 49% of M4, against 3% of M5. The routed wire is
179,032 um (M4 62,900, M2 45,940, M3 37,931, M6 29,242, M5 3,017 um) with
259,359 vias. The first run placed only RVT fill and stopped after an hour
of routing with ``DPL-0050 No fillers found for LVTN``, so the stage now
saves ``5_2_route.odb`` before the fill and offers fill of every flavor.

Results
-------

Worst slack in ps per corner, each corner in a session of its own; the routed
figures use extracted parasitics:

=========== ============ ============ =========== =========== ===========
Stage       Setup SS     Setup SS     Hold SS     Hold FF     Hold FF
            clk_core     clk_p2       both        clk_core    clk_p2
=========== ============ ============ =========== =========== ===========
placed      +171.7       +461.0       --          +1.8 (1)    +2.0 (1)
4_cts       +158.9       +404.8       +21.0       +9.2        +9.9
5_1_grt     +151.9       +385.7       +24.7       +9.7        +5.2
5_route     +154.6       +396.5       +20.2       +4.5        +3.5
=========== ============ ============ =========== =========== ===========

(1) Ideal clocks. TNS is zero at every stage and corner.

Clock arrival at the register clock pins, in ps, from the clock port (the
port's driving cell included):

=========== ====== ========== ========== ========== ==========
Stage       Corner clk_core   clk_core   clk_p2     clk_p2
                   max        skew       max        skew
=========== ====== ========== ========== ========== ==========
4_cts       SS     338.5      20.8       339.3      20.7
4_cts       FF     204.3      15.1       204.4      17.4
5_route     SS     333.8      15.5       337.7      28.8
5_route     FF     202.3      12.5       206.9      25.6
=========== ====== ========== ========== ========== ==========

The worst difference between the clock arrivals at the two ends of the 223
clk_core-to-clk_p2 and 220 clk_p2-to-clk_core register pairs is 15.9 ps at SS
and 13.3 ps at FF after routing (limit 50 ps). The worst clock pin slew at TT
is 51.9 ps (limit 60 ps). The routed partition's view gives its clock pin an
insertion delay of 292.6 ps at SS and 183.9 ps at FF (without the port's
driving cell).

The partition has 25,172 cells after the tree and hold repair, 59.6% of the
core. Stage times: clock tree 133 s, global route 109 s, detailed route and
fill 72 min on six threads, routed views 66 s.

Not checked
-----------

No antenna, DRC deck, LVS or power check was run; the detailed router's own
check is clean. The first routed report extracted the parasitics without
reading them back into the timer, which showed up as a clk_core skew of
1.0 ps. The report script now writes and reads back the SPEF, and the
reports above were written again from the same databases. The partition's insertion delay sets the top's, see
cts-top1.
