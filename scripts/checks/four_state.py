#!/usr/bin/env python3
"""Four-state runs of a bench on the RTL and on netlists: no control output
may be unknown after reset"""

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlists


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", required=True, help="module of the bench")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top} and {seed} in it")
    parser.add_argument("--rtl", required=True, help="RTL sources of the block, in order")
    parser.add_argument("--replace", action="append", default=[], help="FILE=COPY in the RTL")
    parser.add_argument("--run", action="append", default=[],
                        help="LABEL or LABEL=NETLIST[,NETLIST]: a run on the RTL with these netlists in it")
    parser.add_argument("--models", default="", help="models of the SRAM macros")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    name = arguments.name
    start = time.time()
    os.makedirs(arguments.folder, exist_ok=True)
    replacements = dict(item.split("=", 1) for item in arguments.replace)
    rtl = [replacements.get(path, path) for path in arguments.rtl.split()]

    figures = []
    faults = []
    for run in arguments.run or ["rtl"]:
        label, _, listed = run.partition("=")
        gate_level = [path for path in listed.split(",") if path]
        missing = [path for path in gate_level if not os.path.exists(path)]
        if missing:
            faults.append(f"{label} run has no {' '.join(missing)}")
            continue
        sources = netlists.rtl_besides(rtl, gate_level) + gate_level

        # cell models from the kit's Liberty, for kit cells in RTL and netlists alike
        cells = os.path.join(arguments.folder, f"{label}_cells.v")
        models = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "cell_models.py"),
                                 "--output", cells] + sources, capture_output=True, text=True)
        if models.returncode != 0:
            faults.append(f"{label} run: {models.stderr.strip() or 'cell models failed'}")
            continue

        files = os.path.join(arguments.folder, f"{label}.f")
        with open(files, "w") as stream:
            stream.write("\n".join([cells] + sources + arguments.models.split() + [arguments.bench]) + "\n")
        log = os.path.join(arguments.folder, f"{label}.log")
        command = arguments.simulate.format(files=files, top=arguments.top, seed=arguments.seed)
        with open(log, "w") as stream:
            status = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT).returncode
        with open(log) as stream:
            text = stream.read()
        for line in re.findall(r"^UNKNOWN .*", text, re.M)[:3]:
            print(f"{label}: {line}")
        summary = re.search(r"^FOUR-STATE cycles (\d+) unknown (\d+)", text, re.M)
        if status != 0 or not summary:
            faults.append(f"{label} run did not finish (see {log})")
            continue
        cycles, unknown = int(summary.group(1)), int(summary.group(2))
        figures.append(f"{label} {unknown} unknown in {cycles} cycles")
        if unknown or cycles == 0:
            faults.append(f"{label} run has unknown control outputs")

    seconds = time.time() - start
    verdict = "FAIL" if faults else "PASS"
    print(f"check {name}: {verdict} {', '.join(figures + faults)} ({seconds:.0f} s)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
