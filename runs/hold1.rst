hold1: hold buffers of release 1.0, their causes and the first fix
===================================================================

This record counts the hold buffers of run route-top6 (commit b339575,
release 1.0), finds the cause of each class in the paths, and judges the
fixes of commit 7a00fb1 at the partition's global route. Counts come from
``scripts/hold_buffers.tcl`` on route-top6's databases; it follows each
buffer named ``hold<N>`` through further buffers to the pins it feeds and
names the kind of endpoint. Slack figures are the flow's own, at one corner
per session, in ps. Top figures are estimates: they rest on the SRAM
macros' typical-only view.

Baseline: route-top6
--------------------

The partition repairs hold in four sessions after its tree: func at FF,
func at SS, shift at FF and shift at SS, each with a margin of 10 ps on
placement parasitics. Only the first inserted buffers. The top repairs
hold in four global route sessions (func SS, shift SS, shift FF, func FF),
each with 10 ps on global-route parasitics, then in its ECO rounds (5 ps on
extracted parasitics).

============================ ======== ======== ==================================
Level and round              Buffers  Area um2 Endpoints found
============================ ======== ======== ==================================
lbc_port, func FF            3,021    220.23   2,075 below 10 ps, 704 below 0
lbc_port, other three        0        0        none
lbc_top, grt func SS         164               130
lbc_top, grt shift SS        2                 2
lbc_top, grt shift FF        209               139
lbc_top, grt func FF         1,745             1,340
lbc_top, ECO shift SS        2                 2
lbc_top, ECO shift FF        110               111
lbc_top, ECO func FF         0                 none
lbc_top, hold stage func FF  3                 4
lbc_top, all rounds          2,235    162.93
============================ ======== ======== ==================================

The partition's count is 3,021 on its final database, one buffer in 8.5 of
its 25,773 cells and 5.3% of its 4,191.1 um2. The figure of 3,002 that the
release 1.0 targets give was not found in any of route-top6's reports; the
count here is the one that the script gives on 4_cts, 5_1_grt, 5_route and
6_final alike. Every buffer is a BUFx2 (0.0729 um2).

By the kind of endpoint they serve:

============== ================ ===============================================
Level          Kind             Buffers (largest groups)
============== ================ ===============================================
lbc_port       scan input       1,562: u_delay.data 415, u_lookup.entry_key 344,
                                entry_flow 263, hit 63, g_entry.restart 55
lbc_port       register data    1,181: p0_data 737 (rx_ inputs), radio_time 105,
                                cfg_wdata_q 105, response_transit 64
lbc_port       logic            193: inverters behind p4_request and other
                                clk_p2 registers on the way to clk_core ones
lbc_port       several          85
lbc_top        partition pin    1,451: rx_data 1,340, wdata_in 46, rx_empty 40
lbc_top        scan input       298: evt_data 52, radio_time 31, time_high 20
lbc_top        logic            267
lbc_top        register data    202: radio_time 195
============== ================ ===============================================

Causes
------

The partition's endpoints within 20 ps of a hold miss at FF were listed on
route-top6's tree-stage database before and after its repair, at global
route and on the routed extraction.

H1, the margin. Before repair, 704 endpoints missed hold at FF: 433 register
inputs (most of them behind input ports, -15 to -30 ps) and 271 scan inputs.
With the 10 ps margin the repair took 2,075. The scan inputs' slacks lie
mostly between 5 and 20 ps (779 between 5 and 10, 1,481 between 10 and 15),
so every ps of margin between 5 and 10 ps added about 150 endpoints. From
the repaired tree stage to the routed extraction, over the 4,821 endpoints
within 20 ps, the slack moved by a median of 0.0 ps; 1% lost more than 5.6
ps, 0.1% more than 9.6 ps, and the worst 11.8 ps. Repaired to 10 ps, none
ended below 0 (worst +2.2 ps). At the top, from the global-route rounds to
the routed extraction, over 2,046 endpoints, the median change was -2.0 ps
and 5% lost more than 6.5 ps.

H2, the chain order. A scan link from a flop to the next one times its hold
with the early derate on the launch clock path and the late one on the
capture path below their common point. The chains were stitched by location
at placement, so most links ran between leaves of different branches:
a link between two flops of one leaf had 10 to 20 ps of slack at FF, and one
between branches up to -24 ps (u_lookup.entry_key[1060] to
u_delay.data[2426]: launch at 162.5 ps behind a lookup entry's clock gate,
capture at 212.3 ps on the main tree).

The input ports. Their budgets refer to the register nearest the mean clock
arrival, and a capture register's clock path below the common point takes
both derates: at FF, u_boundary.cfg_wdata_q[13] needed about 25 ps, and an
rx_ input as much. Three BUFx2 of 13 to 15 ps did it. The kit's delay cells
give more per area: HB4xp67 about 40 ps into a small load at FF at 1.4 times
the area of a BUFx2. They are three times slower at SS than at FF, against
two times for BUFx2, so they suit only ports whose budgets leave most of a
period (rx_, rt_time at the top, AXI), and not the half-period boundary and
scan inputs.

H3, the top's rx_data. At FF a top rx input path (rx0_data[22] to
u_port0/rx_data[22] in route-top6) met hold by 8.6 ps with one hold buffer
of 11.5 ps: without it, it missed by about 3 ps, and with the 10 ps margin
every one of the 1,024 data bits took a buffer. The top's clk_t2 registers
that the budget refers to and the partitions' registers sit on branches
that part at the clock port, so the whole tree on both sides takes the
derates: at FF the partitions' registers (pin 108.4 ps plus 145.6 ps inside
on average) and the clk_t2 registers (253.8 ps) arrive together, and the
derates alone make the 3 ps miss. Moving the partitions' branch earlier
would trade it against the crossing arrival target of the clock
requirements (clk_core to clk_p2_k pairs at -48.6 ps at FF on the tree
stage's estimate, limit 50), so the top keeps its tree.

Fix (commit 7a00fb1)
--------------------

1. The tree stage stitches the chains again, at both levels, in the order of
   a walk of the clock tree from the clock port: the flops of one leaf net
   in a row, nearest first, then the leaves of the next branch. Each chain
   starts at the free flop nearest its scan input and ends at the one
   nearest its scan output, since the scan ports of a level sit together
   on its edge, and a link longer than 20 um is driven through a BUFx4
   beside its flop. The chains keep their lengths (1,595, 1,595, 1,595 and
   1,592 in the partition). The repeaters left idle on the old port wires
   are removed in the next session.
2. Before a hold repair, the port buffer of an input that misses hold
   below the margin, has at least 500 ps of setup slack at that corner and
   drives at most two pins becomes the smallest delay cell that meets the
   margin.
3. Margins: 5 ps in the partition's tree stage (the 1% change), 7 ps in the
   top's global-route rounds (the 5% change), 2 ps in the ECO rounds on
   extracted parasitics, which change only the nets that a round touches.
   The partition's route stage now ends with hold rounds at FF in both
   modes on its extraction, which route again only if they changed
   something.

Partition at global route, route-top6 against this fix (both from the
flow's stage reports; the fix in an experiment build of 7a00fb1's files):

============================ ============ ============
Figure                       route-top6   7a00fb1
============================ ============ ============
Hold buffers                 3,021        568
Port buffers as delay cells  0            261
Cells after the tree stage   25,773       23,347
Area after the tree stage    4,191.1 um2  4,019.7 um2
Setup at SS, clk_core        +154.7       +220.3
Setup at SS, clk_p2          +391.5       +210.8
Hold at FF (grt estimate)    +5.2 (clk_p2) +1.2
============================ ============ ============

The 568 buffers serve register inputs (345, most of them half-period
boundary inputs such as cfg_wdata, rt_time and rsp_ that keep BUFx2),
the clk_p2 to clk_core crossing through inverters (203) and scan inputs
(18). The hold at FF of +1.2 ps is the tree stage's 5 ps less the change to
global route; the route stage's hold round repairs what routing takes
below 2 ps.

A first form of the fix let the hold repair use the delay cells as well.
It inserted HB4xp67 on the boundary inputs, and with a port buffer made a
delay cell as well the partition's setup at SS fell to +26 ps on scan_out
and +116 ps on cfg_wdata; its chains also kept the old repeaters on their
port wires. Both were changed before the commit.

A top hold round at FF of the fix, on route-top6's tree stage database and
partition views, made 1,067 port buffers delay cells and inserted 340
buffers for 246 endpoints, against 1,745 for 1,340 in route-top6's round.

Experiment after route-top7: shift constraints with test_mode free
------------------------------------------------------------------

The partition's stages from synthesis to route were built again in an
experiment build with the files of commit f8ad9f2 (6 threads). Reading the
shift constraints with test_mode free, the tree stage's round in mode shift
at FF found what the earlier flow had missed: 112 rx_ port delay cells grew
by one or more sizes and 84 buffers were inserted for 84 endpoints. The
route stage's round in mode shift at FF (5 ps on the extraction) found 126
endpoints and inserted 126 buffers, so the partition had 778 hold buffers
before its func round. At global route its setup at SS was +186.9 ps
(clk_p2) and hold at FF +1.2 ps.

The route stage's detailed route after those rounds stopped on a pin
without access point (DRT-1231) three times, on the scan input or scan
enable pins of lookup and delay line flops beside the new buffers; the
stage runs such a round again with the pin's net cleared, and the fourth
try routed clean. The experiment's partition was not taken to its final
stage or through sign-off in this session, so whether the shift-mode hold at
FF now passes sign-off is not known yet.
