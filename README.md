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

![lbc_top after its clock tree and global route, run route-top1](runs/images/lbc_top_grt3.png)

The design is **not signed off**. The port partition (`lbc_port`) is routed
to GDS and passes a whole run of the sign-off command in both modes (SIGNOFF
PASS, run route2). The top level (`lbc_top`) is placed with its clock tree and
routes globally with no overflow, but its detailed routing stops in the SRAM
pin channels and its timing does not close (run route-top1), so it has no GDS
and no whole sign-off run that reaches its layout.

## Targets

Figures come from the runs named; runs/README.rst gives each run's commit
(737705f for route2 and the tree of route-top1) and runs/signoff.csv the
recorded sign-off figures. The testbench figures are from the sign-off run of
route2. Slack is worst over the level's clocks and modes, in ps. Figures that
rest on the SRAM macros' typical-only view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per port | at least 500 messages per 1,000 clk_p2 cycles | 500 | route2 (bench `workload`) |
| Latency west to east | at most 12 clk_p2 cycles, the same for every word | 11 on each port, spread 0 | route2 (bench `workload`); scripts/latency_report.py on the bench's log |
| Setup at SS, lbc_port | no negative slack | +155.9 (func), +6,432 (shift) | route2, sign-off |
| Hold at SS and FF, lbc_port | no negative slack | +22.8 at SS, +2.2 at FF (func); +0.6 at FF (shift) | route2, sign-off |
| Setup at SS, lbc_top | no negative slack | -21.0 after the tree; -425.1 at global route after hold repair (estimates) | route-top1 |
| Hold at SS and FF, lbc_top | no negative slack | +10.0 at FF after the tree; -99.9 at FF at global route (estimates) | route-top1 |
| Clock skew per clock | at most 100 ps across all partitions | lbc_port 42.3 (sign-off); top's clk_core registers 96.8 at SS and 84.7 at FF after the tree, flat figure not measured | route2, route-top1 |
| Insertion delay | 595 ps clk_core, 714 ps divided | lbc_port 305 (sign-off); top's registers 586 at SS, partitions' registers about 540 at SS (pin plus view) | route2, route-top1 |
| Crossing arrival at 2:1 and 4:1 paths | within 50 ps at SS and FF | lbc_port within 23.2 at SS (flow report); top up to 85 ps in the trials, not measured flat | route2, cts-top2 |
| SLVT share | at most 32% of cells | 0% (SLVT not used) | route2 |
| Static IR drop | 3% per rail, shared 1.0% partition and 2.0% top | lbc_port 0.38% (9.71 mW); top not measured | route2 |
| Size | about 115,000 cells planned | lbc_port 25,774 routed; top 15,949 own cells after the tree; about 119,000 in all | route2, route-top1 |
| Routing | no overflow, no DRC | lbc_port 0 DRC, 0 router violations; top 0 overflow at global route, detailed route stops on 31 nets | route2, route-top1 |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the reference model, the two Murphi models, the RTL of
both levels, the testbench (ten runs, all passing, 29 of 30 and 19 of 20
mutants caught, 99.8% of lines and 97.5% of branches covered, now checked in
CI), a k-induction proof of the clock dividers, constraints for modes func and
shift, and the port partition from synthesis to GDS, signed off (route2). The
partition's views for the top (LEF, and one Liberty file per corner, each
written in a session of its own without a driving cell on the clock) come
from its routed database.

Open:

* The top's register tree. Its registers spread over about 97 ps, a few leaves
  run 100 ps late on global-route parasitics, and hold repair then breaks
  setup (route-top1).
* The top's SRAM pins, where detailed routing finds no path for 31 nets. The
  macros sit off the top's M4 tracks; a wider pin channel did not help
  (route-top1).
* The top's GDS, final database and a whole sign-off run that reaches its
  layout. A whole run on the present state ends in SIGNOFF OPEN: lock, size,
  design, bench, coverage, mutants and goals pass, and every item that needs
  the final database fails on its absence (route-top1). signoff/pending lists
  every item of the command that is not met, with its figure.
* The own scripts that need the top's final database have not run on final
  data: flat timing and the flat clock report (`make flat-timing`,
  `make flat-clocks`). Their self tests fail on the bad inputs as they should,
  run so far on development netlists (the top's clock-tree database with
  placement parasitics).
  `make signoff` has not run end to end, since `make final-lbc_top` fails.
* RTL freeze is not declared, since the top is not through its first full
  pass. The RTL has not changed since e1c98ed.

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
| `make place-lbc_port`, `make place-lbc_top` | Synthesis, floorplan and placement of a level |
| `make check-floorplan-lbc_top` | Holds a placed level to the floorplan and scan targets |
| `make own-checks` | The project's own checks: four-state start-up simulation, scan shift through every chain, SLVT share (`make own-checks-selftest` shows each failing on its bad input) |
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
