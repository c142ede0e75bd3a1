resign1: route-top10 signed off with the tests at the new reset minimum
=======================================================================

This run signs route-top10's databases off again after the specification
raised the minimum low time of ``rst_axi_n`` to 8 clk_core cycles, 12 at
power-up (e24d299), and the tests moved to it (e2bb9bc). Nothing that the
flow reads changed, so no stage ran again: ``make final-lbc_port`` and
``make final-lbc_top`` had nothing to do, and the final DEF, netlists, SPEF
and GDS are route-top10's. All top timing figures are estimates: they rest
on the SRAM macros' typical-only view.

.. image:: images/lbc_top_resign1.png

The picture is drawn from the final database of the top. It is the same,
pixel for pixel, as route-top10's (ImageMagick ``compare -metric AE``: 0).

What changed in the tests
-------------------------

* The testbench's reset runs pulse ``rst_axi_n`` for 8 and 9 cycles with a
  read outstanding, 8 with a write outstanding, 8 with both resets together
  and 8 to 12 in the random episodes that include it. ``reset_1`` and
  ``reset_2`` were generated again; every other vector file is unchanged.
* The AXI reset testbench pulses ``rst_axi_n`` for 8 cycles. Its pulse
  beside two clk_t2 edges is taken at the three edges between them, so its
  two cases are now named ``stale_at_edges_read`` and
  ``stale_at_edges_write``. RVALID and BVALID are checked from the clk_t2
  edge after the release.
* The four-state bench releases ``rst_axi_n`` after 12 cycles and ``rst_n``
  after 4.

Sign-off
--------

``make signoff THREADS=6 SIGNOFF_RECORD=--record`` at e2bb9bc, in 36 min::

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

The sign-off command ended in ``SIGNOFF PASS lbc_port: 28 passed`` and
``SIGNOFF PASS lbc_top: 29 passed``. The figures that it recorded in
runs/signoff.csv equal route-top10's, byte for byte. ``signoff run
--release -j 3`` on the same databases ended in SIGNOFF PASS at
``lbc_port`` (29 checks) and at ``lbc_top`` (30 checks).

Function checks of the top, from the sign-off command's report::

  coverage  lines 99.669 % (902 of 905), branches 98.382 % (304 of 309)
  mutants   all: 29 of 30 caught (2 others proved equivalent)
            control: 19 of 20 caught (2 others proved equivalent)
  survivor 27 (all): rtl/lbc_top.sv:597: u_config_bridge.axi_reset stuck at 0
  survivor 94 (control): rtl/lbc_port_boundary.sv:91: u_port2.u_boundary.reset_n
            stuck at 1 in '!reset_n', in the logic of u_port2.u_boundary.core_reset

The partition's function checks are unchanged: 29 of 30 and 19 of 20.

Mutant 27
---------

In route-top10 the AXI reset testbench's one-edge cases caught mutant 27:
a 4-cycle pulse taken at one clk_t2 edge brought the abandoned access's
answer to the bridge at the edge at which the next access started to wait.
With the bridge's state, ``cfg_ack`` and tag printed at every clk_core
edge, in the reset runs of the testbench and in all twelve AXI reset
cases:

* a partition answers 7 or 8 clk_core edges after the bridge issues the
  access (545 accesses in the reset runs, 128 in the AXI reset cases);
* at 8 cycles an abandoned answer reaches the bridge either while the
  bridge still waits for that access with the request already dropped (9
  answers, which the bridge drops as it returns to idle) or 4 edges or
  more before the next access starts to wait (19 answers);
* the mutant's bridge, blind to the reset, can issue an access up to 2
  edges later than the design's, which leaves 2 edges or more.

So at the new minimum the mutant changes nothing that these tests can see,
and by the reasoning above no input within the specification shows it.
No proof covers that. On release 1.1's RTL, which lacks the bridge's mend,
the six stale cases of the AXI reset testbench pass at 8 cycles, and its
six no_transfer cases fail on the missing AXI slave mend.
