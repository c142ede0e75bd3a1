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
placed on the designed floorplan at the mission's clock. Clock trees, routing,
GDS and a whole sign-off run are not done yet.

## Targets

Figures come from commit 54f5271 (flow) and d56297d (testbench), in the runs
named. Slack is worst over the level's clocks, in ps, with ideal clocks at
placement; figures that rest on the SRAM macros' typical-only view are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per port | at least 500 messages per 1,000 clk_p2 cycles | 500 | bench `workload` |
| Latency west to east | at most 12 clk_p2 cycles, the same for every word | 11, spread 0 | bench `workload` |
| Setup at SS, lbc_port | no negative slack | +171.7 (placed, ideal clocks) | placement1 |
| Setup at SS, lbc_top | no negative slack | +16.8 (placed, ideal clocks, estimate) | placement1 |
| Hold at SS and FF | no negative slack | lbc_port +1.8, lbc_top -8.0 at FF (before hold repair) | placement1 |
| Clock skew per clock | at most 100 ps | not measured, no clock tree yet | |
| Insertion delay | 595 ps clk_core, 714 ps divided | not measured, no clock tree yet | |
| Crossing arrival at 2:1 and 4:1 paths | within 50 ps at SS and FF | not measured, no clock tree yet | |
| SLVT share | at most 32% of cells | 0% (SLVT not used) | placement1 |
| Static IR drop | 1.0% partition, 2.0% top | not measured | |
| Size | about 115,000 cells planned | about 98,200 placed (4 x 21,398 + 12,608) | placement1 |
| Global routing | no overflow | lbc_port 0, lbc_top 13,065 gcell edges | grt-trial1 |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the reference model, the two Murphi models, the RTL of
both levels, the testbench (ten runs, all passing, 29 of 30 and 19 of 20
mutants caught, 99.7% of lines and 98.0% of branches covered), a k-induction
proof of the clock dividers, constraints for modes func and shift, and the
flow through placement of both levels with scan chains stitched.

Open: clock trees, hold repair, routing (the top overflows in global
routing), fill, GDS, the partition's views from a routed database, flat
timing, power and IR drop, DRC and LVS, the project's own sign-off scripts
(scan shift simulation, four-state start-up simulation, skew, insertion and
crossing-arrival reports, latency and SLVT reports) and a whole sign-off run.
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
