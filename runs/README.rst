Runs
====

Each row is one run of the flow that decided something. Slack is the worst
setup slack at SS and the worst hold slack at FF over all clocks of the level,
in ps; TNS is the total negative setup slack. Overflow counts global-route
gcell edges over capacity. Area is the placed standard-cell area. Figures that
rest on the SRAM macros' typical-only timing view are estimates.

=========== ============ ========== ========= ====== ====== ========= ===== ========== ===============================
Run         Level        Stage      Commit    WNS    TNS    Hold      DRC   Overflow   Area (um2)
=========== ============ ========== ========= ====== ====== ========= ===== ========== ===============================
placement1  lbc_port     placed     54f5271   +171.7 0      +1.8      --    --         3,611 (53.0% of core)
placement1  lbc_top      placed     54f5271   +16.8  0      -8.0      --    --         1,723 own cells, 16 macros
grt-trial1  lbc_port     global rt  54f5271   --     --     --        --    0          as placement1
grt-trial1  lbc_top      global rt  54f5271   --     --     --        --    13,065     as placement1
grt-top2    lbc_top      global rt  f756834   -32.5  -166.3 -6.8      --    0          as placement1
cts-route1  lbc_port     clock tree f756834   +158.9 0      +9.2      --    --         4,066 (59.6% of core)
cts-route1  lbc_port     global rt  f756834   +151.9 0      +5.2      --    0          4,066
cts-route1  lbc_port     routed     f756834   +154.6 0      +3.5      0     0          4,066 and fill
cts-top1    lbc_top      clock tree f756834   -45.2  -88.3  -132.2    --    --         1,806 own cells, 16 macros
cts-top2    lbc_top      clock tree 737705f   +2.5   0      -44.8     --    --         before hold repair
route2      lbc_port     signed off 737705f   +155.9 0      +0.6      0     0          4,191 (61.8% of core)
route-top1  lbc_top      clock tree see rec.  -21.0  -163.7 +10.0     --    --         2,048 own cells, 16 macros
route-top1  lbc_top      global rt  see rec.  -425.1 -12237 -99.9     --    0          after hold repair
route-top2  lbc_top      global rt  see rec.  -110.7 -3407  +10.0     --    0          after hold repair
route-top2  lbc_top      routed     see rec.  -73.9  -1523  +1.2      116   0          router's own count
route-top2  lbc_top      ECO        see rec.  -17.6  -168.9 +2.8      0     --         router's own count
route-top2  lbc_top      sign-off   see rec.  -17.6  -168.9 -36.6     75    --         1,961 own cells, 16 macros
route-top3  lbc_top      placed     see rec.  +25.1  0      --        --    --         control register by the flow SRAMs
route-top3  lbc_top      global rt  see rec.  -143.1 -928.6 +9.7      --    0          after hold repair
route-top3  lbc_top      routed     see rec.  -78.3  -257.0 -1.8      0     0          router's own count
route-top3  lbc_top      ECO        see rec.  +1.5   0      +2.9      0     --         router's own count
route-top3  lbc_top      sign-off   see rec.  +1.5   0      -5.4      0     --         2,004 own cells, 16 macros
route-top4  lbc_top      routed     see rec.  -40.2  -89.4  -2.3      0     0          router's own count
route-top4  lbc_top      ECO        see rec.  +0.3   0      +5.2      0     --         after the hold stage
route-top4  lbc_top      sign-off   see rec.  +0.3   0      -4.5      0     --         1,946 own cells, 16 macros
route-top5  lbc_top      global rt  4bd2ee8   -101.2 -483.2 +10.0     --    0          first route; after hold repair
route-top5  lbc_top      routed     4bd2ee8   -87.4  -302.9 -6.2      0     0          router's own count
route-top5  lbc_top      ECO        4bd2ee8   +8.0   0      +5.2      0     --         after the hold stage
route-top5  lbc_top      sign-off   4bd2ee8   +8.1   0      +4.2      0     --         2,017 own cells, 16 macros
route-top6  lbc_top      sign-off   b339575   +8.1   0      +4.2      0     --         from empty; SIGNOFF PASS
route-top7  lbc_port     global rt  7a00fb1   +210.8 0      +1.2      --    0          4,020 (tree stage); 568 hold buffers
route-top7  lbc_port     sign-off   7a00fb1   +213.3 0      -6.6      0     0          4,021; shift hold FAIL
route-top7  lbc_top      global rt  7a00fb1   -227.0 -646.8 +7.0      --    0          after hold repair; 322 hold buffers
route-top7  lbc_top      sign-off   7a00fb1   +0.4   0      +1.8      0     --         1,907 own cells; slew FAIL
eco-trial1  lbc_top      sign-off   b8de178   +11.6  0      +4.0      --    --         on route-top7's routed top; partial
route-top8  lbc_port     global rt  69471b7   +186.9 0      +1.2      --    0          after the tree's 652 hold buffers
route-top8  lbc_port     sign-off   79a3905   +183.6 0      +1.2      0     0          4,036; 778 hold buffers; PASS
route-top8  lbc_top      global rt  79a3905   -95.8  -479.5 +7.0      --    0          after hold repair; 302 hold buffers
route-top8  lbc_top      sign-off   79a3905   +10.8  0      +5.2      0     --         1,937 own cells; 514 hold buffers; PASS
route-top9  lbc_top      global rt  9b5e9bb   -149.3 -7819  +7.1      --    0          mended RTL; after hold repair
route-top9  lbc_top      routed     9b5e9bb   -103.5 -3131  -9.2      0     0          router's own count
route-top9  lbc_top      ECO        9b5e9bb   -59.3  -60.3  +3.3      0     --         2 endpoints below 0; not signed off
route-top10 lbc_top      ECO        1dd7426   +8.3   0      +3.6      0     --         setup repair without pin swaps
route-top10 lbc_top      clock ECO  0cf037f   +8.3   0      +5.0      0     --         radio_time branch delayed
route-top10 lbc_port     sign-off   0cf037f   +183.6 0      +1.2      0     0          route-top9's partition; PASS
route-top10 lbc_top      sign-off   0cf037f   +8.3   0      +3.1      0     --         1,981 own cells; 807 hold buffers; PASS
resign1     lbc_port     sign-off   e2bb9bc   +183.6 0      +1.2      0     0          route-top10's databases; PASS
resign1     lbc_top      sign-off   e2bb9bc   +8.3   0      +3.1      0     --         tests at the new reset minimum; PASS
=========== ============ ========== ========= ====== ====== ========= ===== ========== ===============================

Runs marked f756834 were made with the scripts of that commit before it was
written, on the same RTL. The top's global route (grt-top2) has ideal clocks. The top's clock tree (cts-top1)
had no hold repair, and its hold figure is the port budget error that its
record describes.

route2's figures are the sign-off command's, from its own extraction, with the
worst hold over both modes (shift mode at FF). The other rows are the flow's
own reports. route-top1 did not route; its record gives the causes.
route-top2's sign-off row is the sign-off command's, with the partitions as
their timing views: hold is the worst over both modes (shift mode at FF),
and DRC counts the deck's markers on the GDS.

route-top7 built the hold recovery flow of runs/hold1.rst from an empty
build folder: hold buffers 589 per partition and 502 in the top, against
3,021 and 2,235. It failed sign-off on the partition's shift-mode hold at
FF, on five top pins over the slew limit and on flat hold at FF; its record
(route-top7.rst) gives the causes and the fixes that followed. The top's
global route row is the stage report's at SS (setup, with clk_p2_3's -9.5
ps in the total) and the last round's at FF (hold); route-top5 had -101.2 ps
there.

route-top3's and route-top4's sign-off rows are the sign-off command's in
the same way (hold in shift mode at FF; route-top3 -6.9 ps at SS). Its global route figure is the stage
report's, on the stage's own global-route parasitics.

route-top5 is the first whole ``make signoff`` from an empty build folder,
both levels from synthesis on; its partition's sign-off figures equal route2's. Its
sign-off row is the sign-off command's (hold in shift mode at FF). Its
global route overflow is the stage's first route; the hold rounds' routes
may leave blocked gcells to the detailed router.

eco-trial1 ran the top's ECO, hold and final stages twice on a copy of
route-top7's routed top, with the long-net split and then the buffers in
front of partition inputs; its row is the second trial's partial sign-off
(electrical, slack, power and size only) and flat hold there was +2.3 ps.

route-top8 is release 1.1: both levels from an empty build folder in one
``make signoff``, MAKE SIGNOFF PASS; its checkout moved from 69471b7 to
79a3905 before the stages that read the changed files (route-top8.rst).
Its sign-off rows are the sign-off command's (hold in mode shift at FF for
the partition, both modes at FF for the top); the global route rows are the
stage reports' (the partition's hold buffers after its tree stage).

route-top9 lays out the RTL with the three mends of 403820b and before. Its
partition is route-top8's, built again from empty at 847ad7e with the same
figures; its top rows are the stage reports'. It fails setup at SS from the
ECO stage on and was not signed off (route-top9.rst).

route-top10 is release 1.2. It takes route-top9's build folder on from the
top's ECO stage, with setup repair without pin swaps and a clock ECO stage
after the hold stage, and signs both levels off (route-top10.rst). Its ECO
and clock ECO rows are the stage reports' (hold at FF); its sign-off rows
are the sign-off command's (hold in mode shift at FF at both levels).

resign1 signs route-top10's databases off again, with the tests at the
minimum ``rst_axi_n`` of 8 cycles; no flow stage ran (resign1.rst).

Records: placement1.rst, grt-trial1.rst, grt-top2.rst, cts-route1.rst,
cts-top1.rst, cts-top2.rst, route2.rst, route-top1.rst, route-top2.rst,
route-top3.rst, route-top4.rst, route-top5.rst, route-top6.rst, hold1.rst,
route-top7.rst, eco-trial1.rst, route-top8.rst, route-top9.rst,
route-top10.rst, resign1.rst. Sign-off figures of each recorded whole run
are in signoff.csv, now resign1's, which equal route-top10's.
