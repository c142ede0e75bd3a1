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

![lbc_top placed, run placement1](runs/images/lbc_top_placed.png)

The design is **not signed off**. Both levels are synthesized at full size and
placed on the designed floorplan at the mission's clock. The port partition
has its clock tree and is routed with no violation; the top level routes
globally with no overflow, and its clock tree is a first trial. GDS and a
whole sign-off run are not done yet.

## Targets

Figures come from the runs named (runs/README.rst gives each run's commit:
54f5271 for placement1, f756834 for the clock tree and routing runs) and from
the testbench at f6e0f6b. Slack is worst over the level's clocks, in ps.
Figures that rest on the SRAM macros' typical-only view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per port | at least 500 messages per 1,000 clk_p2 cycles | 500 | bench `workload` |
| Latency west to east | at most 12 clk_p2 cycles, the same for every word | 11, spread 0 | bench `workload` |
| Setup at SS, lbc_port | no negative slack | +154.6 (routed, extracted) | cts-route1 |
| Hold at SS and FF, lbc_port | no negative slack | +20.2 at SS, +3.5 at FF (routed, extracted) | cts-route1 |
| Setup at SS, lbc_top | no negative slack | -32.5 at global route, ideal clocks (estimate) | grt-top2 |
| Hold at SS and FF, lbc_top | no negative slack | not judged: the top's rx and tx hold budgets need a constraints fix first | cts-top1 |
| Clock skew per clock | at most 100 ps | lbc_port 15.5 (clk_core), 28.8 (clk_p2) at SS; top 120 ps in its first trial | cts-route1, cts-top1 |
| Insertion delay | 595 ps clk_core, 714 ps divided | lbc_port 338 ps at SS; top 661 ps in its first trial | cts-route1, cts-top1 |
| Crossing arrival at 2:1 and 4:1 paths | within 50 ps at SS and FF | lbc_port 15.9 at SS, 13.3 at FF; top 89 ps in its first trial | cts-route1, cts-top1 |
| SLVT share | at most 32% of cells | 0% (SLVT not used) | placement1 |
| Static IR drop | 1.0% partition, 2.0% top | not measured | |
| Size | about 115,000 cells planned | about 98,200 placed (4 x 21,398 + 12,608); the routed partition has 25,172 with hold buffers | placement1, cts-route1 |
| Routing | no overflow, no DRC | lbc_port routed, 0 violations; lbc_top 0 overflow at global route, not detailed-routed | cts-route1, grt-top2 |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the reference model, the two Murphi models, the RTL of
both levels, the testbench (ten runs, all passing, 29 of 30 and 19 of 20
mutants caught, 99.7% of lines and 98.0% of branches covered), a k-induction
proof of the clock dividers, constraints for modes func and shift, the
flow through placement of both levels with scan chains stitched, and the
partition's clock tree and routing.

Open: the top's clock tree (insertion, skew and crossing arrival miss their
targets in the first trial), the top's rx and tx hold budgets, the top's
detailed routing, GDS of both levels, flat timing, power and IR drop, DRC,
LVS and antennas, the latency report, `make signoff`, and a whole sign-off
run. The four-state start-up, scan shift and SLVT checks exist and pass on
the placed levels.
signoff/pending lists every item of the sign-off command that is not met.
Two mutants survive: the configuration bridge's use of the AXI reset and one
partition's boundary reset feeding only the divider reload (tb/plan.rst).

## Building

The project needs the tools of this machine's image: the `signoff` command
(the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
SymbiYosys with z3, Python 3.11, and Rumur for `make model`. The ASAP7 kit is
read in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | What CI runs (`.ci/run`): the divider proofs, the sign-off command on the testbench and mutants, the partition's flow through placement with its gates and their bad-input tests, the floorplan checks, and `signoff run --early` on both levels |
| `make bench` | The testbench on the RTL, every run |
| `make vectors` | Regenerates tb/vectors from the reference model |
| `make model` | The Murphi models (about four minutes, outside CI) |
| `make formal` | The divider proofs |
| `make place-lbc_port`, `make place-lbc_top` | Synthesis, floorplan and placement of a level |
| `make check-floorplan-lbc_top` | Holds a placed level to the floorplan and scan targets |
| `make own-checks` | The project's own checks on the placed levels: four-state start-up simulation, scan shift through every chain, SLVT share (`make own-checks-selftest` shows each failing on its bad input) |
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
