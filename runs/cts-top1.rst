cts-top1: first clock tree of the top level
===========================================

The placed top, with ``flow/cts.tcl`` and ``flow/lbc_top/cts.tcl`` run
outside make on ``3_place.odb``, with the routed partition's views
(``build/lbc_port/5_route``, from cts-route1), eight threads. The
stage's setup repair ran; hold repair did not, for the reason below.
Reports are from ``scripts/report_clocks.tcl`` at each corner alone, with
placement parasitics.

The tree builder's own structure was kept: one root buffer at the north
pin, a macro tree to the partitions' clock pins, the SRAMs and the clock
gates, and a register tree, balanced by delay buffers against the
partitions' insertion delay from their views (``max_clock_tree_path``, 292.6
ps at SS and 183.9 ps at FF).

Findings
--------

The tree builder moves and clones a clock gate that is free to move. With
the dividers' gates left unfixed after their resize, it cloned the t4 gate,
and the 64 registers behind the copy were timed on clk_core (a setup miss
of -1,168 ps on ``rt_time`` into ``radio_time``). The stage now fixes both
gates again beside each other after the resize, and no gate is cloned.

To bring the top's registers level with the partitions' registers, which
sit about 560 to 580 ps after the clock port at SS (pin 267 to 286 ps plus
293 ps inside), the builder put 69 delay buffers into the tree, nine of
them in series ahead of the register tree. The top's clk_core registers
then arrive between 541 and 661 ps:

=========== ======== ======== ======== ======== ========
At SS       sinks    min ps   mean ps  max ps   skew ps
=========== ======== ======== ======== ======== ========
clk_core    1,930    540.5    621.7    660.7    120.2
clk_t2      94       566.8    568.1    569.4    2.6
clk_t4      213      543.4    555.4    577.0    33.7
partitions  4        559.3             578.9
=========== ======== ======== ======== ======== ========

clk_core counts the SRAM clock pins. The
partition row is each clock pin's arrival plus the view's insertion delay.

The worst arrival differences across the 2:1 and 4:1 paths at SS are
-89.0 ps (clk_t2 to clk_core), 77.3 ps (clk_core to clk_t4) and -79.3 ps
(clk_t4 to clk_core); at FF -72.1, 55.9 and -57.1 ps. Insertion (661 ps),
the clk_core skew (120 ps) and these crossings miss their targets of 595,
100 and 50 ps. Setup at SS is met on clk_core (0.0 ps) and missed by 20 and
45 ps on two paths into ports 2 and 3.

Hold could not be judged: every ``rx`` and ``tx`` pin of the partitions
misses hold by 180 ps at SS (132 ps at FF). The top's port constraints take
``at_mean_arrival clk_p2_N``, which at the top is the arrival at the
partition's clock pin, while the registers behind that pin are clocked 293
ps later. The budgets need the partition's insertion delay added before
hold repair can run at the top, or it would insert about 1,000 buffers
against a miss that does not exist.

.. image:: images/lbc_top_cts_trial1_tree.png
   :width: 600

Next
----

Insertion is bounded below by the partition's pin latency plus its own
insertion, so the partition's tree must get shorter (its clk_p2 tree is six
levels behind the gate) and the top's path to the partition pins must lose
its 80 ps input stage. The register tree needs its own trunk from the core
band centre in place of a delay chain, and the SRAM clock pins belong on it.
