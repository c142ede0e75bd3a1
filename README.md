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

![lbc_top routed, after its clock ECO, run route-top10](runs/images/lbc_top_route-top10.png)

Both levels are **signed off** in release 1.2, which is release 1.1 with
three RTL faults of the top mended. Run route-top10 lays the mended RTL out
and signs it off: `make signoff THREADS=6 SIGNOFF_RECORD=--record` at
commit 0cf037f ends in MAKE SIGNOFF PASS, with SIGNOFF PASS at `lbc_port`
(28 checks, its committed hand-off views held equal to the built ones) and
at `lbc_top` (29 checks), and the project's own checks, flat timing, the
flat clock report and the latency report passing. `make handoff` ends in
HANDOFF PASS, and `signoff run --release` on the same databases ends in
SIGNOFF PASS at `lbc_port` (29 checks) and `lbc_top` (30 checks). This is
release 1.2 (doc/release-1.2.rst). The partition's layout and every figure of it are
release 1.1's. The top was built in route-top9 up to its detailed route
and taken on from its ECO stage in route-top10 (runs/route-top10.rst).

Since release 1.2 the specification gives `rst_axi_n` a minimum low time
of 8 clk_core cycles, 12 at power-up, and says that the clk_t4 logic
enters reset at the second clk_t4 edge that sees the reset (e24d299). The
testbench's reset runs, the AXI reset testbench and the four-state bench
pulse `rst_axi_n` at the new minimum (e2bb9bc). The RTL and the layout
are release 1.2's. Run resign1 signs route-top10's databases off again
with these tests: `make signoff THREADS=6 SIGNOFF_RECORD=--record` at
commit e2bb9bc ends in MAKE SIGNOFF PASS (lbc_port 28 checks, lbc_top
29), and `signoff run --release` in SIGNOFF PASS (29 and 30 checks). Its
recorded figures equal route-top10's (runs/resign1.rst).

Release 1.2 needed two flow changes at the top. Its ECO rounds repair setup
without pin swaps, whose gain the extraction did not keep. A new clock ECO
stage (`make eco_clock-lbc_top`) delays the radio_time registers' branch of
clk_t4 on the routed database, since that branch came out 48 ps faster
routed than the tree stage had estimated and the flat clock report found a
crossing pair 60.3 ps apart against the limit of 50 ps. No ECO patch or
metal change of an earlier release exists, so nothing outside the flow
needs to run.

Release 1.0 is commit 57b43da (tag `release-1.0`), built and signed off in
run route-top6, and release 1.1 is commit 7cb16e2 (tag `release-1.1`),
built in route-top8. Each rebuilds from its tag with `make signoff
THREADS=8` in a checkout with an empty build folder (about 3 hours for 1.0
and 5 hours 10 minutes for 1.1).

## Targets

Figures come from run route-top10 (release 1.2; `make signoff` at commit
0cf037f, MAKE SIGNOFF PASS), and run resign1 (`make signoff` at e2bb9bc on
the same databases) recorded the same figures. Release 1.1's figures, from run route-top8
(files of commit 79a3905), stand beside them. runs/README.rst and the run
records give the details. Slack is worst over the level's clocks and modes,
in ps. Figures that rest on the SRAM macros' typical-only view are
estimates.

| Target | Limit | Release 1.2 (route-top10) | Release 1.1 (route-top8) | Source |
|---|---|---|---|---|
| Throughput per port | at least 500 messages per 1,000 clk_p2 cycles | 500 | 500 | bench `workload` |
| Latency west to east | at most 12 clk_p2 cycles, the same for every word | 11 on each port, spread 0 (RTL and final netlists) | the same | latency report |
| Setup at SS, lbc_port | no negative slack | +183.6 (func), +6,443 (shift) | the same | sign-off |
| Hold at SS and FF, lbc_port | no negative slack | +21.6 at SS, +4.2 at FF (func); +1.2 at FF (shift) | the same | sign-off |
| Setup at SS, lbc_top | no negative slack | +8.3 (sign-off, partitions as views); +8.3 flat (estimates) | +10.8; +10.8 flat | sign-off, flat timing |
| Hold at SS and FF, lbc_top | no negative slack | sign-off: +27.0 at SS in both modes, +5.1 at FF (func), +3.1 at FF (shift). Flat: +21.6 at SS, +4.7 at FF in both modes (estimates) | sign-off: +19.8 at SS, +5.2 at FF in both modes. Flat: +19.8 at SS, +4.7 at FF | sign-off, flat timing |
| Clock skew per clock | at most 100 ps across all partitions | flat, at SS: clk_core 75.9, clk_p2 47.2, clk_t2 3.3, clk_t4 23.0 | 74.4, 46.6, 3.8, 9.2 | flat clock report |
| Insertion delay | 595 ps clk_core, 714 ps divided | flat, at SS: clk_core 490.5, clk_p2 501.0, clk_t2 448.4, clk_t4 437.5 | 490.8, 501.3, 440.8, 438.9 | flat clock report |
| Crossing arrival at 2:1 and 4:1 paths | within 50 ps at SS and FF | within 34.7 ps at SS and 19.2 ps at FF | 26.5 and 18.9 | flat clock report |
| SLVT share | at most 32% of cells | 0.05% (59 of 108,972) | 0.03% (29 of 108,120) | own check |
| Static IR drop | 3% per rail: 0.5% in a partition, 2.5% on the top | lbc_port 0.37%; top 0.98% VDD, 1.03% VSS (estimates) | the same | sign-off |
| Size | about 115,000 cells planned | 108,972 in all: lbc_port 23,558 (four times), top 14,740 | 108,120: 23,558 and 13,888 | own check |
| Cell area | lower than release 1.0 (4,191.2 and 2,017.4 um2) | lbc_port 4,036.5 um2, top 1,980.6 um2 | 4,036.5 and 1,936.7 | sign-off |
| Hold buffers | lbc_port at most 1,500; top at most half of 2,235 | lbc_port 778 (and 262 input port buffers made delay cells); top 807 (and 563) | 778 (262); 514 (1,129) | scripts/hold_buffers.tcl |
| Power on the sign-off workload | not higher than release 1.0 (9.71 and 152.35 mW) | lbc_port 9.15 mW; block 149.99 mW (estimate) | 9.15; 149.65 | sign-off |
| Outline | lbc_port at most 7,400 um2, lbc_top at most 49,000 um2 | 7,310 and 47,038 | the same | sign-off |
| Routing | no overflow, no DRC | both levels: 0 overflow in the first global route, 0 router violations, 0 DRC markers | the same | sign-off |
| Electrical | slew at most 320 ps on data pins | every pin within the limit (worst 287.9 ps at the top) | the same | sign-off |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst, with the closure findings C1 to C9 and the hold
recovery findings H1 to H4), the reference model, the two Murphi models, the
RTL of both levels, the testbench (ten runs) and the AXI reset testbench
(twelve cases), all passing and checked in CI, with the mutant and coverage
figures given under RTL freeze below, a k-induction proof of the clock
dividers, constraints for modes func and shift, and both levels from
synthesis to GDS, signed off in route-top10 (release 1.2), again in
resign1 with the tests at the new `rst_axi_n` minimum, and before in
route-top8 (release 1.1) and route-top6 (release 1.0). `make signoff` runs
end to end from an empty build folder (route-top5, route-top6, route-top8):
both levels to GDS, the text hand-off views, the sign-off command on each,
the own checks on the final databases, flat timing, the flat clock report
and the latency report. runs/signoff.csv holds route-top10's recorded
figures. Every target of the requirements and of release 1.1 is met in
route-top10.

RTL freeze: the RTL was frozen at e1c98ed, from which releases 1.0 and 1.1
are built. It has changed since only to mend three faults of the top, each
found by a failing test, and is frozen again at 403820b, from which release
1.2 is built:

* The configuration bridge starts, writes and sends no access while it sees
  the AXI reset, so the first access after `rst_axi_n` gets its own
  answer (b8f9bc5). This was found while the minimum was 4 cycles; at 8
  no test shows it (mutant 27 below).
* The AXI slave goes on from an accepted address only when the valid
  signals are high at that edge, so an access that a master in reset drops
  never takes place (80be498).
* A symbol entry stays live up to one symbol after the message's arrival,
  so two sightings of one symbol at two ports are correlated in either
  order of service (403820b; specification, Symbol state and correlation).

The AXI reset testbench (tests/axi_reset, twelve cases, `make axi-reset`,
also an extra bench of the top's coverage and mutant checks) pulses
`rst_axi_n` for the minimum of 8 cycles. On release 1.1's RTL its six
no_transfer cases fail and its six stale cases pass, and the correlate
run fails in its case "earlier arrival served second". With the mends,
the ten testbench runs and the twelve AXI reset cases pass. In resign1's
sign-off the top's function checks catch 29 of 30 and 19 of 20 mutants
(route-top10: 30 and 19, with the 4-cycle pulses) and cover 99.7% of
lines and 98.4% of branches (99.4% and 97.7% by the testbench alone).

Open:

* The top of release 1.2 was built in two runs in one build folder: up to
  its detailed route in route-top9 (at e5f9889 and 9b5e9bb), and from its
  ECO stage on in route-top10 (at 1dd7426 and 0cf037f). Stage keys follow
  file content, and no file that those stages read changed in between.
  A second build of both levels from an empty build folder, in a clean
  clone of 65ba211 that moved to 38bf00f for the clock ECO and final
  stages, gave byte-identical final DEF, netlists and GDS at both levels
  (runs/route-top10.rst). The sign-off command was not run on that build.
* The tree stage balances the radio_time registers' branch on placement
  estimates, and the clock ECO stage corrects it after routing. A tree
  stage that balanced it on global-route parasitics would need no ECO; it
  was not tried.
* The partition's timing view puts the hold constraint of its rsp_ inputs
  12.4 ps under flat timing's; the top's hold rounds buffer those inputs to
  17.4 ps in the view (doc/plan.rst, Hold repair). The cause inside the
  model writer was not found, and the rx_ inputs, which pass flat timing
  with less, were not explained.
* The partition's route stage takes about two hours: its last hold
  round's detailed route stops on a pin without access point (DRT-1231)
  and runs again, three to six times.
* During the top's global route stage a file named by a newline character
  appears in the checkout's root, holding a congestion report; its cause
  was not found, and it is not committed.
* The sign-off command reads one timing view of a macro per corner in
  every mode, so in mode shift it times the partitions through their
  functional views. Flat shift timing, which sees the partitions' scan
  flops, is the project's check of those paths (+4.7 ps at FF).
* The global route stage's hold rounds may leave blocked gcells to the
  detailed router; the stage's first route must be clean.
* The reset runs pulse both resets together for 8 cycles, since the
  testbench's reset operation gives both one length, so `rst_n` is not at
  its minimum of 4 in that case; it is in every case of `rst_n` alone.
* No test of the project checks the power-up figures of the
  specification: `rst_axi_n` held for 12 cycles from random start
  states, and `evt_valid` keeping its power-up value up to clk_core edge
  14. The four-state bench releases `rst_axi_n` after 12 cycles from
  unknown register contents, not from random ones.
* signoff/pending and signoff/own-pending are empty.

Two mutants of the top survive:

* u_port2.u_boundary.reset_n stuck at 1, in one partition's boundary
  reset that feeds only the divider reload.
* u_config_bridge.axi_reset stuck at 0, the configuration bridge blind to
  the AXI reset (mutant 27). At the minimum `rst_axi_n` of 8 cycles the
  abandoned access's answer, 7 or 8 clk_core edges after its issue,
  reaches the bridge 4 edges before the next access starts to wait, so
  the tag change and the bridge's hold in reset drop nothing that the
  pins could show. The latency and the margin were read from simulation
  of the reset runs and of the AXI reset testbench with the bridge
  instrumented; no proof covers every input. The testbench caught this
  mutant while the minimum was 4 cycles.

## Building

The project needs the tools of this machine's image: the `signoff` command
(the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
SymbiYosys with z3, Python 3.11, and Rumur for `make model`. The ASAP7 kit is
read in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | What CI runs (`.ci/run`): the divider proofs, the AXI reset testbench, the sign-off command on the testbench, coverage and mutants, the latency report's self test, the partition's flow through placement with its gates and their bad-input tests, the floorplan checks, and `signoff run --early` on both levels |
| `make bench` | The testbench on the RTL, every run |
| `make vectors` | Regenerates tb/vectors from the reference model |
| `make axi-reset` | The AXI reset testbench (tests/axi_reset), every case: a register access that `rst_axi_n` cuts off with a pulse of the minimum length (8 clk_core cycles), with masters whose reset takes effect at once, at the first or at the second clk_t2 edge, and a pulse whose ends lie beside two clk_t2 edges, so that the synchronizer takes it at the fewest edges |
| `make model` | The Murphi models (about four minutes, outside CI) |
| `make formal` | The divider proofs |
| `make place-lbc_port`, `make place-lbc_top` | Synthesis, floorplan and placement of a level; the top's waits for the routed partition's views |
| `make check-floorplan-lbc_top` | Holds a placed level to the floorplan and scan targets |
| `make own-checks` | The project's own checks: four-state start-up simulation, scan shift through every chain, SLVT share (`make own-checks-selftest` shows each failing on its bad input) |
| `make eco-lbc_top` | The top's ECO rounds on its routed database, on extracted parasitics: setup with slew and capacitance at SS, hold in mode shift at SS and FF, hold at FF with detailed routing, then slew, far clock pins and setup again with a last detailed route; the top's own steps (flow/lbc_top/eco_repair.tcl) split long nets to slow pins, buffer partition inputs whose timing view understates hold and repair setup without pin swaps; `make eco_hold-lbc_top` then repairs hold at FF once more and routes again, and `make eco_clock-lbc_top` delays the radio_time registers' clock branch where the routed tree needs it (flow/lbc_top/clock_eco.tcl), repairs hold at FF and routes again |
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
| tests/ | Formal proofs, the AXI reset testbench and the deliberate bad inputs that the checks must reject |
