route-top6: the fixed flow from an empty build folder
=====================================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a clean checkout of
commit b339575 with an empty build folder. It differs from route-top5 in the
ECO's last round, which also upsizes logic cells and registers that drive
slow pins (9c878c6), and in the scan check's read of the partition
(b339575). All top timing, power and IR figures are estimates: they rest on
the SRAM macros' typical-only view.

Top stage times: tree 6.4 min, global route 28.4, detailed
route 20.5, ECO 34.9, hold stage 16.0.

``make signoff`` summary::

    final-lbc_port PASS status 0
    final-lbc_top PASS status 0
    handoff-views PASS status 0
    signoff-lbc_port PASS status 0
    signoff-lbc_top PASS status 0
    own-checks PASS status 0
    flat-sessions PASS status 0
    flat-timing PASS status 0
    flat-clocks PASS status 0
    latency-report PASS status 0

Sign-off: lbc_port PASS (28 checks pass); lbc_top
PASS (29 checks pass). runs/signoff.csv was recorded by this run.

=================== ================================================================
Top figure          Value
=================== ================================================================
Setup               +8.1 ps func SS
Hold                func +18.9 SS, +10.6 TT, +5.2 FF; shift
                    +20.2 SS, +10.4 TT, +4.2 FF
Clock skew          50.8 ps; port register skew 22.4 ps; clock slew 39.7 ps
IR drop             0.99% VDD, 1.03% VSS
Power               152.35 mW, 144.6 of it in the macros
Cells               15,526 placed
=================== ================================================================

Own scripts, in the same run:

=================================== ============= ============= ==========
Figure                              SS            FF            Limit
=================================== ============= ============= ==========
Setup, func                         +8.0          --            0
Hold, func                          +20.8         +2.2          0
Hold, shift                         +20.8         +2.2          0
clk_core skew / insertion           82.2 / 498.8  61.3 / 304.7  100 / 595
clk_p2 skew / insertion             52.9 / 510.9  41.2 / 315.4  100 / 714
clk_t2 skew / insertion             3.5 / 443.5   3.4 / 255.5   100 / 714
clk_t4 skew / insertion             16.1 / 453.2  14.3 / 266.5  100 / 714
Crossing arrival, every pair        within 34.6   within 22.2   50
=================================== ============= ============= ==========
The layout is in images/lbc_top_route-top6.png. Against route-top5, the ECO's
last round upsized 60 drivers of slow data pins (57 there), among them the
OR3x1 ahead of the pin that read 320.3 ps; the other figures above differ
from route-top5's by at most 0.2 ps. ``make handoff`` then ran in the same
build folder (HANDOFF PASS, 361 MB); its text views, reports and manifest
are committed in handoff/, where the partition's views were unchanged.
``signoff run --release`` on this run's databases: lbc_port SIGNOFF PASS
(29 checks) and lbc_top SIGNOFF PASS (30 checks).
