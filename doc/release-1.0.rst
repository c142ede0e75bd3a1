Gilgit-LBC 1.0
==============

Release 1.0 is the block as built by run route-top6: commit b339575, both
levels from synthesis to GDS in one ``make signoff THREADS=8
SIGNOFF_RECORD=--record`` from an empty build folder in a clean checkout,
followed by ``make handoff`` in the same folder. The run took 3 h 3 min on
this machine, part of it shared with other runs. Top timing, power and IR
figures are estimates, because the SRAM macros have a typical timing view
only.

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

=================================== =======================================
Figure                              route-top6
=================================== =======================================
Throughput per port                 500 messages per 1,000 clk_p2 cycles
Latency west to east                11 clk_p2 cycles on every port, spread 0
Setup at SS                         lbc_port +155.9 ps; lbc_top +8.1 ps
                                    (flat +8.0 ps)
Hold at FF                          lbc_port +2.2 ps func, +0.6 ps shift;
                                    lbc_top +5.2 ps func, +4.2 ps shift
                                    (flat +2.2 ps in both modes)
Clock skew, flat at SS              clk_core 82.2, clk_p2 52.9, clk_t2 3.5,
                                    clk_t4 16.1 ps
Insertion delay, flat at SS         clk_core 498.8, clk_p2 510.9, clk_t2
                                    443.5, clk_t4 453.2 ps
Crossing arrival, 2:1 and 4:1       within 34.6 ps at SS, 22.2 ps at FF
Static IR drop                      lbc_port 0.38%; top 0.99% VDD, 1.03% VSS
Power, sign-off workload            lbc_port 9.71 mW; top 152.35 mW
Cells                               118,622 (lbc_port 25,774 four times,
                                    top 15,526); SLVT 0.04%
Outline                             lbc_port 7,310 um2, lbc_top 47,038 um2
=================================== =======================================

Compared with the README, which gives the same run's figures, nothing
differs.

Open
----

* The sign-off command reads one timing view of a macro per corner in
  every mode, so in mode shift it times the partitions through their
  functional views. Flat shift timing, which sees the partitions' scan
  flops, is the project's check of those paths.
* The global route stage's hold rounds may leave blocked gcells to the
  detailed router.
* Two testbench mutants survive (tb/plan.rst).
