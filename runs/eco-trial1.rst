eco-trial1: the top's ECO on route-top7's routed top, slew and flat hold
========================================================================

Two trials of the top's ECO stages (``eco``, ``eco_hold``) and final stage
on a copy of run route-top7's build folder: its routed top (5_route.odb
and its extractions) and its partition's views. Nothing before the ECO was
built again. Each trial ran ``make THREADS=4 eco_hold-lbc_top
final-lbc_top`` in a checkout of the commit named, then ``signoff run
signoff/lbc_top.toml --only electrical,slack,power,size`` (no sign-off: the
other checks did not run) and ``make flat-timing``. All top figures are
estimates: they rest on the SRAM macros' typical-only view.

Route-top7 had failed the top on five data pins over the 320 ps slew limit
(up to 472 ps at SS) and on flat hold at FF (-1.1 ps), and had left the
top's setup at +0.4 ps; runs/route-top7.rst.

Slew: the cause
---------------

The five pins hang on long nets from the core band to cells beside the
partitions. net2177 runs from place2177, a BUFx8 at (74.9, 226.3), to five
pins 40 to 90 um south; its route holds 101 um of M2, 47 of M3, 50 of M4
and 38 of M7, and the same lengths stand in 5_route, 5_eco and 6_final.
The flow's own timer, on the top's extraction at SS, gives the same slews
as sign-off (place2176/A 472.2 ps, _13932_/A 429.7 ps, place1998/A 428.0
ps, place2007/A 363.9 ps). The ECO's last round had upsized the driver by
one size, which changed little: the slew comes from the wire's resistance,
not the driver.

Fix (commit 69471b7, flow/lbc_top/eco_repair.tcl, sourced by the ECO rounds
through a hook in flow/eco.tcl): in the setup and last ECO rounds at SS,
where the pins of a net over 288 ps lie more than 40 um from its driver, a
BUFx4 halfway between the driver and their centre drives them.

Trial 1 (commit 69471b7)
------------------------

The setup round split 85 nets (1 to 4 pins each, and one of 768), the last
round 13 more.

=============================== ============== ==============
Figure (sign-off command)       route-top7     trial 1
=============================== ============== ==============
Setup at SS                     +0.4           +12.4
Hold (worst of both modes)      +1.8           +3.8
Slew on data pins               5 pins over,   1 pin over,
                                up to 472 ps   10.58 ns
Power, block (mW)               149.52         149.55
=============================== ============== ==============

The one pin over the limit was the output of the split buffer on the
768-pin net: a tie cell's net to the event FIFO's SRAM mask pins. The
commit that followed (ac8bf2b) leaves the nets of tie cells, and groups of
more than 8 pins, to repair_design.

Flat timing failed hold at FF in both modes: -4.4 ps on 17 paths, from
the top's rsp_transit and rsp_correlated registers into u_port2's
response_transit and response_correlated registers. Route-top7 had -1.1 ps
on the same paths; the trial's clock arrivals moved by 1.1 ps (launch,
earlier) and 2.1 ps (capture, later), and the data path is the same.

The top's session with the partition's view at FF gives the same path
+8.5 ps. The view's hold constraint on u_port2's rsp_transit[11] is 128.2
ps (fall). Flat timing gives, from the partition's clock pin: capture
latency 181.7 ps, hold time 7.2 ps, data path inside the partition 48.3 ps,
which makes 140.6 ps, 12.4 ps more. Taking 5% off the latency and putting
5% on the data path (the derates of the constraints) leaves 129.4 ps, near
the view's figure, so the view's constraint looks underated; this was not
confirmed in the model writer. The gap is not the same on every pin: 750
rx_ pins lay under 12 ps of hold in the view and passed flat timing.

Fix (commit b8de178, same file): in the top's hold rounds at FF in mode
func, each partition input outside the rx_ interface whose hold slack in
the view is under 17.4 ps gets a BUFx2 in front of it, up to three, until
it reaches 17.4 ps. On trial 1's last database this added 33 buffers (19
rsp_ pins of u_port1 and u_port2, 14 on scan_in pins) and put
rsp_transit[11] at +19.5 ps in the view. In trial 1, every partition pin
but one scan_in pin (77.6 ps) had over 100 ps of setup slack at SS.

Trial 2 (commits ac8bf2b and b8de178)
-------------------------------------

The ECO stage ran at ac8bf2b: its setup round split 84 nets and left the
tie cell's net alone, and its last round split 15. The hold stage ran at
b8de178: 36 buffers in front of partition inputs, then 140 hold buffers for
the endpoints under 5 ps. ECO stage 66.6 min, hold stage 31.0 min, at 4
threads.

=============================== ============== ============== ==============
Figure                          route-top7     trial 1        trial 2
=============================== ============== ============== ==============
Setup at SS (sign-off)          +0.4           +12.4          +11.6
Hold (sign-off, both modes)     +1.8           +3.8           +4.0
Slew on data pins (sign-off)    5 over, up     1 over         within 320 ps
                                to 472 ps      (10.58 ns)
Power, block (mW, sign-off)     149.52         149.55         149.55
Flat setup at SS                +0.4           +12.4          +11.6
Flat hold at FF, both modes     -1.1           -4.4           +2.3
Hold buffers in the top         502            --             775 (36 gap)
=============================== ============== ============== ==============

Hold buffers are counted by scripts/hold_buffers.tcl on 6_final.odb.
Sign-off figures are from ``signoff run --only electrical,slack,power,size``
(SIGNOFF PARTIAL: the other checks did not run); flat figures from ``make
flat-timing`` on the trial's final top and route-top7's final partition.
Both fixes then went into the release run, route-top8.
