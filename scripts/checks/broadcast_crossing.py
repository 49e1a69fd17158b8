#!/usr/bin/env python3
"""Sample broadcast latency, crossing bus delay and accumulator write-back, in
one simulation of the top with its tiles, from netlists or RTL"""

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlists

MAX_LATENCY = 4
BUS_DELAY = 3
MAX_WRITEBACK = 8


def fail(name, reason):
    print(f"check {name}: FAIL {reason}")
    sys.exit(1)


def register_output(module, pattern):
    """Net and polarity of the output of the flop whose name matches"""
    for cell, instance, connections in module.instances:
        if re.fullmatch(pattern, instance.lstrip("\\")):
            for pin, invert in (("QN", "~"), ("Q", "")):
                if pin in connections:
                    return invert, connections[pin]
    raise ValueError(f"no register {pattern} in {module.name}")


def cell_input(module, pattern, pin):
    for cell, instance, connections in module.instances:
        if re.fullmatch(pattern, instance.lstrip("\\")) and pin in connections:
            return connections[pin]
    raise ValueError(f"no cell {pattern} with pin {pin} in {module.name}")


def reference(tile, net):
    net = net.strip()
    if net.startswith("\\"):
        net = net.split()[0] + " "
    return f"dut.u_tile_{tile}.{net}"


def netlist_probes(module):
    lines = []
    invert, net = register_output(module, r"u_sample_register\.valid(\$.*)?")
    for tile in range(12):
        lines.append(f"  assign sample_register_valid[{tile}] = {invert}{reference(tile, net)};")
    for signal in ("read_active", "read_second"):
        invert, net = register_output(module, rf"u_schedule\.{signal}(\$.*)?")
        lines.append(f"  assign {signal} = {invert}{reference(0, net)};")
    for bit in range(3):
        invert, net = register_output(module, rf"u_schedule\.read_group\[{bit}\](\$.*)?")
        lines.append(f"  assign read_group[{bit}] = {invert}{reference(0, net)};")
    for slot in range(4):
        for group in range(5):
            net = cell_input(module, rf"u_accumulator_file\.g_slot\[{slot}\]\.g_group\[{group}\]\.u_gate\.u_icg", "ENA")
            lines.append(f"  assign entry_enable[{slot}][{group}] = {reference(0, net)};")
    return lines


def rtl_probes():
    lines = [f"  assign sample_register_valid[{tile}] = dut.u_tile_{tile}.u_sample_register.valid;"
             for tile in range(12)]
    lines += [f"  assign {signal} = dut.u_tile_0.u_schedule.{signal};"
              for signal in ("read_active", "read_second", "read_group")]
    lines += [f"  assign entry_enable[{slot}][{group}] = "
              f"dut.u_tile_0.u_accumulator_file.g_slot[{slot}].g_group[{group}].u_gate.enable;"
              for slot in range(4) for group in range(5)]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", default="broadcast-crossing-writeback")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top} and {seed} in it")
    parser.add_argument("--rtl", required=True, help="RTL sources of the top, tile included, in order")
    parser.add_argument("--top-netlist")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--models", default="", help="models of the SRAM macros")
    parser.add_argument("--replace", action="append", default=[], help="FILE=COPY in the RTL")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    name = arguments.name
    start = time.time()
    os.makedirs(arguments.folder, exist_ok=True)

    # sources: netlists, and the RTL of every module they lack
    replacements = dict(item.split("=", 1) for item in arguments.replace)
    rtl = [replacements.get(path, path) for path in arguments.rtl.split()]
    gate_level = [path for path in (arguments.top_netlist, arguments.tile_netlist) if path]
    try:
        tile = None
        if arguments.tile_netlist:
            modules, _ = netlists.read_modules(arguments.tile_netlist)
            if "corr_tile" not in modules:
                raise ValueError(f"{arguments.tile_netlist} has no module corr_tile")
            tile = modules["corr_tile"]
        kept = netlists.rtl_besides(rtl, gate_level)
        probes = netlist_probes(tile) if tile else rtl_probes()
    except (OSError, ValueError) as error:
        fail(name, str(error))

    cells = os.path.join(arguments.folder, "cells.v")
    models = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "cell_models.py"),
                             "--output", cells] + gate_level + kept, capture_output=True, text=True)
    if models.returncode != 0:
        fail(name, models.stderr.strip() or "cell models failed")

    with open(arguments.bench) as stream:
        bench = stream.read()
    if '`include "probes.svh"' not in bench:
        fail(name, f"{arguments.bench} has no place for the probes")
    bench = bench.replace('  `include "probes.svh"', "\n".join(probes))
    bench_copy = os.path.join(arguments.folder, os.path.basename(arguments.bench))
    with open(bench_copy, "w") as stream:
        stream.write(bench)
    files = os.path.join(arguments.folder, "files.f")
    with open(files, "w") as stream:
        stream.write("\n".join([cells] + kept + gate_level + arguments.models.split() + [bench_copy]) + "\n")

    # run
    log = os.path.join(arguments.folder, "run.log")
    command = arguments.simulate.format(files=files, top="broadcast_crossing_tb", seed=arguments.seed)
    with open(log, "w") as stream:
        status = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT).returncode
    with open(log) as stream:
        text = stream.read()
    tiles = re.findall(r"^BROADCAST tile (\d+) samples (\d+) latency (-?\d+)", text, re.M)
    sent = re.search(r"^BROADCAST sent (\d+) latency (-?\d+) to (-?\d+)", text, re.M)
    delays = [int(delay) for delay in re.findall(r"^CROSSING delay (\d+)", text, re.M)]
    bus = re.search(r"^CROSSING cycles (\d+) wrong (\d+) rose (\d+) fell (\d+) of (\d+)", text, re.M)
    writeback = re.search(r"^WRITEBACK reads (\d+) writes (\d+) worst (-?\d+) orphan (\d+) unwritten (\d+)",
                          text, re.M)
    if status != 0 or len(tiles) != 12 or not (sent and bus and writeback):
        fail(name, f"the bench did not finish (see {log})")

    # verdict
    faults = []
    count, low, high = (int(value) for value in sent.groups())
    short = [tile for tile, samples, _ in tiles if int(samples) != count]
    if short:
        faults.append(f"tiles {','.join(short)} missed samples")
    if low != high:
        faults.append(f"broadcast latency differs between tiles ({low} to {high} cycles)")
    if high > MAX_LATENCY or low < 1:
        faults.append(f"broadcast latency {high} cycles")
    cycles, wrong, rose, fell, bits = (int(value) for value in bus.groups())
    if delays != [BUS_DELAY] or wrong:
        faults.append(f"mem_wr_out follows mem_wr_in by {'/'.join(map(str, delays)) or 'no fixed number of'} cycles")
    if rose != bits or fell != bits:
        faults.append(f"{bits - min(rose, fell)} bus bits did not toggle both ways")
    reads, writes, worst, orphan, unwritten = (int(value) for value in writeback.groups())
    if reads == 0 or writes == 0 or worst < 0:
        faults.append("no write-back seen")
    if worst > MAX_WRITEBACK or orphan or unwritten:
        faults.append(f"write-back worst {worst} cycles, {orphan} writes without a read, "
                      f"{unwritten} reads without a write")

    figure = (f"broadcast {low}..{high} cycles to {len(tiles)} tiles ({count} samples), "
              f"crossing {'/'.join(str(delay) for delay in delays) or 'none'} cycles with "
              f"{min(rose, fell)} of {bits} bits toggled both ways, "
              f"write-back {worst} cycles after the read ({writes} writes)")
    source = (f"top {'netlist' if arguments.top_netlist else 'RTL'}, "
              f"tile {'netlist' if arguments.tile_netlist else 'RTL'}")
    seconds = time.time() - start
    if faults:
        print(f"check {name}: FAIL {figure} on {source}: {'; '.join(faults)} ({seconds:.0f} s)")
        sys.exit(1)
    print(f"check {name}: PASS {figure} on {source} ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
