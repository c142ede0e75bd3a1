#!/usr/bin/env python3
"""Scan shift simulation of one level."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PREFIX = [1, 1, 1, 1, 0, 0, 0, 0, 1, 1, 0, 0, 1, 0, 1, 0]
SCAN_CLOCK_NS = 10
# The test protocol holds these ports during shift. The reset synchronizers
# are bypassed in test mode, so a reset that moved during shift would reach
# their registers unsynchronized.
PROTOCOL_HOLDS = {
    "lbc_top": {"test_mode": 1, "scan_en": 1, "rst_n": 1, "rst_axi_n": 1},
    "lbc_port": {"test_mode": 1, "scan_en": 1},
}


def say(message):
    print(f"scan: {message}", flush=True)


def run(command, log, timeout, env=None):
    """Run a tool with its output in a log; a crash or time-out is an error."""
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=ROOT, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            raise RuntimeError(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = "".join(open(log).readlines()[-15:])
        raise RuntimeError(f"{command[0]} failed with status {result.returncode}, see {log}\n{tail}")
    return time.time() - start


def trace(block, database, out, work, timeout):
    """Write the netlist and the chain order of one database."""
    work.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, BLOCK=block, OUT=str(out), SCAN_DB=str(database), WORK=str(work))
    seconds = run(["openroad", "-no_init", "-exit", str(ROOT / "tests/scan/scan_netlist.tcl")],
                  work / "trace.log", timeout, env)
    for line in open(work / "trace.log"):
        if line.startswith("scan: chain") or "scan flops" in line:
            print(line.rstrip(), flush=True)
    say(f"netlist and trace of {database} took {seconds:.1f} s")
    return read_chains(work / f"{block}.chains")


def read_chains(path):
    chains = {}
    pins = {}
    faults = []
    for line in open(path):
        fields = line.split()
        if fields[0] == "chain":
            index = int(fields[1])
            chains[index] = {"end": fields[3], "flops": int(fields[5]),
                             "inverters": int(fields[7]), "blocks": []}
        elif fields[0] == "stage" and fields[2] == "block":
            chains[int(fields[1])]["blocks"].append((fields[3], int(fields[4])))
        elif fields[0] == "flops":
            if int(fields[3]) > 0:
                faults.append(f"{fields[3]} of {fields[1]} scan flops are on no chain")
        elif fields[0] == "pin":
            pins.setdefault(fields[1], []).append((fields[2], fields[3]))
    for index, chain in sorted(chains.items()):
        if chain["end"] != f"scan_out[{index}]":
            faults.append(f"chain {index} from scan_in[{index}] ends at {chain['end']}")
    return chains, pins, faults


def expected_shift(chains, block_chains):
    """Length and inversion of each chain, blocks counted by their own chains."""
    expected = {}
    for index, chain in chains.items():
        length = chain["flops"]
        inversions = chain["flops"] + chain["inverters"]
        for _, bit in chain["blocks"]:
            inner = block_chains[bit]
            length += inner["flops"]
            inversions += inner["flops"] + inner["inverters"]
        expected[index] = (length, inversions % 2)
    return expected


def bus_widths(bits):
    """Group port bits into names with widths and directions."""
    ports = {}
    for name, direction in bits:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, {"direction": direction, "high": None})
        if bit is not None:
            entry["high"] = bit if entry["high"] is None else max(entry["high"], bit)
    return ports


def netlist_ports(netlist, module):
    """Port declarations of the level's own module in the written netlist."""
    ports = {}
    inside = False
    pattern = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w\\\[\]$.]+)\s*;")
    for line in open(netlist):
        if line.startswith(f"module {module} "):
            inside = True
        elif inside and line.startswith("endmodule"):
            break
        elif inside:
            match = pattern.match(line)
            if match:
                high = int(match.group(2)) if match.group(2) else None
                ports[match.group(4)] = {"direction": match.group(1).upper(), "high": high}
    return ports


def write_stub(path, module, ports, block_expected):
    """Hardened block as shift registers of its own chain lengths."""
    lines = [f"// Scan stub of {module}", "", f"module {module} ("]
    declarations = []
    for name, port in sorted(ports.items()):
        width = f"[{port['high']}:0] " if port["high"] is not None else ""
        declarations.append(f"  {port['direction'].lower()} wire {width}{name}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    for bit, (length, inverted) in sorted(block_expected.items()):
        lines.append(f"  reg [{length - 1}:0] chain{bit};")
        lines.append(f"  always @(posedge clk_core) if (scan_en) chain{bit} <= "
                     f"{{chain{bit}[{max(length - 2, 0)}:0], scan_in[{bit}]}};")
        lines.append(f"  assign scan_out[{bit}] = chain{bit}[{length - 1}] ^ 1'b{inverted};")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_clock_gates(path, netlist, models):
    """Clock gate cells, which Liberty gives only as a state table.
    The latch is open while CLK is low, as in the kit's precontrol gate."""
    names = sorted(set(re.findall(r"^\s*(ICG\w+)\s", netlist.read_text(), re.M)))
    text = ["// Clock gate cells", ""]
    for name in names:
        if re.search(rf"^module {name}\b", models, re.M):
            continue
        text += [f"module {name} (GCLK, ENA, SE, CLK);",
                 "  output GCLK;", "  input ENA, SE, CLK;", "  reg enable;",
                 "  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;",
                 "  assign GCLK = CLK & enable;", "endmodule", ""]
    path.write_text("\n".join(text))
    return names


def held_ports(sdc, block):
    """Ports that the shift constraints hold by case analysis, with their
    values; the test protocol's own holds must be among them."""
    held = {}
    for number, line in enumerate(open(sdc), 1):
        if not line.startswith("set_case_analysis"):
            continue
        match = re.match(r"^set_case_analysis\s+([01])\s+\[get_ports\s+(\{[^}]*\}|\S+)\]\s*$", line)
        if not match:
            raise RuntimeError(f"{sdc} line {number}: case analysis not understood: {line.strip()}")
        for name in match.group(2).strip("{}").split():
            held[name] = int(match.group(1))
    for name, value in PROTOCOL_HOLDS[block].items():
        if held.get(name) != value:
            raise RuntimeError(f"{sdc} does not hold {name} at {value} during shift, as the test protocol does")
    return held


def write_bench(path, module, ports, chains, cycles, stimulus_file, held):
    """Shift bench: the held ports at their values, every other input low.
    Each cycle prints the held ports as the netlist sees them."""
    connections = []
    for name, port in sorted(ports.items()):
        width = port["high"] + 1 if port["high"] is not None else 1
        if port["direction"] != "INPUT":
            if name == "scan_out":
                connections.append(f"    .{name}(scan_out)")
            continue
        value = {"clk_core": "clk", "scan_in": "scan_in"}.get(name, f"{width}'b0")
        if name in held:
            value = f"1'b{held[name]}"
        connections.append(f"    .{name}({value})")
    connection_text = ",\n".join(connections)
    held_names = sorted(held)
    held_text = ", ".join(f"dut.{name}" for name in held_names)
    held_format = "".join("%b" for _ in held_names)
    text = f"""// Scan shift bench
`timescale 1ns/1ps
module scan_shift_tb;
  reg clk;
  reg [{chains - 1}:0] scan_in;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;

  {module} dut (
{connection_text}
  );

  initial begin
    $readmemb("{stimulus_file}", stimulus);
    clk = 1'b0;
    scan_in = {chains}'b0;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #{SCAN_CLOCK_NS / 2} clk = 1'b1;
      #{SCAN_CLOCK_NS / 2} clk = 1'b0;
      $display("out %0d %b held {held_format}", cycle, scan_out, {held_text});
    end
    $finish;
  end
endmodule
"""
    path.write_text(text)


def inline_wires(text):
    """Fold each model's internal wires into the expression of its output.
    Yosys writes one assign per operator, and Icarus then spends a fifth of
    the run on those nets."""
    modules = []
    for module in re.split(r"(?m)^(?=module )", text):
        terms = dict(re.findall(r"(?m)^\s*assign (_\d+_) = (.*);$", module))

        def expand(expression):
            return re.sub(r"_\d+_", lambda m: f"({expand(terms[m.group(0)])})" if m.group(0) in terms
                          else m.group(0), expression)

        lines = []
        for line in module.split("\n"):
            if re.match(r"\s*(assign _\d+_ =|wire _\d+_;)", line):
                continue
            match = re.match(r"(\s*assign \w+ = |\s*\w+ <= )(.*);$", line)
            if match:
                line = f"{match.group(1)}{expand(match.group(2))};"
            lines.append(line)
        modules.append("\n".join(lines))
    return "".join(modules)


def cell_models(work, liberty_list, timeout):
    """Verilog models of every kit cell, from the Liberty functions."""
    models = work / "cells.v"
    libraries = [line.strip() for line in open(liberty_list) if line.strip()]
    script = "".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries)
    script += f"write_verilog -noattr {work / 'cells_liberty.v'}\n"
    (work / "cells.ys").write_text(script)
    seconds = run(["yosys", "-q", "-s", str(work / "cells.ys")], work / "cells.log", timeout)
    models.write_text(inline_wires((work / "cells_liberty.v").read_text()))
    say(f"cell models from {len(libraries)} Liberty files in {seconds:.1f} s")
    return models


def simulate(work, sources, timeout):
    binary = work / "scan_shift.vvp"
    seconds = run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb"] + [str(s) for s in sources],
                  work / "compile.log", timeout)
    say(f"compiled with Icarus in {seconds:.1f} s")
    seconds = run(["vvp", "-n", str(binary)], work / "simulate.log", timeout)
    say(f"simulated in {seconds:.1f} s")
    outputs = []
    holds = []
    for line in open(work / "simulate.log"):
        if line.startswith("out "):
            fields = line.split()
            outputs.append(fields[2])
            holds.append(fields[4] if len(fields) > 4 else "")
    return outputs, holds


def find_source(observed, patterns):
    """The input pattern, delay and polarity that explain a known tail."""
    for index, pattern in patterns.items():
        for polarity in (0, 1):
            text = "".join(str(bit ^ polarity) for bit in pattern)
            for delay in range(len(observed) - len(PREFIX)):
                if observed[delay:] == text[:len(observed) - delay]:
                    return index, delay, polarity
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--db", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--partition-db", type=Path)
    parser.add_argument("--partition-out", type=Path)
    parser.add_argument("--sdc", type=Path, help="shift constraints; the level's own by default")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    start = time.time()
    failures = []
    try:
        for tool in ("openroad", "yosys", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise RuntimeError(f"{tool} is not installed")
        sdc = args.sdc or ROOT / f"constraints/{args.block}.shift.sdc"
        held = held_ports(sdc, args.block)
        say("held during shift: " + ", ".join(f"{name}={value}" for name, value in sorted(held.items())))
        if not args.db.exists():
            raise RuntimeError(f"no database {args.db}")
        work = args.work
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)

        # Trace the level, and the partition behind its blocks
        chains, pins, faults = trace(args.block, args.db, args.out, work / "level", args.timeout)
        failures += faults
        block_chains = {}
        if any(chain["blocks"] for chain in chains.values()):
            if args.partition_db is None or not args.partition_db.exists():
                raise RuntimeError("the level holds partitions, and no partition database was given")
            block_chains, _, block_faults = trace("lbc_port", args.partition_db, args.partition_out,
                                                  work / "partition", args.timeout)
            if block_faults:
                raise RuntimeError("the partition's chains are broken, so no stub can be built: "
                                   + "; ".join(block_faults))
        expected = expected_shift(chains, block_chains)
        for index, (length, inverted) in sorted(expected.items()):
            through = " through " + " ".join(f"{inst}.scan_in[{bit}]" for inst, bit in chains[index]["blocks"]) \
                if chains[index]["blocks"] else ""
            say(f"chain {index}: {length} stages{through}, scan_out {'inverted' if inverted else 'true'}")

        # Build the models, the stubs and the bench
        level = work / "level"
        netlist = level / f"{args.block}.v"
        models = cell_models(work, level / f"{args.block}.liberty", args.timeout)
        gates = write_clock_gates(work / "clock_gates.v", netlist, models.read_text())
        say(f"clock gate models written for {', '.join(gates) if gates else 'no cell'}")
        sources = [models, work / "clock_gates.v", netlist]
        for module, bits in pins.items():
            stub = work / f"{module}_stub.v"
            write_stub(stub, module, bus_widths(bits), expected_shift(block_chains, {}))
            sources.append(stub)
            say(f"stub of {module} shifts its {len(block_chains)} chains")
        netlist_text = netlist.read_text()
        sources += [model for model in sorted((ROOT / "rtl/macros").glob("*.sv"))
                    if re.search(rf"^\s*{model.stem}\s", netlist_text, re.M)]
        ports = netlist_ports(netlist, args.block)
        count = len(chains)
        cycles = max(length for length, _ in expected.values()) + args.margin

        # Give every chain its own pattern behind a known prefix
        patterns = {}
        for index in range(count):
            generator = random.Random(1000 + index)
            patterns[index] = PREFIX + [generator.randint(0, 1) for _ in range(cycles - len(PREFIX))]
        stimulus = work / "stimulus.txt"
        with open(stimulus, "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(patterns[index][cycle]) for index in reversed(range(count))) + "\n")
        bench = work / "scan_shift_tb.v"
        write_bench(bench, args.block, ports, count, cycles, stimulus, held)
        sources.append(bench)
        say(f"shifting {cycles} cycles through {count} chains")

        # Simulate and compare every scan_out with its scan_in
        outputs, holds = simulate(work, sources, args.timeout)
        if len(outputs) != cycles:
            raise RuntimeError(f"the simulation printed {len(outputs)} of {cycles} cycles")
        wanted_holds = "".join(str(held[name]) for name in sorted(held))
        moved = [cycle for cycle, value in enumerate(holds) if value != wanted_holds]
        if moved:
            failures.append(f"the held ports {', '.join(sorted(held))} read {holds[moved[0]]}, not "
                            f"{wanted_holds}, in {len(moved)} cycles from cycle {moved[0]}")
        else:
            say(f"held ports at their values in all {cycles} cycles")
        for index in range(count):
            observed = "".join(line[count - 1 - index] for line in outputs)
            length, inverted = expected[index]
            if length < 1:
                failures.append(f"chain {index} holds no scan flop")
                continue
            delay = length - 1
            wanted = "".join(str(bit ^ inverted) for bit in patterns[index][:cycles - delay])
            if observed[delay:] == wanted:
                say(f"chain {index}: PASS, scan_out[{index}] gives scan_in[{index}] after {length} cycles, "
                    f"{'inverted' if inverted else 'true'}, {cycles - delay} bits compared")
                continue
            first = next(cycle for cycle in range(delay, cycles) if observed[cycle] != wanted[cycle - delay])
            found = find_source(observed, patterns)
            if found:
                source, found_delay, polarity = found
                detail = (f"it gives scan_in[{source}] after {found_delay + 1} cycles, "
                          f"{'inverted' if polarity else 'true'}")
            else:
                unknown = observed.count("x") + observed.count("z")
                detail = f"no input pattern explains it, {unknown} of {cycles} bits unknown"
            failures.append(f"chain {index}: scan_out[{index}] differs from the expected {length}-cycle shift "
                            f"from cycle {first}; {detail}")
            say(f"chain {index}: FAIL")
    except RuntimeError as error:
        failures.append(str(error))

    for failure in failures:
        say(f"FAIL {failure}")
    verdict = "PASS" if not failures else "FAIL"
    print(f"SCAN SHIFT {verdict} {args.block} {args.db} ({time.time() - start:.1f} s)", flush=True)
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
