Gilgit-LBC 1.1
==============

Release 1.1 is commit 7cb16e2 (tag ``release-1.1``), the block as built by
run route-top8: both levels from
synthesis to GDS in one ``make signoff THREADS=8 SIGNOFF_RECORD=--record``
from an empty build folder in a clean checkout, followed by ``make
handoff`` in the same folder. The run started at commit 69471b7, and its
checkout moved to 79a3905 before the stages that read the changed files
(runs/route-top8.rst), so every stage ran on the files of 79a3905. The run
took 5 h 10 min on this machine, part of it shared with other runs. Top
timing, power and IR figures are estimates, because the SRAM macros have a
typical timing view only.

Release 1.1 is release 1.0 with its hold buffers recovered: the RTL, the
constraints, the floorplan and every limit are the same. What changed is
the physical flow (runs/hold1.rst, runs/route-top7.rst,
runs/eco-trial1.rst, doc/plan.rst, Hold repair):

* every hold margin derived from measured changes in slack;
* the scan chains stitched again in clock tree order after the tree;
* input port buffers of hold-critical inputs with a period of setup slack
  made delay cells;
* the shift constraints read with test_mode free in the flow's sessions;
* hold rounds on the partition's routed extraction;
* the top's ECO: setup repaired to 10 ps, long nets with slow pins split
  halfway, and buffers in front of partition inputs whose timing view
  understates hold.

Sign-off
--------

=================================== =======================================
Run                                 Result
=================================== =======================================
``make signoff``                    MAKE SIGNOFF PASS: every step passes
sign-off command, lbc_port          SIGNOFF PASS, 28 checks
sign-off command, lbc_top           SIGNOFF PASS, 29 checks
``signoff run --release``, lbc_port SIGNOFF PASS, 29 checks
``signoff run --release``, lbc_top  SIGNOFF PASS, 30 checks
``make handoff``                    HANDOFF PASS; text views in handoff/
=================================== =======================================

Figures
-------

=================================== ================== ==================
Figure                              1.1 (route-top8)   1.0 (route-top6)
=================================== ================== ==================
Hold buffers, lbc_port              778                3,021
Hold buffers, top                   514                2,235
Cells, lbc_port / top / block       23,558 / 13,888 /  25,774 / 15,526 /
                                    108,120            118,622
Cell area, lbc_port / top (um2)     4,036.5 / 1,936.7  4,191.2 / 2,017.4
Power, lbc_port / block (mW)        9.15 / 149.65      9.71 / 152.35
Setup at SS, lbc_port               +183.6 ps          +155.9 ps
Setup at SS, lbc_top / flat         +10.8 / +10.8 ps   +8.1 / +8.0 ps
Hold at FF, lbc_port                +4.2 func,         +2.2 func,
                                    +1.2 shift         +0.6 shift
Hold at FF, lbc_top                 +5.2 both modes    +5.2 func,
                                                       +4.2 shift
Hold at FF, flat                    +4.7 both modes    +2.2 both modes
Clock skew, flat at SS (ps)         clk_core 74.4,     82.2, 52.9, 3.5,
                                    clk_p2 46.6,       16.1
                                    clk_t2 3.8,
                                    clk_t4 9.2
Insertion delay, flat at SS (ps)    490.8, 501.3,      498.8, 510.9,
                                    440.8, 438.9       443.5, 453.2
Crossing arrival, 2:1 and 4:1       within 26.5 ps at  within 34.6 and
                                    SS, 18.9 at FF     22.2 ps
Static IR drop                      lbc_port 0.37%;    0.38%; 0.99% VDD,
                                    top 0.98% VDD,     1.03% VSS
                                    1.03% VSS
SLVT share                          0.03%              0.04%
Throughput, latency                 500 per 1,000      the same
                                    clk_p2 cycles; 11
                                    cycles, spread 0
Outline                             lbc_port 7,310     the same
                                    um2, lbc_top
                                    47,038 um2
=================================== ================== ==================

Hold buffers are counted by scripts/hold_buffers.tcl on the final
databases; input port buffers that the hold rounds made delay cells are
counted apart (262 in the partition, 1,129 in the top). Cells are the own
SLVT check's count of logic cells. The README gives the same run's figures.

Open
----

* No run from empty at one commit of the release 1.1 flow has been made:
  route-top8's checkout moved from 69471b7 to 79a3905 while it ran.
* The partition's timing view puts the hold constraint of its rsp_ inputs
  12.4 ps under flat timing's; the cause inside the model writer was not
  found, and the top's ECO covers it with buffers.
* The sign-off command reads one timing view of a macro per corner in
  every mode, so in mode shift it times the partitions through their
  functional views. Flat shift timing is the project's check of those
  paths.
* The global route stage's hold rounds may leave blocked gcells to the
  detailed router.
* Two testbench mutants survive (tb/plan.rst).
