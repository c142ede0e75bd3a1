route-top8: release 1.1 candidate from an empty build folder
============================================================

``make signoff SIGNOFF_RECORD=--record THREADS=8`` in a clean checkout of
commit 69471b7 with an empty build folder, started at 23:48. While the run
was in its partition's route stage, the checkout moved to later commits
that change only files that no stage before the top's ECO reads:

* ac8bf2b and b8de178, flow/lbc_top/eco_repair.tcl (the top's ECO rounds,
  runs/eco-trial1.rst), checked out at 01:29 and 01:45, before the top's
  first stage started (01:52);
* c6efb51, scripts/hold_buffers.tcl (a counting script that no stage runs);
* 79a3905, the partition's hand-off views (handoff/lbc_port/), regenerated
  from this run's routed partition at 02:00, during the top's placement, since the partition's sign-off
  holds them equal to the built ones ([[rebuilt]]).

Make's stamps are named after the content of each stage's inputs. The
partition's stages have the same keys at 69471b7 and at 79a3905, and the
top's ECO stages read flow/lbc_top/eco_repair.tcl when they start, so every
stage ran on the files of 79a3905; the stamps of the top's two ECO stages
carry 69471b7's keys. A run from empty at 79a3905 was not made. All top
timing, power and IR figures are estimates: they rest on the SRAM macros'
typical-only view.

The partition
-------------

Stage times: synthesis to global route 6.2 min; route stage 118.5 min (the
first route 32 min, then the hold round in mode shift, and the round in
mode func, whose detailed route stopped three times on a pin without access
point, DRT-1231, and passed the fourth time, each time with the noted
pin's net cleared); views 1.8 min.

The partition's figures equal those of the experiment build of runs/hold1.rst
(x1), whose flow had the same partition stages: 23,557 cells, 4,036.5 um2,
setup +183.6 ps at SS, hold +1.2 ps at FF in mode shift.

Hold buffers (scripts/hold_buffers.tcl on 6_final.odb): 778, 56.7 um2,
and 262 input port buffers made delay cells (25.6 um2):

=============================================== ========
Round                                           Buffers
=============================================== ========
Tree stage, func FF (5 ps)                      568
Tree stage, func SS                             0
Tree stage, shift FF (112 port cells grown)     84
Tree stage, shift SS                            0
Route stage, shift FF on the extraction (5 ps)  126
Route stage, func FF on the extraction (2 ps)   0
=============================================== ========

They serve register data (469: radio_time 104, cfg_wdata_q 103, p0_data
86, response_transit 57), logic (284, most of it the clk_p2 to clk_core
crossing) and scan inputs (23).

The top
-------

Stage times: tree 6.2 min, global route 64.1 min (each of the four hold
rounds' routes took 30 to 50 extra iterations and ended with up to 11
gcell edges over capacity, which the stage admits after its first route;
that route had none), detailed route 23.6 min, ECO 40.7 min, hold stage
20.0 min, final 0.5 min. The first global route had no overflow; setup at
SS there was -95.8 ps (route-top7: -227.0 ps).

The ECO's setup round split 49 long nets and its last round 6 (10 drivers
upsized); its round at FF and the hold
stage each put 6 buffers in front of partition inputs (hold_gap_*); the
hold stage then found 3 endpoints under 5 ps.

Hold buffers (scripts/hold_buffers.tcl on 6_final.odb): 514, 37.5 um2,
and 1,129 input port buffers made delay cells (115.0 um2):

=============================================== ========
Round                                           Buffers
=============================================== ========
Global route, func SS (1,124 port cells)        5
Global route, shift SS (40 port cells)          1
Global route, shift FF (36 port cells)          284
Global route, func FF                           12
ECO, shift SS                                   64
ECO, shift FF                                   133
ECO, func FF (partition inputs)                 6
Hold stage, func FF (6 at partition inputs)     9
=============================================== ========

They serve logic (355), the SRAMs' write data (55), radio_time registers
(61) and other register data (19), partition inputs (12) and scan inputs
(10).

Sign-off
--------

``make signoff`` ended at 04:58 after 5 h 10 min, with this summary::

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
(29 checks) and recorded its figures in runs/signoff.csv. The partition's
figures had been recorded once before, by a ``signoff run --record`` of its
own on the same databases while the top was routed, with the same values;
that run, and the partition's ``signoff run --release`` that followed it
(SIGNOFF PASS, 29 checks), ran beside the top's stages.

Against the targets of release 1.1
----------------------------------

================================= ================== ================== =========
Figure                            route-top6 (1.0)   route-top8         Target
================================= ================== ================== =========
Hold buffers per lbc_port         3,021              778                met
Hold buffers in the top           2,235              514                met
Port buffers made delay cells     0 / 0              262 / 1,129        --
Cells, lbc_port / top / block     25,774 / 15,526 /  23,558 / 13,888 /  met
                                  118,622            108,120
Cell area, lbc_port / top (um2)   4,191.2 / 2,017.4  4,036.5 / 1,936.7  met
Power, partition / block (mW)     9.71 / 152.35      9.15 / 149.65      met
Setup at SS, lbc_port             +155.9             +183.6             met
Setup at SS, top / flat           +8.1 / +8.0        +10.8 / +10.8      met
Hold, lbc_port, worst (shift FF)  +0.6               +1.2               met
Hold, top, worst (FF)             +4.2               +5.2               met
Hold, flat, FF both modes         +2.2               +4.7               met
Slew on data pins, top            within 320 ps      within 320 ps      met
Clock skew / crossing (flat, SS)  82.2 / 34.6        74.4 / 26.5        met
Latency                           11, spread 0       11, spread 0       met
================================= ================== ================== =========

Cells are the own SLVT check's counts; hold buffers are counted by
scripts/hold_buffers.tcl on the final databases, with the port buffers made
delay cells apart (25.6 um2 in the partition, 115.0 um2 in the top). Setup,
hold, power and area are the sign-off command's figures; flat figures are
the flat timing script's. The layout is in images/lbc_top_route-top8.png.

Release steps
-------------

In the same build folder and checkout, after ``make signoff``: ``make
handoff`` (HANDOFF PASS, 335 MB in build/handoff/; its text views, reports
and manifest are committed in handoff/), and ``signoff run --release`` on
lbc_top (SIGNOFF PASS, 30 checks, the record compared). The partition's
``signoff run --release`` ran first beside the top's stages, after its own
``--record`` run and before make's (SIGNOFF PASS, 29 checks); it ran again
after make signoff, with the record that make wrote: SIGNOFF PASS, 29
checks, the record compared.
