# Gilgit-LBC

Gilgit-LBC is the per-flow loss and burst correlator of a four-port 100GbE
fronthaul test analyzer. Four port partitions (`lbc_port`) parse the 256-bit
MAC word streams, classify every eCPRI and IEEE 1914.3 message against a
timing window around the radio time and look up its flow. The top level
(`lbc_top`) serves the ports in a fixed rotation at one message per clk_core
cycle, keeps per-flow and per-symbol state in ten SRAM macros and writes event
records into a FIFO of two more. Every word leaves the block 11 clk_p2 cycles
after it enters, and the end-of-packet word carries the frame's verdict. The
block is built on ASAP7 for 1.125 GHz at the SS corner (0.63 V, 100 C).

![lbc_top routed, after its ECO rounds, run route-top6](runs/images/lbc_top_route-top6.png)

Both levels are **signed off**. Run route-top6 built both levels from an
empty build folder in one `make signoff THREADS=8` (commit b339575): the
sign-off command ends in SIGNOFF PASS at `lbc_port` (28 checks, with its
committed hand-off views held equal to the built ones) and at `lbc_top`
(29 checks), and the project's own checks, flat timing, the flat clock
report and the latency report pass. The first run from empty, route-top5
(4bd2ee8), had failed the top on one pin 0.3 ps over the slew limit; the
ECO now upsizes such drivers. The hand-off was built from route-top6
(handoff/), and `signoff run --release` passes at both levels on its
databases: this is release 1.0 (doc/release-1.0.rst).

Release 1.0 is commit 57b43da (tag `release-1.0`), built and signed off in
run route-top6. `git worktree add ../lbc-1.0 release-1.0`, then
`make signoff THREADS=8` in that checkout with an empty build folder,
rebuilds it (about 3 hours).

Release 1.1, hold-buffer and area recovery, is in progress (runs/hold1.rst,
runs/route-top7.rst). Its flow changes (commit 7a00fb1 and later) stitch the
scan chains again along the clock tree, make the buffers of hold-critical
input ports delay cells, derive every hold margin from measured slack
changes (doc/plan.rst, Hold repair) and give the partition hold rounds on
its routed extraction. Run route-top7 built them from empty: 589 hold
buffers per partition and 502 in the top, against 3,021 and 2,235 in
release 1.0, and fewer cells, less area and less power at both levels. It
failed sign-off on the partition's hold in mode shift at FF (-6.6 ps), on
five top pins over the slew limit (up to 472 ps), on flat hold at FF
(-1.1 ps) and on the top's setup target (+0.4 ps against release 1.0's
+8.1 ps). The first three have fixes in the flow that no whole run has been
through yet; the slew pins' cause is open. The targets table below stays
that of release 1.0.

## Targets

Figures come from run route-top6 (commit b339575, both levels from an
empty build folder in one `make signoff THREADS=8`, MAKE SIGNOFF PASS).
The earlier run from empty, route-top5 (4bd2ee8), gave the same figures to
the digits shown except the electrical row (runs/route-top5.rst,
runs/route-top6.rst). runs/README.rst and the
run records give the details. Slack is worst over the level's clocks and
modes, in ps. Figures that rest on the SRAM macros' typical-only view are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per port | at least 500 messages per 1,000 clk_p2 cycles | 500 | route-top6 (bench `workload`) |
| Latency west to east | at most 12 clk_p2 cycles, the same for every word | 11 on each port, spread 0 (RTL and final netlists) | route-top6 (latency report) |
| Setup at SS, lbc_port | no negative slack | +155.9 (func), +6,432 (shift) | route-top6, sign-off |
| Hold at SS and FF, lbc_port | no negative slack | +22.8 at SS, +2.2 at FF (func); +0.6 at FF (shift) | route-top6, sign-off |
| Setup at SS, lbc_top | no negative slack | +8.1 (sign-off, partitions as views); +8.0 flat (estimates) | route-top6 |
| Hold at SS and FF, lbc_top | no negative slack | sign-off: func +18.9 at SS, +5.2 at FF; shift +20.2 at SS, +4.2 at FF. Flat: func +20.8 at SS, +2.2 at FF; shift +20.8, +2.2 (estimates) | route-top6 |
| Clock skew per clock | at most 100 ps across all partitions | flat, at SS: clk_core 82.2, clk_p2 52.9, clk_t2 3.5, clk_t4 16.1 | route-top6 (flat clock report) |
| Insertion delay | 595 ps clk_core, 714 ps divided | flat, at SS: clk_core 498.8, clk_p2 510.9, clk_t2 443.5, clk_t4 453.2 | route-top6 (flat clock report) |
| Crossing arrival at 2:1 and 4:1 paths | within 50 ps at SS and FF | within 34.6 ps at SS and 22.2 ps at FF, in all four partitions and the top | route-top6 (flat clock report) |
| SLVT share | at most 32% of cells | 0.04% (44 of 118,622) | route-top6 (own check) |
| Static IR drop | 3% per rail: 0.5% in a partition, 2.5% on the top | lbc_port 0.38%; top 1.03% (estimates) | route-top6 |
| Size | about 115,000 cells planned | 118,622 in all: lbc_port 25,774 (four times), top 15,526 | route-top6 (own check) |
| Outline | lbc_port at most 7,400 um2, lbc_top at most 49,000 um2 | 7,310 and 47,038 | route-top6 |
| Routing | no overflow, no DRC | both levels clean: 0 overflow in the first global route, 0 router violations, 0 DRC markers | route-top6 |
| Electrical | slew at most 320 ps on data pins | route-top5: one top pin at 320.3 ps; route-top6: every pin within the limit | route-top5, route-top6, sign-off |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst, with the closure findings C1 to C9), the reference
model, the two Murphi models, the RTL of both levels, the testbench (ten runs,
all passing, 29 of 30 and 19 of 20 mutants caught, 99.7% of lines and 98.0%
of branches covered at the top, checked in CI), a k-induction proof of the
clock dividers, constraints for modes func and shift, and the port partition
from synthesis to GDS, signed off, and the top, signed off in route-top6.
`make signoff` runs end to end from an empty build folder (route-top5 and
route-top6): both levels to GDS, the text hand-off views,
the sign-off command on each, the own checks on the final databases, flat
timing, the flat clock report and the latency report. runs/signoff.csv holds
route-top6's recorded figures. Every clock target of the requirements is met
in route-top5 (skew, insertion, crossing arrival), and flat setup and hold
in both modes.

RTL freeze: the RTL is frozen at e1c98ed, from which both levels are built to
GDS. A later change to it needs a reason from a report, a review or a failing
test. No change has been made since.

Open for release 1.1 (run route-top7):

* A whole `make signoff` from an empty build folder of the flow with the
  fixes that followed route-top7, then `make handoff` and `signoff run
  --release` at both levels, doc/release-1.1.rst and runs/signoff.csv from
  that run.
* Five top pins over the 320 ps slew limit after the ECO (cause not found).
* The top's setup against release 1.0's +8.1 ps: the ECO now repairs setup
  to 10 ps, not yet run.
* handoff/lbc_port/ holds route-top7's partition views (the partition's
  `rebuilt` check compares them); the rest of handoff/ is route-top6's.

Open (runs route-top5 and route-top6):

* Nothing of the release is open: `signoff run --release` on route-top6's
  databases ends in SIGNOFF PASS at lbc_port (29 checks) and lbc_top (30
  checks), and doc/release-1.0.rst is the release note. `make handoff` ran
  in route-top6's build folder (HANDOFF PASS, 361 MB in build/handoff/),
  and its text views, reports and manifest are committed in handoff/.
* The sign-off command reads one timing view of a macro per corner in
  every mode, so in mode shift it times the partitions through their
  functional views. Flat shift timing, which sees the partitions' scan
  flops, is the project's check of those paths (+2.2 ps at FF).
* The global route stage's hold rounds may leave blocked gcells to the
  detailed router; the stage's first route must be clean.
* signoff/pending and signoff/own-pending are empty.

Two mutants survive: the configuration bridge's use of the AXI reset and one
partition's boundary reset feeding only the divider reload (tb/plan.rst).

## Building

The project needs the tools of this machine's image: the `signoff` command
(the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
SymbiYosys with z3, Python 3.11, and Rumur for `make model`. The ASAP7 kit is
read in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | What CI runs (`.ci/run`): the divider proofs, the sign-off command on the testbench, coverage and mutants, the latency report's self test, the partition's flow through placement with its gates and their bad-input tests, the floorplan checks, and `signoff run --early` on both levels |
| `make bench` | The testbench on the RTL, every run |
| `make vectors` | Regenerates tb/vectors from the reference model |
| `make model` | The Murphi models (about four minutes, outside CI) |
| `make formal` | The divider proofs |
| `make place-lbc_port`, `make place-lbc_top` | Synthesis, floorplan and placement of a level; the top's waits for the routed partition's views |
| `make check-floorplan-lbc_top` | Holds a placed level to the floorplan and scan targets |
| `make own-checks` | The project's own checks: four-state start-up simulation, scan shift through every chain, SLVT share (`make own-checks-selftest` shows each failing on its bad input) |
| `make eco-lbc_top` | The top's ECO rounds on its routed database, on extracted parasitics: setup with slew and capacitance at SS, hold in mode shift at SS and FF, hold at FF with detailed routing, then slew, far clock pins and setup again with a last detailed route; `make eco_hold-lbc_top` then repairs hold at FF once more and routes again |
| `make final-lbc_port`, `make final-lbc_top` | A level to its final database, netlist, SPEF and GDS |
| `make signoff` | Every level to GDS, the text hand-off views (`make handoff-views`, which the partition's `rebuilt` check compares with handoff/lbc_port/), `signoff run` on each, then the own checks on the final databases, flat timing, the flat clock report (skew, insertion, crossing arrival) and the latency report; `make signoff-selftest` shows each own script failing on its bad input |
| `make handoff` | After `make signoff`: the hand-off views into build/handoff/ (each level's database, GDS, netlist, SPEF and whole SDC of both modes; the partition's abstract and timing views of both modes at SS, TT and FF; the clock, flat timing and latency reports; a manifest with sizes and SHA-256), and their text views into handoff/ |
| `make flow-gates-selftest` | Shows each flow gate stopping on a bad input (a constraint that matches nothing, an unconstrained endpoint, an illegal macro, a broken supply grid) |

`build/` is where every stage writes its database and reports. A stage is
redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels; rtl/macros/ holds simulation models of the two SRAM macros |
| tb/ | Testbench, its plan and the generated vectors |
| model/ | Python reference model, vector generator, Murphi models |
| constraints/ | SDC per level and mode |
| flow/ | Tcl flow library and per-block setup, floorplan, clock and ECO files |
| signoff/ | Sign-off configurations, locked limits and the pending list |
| designs/, design.json | Design descriptions of the partition and the top |
| doc/ | Specification, interface, integration notes and review table |
| runs/ | Table of runs and a record of each run that decided something |
| tests/ | Formal proofs and the deliberate bad inputs that the checks must reject |
