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

![lbc_top routed, after its ECO rounds, run route-top4](runs/images/lbc_top_route-top4.png)

The design is **not signed off**. Both levels are routed to GDS. The port
partition (`lbc_port`) passes the sign-off command in both modes (SIGNOFF
PASS, run route2, again in route-top4's `make signoff` with the current
locked limits). The top level (`lbc_top`) meets setup at SS in both modes,
functional hold, IR drop, DRC, LVS, routing and macros, and ends in SIGNOFF
OPEN with two open items: hold in mode shift at FF at the partitions' rx
pins (-4.5 ps; flat timing meets it), and one port register 68.0 ps from the
mean clock arrival against 44.4 (run route-top4). Flat timing across the
hierarchy passes in both modes; the flat clock report misses the clk_t4 to
clk_core crossing arrival by up to 19.4 ps. signoff/pending and
signoff/own-pending list each open item with its figure.

## Targets

Figures come from run route-top4 (commit 35ec8c5 for the top's flow; the
partition is route2's, 737705f, rebuilt identically from an empty folder).
runs/README.rst and the run records give the details. Slack is worst over
the level's clocks and modes, in ps. Figures that rest on the SRAM macros'
typical-only view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per port | at least 500 messages per 1,000 clk_p2 cycles | 500 | route-top4 (bench `workload`) |
| Latency west to east | at most 12 clk_p2 cycles, the same for every word | 11 on each port, spread 0 (RTL and final netlists) | route-top4 (latency report) |
| Setup at SS, lbc_port | no negative slack | +155.9 (func), +6,432 (shift) | route2, sign-off |
| Hold at SS and FF, lbc_port | no negative slack | +22.8 at SS, +2.2 at FF (func); +0.6 at FF (shift) | route2, sign-off |
| Setup at SS, lbc_top | no negative slack | +0.3 (sign-off, partitions as views); +0.3 flat (estimates) | route-top4 |
| Hold at SS and FF, lbc_top | no negative slack | func +22.8 at SS, +5.2 at FF; shift +22.9 at SS, -4.5 at FF at the partitions' rx pins (sign-off); flat: all met, shift +22.8 at SS, +1.8 at FF (estimates) | route-top4 |
| Clock skew per clock | at most 100 ps across all partitions | flat, at SS: clk_core 89.3, clk_p2 54.5, clk_t2 3.7, clk_t4 21.9 | route-top4 (flat clock report) |
| Insertion delay | 595 ps clk_core, 714 ps divided | flat, at SS: clk_core 505.7, clk_p2 509.7, clk_t2 469.1, clk_t4 452.5 | route-top4 (flat clock report) |
| Crossing arrival at 2:1 and 4:1 paths | within 50 ps at SS and FF | within 44.1 ps, except clk_t4 to clk_core: 69.4 at SS and 54.3 at FF, at the register file's time_high registers and one register behind an ECO leaf buffer | route-top4 (flat clock report) |
| SLVT share | at most 32% of cells | 0.01% (9 of 117,642) | route-top4 (own check) |
| Static IR drop | 3% per rail: 0.5% in a partition, 2.5% on the top | lbc_port 0.38%; top 0.99% VDD, 1.03% VSS (estimates) | route2, route-top4 |
| Size | about 115,000 cells planned | 117,642 in all: lbc_port 25,774 (four times), top 14,546 | route-top4 (own check) |
| Outline | lbc_port at most 7,400 um2, lbc_top at most 49,000 um2 | 7,310 and 47,038 | route2, route-top4 |
| Routing | no overflow, no DRC | both levels clean: 0 overflow, 0 router violations, 0 DRC markers | route2, route-top4 |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst, with the closure findings C1 to C9), the reference
model, the two Murphi models, the RTL of both levels, the testbench (ten runs,
all passing, 29 of 30 and 19 of 20 mutants caught, 99.7% of lines and 98.0%
of branches covered at the top, checked in CI), a k-induction proof of the
clock dividers, constraints for modes func and shift, the port partition from
synthesis to GDS, signed off (route2), and the top from synthesis to GDS
(route-top4). `make signoff` runs end to end: both levels to GDS, the
sign-off command on each, the own checks on the final databases (four-state
start-up, scan shift through all 20 chains with both resets held, SLVT
share: all pass), flat timing, the flat clock report and the latency report.
runs/signoff.csv holds route-top4's recorded figures.

RTL freeze: the RTL is frozen at e1c98ed, from which both levels are built to
GDS. A later change to it needs a reason from a report, a review or a failing
test. No change has been made since.

Open (run route-top4, signoff/pending and signoff/own-pending):

* Hold in mode shift at FF at the partitions' rx pins, -4.5 ps on 306
  endpoints, in the sign-off command only. It reads the partitions through
  their functional views in mode shift too, where those pins meet scan flops
  that the scan enable holds on scan data; flat timing, which sees the flops,
  meets hold (+1.8 ps). No functional path is padded for it.
* One port register (`rsp_transit[1]`) 68.0 ps from the mean clock arrival
  at SS against 44.4 ps, behind a leaf buffer that the ECO added for its
  clock slew.
* The clk_t4 to clk_core crossing arrival: 69.4 ps at SS and 54.3 ps at FF
  against 50, at the register file's `time_high` registers, which the
  capture gate's balance against clk_t2 made late, and behind the same leaf
  buffer.
* One `make signoff` from an empty build folder. The partition was rebuilt
  from empty folders twice and matched route2; the top has not been.
* The hand-off (`make handoff` is written and tried) and release 1.0 wait for
  a run that signs off.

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
| `make signoff` | Every level to GDS, `signoff run` on each, then the own checks on the final databases, flat timing, the flat clock report (skew, insertion, crossing arrival) and the latency report; `make signoff-selftest` shows each own script failing on its bad input |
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
