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
