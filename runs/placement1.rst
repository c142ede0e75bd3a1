placement1: both levels placed at full size
===========================================

Commit 54f5271, ``make place-lbc_top image-lbc_port image-lbc_top
check-floorplan-lbc_port check-floorplan-lbc_top`` from an empty build, eight
threads. Both levels are synthesized from the full RTL (``LOOKUP_ENTRIES`` 64),
scan flops are swapped in and stitched into four chains per level, and each
level is placed on the designed floorplan at the mission's clock with the SS
and FF corners loaded. Clocks are ideal, since no tree is built yet. Setup
includes the 3% uncertainty, 5% derates and 10% on the SRAM macros, whose view
is typical only, so the top's figures are estimates.

.. image:: images/lbc_top_placed.png
   :width: 400

.. image:: images/lbc_port_placed.png
   :width: 600

Result
------

============ ========== ============ ========== ========== ===========
Level        Cells      Flops (scan) Util.      Setup SS   Hold FF
============ ========== ============ ========== ========== ===========
lbc_port     21,398     6,377        53.0%      +171.7 ps  +1.8 ps
lbc_top      12,608     2,197        74.3% (1)  +16.8 ps   -8.0 ps
============ ========== ============ ========== ========== ===========

(1) Cells and macros over the top's core, which holds the four partitions and
the twelve SRAM macros.

Worst setup slack per clock at SS, in ps, from ``reports/3_place.slack.txt``:

======== ======== ======== ======== ======== ======== ======== ========
lbc_port lbc_port lbc_top  lbc_top  lbc_top  lbc_top  lbc_top  lbc_top
clk_core clk_p2   clk_core clk_t2   clk_t4   p2_0     p2_1..2  p2_3
======== ======== ======== ======== ======== ======== ======== ========
+171.7   +461.0   +16.8    +229.9   +123.0   +121.5   +29.8    +26.2
======== ======== ======== ======== ======== ======== ======== ========

The partition's worst clk_core path is a scan port (``u_boundary.cfg_wdata_q[22]``
to ``scan_out[0]``); its worst functional path has +228 ps. The top's worst
path runs from ``u_engine.mu_select[1]`` through the transit saturation logic
to ``record[15]``::

  u_engine.mu_select[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    137.5  137.5
  _13471_/Y (AND5x2_ASAP7_75t_L)                           101.7  331.0
  _13691_/Y (AO32x2_ASAP7_75t_L)                            74.9  718.8
  record[15]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)                    810.4
  slack (MET)                                                      16.8

The only hold miss is ``record[127]`` into ``u_event_fifo.u_fifo_high.u_macro/wdata_in``
at FF (-8.0 ps, TNS -50.7 ps): the macro asks for 50 ps of hold. It is left to
hold repair after the clock tree.

Both floorplan checks ended with every target met, for example::

  PASS start_utilization  52.2% at the floorplan, target 52% (49 to 55%)
  PASS pin_sides          pins per edge: north 292 west 266 east 297
  PASS chains             chains 0 to 3 stitched, lengths 1595 1595 1595 1592

Size
----

The plan estimated 25,000 cells per partition and 115,000 in all. The first
synthesis gave 20,842 cells per partition and 9,948 for the top. The lookup
already has 64 entries, the largest size allowed, so the partition cannot be
brought nearer to the estimate without adding function. The placed block has
about 98,200 cells (4 x 21,398 + 12,608), and the specification states that
figure as the planned size.

Not checked
-----------

No clock tree, routing, parasitics, power or GDS exist at this stage. Hold is
with ideal clocks, so its figures only show where hold repair will be needed.
Stage times: synthesis 24 s and 14 s, floorplan 29 s and 39 s, placement
100 s each (partition and top).
