#!/usr/bin/env python3
"""Lists the timing endpoints behind each hold cell that the ECO stage added."""

import argparse
import re
import sys


def fail(name, message):
    print(f"check {name}: FAIL {message}")
    sys.exit(1)


def added_cells(path, name):
    """The added cells of an ECO change list, as {instance: master}."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(name, f"cannot read {path}: {error}")
    count = None
    for line in lines:
        match = re.match(r"cells added: (\d+)$", line)
        if match:
            count = int(match.group(1))
    if count is None:
        fail(name, f"{path} gives no count of added cells")
    cells = {}
    if count:
        try:
            start = lines.index("added:") + 1
        except ValueError:
            fail(name, f"{path} counts {count} added cells but lists none")
        for line in lines[start:]:
            if not line.strip():
                break
            fields = line.split()
            if len(fields) != 2:
                fail(name, f"{path}: unparsed line in the added list: {line!r}")
            cells[fields[0]] = fields[1]
    if len(cells) != count:
        fail(name, f"{path} counts {count} added cells and lists {len(cells)}")
    return cells


def nets_of(path, name):
    """Each net's pins from a DEF, as lists of (instance, pin), PIN for ports."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(name, f"cannot read {path}: {error}")
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(name, f"{path} has no NETS section")
    nets = []
    for entry in text[start:end].split("\n    - ")[1:]:
        connections = entry.split(" + ")[0].split(";")[0]
        nets.append([(inst.replace("\\", ""), pin.replace("\\", ""))
                     for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)])
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = added_cells(args.changes, args.name)
    holds = sorted(cell for cell in cells if cell.startswith("hold"))
    loads = {}
    for pins in nets_of(args.layout, args.name):
        drivers = [inst for inst, pin in pins if pin == "Y"]
        for driver in drivers:
            loads[driver] = [(inst, pin) for inst, pin in pins if (inst, pin) != (driver, "Y")]

    # Each cell's output is followed through buffers named as repair cells
    # (hold, load_slew, rebuffer and the like) to the first pin of another cell.
    buffer_name = re.compile(r"^(hold|load_slew|rebuffer|split|max_length|input|output)\d+$")
    with open(args.out, "w") as out:
        for cell in holds:
            if cell not in loads:
                fail(args.name, f"added cell {cell} drives no net in {args.layout}")
            ends, stack, seen = set(), [cell], set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in loads.get(current, []):
                    if inst == "PIN":
                        ends.add(pin)
                    elif buffer_name.match(inst) and inst in loads:
                        stack.append(inst)
                    else:
                        ends.add(f"{inst}/{pin}")
            if not ends:
                fail(args.name, f"added cell {cell} reaches no endpoint")
            for end in sorted(ends):
                out.write(f"{cell} {end}\n")
    print(f"check {args.name}: {len(holds)} of {len(cells)} added cells are hold cells, endpoints in {args.out}")


if __name__ == "__main__":
    main()
