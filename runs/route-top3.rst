route-top3: the top rebuilt on the routed views, with the closure fixes
=======================================================================

``make final-lbc_top THREADS=8`` from the floorplan on, then ``make
signoff THREADS=8``. Floorplan to detailed route ran the flow of commit
ccfd767; the ECO stage and the final stage ran that of 4857dc1, which
changed only the ECO. The partition was not built again: its route2
databases and views serve, and its shift-mode views were written from them
(views_route, 152 s). A build of the partition from an empty folder at
0408355 gave the same netlist, DEF, views and parasitics (the SPEF differs in
its date line only). All top timing, power and IR figures are estimates:
they rest on the SRAM macros' typical-only view.

What changed against route-top2
-------------------------------

* The top is built on the routed partition's views from its floorplan on.
* Shift-mode sessions read the partition's shift views (no arcs at its rx
  and tx pins).
* The control register and its gate are fixed above the flow SRAMs before
  global placement (20 cells).
* The register file's two clock gates drive their registers directly.
* The trunks' rule is double spacing only; the M5 straps beside partition
  0's pins are cut in the floorplan.
* M8 and M9 at a 12.5 um pitch.
* SLVT free to setup repair at global route and in the ECO.
* A last ECO round repairs slew, upsizes drivers of slow pins and repairs
  setup again without removing buffers.
* Both resets are held inactive in shift mode.

Placement and tree
------------------

Setup at SS after placement was +25.1 ps (placement estimates; -2.3 ps in
the same flow with the control register in the north band). After the tree
(placement parasitics, reports/4_cts) setup was +0.1 ps; clk_core's
registers spread over 67.7 ps at SS (446.2 to 513.9 ps). The register file's
gates drove 32 and 19 registers directly, and ten and nine delay buffers
ahead of them brought their registers within 8 ps of the partitions' target.

Global route
------------

No overflow. The hold rounds added:

============= ====== ======== ================================================
Round         Corner Buffers  Endpoints served (scripts/hold_buffers.tcl)
============= ====== ======== ================================================
func          SS     192      radio_time registers and others
shift         SS     0        none missed
shift         FF     284      SRAM write pins (69, and 143 ahead of the gates
                              that feed them), 64 scan inputs
func          FF     1,533    the partitions' rx pins (1,191 of all 2,009
                              hold buffers), scan inputs, radio_time
============= ====== ======== ================================================

In route-top2 the shift FF round had added 826 buffers (1,024 in its own
record's count), most at the partitions' rx pins, which the functional views
time in shift mode too. With the shift views those pins are repaired in the
functional FF round instead, where they need it: the rx inputs have a
minimum delay of 0 against clk_t2, and the partitions' registers clock about
50 ps after the top's. The stage's report gives -143.1 ps of setup at SS,
on one path from the configuration bridge's port select through the read
data multiplexer to ``response_rdata[25]``, whose register's clock came
71 ps before the launching one.

Detailed route and ECO
----------------------

The route reached 0 violations (19 minutes). After it (extracted,
reports/5_route): setup at SS -78.3 ps on 8 endpoints (the read data path
above, and ``f1_symbol_select_bank`` to ``s1_equal``), hold at FF -1.8 ps.

ECO rounds: the setup round at SS repaired slew on 14 nets (3 cells resized,
8 buffers) and resized 20 cells for setup, 19 of them by a VT swap; the hold
round at FF added 23 buffers. Its detailed route stopped on DRT-1231, a scan
enable pin without an access point beside the new cells. Routed again in the
same session, the level kept 217 shorts that the router left alone for 20
iterations, so the flow now runs such a round again in a new session with
that pin's net cleared; it then reached 0 violations. The last round upsized
54 drivers of pins over 288 ps and one clock buffer, resized one cell for
setup and routed to 0 violations.
The stage took 35 minutes.

After the ECO (extracted, reports/5_eco):

=================== ========== ========== ============================
Figure              SS         FF         Note
=================== ========== ========== ============================
Setup               +1.5       --         no endpoint misses
Hold, worst         +6.5       +2.9       clk_t4
clk_core skew       56.2       --         411.2 to 467.3
=================== ========== ========== ============================

Sign-off
--------

The layout is in images/lbc_top_route-top3.png. The partition: SIGNOFF PASS, 28 checks, with the new locked limits. The
top: SIGNOFF FAIL, 25 checks pass; DRC 0, LVS, routing and macros now pass.

=============== ======================================================================
Item            Result
=============== ======================================================================
slack           setup met in both modes at SS, TT and FF (func SS +1.5 ps);
                hold func +6.2 ps at SS, +3.4 at FF; hold shift -6.9 ps at SS,
                -5.2 at TT, -5.4 at FF, from ``axi_wvalid`` to
                ``u_axi_slave.state[3]`` (3 to 7 endpoints)
clocks          one clock pin at 68.9 ps of slew at TT against 60
                (``u_config_bridge.ack_rdata[12]``, beside partition 1, 80 um
                from the tree node that drives it)
electrical      passes; the pending row for it has to go
ir              VDD 2.46%, VSS 2.544% at u_symbol1 (limit 2.5%); u_symbol1 and
                u_flow1 have no VSS strap on M7 above them
record          the figures moved from route-top2's
power           152.24 mW, 144.6 of it in the macros; leakage 1.56 mW
cells           15,307 placed, 25 of them SLVT
=============== ======================================================================

The run of the own scripts inside ``make signoff`` was stopped: the floorplan
script had changed since the build, so its check step started to build the
top again. They ran afterwards on the same databases (below).

Own scripts on the same databases (``make flat-sessions``, ``make
flat-timing flat-clocks FLAT_REUSE=1``, ``make own-checks CHECK_STAGE=6_final
CHECK_FLOW=``, ``make latency-report``):

=================================== ============= ============= ==========
Figure                              SS            FF            Limit
=================================== ============= ============= ==========
Setup, func                         +1.5          --            0
Hold, func                          +15.6         +2.2          0
Setup, shift                        +5,710.1      --            0
Hold, shift                         +8.6          +2.2          0
clk_core skew / insertion           85.0 / 496.1  52.7 / 303.0  100 / 595
clk_p2 skew / insertion             52.9 / 508.2  41.4 / 313.7  100 / 714
clk_t2 skew / insertion             3.2 / 443.6   2.9 / 255.6   100 / 714
clk_t4 skew / insertion             13.4 / 450.0  12.8 / 265.2  100 / 714
Crossing, clk_core and clk_p2       -23.2 to 20.9 -16.4 to 15.4 50
Crossing, clk_t2 to clk_core        -16.5 to 50.5 -13.2 to 29.1 50
Other crossings                     within 22.2   within 24.1   50
=================================== ============= ============= ==========

Flat timing passes in both modes. The flat shift run meets hold where the
sign-off command's misses by 6.9 ps: the shift constraints refer the ports'
budgets to scan_clk's mean arrival at the registers, which the flat run
takes over the partitions' registers too (about 20 ps later) and the top's
run over its own alone. The one crossing miss is the capture gate's clock
pin, 392.9 ps at SS against 443.3 ps at ``request_valid`` (clk_t2), 0.5 ps
over the limit; the control gate's is 25.3 ps. Scan shift passes through
all 20 chains with both resets held high, four-state start-up passes, SLVT is
25 of 118,403 cells (0.02%), and the latency is 11 cycles on every port,
spread 0, on the RTL and on the final netlists.

Open after this run
-------------------

* Hold in mode shift at the top's AXI inputs (sign-off command).
* One clock pin over 60 ps of slew at TT.
* IR drop on VSS at the SRAMs, 0.044% over.
* The capture gate's crossing arrival, 0.5 ps over.
* The record of the sign-off figures.
