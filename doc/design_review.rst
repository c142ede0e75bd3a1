Design review
=============

The plan was reviewed twice before design work, each time by readers who had
only the requirements and the plan and who worked concrete cases through it.
Every finding below changed the plan or the specification. The last column
names the testbench run (``+test=NAME``) or the check that covers the finding.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A request that waits three slot cycles returns its response one
       clk_p2 cycle too late for a ten-cycle delay line, so the end-of-packet
       word of a minimum frame leaves without its verdict and every later
       verdict on the port is one frame late.
     - Every response is held 3 minus its wait after stage R, so all verdicts
       arrive at clk_p2 cycle 10. The delay line is 11 cycles and the port
       has a two-entry verdict queue.
     - ``workload`` (both clk_p2 phases, every verdict checked,
       ``FIGURE latency_cycles``)
   * - R2
     - serious
     - A flow seen at two taps maps to one flow index, and the second tap's
       older sequence IDs read as gaps or duplicates, so the loss counts of
       exactly the correlated flows become noise.
     - Each lookup entry carries a tracking bit. Only the tracked tap moves
       the sequence state; the other tap is correlated through the symbol
       state.
     - ``correlate``
   * - R3
     - serious
     - With a write register in the SRAM wrapper, reads three and four cycles
       after a write are stale too, and a two-deep forward misses the same
       port's next message.
     - The wrapper adds no register, so a read at or before the write's edge
       returns the old word and a two-deep forward is exact. The symbol path
       gets a second forward register after R.
     - Murphi pipeline model; ``sameflow`` (cases P1 to P5, S1 to S4)
   * - R4
     - serious
     - ``rst_n`` alone clears an AXI read in flight and the slave waits for
       ever; the slave accepts requests during reset and table clear; after
       an AXI reset alone an old response answers the first new read.
     - The slave holds its readies low during the core reset, the table
       clear and before the phase load, answers a cut-off transaction with
       SLVERR and tags ``cfg_`` transfers so that stale responses are
       dropped.
     - ``reset_1``, ``reset_2``
   * - R5
     - serious
     - ``div_sync`` arrives before reset release and is cleared, so the
       dividers keep their power-up phase; a later pulse at the other phase
       gives one short clk_p2 period in traffic.
     - Neither the dividers nor the ``div_sync`` pipeline are reset. The
       first pulse after ``rst_n`` asserts loads the dividers; later pulses
       are only compared and a mismatch is flagged.
     - ``phase``; divider proof (``make formal``); the four-state start-up
       simulation is not written yet
   * - R6
     - serious
     - ``rst_n`` falls just after a clk_p2 edge while ``rx_valid`` is high; a
       registered ready stays high and the word is counted as taken but
       dropped.
     - Superseded by R12: reset is synchronized on both edges and
       ``rx_ready`` falls at the edge at which the port's pipeline enters
       reset, so no word is taken while the logic behind it is in reset.
     - ``reset_1``, ``reset_2``
   * - R7
     - minor
     - A start of packet without an end of packet followed by another start
       issues two requests one clk_p2 cycle apart, and the second overwrites
       the first before its slot.
     - A start-of-packet word followed in the next cycle by another one makes
       no request and is a parse error.
     - ``broken``
   * - R8
     - minor
     - A symbol slot taken from symbol ID bits [1:0] maps symbols 12 and 0 of
       the next slot to one entry, so transits over two symbol times lose
       correlation.
     - The slot is the running symbol number modulo 4.
     - ``correlate``
   * - R9
     - minor
     - With plain boundary registers a request is presented at two clk_core
       edges and served twice, and a response is overwritten before the
       clk_p2 side samples it.
     - The request is a one-cycle strobe qualified by the clk_p2 phase, and
       each response register holds until the next clk_p2 edge.
     - ``workload``
   * - R10
     - minor
     - eCPRI messages had no time tag or symbol number in the parse list.
     - The O-RAN radio application header after the eCPRI header is parsed
       within the first word.
     - ``mixed``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R11
     - serious
     - A frame without an end of packet leaves its verdict in the queue, so
       the next frame's end-of-packet word takes it and every later verdict
       on the port is one frame late until reset. An end of packet without a
       start after a reset pops an empty queue.
     - The verdict moves from the queue to a holding register when the frame's
       start-of-packet word reaches the last rank. An end of packet without a
       start takes a fixed parse-error verdict and pops nothing.
     - ``broken``
   * - R12
     - serious
     - An asynchronously asserted reset is sampled by logic that keeps
       running (the AXI slave, the MAC shell through ``rx_ready``), so their
       registers can disagree and a word can be lost or repeated, while
       static timing signs off clean.
     - Both edges of each reset are synchronized. ``rx_ready`` and the AXI
       slave's view of the core reset come from registers on their own
       clocks.
     - ``reset_1``, ``reset_2``
   * - R13
     - serious
     - The flow state had no "expected sequence known" flag, so the first
       message of a running flow (sequence 57) counted 57 losses and a loss
       burst, and a reused flow index inherited the old flow's state.
     - The flow word has a ``known`` bit; the first tracked message only sets
       the expected sequence. A rewritten lookup entry sends a restart flag
       with its first request.
     - ``registers``
   * - R14
     - serious
     - A late message of an older symbol replaced the entry of a newer one in
       the same slot, so the newer symbol lost its correlation.
     - Symbol numbers are compared with wraparound. An older message leaves
       the entry unchanged and is not correlated, unless the entry has
       expired.
     - ``correlate``
   * - R15
     - serious
     - At power-up the clk_t2 divider runs in any phase, the resets end before
       the first ``div_sync``, and the AXI slave starts a transfer timed for
       the wrong phase; the phase load can then shorten a clk_t2 period in
       live logic.
     - The AXI readies stay low until the phase is loaded, and a load that
       changes the phase lengthens the divided period and never shortens it.
     - ``phase``; divider proof (``make formal``)

Closure findings
----------------

These came from reading the first complete layout of the top (run
route-top2) against the targets, not from a review of the plan. Each was
reproduced, fixed at its cause where a cause was found, and measured again.
Runs are those of runs/README.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - The top's two shift-mode hold rounds added 1,024 and 274 buffers at
       global route (route-top2). In those sessions the partitions were read
       through their functional timing views, which time the rx and tx pins
       against the partition's clock in shift mode too.
     - The routed partition now has timing views of the shift mode, which
       the top's shift sessions read. They have no arcs at the rx and tx
       pins. In route-top3 the shift rounds added 0 (SS) and 284 (FF)
       buffers, for the SRAMs' write pins (69, and 143 ahead of the gates
       that feed them) and 64 scan inputs. The hold buffers at the
       partitions' rx pins (1,191) are now added by the functional round,
       since those pins need them in mode func. Hold repair still sees only
       its own corner and mode, so the last ECO round repairs setup at SS
       again without removing buffers. The flow's shift sessions also held
       test_mode at 1, at which the timer passes no clock edge through a
       clock gate, so the registers behind the dividers went untimed there
       while sign-off timed them (hold misses of up to 6.9 ps from the AXI
       inputs in route-top3). The ECO's two shift rounds free test_mode;
       in route-top4 they found 59 and 166 endpoints and added 115 and 173
       buffers. These are functional data pins of scan flops, which the
       scan enable ignores in shift, so they are not shift paths in the
       strict sense; sign-off times them and the flat shift run, with
       test_mode free as well, meets them. In route-top4 the sign-off
       command still reports -4.5 ps at FF at 306 partition rx pins, which
       it times through the functional views in mode shift; flat shift
       timing meets hold there (+1.8 ps), so the item stayed in
       signoff/pending and no functional path was padded for it. In
       route-top5 the sign-off command met it (+4.2 ps at FF) after the
       functional FF round's buffers, and the row was dropped; the command
       still reads one view per corner in every mode (its mode variables do
       not reach a macro's Liberty paths), so flat shift timing remains the
       check of the partitions' shift paths at the top.
     - route-top3 and route-top4 (global route and ECO logs,
       scripts/hold_buffers.tcl); sign-off shift mode
   * - C2
     - serious
     - rst_axi_n reached 110 registers through the test-mode bypass of its
       synchronizer in mode shift, with hold misses of -61.5 ps at SS and
       -36.6 ps at FF (route-top2).
     - The test protocol holds both resets high for the whole shift. The
       shift constraints say so by case analysis, and the scan shift check
       reads the holds from them, drives them and checks them at the netlist
       in every shift cycle.
     - scan shift check and its self test; sign-off shift mode
   * - C3
     - serious
     - Setup missed by 17.6 ps (hierarchical) and 101.8 ps (flat) from the
       register file's burst gap in the north band, across ports 0 and 1, to
       the flow SRAMs' write data (route-top2).
     - The control register and its clock gate are fixed above the flow
       SRAMs before global placement and freed for legalization. Setup at SS
       after placement went from -2.3 to +25.1 ps.
     - route-top3
   * - C4
     - moderate
     - Flat setup at SS was 84 ps worse than the sign-off command's with
       the partitions as views (route-top2).
     - route-top2 was built on the partition's placement views, whose clock
       latency and abstract differ from the routed partition's. Built on the
       routed views, the top read -87.7 ps both flat and hierarchical
       (flow of 5e7acf6, not recorded as a run). The flat functional
       constraints also gave scan_out 444 ps where the top's give 200 ps,
       and now match.
     - flat-timing against signoff-lbc_top, route-top3
   * - C5
     - serious
     - The register file's two clock gates sat ahead of trees of their own,
       so their clock pins came 95.2 ps (SS) and 54.0 ps (FF) ahead of the
       clk_t2 registers that launch their enables, against 50 ps
       (route-top2).
     - The two gates drive their registers directly, with no tree below
       them, and are balanced by delay buffers ahead of their clock pins.
       That left 50.5 ps at SS (route-top3), so each gate now also gets
       delay buffers until its clock pin is within 35 ps of the clk_t2
       registers on global-route parasitics: 44.1 ps at SS in route-top4.
       The capture gate's registers then came 69.4 ps after the clk_t4
       registers whose radio time they capture, since the gate (ICGx4) took
       51 ps from clock pin to output. It is now ICGx8DC (32 ps), and the
       tree stage holds back the radio_time registers' leaves while the
       gate's registers lie more than 35 ps after them. In route-top5 every
       2:1 and 4:1 pair lies within 34.6 ps at SS and 22.2 ps at FF. The
       tree stage judges that on placement estimates, and in route-top10
       the routed radio_time branch came out 48 ps faster, at -60.3 ps. A
       clock ECO stage after routing now delays the branch by a buffer
       where its pairs allow it: -34.7 ps at SS and -16.7 ps at FF.
     - flat-clocks, route-top3, route-top4, route-top5, route-top10
   * - C6
     - serious
     - The top's layout held the partition's placement abstract: 75 M6
       markers in the partitions' edge bands, 2 LVS shorts, 2 nets on M8
       (route-top2).
     - The top is built on the routed partition's views from its floorplan
       on. The M5 straps that abut partition 0's pins are cut in the
       floorplan's grid. DRC, LVS, routing and macros pass.
     - signoff-lbc_top, route-top3
   * - C7
     - serious
     - Static drop of 3.69% (VDD) and 3.57% (VSS) at the SRAMs, against
       2.5% on the top's grid (route-top2). About 1.7% of it lay in the M8
       and M9 mesh at a 25 um pitch across the core band, where the SRAMs
       draw most of the current; the partitions read 1.5% to 1.9%.
     - M8 and M9 straps at a 12.5 um pitch took the drop to 2.46% (VDD)
       and 2.544% (VSS, at an SRAM with no VSS strap on M7 above it)
       (route-top3). M7 straps at half the SRAM pitch, so that both rails
       lie over every SRAM, and M5 straps at 1.08 um over each SRAM then
       took it to 1.03%.
     - signoff-lbc_top, route-top3, route-top4
   * - C8
     - moderate
     - 7 pins over the 320 ps slew limit, up to 365 ps, on nets from one
       buffer to three partitions' pins (route-top2). repair_design found
       them on extracted parasitics and estimated its fixes without them,
       so it changed nothing.
     - A last ECO round on the parasitics extracted after the hold round's
       route upsizes each buffer or inverter that drives a pin over 90% of
       the limit at SS, and each clock buffer whose clock pins exceed 60 ps
       at SS, then routes again. A slow clock pin far from its tree buffer
       gets a leaf buffer beside it; in route-top4 four registers got one,
       which cleared the clock slew limit but moved one port register 68 ps
       from the mean arrival (limit 44.4 ps), and a hold round at FF after
       it repaired the hold misses that the later clock left. The tree
       stage now gives every register more than 40 um from its tree buffer
       a leaf at the level of that buffer's leaves, fed from higher up the
       tree while late; in route-top5 no clock pin needed an ECO leaf, the
       port register skew was 22.4 ps and the clock slew 39.8 ps. One data
       pin read 320.3 ps there, behind an OR3x1 that the round listed and
       left, so the round now also moves a logic cell or register to the
       next whole size of its family (9c878c6); in route-top6 every pin
       met its slew limit.
     - signoff-lbc_top, route-top3, route-top4, route-top5, route-top6
   * - C9
     - minor
     - SLVT was barred at both levels, while the requirements allow up to
       32% of cells.
     - SLVT cells are free to the top's setup repairs at global route and
       in the ECO, where a VT swap speeds a critical path without moving a
       wire, and never to clock or hold cells. The partition meets timing
       without them.
     - slvt check, route-top3

Hold recovery findings
----------------------

These came from counting the hold buffers of release 1.0 (run route-top6),
about one cell in eight of the block. Each was traced to its cause in the
paths (runs/hold1.rst) and fixed there.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - serious
     - The partition repaired hold with 10 ps over the 8 ps uncertainty on
       placement estimates, and treated 2,075 endpoints at FF of which 704
       missed hold at all; it inserted 3,021 buffers, 11.7% of its cells.
       No document derived the margin.
     - Each margin is now derived from route-top6's change in slack from
       the repair's parasitics to the routed extraction (doc/plan.rst, Hold
       repair): 5 ps in the partition's tree stage, 7 ps in the top's
       global-route rounds, 2 ps (5 ps in mode shift) in the rounds on the
       routed extraction, which the partition's route stage now runs too.
       Port buffers of inputs with a period of setup slack become delay
       cells instead of taking BUFx2 in series. In route-top8 the
       partition has 778 hold buffers and the top 514, against 3,021 and
       2,235 in route-top6.
     - hold1, route-top7, route-top8
   * - H2
     - serious
     - The chains were stitched by location before the clock tree, so most
       links ran between branches and took the derates below the branch
       point: 1,562 of the partition's buffers served scan inputs.
     - The tree stage stitches the chains again in the order of the tree,
       with the same lengths, each ending beside its scan ports. In
       route-top7 the partition had 18 buffers on scan inputs and the top
       7, against 1,562 and 298 in route-top6 (hold_buffers.tcl); in
       route-top8, 23 and 10.
     - hold1, route-top7, route-top8, scan shift check
   * - H3
     - moderate
     - The top's last hold round at FF added 1,745 buffers, 1,340 of them at
       the partitions' rx_data pins, which missed by about 3 ps each under
       the derates of two trees that part at the clock port, and all of
       which the 10 ps margin took.
     - The top's ``rx_`` port buffers become delay cells in its hold rounds
       (1,085 of them in route-top7's round at FF), and the round at FF
       inserted 123 buffers. In route-top8 the top's global-route round at
       FF in mode func inserted 12, and all its rounds 514.
     - hold1, route-top7, route-top8
   * - H4
     - moderate
     - The margins left were thin: setup +8.1 ps at the top, hold +0.6 ps at
       FF in mode shift in the partition and +2.2 ps flat.
     - The partition's setup at SS rose to +225.9 ps in route-top7, with
       fewer buffers on its boundary inputs. The same run showed the flow's
       shift-mode sessions measuring the ``rx_`` budgets against another
       register than sign-off, because the flow's timer leaves the registers
       behind clock gates unclocked while test_mode is held: the partition
       failed sign-off by -6.6 ps there. The shift constraints are now read
       with test_mode free (read_shift_constraints). In route-top8 the
       margins are wider than in release 1.0: partition setup +183.6 ps,
       top setup +10.8 ps (the ECO repairs setup to 10 ps), hold at FF +1.2
       ps in the partition in mode shift, +5.2 ps at the top and +4.7 ps
       flat (the top buffers the partition's ``rsp_`` inputs for a gap of 12.4
       ps between their timing view and flat timing, eco-trial1).
     - route-top7, eco-trial1, route-top8
