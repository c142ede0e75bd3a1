route-top10: the mended RTL signed off
======================================

This run takes route-top9's layout of the mended RTL from the top's ECO
stage on with two flow changes, and signs both levels off. The partition
and the top's stages up to detailed routing are route-top9's, in the same
build folder. All top timing figures are estimates: they rest on the SRAM
macros' typical-only view.

Setup repair without pin swaps
------------------------------

In route-top9 the ECO's last round repaired setup at SS to +10.3 ps on its
own estimate, and the extraction after its route gave -59.3 ps on the same
path. Pin swaps were the cause: a swapped net is timed from its placement
estimate, not from the extracted parasitics that the round read. The top's
ECO repairs now run with ``-skip_pin_swap`` (1dd7426, in the top's own ECO
file, so that only the top's ECO stages ran again). The setup round made
48 threshold swaps and 6 upsizes, the last round 6 threshold swaps:

================ ========= ========= ===== ==================================
Stage            Setup SS  Hold FF   DRC   Note
================ ========= ========= ===== ==================================
Routed           -103.5    -9.2      0     route-top9's
ECO, before last -27.6     --        --    after the func FF round's route
ECO              +8.3      +3.6      0     after the last round's route
Hold stage       +8.3      +4.9      --
Clock ECO        +8.3      +5.0      0     below
================ ========= ========= ===== ==================================

Stage times with ``THREADS=8``, beside the build from empty below: ECO
63.4 min (its func FF and last rounds each stopped once on a pin without
access point, DRT-1231, and ran again), hold stage 14.9 min, clock ECO
15.9 min, final 0.4 min.

The radio_time branch
---------------------

The first ``make signoff`` on the hold stage's layout failed one step,
flat-clocks. Between clk_t4 and clk_core the flat clock report gave::

    clk_t4   clk_core all          518    -60.3     19.4     50  FAIL
         -60.3  clk_t4   radio_time[60]$_DFF_P_/CLK   405.3  ->  clk_core u_registers.time_high[28]$_SDFF_PP0_/CLK   465.7

The tree stage holds the radio_time registers (the branch below
clk_t4_north) within 35 ps of the capture gate's registers, which sample
them, and it does so on placement estimates. The clock arrival at SS
along both branches, by stage:

=============================== ======= ============ =======
Pin                             Tree    Global route Routed
=============================== ======= ============ =======
u_divider_t4 gate, GCLK         248.3   243.3        222.4
radio_time[60], CLK             465.3   448.3        405.3
capture gate, GCLK              469.0   475.8        459.3
time_high[28], CLK              477.9   483.9        465.7
=============================== ======= ============ =======

The branch from the divider's gate to radio_time came out 35 ps faster
routed than estimated, and the gate itself 26 ps earlier, while the capture
gate's branch lost only 12 ps. Every crossing pair below clk_t4_north lay
between -60.3 and -14.0 ps at SS, and its one pair in the other direction
(expiry to radio_time) at +45.4 ps.

The new stage eco_clock (0cf037f, flow/lbc_top/clock_eco.tcl) adds a BUFx4
delay buffer before clk_t4_north on the routed database while the worst
pair is more than 35 ps early and no pair would pass 35 ps late, then
repairs hold at FF in mode shift (69 buffers, from -4.7 ps) and in mode
func (8 buffers) and routes again. One buffer was added:

================== ============ ============ ============ ============
Pairs (ps)         Hold stage   Clock ECO    Hold stage   Clock ECO
                   SS           SS           FF           FF
================== ============ ============ ============ ============
clk_t4 to clk_core -60.3        -34.7        -31.6        -16.7
clk_core to clk_t4 +45.4        +19.8        +24.1        +19.2
================== ============ ============ ============ ============

The layout after the clock ECO is in images/lbc_top_route-top10.png.

Sign-off
--------

``make signoff THREADS=6 SIGNOFF_RECORD=--record`` on the clock ECO's
layout, at 0cf037f, ended with::

    final-lbc_port           PASS  status 0
    final-lbc_top            PASS  status 0
    handoff-views            PASS  status 0
    signoff-lbc_port         PASS  status 0
    signoff-lbc_top          PASS  status 0
    own-checks               PASS  status 0
    flat-sessions            PASS  status 0
    flat-timing              PASS  status 0
    flat-clocks              PASS  status 0
    latency-report           PASS  status 0
    MAKE SIGNOFF PASS

The sign-off command gave SIGNOFF PASS at lbc_port (28 checks) and lbc_top
(29 checks). The partition's recorded figures equal route-top8's. ``make
handoff`` then ended in HANDOFF PASS.

========================================= ================== ==================
Figure                                    route-top8 (1.1)   route-top10
========================================= ================== ==================
Setup at SS, lbc_port                     +183.6             +183.6
Hold at FF, lbc_port (func, shift)        +4.2, +1.2         +4.2, +1.2
Setup at SS, lbc_top / flat               +10.8 / +10.8      +8.3 / +8.3
Hold at FF, lbc_top (func, shift)         +5.2, +5.2         +5.1, +3.1
Hold at FF, flat (both modes)             +4.7               +4.7
Crossing arrival, SS / FF (worst)         26.5 / 18.9        34.7 / 19.2
Clock skew, flat at SS                    74.4, 46.6, 3.8,   75.9, 47.2, 3.3,
(clk_core, clk_p2, clk_t2, clk_t4)        9.2                23.0
Cells, lbc_top / block                    13,888 / 108,120   14,740 / 108,972
Cell area, lbc_top (um2)                  1,936.7            1,980.6
Hold buffers, lbc_top                     514                807
Power, block (mW)                         149.65             149.99
Static IR drop, top (VDD, VSS)            0.98%, 1.03%       0.98%, 1.03%
SLVT share, block                         0.03%              0.05%
Mutants caught, top (all, control)        29 of 30, 19 of 20 30 of 30, 19 of 20
========================================= ================== ==================

The top's setup path is now u_rotation.slot[3] to u_engine.f0_expiry_floor,
the register that the symbol compare mend added to the engine, and its
worst hold in mode shift is the input rx0_data[209] into port 0 (+3.1 ps).
The top has 807 hold buffers and 563 input port buffers made delay cells
(514 and 1,129 in release 1.1), within the release 1.1 bound of 1,117.

The AXI reset testbench has two new cases (65ba211), in which the
synchronizer takes a minimum rst_axi_n pulse at one clk_t2 edge. They catch
the mutant of the bridge's AXI reset input stuck at 0, which survived the
ten earlier cases, so the top's mutant figure is now 30 of 30.

A build from empty
------------------

Beside these stages, a clean clone of 65ba211 built both levels from an
empty build folder with ``make final-lbc_port views_route-lbc_port
final-lbc_top THREADS=8``, from 17:18 to about 21:15. Its checkout then moved to
38bf00f, whose changes to the flow are the clock ECO stage alone, and
``make final-lbc_top THREADS=8`` ran the clock ECO and final stages. The
stages took 257 min in all, 105 of them in the partition's route, shared
with the stages and sign-off runs above.

Its partition's final DEF, netlist and GDS, its timing views and abstract,
and its top's final DEF, netlist and GDS are byte-identical to those of
route-top10's build folder, and its SPEF files differ only in their date
lines. The sign-off command was not run on that build.
