#!/usr/bin/env python3
"""Verilog models of the kit cells that some sources use, from the function
attributes of the kit's Liberty files"""

import argparse
import gzip
import os
import re
import sys

CELL_NAME = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:L|R|SL))\b")
ATTRIBUTE = re.compile(r'^\s*([a-z_]+)\s*:\s*"?([^";]*)"?\s*;')
GROUP = re.compile(r"^\s*(cell|pin|ff|latch|statetable|bus|bundle)\s*\(\s*\"?([^\")]*)\"?\s*\)")
KEYS = {"direction", "function", "state_function", "next_state", "clocked_on", "clear",
        "preset", "clear_preset_var1", "data_in", "enable", "clock_gating_integrated_cell",
        "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin"}


def liberty_files(platform, corner):
    folder = os.path.join(platform, "lib", "NLDM")
    files = []
    for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
        for flavour in ("LVT", "RVT", "SLVT"):
            prefix = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_"
            found = sorted(name for name in os.listdir(folder) if name.startswith(prefix))
            if not found:
                sys.exit(f"cell models: no Liberty for {group} {flavour} {corner} in {folder}")
            files.append(os.path.join(folder, found[0]))
    return files


def read_cells(path, wanted):
    """Pins, functions and state groups of the wanted cells in one Liberty file"""
    cells = {}
    cell = None
    target = None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        for line in stream:
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                if kind == "cell":
                    cell = {"name": name, "pins": [], "state": None} if name in wanted else None
                    if cell:
                        cells[name] = cell
                    target = None
                elif cell is None:
                    continue
                elif kind == "pin":
                    target = {"name": name}
                    cell["pins"].append(target)
                elif kind in ("ff", "latch"):
                    variables = [part.strip() for part in name.split(",")]
                    target = {"kind": kind, "variables": variables}
                    cell["state"] = target
                elif kind == "statetable":
                    target = None
                else:
                    sys.exit(f"cell models: {name} has a {kind} group, which is not modelled")
                continue
            if cell is None:
                continue
            attribute = ATTRIBUTE.match(line)
            if not attribute or attribute.group(1) not in KEYS:
                continue
            key, value = attribute.groups()
            if key == "clock_gating_integrated_cell":
                cell["gating"] = value.strip()
            elif target is not None and key not in target:
                target[key] = value.strip()
    return cells


def expression(text, cell):
    """A Liberty function in Verilog operators"""
    if "'" in text:
        sys.exit(f"cell models: {cell}: postfix inversion in '{text}' is not modelled")
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[A-Za-z0-9_)]\s+[~A-Za-z0-9_(]", text):
        sys.exit(f"cell models: {cell}: implicit AND in '{text}' is not modelled")
    if text.strip() in ("0", "1"):
        return "1'b" + text.strip()
    return text


def edge(text, cell):
    """Sensitivity of an asynchronous clear or preset of the form X or !X"""
    text = text.strip()
    if re.fullmatch(r"!\s*\w+", text):
        return "negedge " + text[1:].strip(), "~" + text[1:].strip()
    if re.fullmatch(r"\w+", text):
        return "posedge " + text, text
    sys.exit(f"cell models: {cell}: asynchronous term '{text}' is not modelled")


def model(cell):
    name = cell["name"]
    signal_pins = [pin for pin in cell["pins"] if pin.get("direction") in ("input", "output")]
    ports = ", ".join(pin["name"] for pin in signal_pins)
    lines = [f"module {name} ({ports});"]
    for pin in signal_pins:
        lines.append(f"  {pin['direction']} {pin['name']};")

    state = cell["state"]
    gating = cell.get("gating")
    if gating:
        if gating != "latch_posedge_precontrol":
            sys.exit(f"cell models: {name}: clock gate of kind {gating} is not modelled")
        enables = [pin["name"] for pin in signal_pins
                   if pin.get("clock_gate_enable_pin") == "true" or pin.get("clock_gate_test_pin") == "true"]
        clock = [pin["name"] for pin in signal_pins if pin.get("clock_gate_clock_pin") == "true"]
        if len(clock) != 1 or not enables:
            sys.exit(f"cell models: {name}: clock gate pins not found")
        lines.append("  reg IQ;")
        lines.append(f"  always @(*) if (~{clock[0]}) IQ = {' | '.join(enables)};")
    elif state:
        variable, inverse = state["variables"]
        lines.append(f"  reg {variable};")
        lines.append(f"  wire {inverse} = ~{variable};")
        if state["kind"] == "ff":
            clock = state["clocked_on"].strip()
            clock_edge = "negedge " + clock[1:].strip() if clock.startswith("!") else "posedge " + clock
            sensitivity = [clock_edge]
            branches = []
            if "clear" in state and "preset" in state:
                clear_edge, clear_on = edge(state["clear"], name)
                preset_edge, preset_on = edge(state["preset"], name)
                sensitivity += [clear_edge, preset_edge]
                both = {"L": "1'b0", "H": "1'b1"}.get(state.get("clear_preset_var1", "L"), "1'bx")
                branches = [f"if ({clear_on} && {preset_on}) {variable} <= {both};",
                            f"else if ({clear_on}) {variable} <= 1'b0;",
                            f"else if ({preset_on}) {variable} <= 1'b1;", "else "]
            elif "clear" in state or "preset" in state:
                key = "clear" if "clear" in state else "preset"
                term_edge, term_on = edge(state[key], name)
                sensitivity.append(term_edge)
                branches = [f"if ({term_on}) {variable} <= 1'b{0 if key == 'clear' else 1};", "else "]
            next_state = expression(state["next_state"], name)
            lines.append(f"  always @({' or '.join(sensitivity)})")
            lines.append("    " + "\n    ".join(branches[:-1] + [branches[-1] + f"{variable} <= {next_state};"])
                         if branches else f"    {variable} <= {next_state};")
        else:
            lines.append(f"  always @(*) if ({expression(state['enable'], name)}) "
                         f"{variable} = {expression(state['data_in'], name)};")

    for pin in signal_pins:
        if pin["direction"] != "output":
            continue
        function = pin.get("function") or pin.get("state_function")
        if function is None:
            sys.exit(f"cell models: {name}: output {pin['name']} has no function")
        lines.append(f"  assign {pin['name']} = {expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--output", required=True)
    parser.add_argument("sources", nargs="+", help="netlists and RTL that use kit cells")
    arguments = parser.parse_args()

    wanted = set()
    for source in arguments.sources:
        with open(source) as stream:
            wanted.update(CELL_NAME.findall(stream.read()))

    cells = {}
    for path in liberty_files(arguments.platform, arguments.corner):
        cells.update(read_cells(path, wanted))
    # Tap, fill and decap cells have no logic, and no Liberty in every kit
    for name in wanted - set(cells):
        if name.startswith(("TAPCELL", "FILLER", "DECAP")):
            cells[name] = {"name": name, "pins": [], "state": None}
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit(f"cell models: no Liberty cell for {', '.join(missing)}")

    with open(arguments.output, "w") as stream:
        stream.write("// Cell models from the kit's Liberty functions\n")
        for name in sorted(cells):
            stream.write(model(cells[name]) + "\n\n")
    print(f"cell models: {len(cells)} cells > {arguments.output}")


if __name__ == "__main__":
    main()
