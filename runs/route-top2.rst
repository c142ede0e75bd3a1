route-top2: the top routed, with ECO rounds, to GDS
=================================================

``make final-lbc_top THREADS=8`` on the views of route2. Floorplan, tree,
global route and detailed route come from the flow of commit 7836020 with
the global router's options and the router's iteration cap of the commit
that records this run; the ECO stage and the final stage are that commit's.
All top timing figures are estimates: they rest on the SRAM macros'
typical-only view.

The partition was not built again. The global route, route and final stages
now read a level's own router options, iteration cap and routed database
name from settings that only the top gives, so the partition's stamps for
those stages were renamed to the new keys by hand. The top's tree and global
route stages ran in a second build folder, before the iteration cap was
added, and their stamps were renamed the same way, since the cap is read
only by the route stage.

Floorplan: SRAMs on the top's tracks
------------------------------------

route-top1 stopped in its first detailed-route iteration on 31 nets at the
SRAMs' west-edge pins, which sat half an M4 pitch off the top's tracks.
Placed on the M4 grid in y and a 0.144 um grid in x at the old pitch of
13.36 um, the macros left row slices between them without an M5 strap. The
row now spans the core at a pitch of 16.272 um (113 times 0.144 um), which
leaves 5.9 um slices between halos, wider than the strap pitch of 5.4 um.
The 128x64 macros sit at y = 96.048 um and the 64x64 macros at 98.88 um. The
``evt_`` pins moved above and below the last macro, since the row now reaches
the core's east edge. check_power_grid passes at the floorplan, and detailed
routing now completes its first iteration: 5,880 violations, 98 after ten
iterations.

Register tree by band
---------------------

The register tree is now two trees, a north one (209 registers above
partition 1) and a core band one (1,638 registers) fed by a trunk through
the channel between ports 0 and 1, with the clock gates ahead of the trees,
clk_t4 split by band, and the hand-built trunks at double width and spacing.
On placement parasitics the split tree spread clk_core's registers over
35.4 ps at SS (cts-top2's tree: 96.8 ps). On global-route parasitics the core
band's tree then came out 60 ps later than on placement parasitics, and the
north tree 8 ps, so the tree stage now routes globally and balances every
round on global-route parasitics, routing its new buffers incrementally.

After the tree stage (placement parasitics, SS, reports/4_cts):

=============== ====== ======= ======= ======= ========
Clock           Sinks  Min     Mean    Max     Skew
=============== ====== ======= ======= ======= ========
clk_core        1,930  441.8   461.6   481.6   39.7
clk_t2          94     460.9   462.9   464.2   3.3
clk_t4          213    462.4   471.2   504.0   41.6
=============== ====== ======= ======= ======= ========

Global route
------------

Hold repair at the tree stage, on placement parasitics, added 1,454 buffers
for misses that global-route parasitics did not show, so the top now repairs
hold only in the global route stage: a session at SS, shift mode at SS and at
FF, and the functional mode at FF last. Three findings changed the stage:

* A partition output that fans out to 29 registers went round the east end
  of partition 1 on M2 and M3, with 790 ps of slew. The stage now repairs
  slew and capacitance on global-route parasitics before the setup repair.
* Each incremental route after a hold round moved the worst setup slack by up
  to 80 ps, as nets that cross the partitions (only M7 is free there) went
  round them. With ``-critical_nets_percentage 30 -resistance_aware``, the
  setup session ended at +0.2 ps (-14.2 without them) and the SS hold round at
  -8.8 ps (-80.7).
* The shift-mode hold rounds added 1,024 and 274 buffers and took the
  functional setup slack from -8.8 to -110.7 ps. The rounds see only their
  own mode. This is open.

A trial without rows in the channels between partitions, but for a 16 um
window for the clock repeaters, kept the rotation's muxes out of the channel,
but left the nets between the north band and the core band without
repeaters: -107.8 ps after the hold rounds. It is not kept.

Detailed route
--------------

The first routing of this floorplan (tree of 7836020) fell to 63 violations
by its twelfth iteration and then moved between 63 and 110 up to its 26th;
it was stopped there. The router now stops after 20 iterations, which took
45 minutes on eight threads and left 116 violations. 94 of them lie on the
eight hand-built clock trunks: RECTONLY on M4 to M6, at the vias of their
double-width wires. 21 pair a signal net with VSS on M5 at y = 185.34 um,
just below partition 0's edge, where the top's M5 VSS straps end beside the
partition's M5 pins (shorts, spacing and end-of-line keep-out). There 36
VSS straps of the channel stop 0.153 um short of the partition, and a pin
such as ``cfg_addr[8]`` (x = 77.040 to 77.064 um) abuts a strap's edge, so its
wire can neither come down M5 nor land a via between the strap's end and the
partition.

After detailed routing (extracted, reports/5_route):

=================== ========== ========== ===========
Figure              SS         FF         Note
=================== ========== ========== ===========
Setup, clk_core     -73.9      --         55 endpoints
Hold, worst         +7.0       +1.2       clk_t2 at FF
clk_core skew       48.1       --         418.1 to 466.2
=================== ========== ========== ===========

ECO rounds
----------

``make eco-lbc_top`` cuts back the 12 VSS straps that abut partition 0's M5
pins (to 1.09 um from its edge, with their vias; check_power_grid still finds
every VSS shape connected), takes the trunks' double width off (double
spacing stays) and destroys their wires, repairs slew, capacitance and setup
at SS on the routed level's extracted parasitics, then hold at FF with a
margin of 5 ps, and routes the level again in detail. The first session
repaired 25 slew misses (8 resized cells, 10 buffers) and resized 41 cells
for setup; its own report claims no setup miss left, on parasitics that lack
the changed nets' new wires. The hold session added 33 buffers. Detailed
routing reached 0 violations in its fifth iteration; the stage took 14
minutes.

After the ECO rounds (extracted, reports/5_eco):

=================== ========== ========== ===========
Figure              SS         FF         Note
=================== ========== ========== ===========
Setup, clk_core     -17.6      --         19 endpoints, TNS -168.9
Hold, worst         +16.0      +2.8       clk_core at FF
clk_core skew       49.3       24.2       the top's registers
=================== ========== ========== ===========

A third round, which also blocked the partitions' edge bands with routing
obstructions (see below) and kept the ECO's detailed route to M7, still had
691 router violations after two iterations, most of them shorts on M5 and
M6, and was stopped. It is not kept; the final database is the second
round's.

Whole sign-off
--------------

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on the final databases,
then ``make signoff-lbc_top`` again once the top's configuration listed the
AXI response and address bits and the two reset crossings (below). The
partition: SIGNOFF PASS again, 26 checks. The own checks pass on the final
databases: four-state start-up, scan shift through all 20 chains (4 in the
top, 547 to 550 flops each), SLVT share 0% of 117,840 cells. The latency
report passes on the RTL and on four runs of the final netlists: 11 cycles on
every port, spread 0.

The top's sign-off command (partitions as their timing views) ends in
SIGNOFF OPEN: 22 checks pass (lock, size, structure, design,
equiv, rtl, crossings, placement, grid, parasitics, corners, bench, gatesim
(final netlists), coverage, mutants, power, clocks, sdc, constrained,
exceptions, levels and goals); 7 are open:

=============== ======================================================================
Item            Result
=============== ======================================================================
slack           setup func SS -17.6 ps, 19 endpoints (burst_gap to u_flow1's
                write data); hold shift -61.5 ps at SS, -45.8 at TT, -36.6 at
                FF, from rst_axi_n to its synchronizer, 110 endpoints at FF
electrical      7 pins over 320 ps of slew, worst 343 ps
routing         2 nets on M8 (clknet_0_clk_t4_north_net, net6473)
macros          the partition abstract in the layout differs from the routed
                views: obstructions from 1.057 um, not 0.133 um
lvs             2 shorts: VSS with three signal nets, and four cfg_rdata bits
drc             65 M6.AUX.3 ('M6 may not bend') at y = 47.94 um and 10 M6.S.1 at
                y = 222.6 um, both in the partitions' edge bands
ir              3.69% on VDD at u_flow1's SRAM, 3.57% on VSS (limit 2.0%)
power           152.06 mW
=============== ======================================================================

The first run also flagged two constant response bits and four unread
address bits of the AXI port, which the interface defines (responses are
OKAY or SLVERR; registers are whole words), and the two asynchronous resets
with their synchronizers. The configuration now lists them with those
reasons.

Flat, across the hierarchy (``make flat-timing``, ``make flat-clocks``):

=================================== ============= ============= ==========
Figure                              SS            FF            Limit
=================================== ============= ============= ==========
Setup, func                         -101.8 (28)   --            0
Hold, func                          +16.0         +2.2          0
Hold, shift                         -33.2 (1)     -12.8 (1)     0
clk_core skew / insertion           77.0 / 493.5  60.4 / 301.6  100 / 595
clk_p2 skew / insertion             53.0 / 505.5  41.4 / 312.3  100 / 714
Crossing, clk_core and clk_p2       -23.2 to 20.9 -16.4 to 15.4 50
Crossing, clk_t2 to clk_core        -18.2 to 95.2 -10.3 to 54.0 50
=================================== ============= ============= ==========

The clk_t2 to clk_core misses are the paths into the register file's capture
and control gates, whose clock pins sit ahead of their gated trees (353.7 and
379.9 ps at SS, against 449 ps at the clk_t2 registers).

Partition abstract
------------------

The top's floorplan and placement read the partition's views from its
placement, and the layout keeps that abstract. Its obstructions start
1.057 um above the partition's lower edge (its own frame), where the routed
partition's start at 0.133 um, so top wires ran in a band that the partition
fills; the DRC markers lie there, and the sign-off command reports the
difference. The floorplan has to read the routed views.

Open
----

* The top again to GDS from the routed partition's views. The commit after
  the one that records this run makes the floorplan and placement read them
  (the placed top then holds an abstract whose obstructions start at
  0.133 um), and keeps the ECO's detailed route to M7; neither has been run
  to GDS.
* The M5 straps beside partition pins, cut back in the floorplan rather than
  in the ECO round.
* Setup at SS, flat: paths from the north band's register file across two
  partitions, and the cost of the shift-mode hold rounds.
* Shift-mode hold at rst_axi_n's synchronizer; slew on 7 pins; IR drop at the
  SRAMs; the register file's clock gates against clk_t2.
* LVS shorts, to be traced after the two layout fixes above.
