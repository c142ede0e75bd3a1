route-top5: far clock sinks in the tree, capture gate, one run from empty
========================================================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a clean checkout of
commit 4bd2ee8 with an empty build folder: both levels from synthesis to
GDS, the text hand-off views, the sign-off command on each level and the
own scripts, in one run. All top timing, power and IR figures are
estimates: they rest on the SRAM macros' typical-only view.

The changes were judged first in trial runs of the top alone at six
threads, on the partition of route2, from the tree stage on (trials 1 to 3
below); their figures are the flow's own reports.

What changed against route-top4
-------------------------------

* The tree stage gives every register more than 40 um from its tree buffer
  a leaf buffer beside it, at the level of that buffer's leaves, and feeds a
  far leaf from one level higher up the tree while its registers lie more
  than 15 ps after the target. In route-top4 four response registers beside
  partition 1 hung on an inner node of the north tree 120 to 130 um away;
  the ECO's leaf buffer then cleared their clock slew but made them 70 ps
  late.
* The register file's capture gate is ICGx8DC, which drives its 32
  registers (35 um of row) in 32 ps at SS against 51 ps for ICGx4 (measured
  on route-top4's database by swapping the cell). The tree stage then holds
  back the clk_t4 leaves of the radio_time registers that those registers
  sample until they lie no more than 35 ps after them.
* The leaf round no longer holds back the engine's SRAM clocks.
* The global route stage's hold rounds route with -allow_congestion.
* ``make signoff`` writes the text hand-off views before the sign-off runs,
  and lbc_port's sign-off holds handoff/lbc_port/ equal to them.

Trials (six threads, top only)
------------------------------

Trial 1 added the far leaves and the capture gate. At global route the
capture gate's registers lay 9.6 ps after the radio_time registers and the
gate's clock pin 23.6 ps ahead of the clk_t2 registers that launch its
enable, but the response registers' far leaf, fed from the inner node, came
57 ps after the free trees' mean (``t4_reset`` to ``rsp_correlated[0]``
-47.2 ps), so the far leaves were made to move up the tree.

Trial 2 (moving far leaves): every crossing pair within 24 ps and clk_core's
top registers over 44.3 ps at global route, but setup at SS -147.9 ps on 20
endpoints. The worst path ran from ``u_symbol0``'s read to
``u_engine.s1_equal``, and the leaf round had held back the clocks of five
of the eight symbol SRAMs, symbol0's by 44 ps, against two in route-top4.

Trial 3 (engine SRAM clocks left early): the global route stage's fourth
hold round stopped on 7 gcells with no capacity at the partitions' edges
(M6 and M7, one net each). With -allow_congestion in the hold rounds only,
the stage passed after 27 minutes; its last hold round, at FF, added 1,745
buffers for 1,340 endpoints (route-top4: 474 for 445). On the tree stage's
database with placement parasitics, 2,075 endpoints lay within 10 ps of a
hold miss at FF, 1,152 of them the partitions' tx outputs; the round's own
endpoints were not listed. Detailed route ended with 0 violations,
setup at SS -87.4 ps (13 endpoints) and hold at FF -6.2 ps; the ECO's setup
round swapped 40 cells to SLVT and upsized 4 and reached +7.4 ps, and
after the hold stage setup at SS was +8.0 ps and hold at FF +5.2 ps. No
far clock pin needed an ECO leaf buffer.

The run from empty (eight threads)
----------------------------------

Stage times at the top: floorplan 37 s, placement 1.8 min, tree 7.1 min,
global route 28.4 min, detailed route 20.8 min, ECO 36.5 min, hold stage
16.9 min, final 24 s; the whole ``make signoff`` took 3 h 9 min, sharing
the machine with the trials. The tree stage's log matched trial 3's up to
its leaf rounds (48 and 4 leaves held back, against 53 and 8), and the top's
sign-off failed on the same pin at the same slew as trial 3's. The layout is in images/lbc_top_route-top5.png.

Sign-off, from that run (runs/signoff.csv was recorded by it):

=============== ======================================================================
Level           Result
=============== ======================================================================
lbc_port        SIGNOFF PASS, 28 checks; rebuilt: the committed views in
                handoff/lbc_port/ equal the ones just built (9 files)
lbc_top         SIGNOFF FAIL: 27 checks pass; electrical fails on one pin,
                ``_15241_/B``, at 320.3 ps of slew at SS against 320 in both
                modes; clocks fails only because signoff/pending still named
                the port register skew, which now passes
=============== ======================================================================

=================== ================================================================
Top figure          Value
=================== ================================================================
Setup               +8.1 ps func SS; shift +5,981 ps
Hold                func +18.9 SS, +10.6 TT, +5.2 FF; shift +20.2 SS, +10.2 TT,
                    +4.2 FF, at the partitions' rx pins as well
Clock skew          50.8 ps; port register skew 22.4 ps; clock slew 39.8 ps
IR drop             1.03% (7.19 mV)
Power               152.35 mW, 144.6 of it in the macros; leakage 1.56 mW
Cells               15,526 placed, 44 of them SLVT
=================== ================================================================

The pin at 320.3 ps is an input of an AND gate whose driver, an OR3x1, the
ECO's last round had listed as slow and left, since it upsized only buffers
and inverters. Commit 9c878c6 moves such a cell to the next whole size of
its family. Its ECO, run again on trial 3's routed database, upsized
``_15240_`` (OR3x1 to OR3x2), ``_15244_`` and the register
``u_config_bridge.ack_rdata[10]``.

Own scripts, inside the same ``make signoff``:

=================================== ============= ============= ==========
Figure                              SS            FF            Limit
=================================== ============= ============= ==========
Setup, func                         +8.0          --            0
Hold, func                          +20.8         +2.2          0
Setup, shift                        +5,694.1      --            0
Hold, shift                         +20.8         +2.2          0
clk_core skew / insertion           82.2 / 498.8  61.3 / 304.7  100 / 595
clk_p2 skew / insertion             52.9 / 510.9  41.2 / 315.4  100 / 714
clk_t2 skew / insertion             3.5 / 443.5   3.4 / 255.4   100 / 714
clk_t4 skew / insertion             16.1 / 453.2  14.3 / 266.5  100 / 714
Crossing, clk_t2 to clk_core        -20.9 to 24.9 -16.4 to 11.0 50
Crossing, clk_t4 to clk_core        -23.6 to 34.6 -16.0 to 21.7 50
Crossing, clk_core to clk_t4        -34.6 to 23.2 -22.2 to 15.6 50
Other crossings                     within 23.2   within 16.4   50
=================================== ============= ============= ==========

The latency report gives 11 cycles on every port, spread 0, on the RTL and
the final netlists. The own checks step failed: the scan shift check of the
top read the partition's placement LEF, which a build from empty never
makes. Commit b339575 gives it the routed views, as the flow stages have;
run by hand on this run's databases it passed (20 chains at the top, 2,197
scan flops, both resets held), as did four-state start-up and the SLVT
share (44 of 118,622 cells, 0.04%).

The ECO of 9c878c6 on trial 3
-----------------------------

Trial 3's ``make signoff`` went on after the run above and, with flow/eco.tcl
changed, built the top's ECO again (9c878c6's ECO, from trial 3's routed
database). The hold and final stages were then run by hand with the
commands that make gives for them (``make -n``), since that make was
stopped. The last round upsized ``_15240_`` and ``_15244_`` (OR3x1 to
OR3x2) and the register ``u_config_bridge.ack_rdata[10]`` (SDFHx1 to
SDFHx2). ``signoff run signoff/lbc_top.toml`` on that database, with the
partition of route2: **SIGNOFF PASS**, 30 checks, DRC and mutants among
them.

=================== ================================================================
Top figure          Value
=================== ================================================================
Setup               +8.1 ps func SS
Hold                func +18.9 SS, +5.2 FF; shift +4.2 FF
Electrical          every pin within its slew limit
Clock skew          50.8 ps; port register skew 22.4 ps; clock slew 39.7 ps
IR drop             0.99% VDD, 1.03% VSS
Power               152.35 mW
Cells               15,526 placed
=================== ================================================================

Flat timing and the flat clock report were not run on that database.

``signoff run --release`` on the same databases: lbc_port SIGNOFF PASS (29
checks, route2's partition, which route-top5 rebuilt with equal figures and
views) and lbc_top SIGNOFF PASS (30 checks). The release bars add nothing
that fails here.

Open after this run
-------------------

* A run from empty of the fixed flow: route-top5 itself fails the top's
  sign-off on the one pin and its own checks on the scan check's read of
  the partition. A second run from empty, of commit b339575, was started.
