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

![lbc_top routed, after its ECO rounds, run route-top2](runs/images/lbc_top_final.png)

The design is **not signed off**. Both levels are routed to GDS. The port
partition (`lbc_port`) passes a whole run of the sign-off command in both
modes (SIGNOFF PASS, run route2, again in the whole `make signoff` of
route-top2). The top level (`lbc_top`) is routed with the router's 0
violations, and its whole sign-off run ends in SIGNOFF OPEN: 22 checks pass
and 7 are open (macros, routing, ir, drc, lvs, slack, electrical). It misses
setup by 17.6 ps at SS (an estimate), some shift-mode hold, the slew limit on
7 pins, the IR drop budget at the SRAMs, and has DRC and LVS errors in the
partitions' edge bands and 2 nets on M8 (run route-top2). signoff/pending
lists each with its figure.

## Targets

Figures come from the runs named; runs/README.rst gives each run's commit
(737705f for route2, e6fa9e4 for route-top2) and runs/signoff.csv the
recorded sign-off figures of both levels. Later commits change the flow
(below) and have not been run through to GDS.
Slack is worst over the level's clocks and modes, in ps. Figures that rest on
the SRAM macros' typical-only view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per port | at least 500 messages per 1,000 clk_p2 cycles | 500 | route2, route-top2 (bench `workload`) |
| Latency west to east | at most 12 clk_p2 cycles, the same for every word | 11 on each port, spread 0 (RTL and final netlists) | route-top2 (`make signoff`, latency report) |
| Setup at SS, lbc_port | no negative slack | +155.9 (func), +6,432 (shift) | route2, sign-off |
| Hold at SS and FF, lbc_port | no negative slack | +22.8 at SS, +2.2 at FF (func); +0.6 at FF (shift) | route2, sign-off |
| Setup at SS, lbc_top | no negative slack | -17.6 on 19 endpoints (sign-off, partitions as views); -101.8 on 28 endpoints flat (estimates) | route-top2 |
| Hold at SS and FF, lbc_top | no negative slack | func met; shift -61.5 at SS and -36.6 at FF from rst_axi_n (sign-off); flat shift -33.2 at SS (estimates) | route-top2 |
| Clock skew per clock | at most 100 ps across all partitions | flat, at SS: clk_core 77.0, clk_p2 53.0, clk_t2 4.0, clk_t4 13.5 | route-top2 (flat clock report) |
| Insertion delay | 595 ps clk_core, 714 ps divided | flat, at SS: clk_core 493.5, clk_p2 505.5, clk_t2 451.0, clk_t4 435.0 | route-top2 (flat clock report) |
| Crossing arrival at 2:1 and 4:1 paths | within 50 ps at SS and FF | all within 29 ps, except clk_t2 to the clk_core clock gates of the register file: 95.2 at SS, 54.0 at FF | route-top2 (flat clock report) |
| SLVT share | at most 32% of cells | 0% (SLVT not used) | route-top2 (own check) |
| Static IR drop | 3% per rail, shared 1.0% partition and 2.0% top | lbc_port 0.38%; top 3.69% VDD, 3.57% VSS at the SRAMs (estimates) | route2, route-top2 |
| Size | about 115,000 cells planned | 117,840 in all: lbc_port 25,774 (four times), top 14,744 own cells | route-top2 (own check) |
| Routing | no overflow, no DRC | lbc_port clean; top 0 router violations, 2 nets on M8, 75 DRC markers in the partitions' edge bands | route2, route-top2 |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the reference model, the two Murphi models, the RTL of
both levels, the testbench (ten runs, all passing, 29 of 30 and 19 of 20
mutants caught, 99.7% of lines and 98.0% of branches covered at the top,
checked in CI), a k-induction proof of the clock dividers, constraints for
modes func and shift, the port partition from synthesis to GDS, signed off
(route2), and the top from synthesis to GDS (route-top2). `make signoff` runs
end to end: both levels to GDS, the sign-off command on each, the own checks
on the final databases (four-state start-up, scan shift through all 20
chains, SLVT share: all pass), flat timing, the flat clock report and the
latency report.

RTL freeze: the RTL is frozen at e1c98ed, from which both levels are built to
GDS. A later change to it needs a reason from a report, a review or a failing
test. What stays open is layout and constraints.

Open (run route-top2, signoff/pending and signoff/own-pending):

* The top's layout holds the partition's abstract from its placement, whose
  obstructions leave a 0.9 um band along the partition's lower edge open; top
  M6 wires there break M6 rules against the partition's straps (75 DRC
  markers), and the sign-off command reports the abstract's difference. The
  top's floorplan and placement now read the routed views (the commit after
  e6fa9e4; the placed top then holds the routed abstract), but the top has
  not been built to GDS from them yet. A try that blocked the band with
  routing obstructions in the ECO round still had 691 router violations after
  two iterations, most of them shorts on M5 and M6, and was stopped and not
  kept.
* LVS: 2 shorts, not yet traced.
* 2 nets on M8 from the ECO round's incremental global route. The ECO's
  detailed route now keeps to M7 (the commit after e6fa9e4, not yet run).
* Setup at SS -17.6 ps on 19 endpoints (flat -101.8 ps), mostly paths from
  the register file in the north band to the SRAMs' write data across two
  partitions. Shift-mode hold from rst_axi_n to its synchronizer, and on
  shift paths after the global route's shift-mode hold rounds, which also
  cost the functional setup slack about 100 ps there.
* Slew over the limit on 7 pins (343 ps against 320).
* Static IR drop at the SRAMs, 3.69% and 3.57% against 2.0%.
* The clk_t2 to clk_core crossing arrival at the register file's two clock
  gates, 95.2 ps at SS against 50.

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
| `make eco-lbc_top` | The top's ECO rounds on its routed database: setup with slew and capacitance at SS, hold at FF, on extracted parasitics, then detailed routing again |
| `make final-lbc_port`, `make final-lbc_top` | A level to its final database, netlist, SPEF and GDS |
| `make signoff` | Every level to GDS, `signoff run` on each, then the own checks on the final databases, flat timing, the flat clock report (skew, insertion, crossing arrival) and the latency report; `make signoff-selftest` shows each own script failing on its bad input |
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
