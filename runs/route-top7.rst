route-top7: the hold recovery flow from an empty build folder
=============================================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a clean checkout of
commit 7a00fb1 with an empty build folder. Before the run reached its
sign-off step, the partition's committed hand-off views were replaced by
those of this run's routed partition (commit 7054ae3, which changes nothing
else), since the partition's sign-off holds them equal to the built ones.
The record that the run wrote to runs/signoff.csv was not kept: the run
failed sign-off, and runs/signoff.csv still holds route-top6's figures. All
top timing, power and IR figures are estimates: they rest on the SRAM
macros' typical-only view.

Stage times: partition route stage 66.9 min (the first route 35 min, then
the hold rounds on its extraction, whose detailed route ran twice because
of a pin without access), top tree 5.6 min, global route 12.6, detailed
route 19.2, ECO 32.4, hold stage 14.9.

``make signoff`` summary::

    final-lbc_port           PASS  status 0
    final-lbc_top            PASS  status 0
    handoff-views            PASS  status 0
    signoff-lbc_port         FAIL  status 2
    signoff-lbc_top          FAIL  status 2
    own-checks               PASS  status 0
    flat-sessions            PASS  status 0
    flat-timing              FAIL  status 2
    flat-clocks              PASS  status 0
    latency-report           PASS  status 0
    MAKE SIGNOFF FAIL

Against the targets of release 1.1
----------------------------------

================================= ================== ================== =========
Figure                            route-top6 (1.0)   route-top7         Target
================================= ================== ================== =========
Hold buffers per lbc_port         3,021              589                met
Hold buffers in the top           2,235              502                met
Port buffers made delay cells     0 / 0              261 / 1,149        --
Cells, lbc_port / top / block     25,774 / 15,526 /  23,368 / 13,838 /  met
                                  118,622            107,310
Cell area, lbc_port / top (um2)   4,191.2 / 2,017.4  4,021.3 / 1,906.9  met
Power, partition / block (mW)     9.71 / 152.35      9.13 / 149.52      met
Setup at SS, lbc_port             +155.9             +213.3             met
Setup at SS, top / flat           +8.1 / +8.0        +0.4 / +0.4        missed
Hold, lbc_port, shift FF          +0.6               -6.6 (114 pins)    missed
Hold, lbc_port, shift TT          --                 -1.0 (3 pins)      missed
Hold, top (sign-off)              +4.2               +1.8               met
Hold, flat, FF both modes         +2.2               -1.1 (8 pins)      missed
Slew on data pins, top            within 320 ps      5 pins, up to 472  missed
Clock skew / crossing (flat, SS)  82.2 / 34.6        74.8 / 27.4        met
Latency                           11, spread 0       11, spread 0       met
================================= ================== ================== =========

Hold buffers are counted by scripts/hold_buffers.tcl on the final databases;
"port buffers made delay cells" are the input port buffers that the hold
rounds turned into HB1xp67 to HB4xp67, counted apart (24.0 um2 in the
partition, 93.2 um2 in the top; as BUFx2 they were 19.0 and 83.8 um2).
Setup, hold, power and area are the sign-off command's figures; flat
figures are the flat timing script's.

The partition's 589 hold buffers: 568 from the tree stage's round at FF,
21 found below 2 ps by the route stage's hold round in mode shift (11
buffers; the round at FF in mode func found none). They serve register
inputs behind half-period boundary ports (347; cfg_wdata_q 95, radio_time
95, response_transit 48), the clk_p2 to clk_core crossing through inverters
(222) and scan inputs (18). The top's 502: 322 from the global route
rounds (8 func SS, 0 shift SS, 191 shift FF, 123 func FF), 178 in the ECO
rounds (53 shift SS, 125 shift FF) and 2 in the hold stage. They serve
logic (290), radio_time registers (138, the rt_time inputs' registers, whose
port buffers are delay cells too) and the SRAMs' write data (61).

What failed, and why
--------------------

1. Partition hold in mode shift at FF, -6.6 ps from rx_data[80] to
   p0_data[80]. Sign-off's timer passes scan_clk through the divider's gate
   with test_mode held at 1, and measures the rx_ budgets' reference, the
   register nearest the mean clock arrival, over all 6,377 registers
   (p4_request[98], 163.2 ps). The flow's timer passes no clock through a
   gate whose test enable is held, so its shift sessions measured the mean
   over the 314 clk_core registers alone and took access_addr[3] (174.1 ps)
   as the reference; it saw +4.3 ps where sign-off found -6.6 ps. Route-top6
   had the same gap, and its 10 ps margin left +0.6 ps. Fixed after the run:
   the flow reads the shift constraints with test_mode free, which clocks
   every register (the flow then saw -3.9 ps on this path, with a reference
   2.7 ps later than sign-off's, picked over one corner instead of three),
   and the rounds on the routed extraction keep 5 ps in mode shift.
2. Flat hold at FF, -1.1 ps on 8 paths from the top's rsp_transit registers
   into u_port2's response_transit registers. The top's sign-off, which sees
   the partitions as timing views, found them at +1.8 ps or more; the ECO's
   2 ps margin covered no difference between the two. The top's rounds on
   its extraction now keep 5 ps, as in route-top6.
3. Top setup +0.4 ps, against +8.1 ps in release 1.0. The ECO repairs setup
   to 0 ps, and its last round ended at +0.5 ps on the engine's SRAM paths;
   route-top6 had ended at +8.1 ps with the same rule. The top's ECO setup
   repairs now aim at 10 ps.
4. Five top pins over the 320 ps slew limit at SS, up to 472 ps, on long
   nets from north band drivers (place2177, a BUFx8, and the cfg_wdata
   inverters) to the partitions. The first route left them at 520 to 549 ps
   with 101 um of M2 on one of them, and the ECO's last round, which upsizes
   the drivers of pins over 288 ps, did not list them. The cause was not
   found in this session.

Items 1 to 3 changed the flow after this run, and the changes have not been
through a whole run. An experiment build of the changed partition flow
(tree, hold and route stages) is described in runs/hold1.rst.
