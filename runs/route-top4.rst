route-top4: SRAM straps, shift-mode hold in the ECO, gate balance
==================================================================

``make final-lbc_top THREADS=8`` from the floorplan on, then ``make
signoff THREADS=8``. Floorplan to detailed route ran the flow of commit
d9728c8; the ECO, hold and final stages ran that of 35ec8c5, whose later
changes touch only the ECO.
The partition is route2's. All top timing, power and IR figures are
estimates: they rest on the SRAM macros' typical-only view.

What changed against route-top3
-------------------------------

* M7 straps at 8.136 um, half the SRAM pitch, so that a VDD and a VSS strap
  lie over every SRAM; M5 straps at 1.08 um over each SRAM, joined to M6.
* Each of the register file's two clock gates gets delay buffers until its
  clock pin is within 35 ps of the clk_t2 registers (on global-route
  parasitics), as well as until its registers reach the partitions' target.
* Two ECO rounds repair hold in mode shift, at SS and at FF, with test_mode
  free. Held at 1, it stops every clock edge at the clock gates in the timer,
  and the registers behind them, which sign-off times, went unseen.
* The last ECO round gives a slow clock pin far from its tree buffer a leaf
  buffer of its own.

Tree and global route
---------------------

The tree stage took 5.7 minutes. Balanced so, the capture gate's registers
came out at 514.1 ps and the control gate's at 504.0 ps on global-route
parasitics (target 471.4 ps), with the gates' clock pins 28.6 and 19.9 ps
ahead of clk_t2's registers. After the tree (placement parasitics) setup at
SS was +20.5 ps and clk_core's top registers spread over 69.7 ps.

Global route had no overflow. Its hold rounds added 241 (func, SS), 0
(shift, SS), 237 (shift, FF) and 474 (func, FF) buffers, 952 in all against
2,009 in route-top3; the functional FF round found 445 endpoints against
1,258. The stage's report gives -86.4 ps of setup at SS on 9 endpoints.

Detailed route and ECO
----------------------

Detailed routing reached 0 violations in 20 minutes. After it (extracted,
reports/5_route): setup at SS -40.2 ps on 4 endpoints, hold at FF -2.3 ps,
clk_core's top registers over 82.7 ps at SS (416.6 to 499.3 ps).

The ECO's setup round repaired slew on 14 nets (13 buffers) and setup at SS.
The shift rounds, with test_mode free, found 59 endpoints at SS (worst
-36.3 ps) and 166 at FF (worst -17.4 ps) and added 115 and 173 buffers; the
functional FF round then found none.

The first ECO ran with test_mode held in its shift rounds, and a second with
scan_en freed instead; both were stopped once their shift rounds showed no
miss, since sign-off had found some. The ECO stage took 31 minutes. The
last round repaired slew on 3 nets, upsized 59 drivers of pins over 288 ps,
gave four registers a leaf buffer beside them (``rsp_correlated[0]`` and
``rsp_transit[1]``, ``[2]`` and ``[15]``, 74.5 to 79.9 ps of clock slew at
SS) and repaired setup with 7 resized cells. After it, setup at SS was
+0.3 ps and hold at FF -16.4 ps on 3 endpoints, behind the leaves. The new
hold stage added 7 buffers at FF and routed again (15 minutes).

After the hold stage (extracted, reports/5_eco_hold):

=================== ========== ========== ============================
Figure              SS         FF         Note
=================== ========== ========== ============================
Setup               +0.3       --         no endpoint misses
Hold, worst         +22.9      +5.2
=================== ========== ========== ============================

Sign-off
--------

``make signoff THREADS=8``, then ``make signoff-lbc_top
SIGNOFF_RECORD=--record`` once the pending list named the two open items.
The layout is in images/lbc_top_route-top4.png. The partition: SIGNOFF PASS,
28 checks. The top: 27 checks pass, DRC, LVS, routing, macros and IR among
them.

=============== ======================================================================
Item            Result
=============== ======================================================================
slack           setup met in both modes (func SS +0.3 ps); hold func +22.8 ps at
                SS, +5.2 at FF; hold shift +22.9 at SS, +10.7 at TT, -4.5 ps at FF
                at the partitions' rx_data pins (306 endpoints, all at u_port0 and
                u_port1)
clocks          port register skew at clk_core: rsp_transit[1], behind an ECO
                leaf buffer, 68.0 ps from the mean at SS against 44.4; clock
                slew now within 60 ps at TT
ir              0.99% on VDD, 1.03% on VSS (limit 2.5%)
power           152.11 mW, 144.6 of it in the macros; leakage 1.56 mW
cells           14,546 placed, 9 of them SLVT
=============== ======================================================================

The shift-mode misses at the partitions' pins are the case that the review's
C1 foresaw: the sign-off command reads one timing view per corner, the
functional one, in which the rx pins meet the partition's first registers,
while in mode shift those are scan flops that the scan enable holds on scan
data. Flat timing, which sees the flops, meets hold in mode shift at FF
(+1.8 ps). They stay open in signoff/pending, and no functional path was
padded for them.

Own scripts on the same databases, inside ``make signoff``:

=================================== ============= ============= ==========
Figure                              SS            FF            Limit
=================================== ============= ============= ==========
Setup, func                         +0.3          --            0
Hold, func                          +22.8         +2.2          0
Setup, shift                        +5,693.0      --            0
Hold, shift                         +22.8         +1.8          0
clk_core skew / insertion           89.3 / 505.7  63.1 / 306.7  100 / 595
clk_p2 skew / insertion             54.5 / 509.7  41.2 / 315.0  100 / 714
clk_t2 skew / insertion             3.7 / 469.1   3.7 / 270.9   100 / 714
clk_t4 skew / insertion             21.9 / 452.5  18.0 / 266.3  100 / 714
Crossing, clk_t2 to clk_core        -33.9 to 44.1 -18.7 to 22.2 50
Crossing, clk_t4 to clk_core        -69.4 to 34.3 -54.3 to 20.8 50
Other crossings                     within 36.8   within 21.2   50
=================================== ============= ============= ==========

The capture gate's clock pin now meets its clk_t2 limit, but its 32
registers came out at about 500 ps, 69 ps after the clk_t4 registers of the
radio time that they capture: that gate drives its registers in about 70 ps
at SS, so it cannot be within 50 ps of both clocks while clk_t2's registers
sit 35 ps after clk_t4's. ``rsp_correlated[0]``, behind an ECO leaf buffer,
is 68.9 ps after ``t4_reset``. Scan shift passes through all 20 chains with
both resets held, four-state start-up passes, SLVT is 9 of 117,642 cells
(0.01%), and the latency is 11 cycles on every port, spread 0.

Open after this run
-------------------

* Hold in mode shift at the partitions' rx pins, in the sign-off command
  only (signoff/pending).
* The port register skew of one register behind an ECO leaf buffer
  (signoff/pending).
* The clk_t4 to clk_core crossing arrival at the capture gate's registers
  and behind the leaf buffer (signoff/own-pending). Both come from clock
  fixes of this run; a gate with a shorter drive to its registers, and far
  clock pins given a leaf in the tree stage rather than in the ECO, are the
  next steps.
* One ``make signoff`` from an empty build folder. The partition was built
  from empty folders twice this session (commits 0408355 and 7716d3e) and
  gave route2's netlist, DEF and views each time; the whole run was started
  at 7716d3e and stopped when the ECO changed.
