#!/usr/bin/env python3
"""Scan shift through every chain of a stitched netlist, in Verilator"""

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlists

MARGIN = 256


def fail(name, reason):
    print(f"check {name}: FAIL {reason}")
    sys.exit(1)


def prepared(path, module, definition, folder):
    """The netlist, with scan outputs taken from the DEF when it lacks them"""
    modules, text = netlists.read_modules(path)
    if module not in modules:
        raise ValueError(f"{path} has no module {module}")
    if "scan_out" not in modules[module].ports:
        if not definition:
            raise ValueError(f"{path} has no scan_out and no DEF was given")
        nets = netlists.def_pin_nets(definition, "scan_out[")
        if not nets:
            raise ValueError(f"{definition} has no scan_out pins")
        text = netlists.add_outputs(text, module, "scan_out", nets)
        path = os.path.join(folder, os.path.basename(path).replace(".v", "_scan.v"))
        with open(path, "w") as stream:
            stream.write(text)
        modules, _ = netlists.read_modules(path)
    return path, modules


def scan_flops(modules, top):
    """Instances with a scan input under the top, through its hierarchy"""
    count = 0
    for cell, _, connections in modules[top].instances:
        if cell in modules:
            count += scan_flops(modules, cell)
        elif "SI" in connections:
            count += 1
    return count


def bench(top, ports, chains, clocks, holds, cycles, seed):
    lines = [
        "module scan_tb;",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int MARGIN = {MARGIN};",
        "  logic clk = 1'b0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire  [CHAINS-1:0] scan_out;",
        "  logic [CHAINS-1:0] driven [CYCLES];",
        "  logic [CHAINS-1:0] seen [CYCLES];",
        "",
        "  always #5 clk = ~clk;",
        "",
        f"  {top} dut (",
    ]
    connections = []
    for port, (direction, width) in sorted(ports.items()):
        if port in clocks:
            connections.append(f"    .{port}(clk)")
        elif port == "scan_en":
            connections.append(f"    .{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}({width}'d{holds.get(port, 0)})")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // a marching one on every chain, then random bits",
        "  initial begin",
        f"    automatic int unsigned state = 32'd{seed};",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        state = state ^ (state << 13);",
        "        state = state ^ (state >> 17);",
        "        state = state ^ (state << 5);",
        "        driven[cycle][chain] = cycle < 32 ? cycle == 0 : state[0];",
        "      end",
        "    end",
        "",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge clk);",
        "      seen[cycle] = scan_out;",
        "      scan_in = driven[cycle];",
        "    end",
        "",
        "    // the first delay at which the whole stream comes out, maybe inverted",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      automatic int length = -1;",
        "      automatic logic inverted = 1'b0;",
        "      for (int delay = 1; delay <= CYCLES - MARGIN && length < 0; delay++) begin",
        "        automatic logic flip = seen[delay][chain] ^ driven[0][chain];",
        "        automatic bit same = 1'b1;",
        "        for (int cycle = delay; cycle < CYCLES && same; cycle++)",
        "          same = seen[cycle][chain] === (driven[cycle - delay][chain] ^ flip);",
        "        if (same) begin",
        "          length = delay;",
        "          inverted = flip;",
        "        end",
        "      end",
        "      $display(\"SCAN chain %0d length %0d inverted %0d\", chain, length, inverted);",
        "    end",
        "    $display(\"SCAN done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="definition")
    parser.add_argument("--macro", action="append", default=[],
                        help="MODULE:NETLIST[:DEF] of a hardened block inside the top")
    parser.add_argument("--model", action="append", default=[], help="models of macros")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE for other inputs")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    name = arguments.name
    start = time.time()
    os.makedirs(arguments.folder, exist_ok=True)

    # netlists
    try:
        netlist, modules = prepared(arguments.netlist, arguments.top, arguments.definition, arguments.folder)
        sources = [netlist]
        for macro in arguments.macro:
            module, path, *definition = macro.split(":")
            path, more = prepared(path, module, definition[0] if definition else None, arguments.folder)
            modules.update(more)
            sources.append(path)
    except (OSError, ValueError) as error:
        fail(name, str(error))
    ports = modules[arguments.top].ports
    if "scan_in" not in ports or "scan_out" not in ports:
        fail(name, f"{arguments.top} has no scan_in or scan_out")
    chains = ports["scan_in"][1]
    total = scan_flops(modules, arguments.top)
    if total == 0:
        fail(name, "no scan flops in the netlist")
    # The chains are traced through the netlist first. A chain that does not
    # trace is still shifted, long enough for every scan flop, to see what
    # comes out.
    faults = []
    try:
        traced = netlists.chain_lengths(modules, arguments.top)
        print(f"traced: {'/'.join(str(length) for length in traced)} flops")
        cycles = max(traced) + MARGIN
    except ValueError as error:
        faults.append(f"chains do not trace ({error})")
        traced = None
        cycles = total + MARGIN

    # cell models and bench
    cells = os.path.join(arguments.folder, "cells.v")
    models = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "cell_models.py"),
                             "--output", cells] + sources, capture_output=True, text=True)
    if models.returncode != 0:
        fail(name, models.stderr.strip() or "cell models failed")
    holds = dict((key, int(value)) for key, value in (hold.split("=") for hold in arguments.hold))
    testbench = os.path.join(arguments.folder, "scan_tb.sv")
    with open(testbench, "w") as stream:
        stream.write(bench(arguments.top, ports, chains, set(arguments.clock), holds, cycles, arguments.seed))

    # build and run
    build = os.path.join(arguments.folder, "obj")
    log = os.path.join(arguments.folder, "build.log")
    # A hardened block is verilated once as a hierarchical block rather than
    # once for every place the top uses it. The makefile that Verilator
    # writes for that verilates a block twice when run in parallel, and the
    # two runs can clobber each other, so such a build runs on one job. The
    # C++ is compiled without optimization: the run is short, the compile of
    # a whole top is not.
    command = ["verilator", "--binary", "--timing", "--threads", "1", "-MAKEFLAGS", "OPT_FAST=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_tb", "-Mdir", build]
    if arguments.macro:
        control = os.path.join(arguments.folder, "blocks.vlt")
        with open(control, "w") as stream:
            stream.write("`verilator_config\n")
            for macro in arguments.macro:
                stream.write(f'hier_block -module "{macro.split(":")[0]}"\n')
        command += ["--hierarchical", "-j", "1", control]
    else:
        command += ["-j", "4"]
    command += [cells] + arguments.model + sources + [testbench]
    with open(log, "w") as stream:
        if subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode != 0:
            fail(name, f"the bench did not build, see {log}")
    log = os.path.join(arguments.folder, "run.log")
    with open(log, "w") as stream:
        run = subprocess.run([os.path.join(build, "Vscan_tb"), f"+verilator+seed+{arguments.seed}",
                              "+verilator+rand+reset+2"], stdout=stream, stderr=subprocess.STDOUT)
    with open(log) as stream:
        text = stream.read()
    if run.returncode != 0 or "SCAN done" not in text:
        fail(name, f"the bench did not finish, see {log}")

    # verdict
    found = re.findall(r"^SCAN chain (\d+) length (-?\d+) inverted (\d)", text, re.M)
    if len(found) != chains:
        fail(name, f"{len(found)} of {chains} chains reported, see {log}")
    lengths = []
    for chain, length, inverted in ((int(a), int(b), int(c)) for a, b, c in found):
        print(f"chain {chain}: " + (f"shifts through {length} flops, {'inverted' if inverted else 'true'}"
                                    if length > 0 else "passes no stream"))
        lengths.append(length)
        if length < 0:
            faults.append(f"chain {chain} passes no stream")
        elif traced and length != traced[chain]:
            faults.append(f"chain {chain} shifts through {length} of its {traced[chain]} flops")
    shifted = sum(length for length in lengths if length > 0)
    if shifted != total:
        faults.append(f"chains shift through {shifted} of {total} scan flops")
    figure = f"lengths {'/'.join(str(length) for length in lengths)}, {shifted} of {total} scan flops"
    seconds = time.time() - start
    if faults:
        print(f"check {name}: FAIL {figure}: {'; '.join(faults)} ({seconds:.0f} s)")
        sys.exit(1)
    print(f"check {name}: PASS {figure} ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
