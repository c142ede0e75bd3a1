route-top1: the top's first detailed routing
============================================

``make final-lbc_top THREADS=8`` on the views of route2, three times, each
after a fix to the floorplan or the global route stage. The top did not route.
Commits: the tree of 737705f and the floorplan and global route stage of the
commit that records this run. The tree stage passed ``-balance_levels`` and
``-obstruction_aware``, which this OpenROAD ignores (CTS-0132, CTS-0128); the
committed stage no longer passes them.

Pin access
----------

The first two attempts stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_port0/cfg_ack (lbc_port).
   [ERROR DRT-0073] No access point for u_port0/rx_data[0] (lbc_port).

The partitions were placed at x = 3.996 um and at y = 187.38, 141.21, 47.25
and 1.08 um. Their top-facing pins (M5) were 12 nm off the top's M5 tracks
and their west and east pins (M4) 18 nm off its M4 tracks. One pin of each
partition then had no access point, and which one depended on the offset:
``cfg_ack`` at x = 3.996 um and at four other offsets that kept the M5 error,
``rx_data[0]`` at x = 4.32 um and at three other offsets that removed it, and
``rx_data[100]`` once ``rx_data[0]`` was taken off its net. ``pin_access``
on the global-routed database, with the partitions moved by script, showed
each case in about two minutes.

The floorplan now puts every partition on the row grid and on both track
grids (x = 4.32 um, a multiple of 0.432 um; y = 2.16 and 47.52 um for R0 and
140.13 and 185.49 um for MX). The channels shrink from 8.1 to 7.29 um and the
core band from 55.89 to 54.54 um. ``pin_access`` then completed with no
error, and so did the third attempt's pin access.

Global route
------------

The incremental route after the setup repair stopped on congestion
(GRT-0116) in the second attempt. The first global route must still be clean,
but the incremental one now allows congestion and leaves it to the detailed
router. The third attempt, by stage:

===================================== =========== ===========
At SS unless noted (ps)               Setup WNS   Hold WNS
===================================== =========== ===========
Clock tree stage, placement RC        -21.0       +10.0 (FF)
Global route, after setup repair      -67.5       --
After hold repair at FF (355 cells)   --          -38.6 (FF)
After hold repair at SS (729 cells)   -425.1      -99.9 (FF)
===================================== =========== ===========

Hold repair at SS broke setup by 360 ps and left the fast corner worse. The
cause is the tree: the top's registers spread over 97 ps at SS and 85 ps at
FF after the tree stage, and on global-route parasitics a few leaves came
out over 100 ps late, with their wires across the SRAM row. The repair then
pads paths whose two ends differ by more than their slack at the other
corner.

Detailed route
--------------

The third attempt stopped in the first iteration:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_engine.u_symbol0.read_data\[53\] in worker of routeBox ( 23940 103740 ) ( 27930 107730 ).
   [ERROR DRT-0255] Maze Route cannot find path of net clk_sram_u_engine.u_symbol0.u_macro_net in worker of routeBox ( 23940 127680 ) ( 27930 131670 ).

All 31 failures lie in the 5 um pin channels on the west side of six SRAMs,
which hold 129 signal pins each on M4, the SRAM clock buffers and, after the
two hold rounds, many hold buffers.

.. image:: images/lbc_top_grt3.png
   :width: 500

Two more attempts
-----------------

Two changes were tried and not kept. With 7 um SRAM pin channels and hold
repair at global route at FF only, setup after the global route's repair was
-33.3 ps at SS and 589 hold buffers went in, but detailed routing again
stopped in the first iteration, on 34 nets at the pins of eight SRAMs. The
SRAMs' pins lie on tracks of the macro's own origin (pin centres at
0.012 um plus a multiple of 0.048 um), and the macros sat at y = 96.12 um,
half an M4 pitch off the top's tracks. Placing them on the M4 grid in y and
on a 0.144 um grid in x left slices of rows between two macros without a
supply strap, and the floorplan stage stopped on check_power_grid (27 edge
taps unconnected on VDD). The SRAMs' track alignment, with straps that reach
every row slice, is the next step for the top.

Whole sign-off run
------------------

``signoff run signoff/lbc_top.toml`` on this state, both modes, ends in
SIGNOFF OPEN. Lock, size, design, bench, coverage (99.7% of lines, 98.0% of
branches), mutants (29 of 30, 19 of 20) and goals pass. Every item that needs
the top's final database fails on its absence, and each is listed in
signoff/pending.

Open
----

* The top's register tree: a tree whose branch points stay in the core band
  (its registers are 1,813 there and 377 in the north band), measured on
  global-route parasitics before hold repair.
* The SRAMs on the top's track grids, with every row slice between them on
  the supply grid.
* Hold repair at global route only after the tree's skew is down.
* No GDS, final database or whole sign-off run of the top.
