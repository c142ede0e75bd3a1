Gilgit-LBC 1.2
==============

Release 1.2 (tag ``release-1.2``) is release 1.1 with three RTL faults of
the top mended, laid out again from the mended RTL in runs route-top9 and
route-top10 and signed off in route-top10, whose flow files are those of
commit 0cf037f. Only the top's RTL changed, so the partition's layout,
figures and hand-off views are those of release 1.1. Top timing, power and
IR figures are estimates, because the SRAM macros have a typical timing
view only.

What changed
------------

=================================== =========================================
Change                              Where
=================================== =========================================
The configuration bridge starts,    rtl/lbc_config_bridge.sv
writes and sends no access while
it sees the AXI reset, so the first
access after ``rst_axi_n`` gets its
own answer
The AXI slave goes on from an       rtl/lbc_axi_slave.sv
accepted address only when the
valid signals are high at that
edge, so an access that a master
in reset drops never takes place
A symbol entry stays live up to one rtl/lbc_engine.sv,
symbol after the message's          rtl/lbc_symbol_compare.sv,
arrival, so two sightings of one    model/lbc_model.py; specification,
symbol at two ports are correlated  Symbol state and correlation
in either order of service
=================================== =========================================

Each mend has a test that fails on release 1.1's RTL: the AXI reset
testbench (tests/axi_reset, run by ``make axi-reset`` and in the sign-off
command's coverage and mutant checks) for the first two, and the correlate
run's case "earlier arrival served second" for the third. The AXI reset
testbench has twelve cases. Its two one-edge cases, in which the
synchronizer takes a minimum ``rst_axi_n`` pulse at one clk_t2 edge, also
catch the bridge without its tag change, the mutant that survived
release 1.1.

The flow changed in four places:

* The partition's synthesis reads only the files of its own hierarchy, so
  that a change in the top's RTL leaves the partition as it is.
* The top's global route hold rounds stop their overflow iterations at 10
  (runs/route-top9.rst).
* The top's ECO rounds repair setup without pin swaps, since the timer
  estimates a swapped net in place of its extracted parasitics.
* A clock ECO stage after the top's hold stage delays the radio_time
  registers' branch of clk_t4 where the routed tree needs it, repairs hold
  at FF and routes again (runs/route-top10.rst).

No ECO patch or metal change of an earlier release exists.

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
Figure                              1.2 (route-top10)  1.1 (route-top8)
=================================== ================== ==================
Setup at SS, lbc_port               +183.6 ps          +183.6 ps
Setup at SS, lbc_top / flat         +8.3 / +8.3 ps     +10.8 / +10.8 ps
Hold at FF, lbc_port                +4.2 func,         the same
                                    +1.2 shift
Hold at FF, lbc_top                 +5.1 func,         +5.2 both modes
                                    +3.1 shift
Hold at FF, flat                    +4.7 both modes    the same
Clock skew, flat at SS (ps)         clk_core 75.9,     74.4, 46.6, 3.8,
                                    clk_p2 47.2,       9.2
                                    clk_t2 3.3,
                                    clk_t4 23.0
Insertion delay, flat at SS (ps)    490.5, 501.0,      490.8, 501.3,
                                    448.4, 437.5       440.8, 438.9
Crossing arrival, 2:1 and 4:1       within 34.7 ps at  within 26.5 and
                                    SS, 19.2 at FF     18.9 ps
Hold buffers, lbc_port / top        778 / 807          778 / 514
Cells, lbc_port / top / block       23,558 / 14,740 /  23,558 / 13,888 /
                                    108,972            108,120
Cell area, lbc_port / top (um2)     4,036.5 / 1,980.6  4,036.5 / 1,936.7
Power, lbc_port / block (mW)        9.15 / 149.99      9.15 / 149.65
Static IR drop                      lbc_port 0.37%;    the same
                                    top 0.98% VDD,
                                    1.03% VSS
SLVT share                          0.05%              0.03%
Mutants caught, top                 30 of 30,          29 of 30,
                                    19 of 20 control   19 of 20 control
Throughput, latency                 500 per 1,000      the same
                                    clk_p2 cycles; 11
                                    cycles, spread 0
Outline                             lbc_port 7,310     the same
                                    um2, lbc_top
                                    47,038 um2
=================================== ================== ==================

Hold buffers are counted by scripts/hold_buffers.tcl on the final
databases, and input port buffers that the hold rounds made delay cells
are counted apart (262 in the partition, 563 in the top). The top's hold
buffers stay within the release 1.1 bound of half of release 1.0's 2,235.
The README gives the same run's figures.

Open
----

* The top of release 1.2 was built in two runs in one build folder, up to
  its detailed route in route-top9 and from its ECO stage on in
  route-top10. A second build from an empty build folder, whose checkout
  moved once before its clock ECO stage, gave byte-identical final DEF,
  netlists and GDS (runs/route-top10.rst).
* The tree stage balances the radio_time branch on placement estimates,
  and the clock ECO stage corrects it after routing.
* The testbench plan, a locked file, still gives the old symbol expiry rule
  and says that an AXI reset alone cannot show a stale partition answer.
* The partition's timing view puts the hold constraint of its ``rsp_``
  inputs 12.4 ps under flat timing's; the cause inside the model writer was
  not found, and the top's ECO covers it with buffers.
* The sign-off command reads one timing view of a macro per corner in
  every mode, so in mode shift it times the partitions through their
  functional views. Flat shift timing is the project's check of those
  paths.
* One testbench mutant survives, in the partition's boundary reset
  (tb/plan.rst).
