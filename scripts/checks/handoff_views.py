#!/usr/bin/env python3
"""Hand-off views read by their consumers and held to the netlist's ports"""

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlists import read_modules  # noqa: E402

SESSION_TIMEOUT_S = 900


class Check:
    def __init__(self, name, level):
        self.name = name
        self.level = level
        self.failures = []

    def info(self, view, text):
        print(f"{self.name} {view}: {text}")

    def fail(self, view, text):
        self.failures.append(f"{view}: {text}")
        print(f"check {self.name}: FAIL {view}: {text}")


def netlist_ports(path, level):
    """Port bits of the level's module, with their directions"""
    modules, _ = read_modules(path)
    if level not in modules:
        raise ValueError(f"no module {level} in {path}")
    module = modules[level]
    bits = {}
    for name, (direction, _) in module.ports.items():
        if name in module.ranges:
            high, low = module.ranges[name]
            for bit in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{bit}]"] = direction
        else:
            bits[name] = direction
    return bits


def run_session(command, environment, report, log):
    """Runs a reading session and returns its report's lines and a problem,
    the lines being None when the session failed or left its list unfinished"""
    if os.path.exists(report):
        os.remove(report)
    try:
        status = subprocess.run(command.format(log=log), shell=True, timeout=SESSION_TIMEOUT_S,
                                env={**os.environ, **environment}).returncode
    except subprocess.TimeoutExpired:
        return None, f"no answer after {SESSION_TIMEOUT_S} s (see {log})"
    lines = open(report).read().splitlines() if os.path.exists(report) else []
    if status != 0 or not lines or lines[-1] != "end":
        return None, f"the session ended with status {status} and an incomplete list (see {log})"
    return lines[:-1], None


def compare_pins(check, view, pins, ports):
    """Pin set and directions of a view against the netlist's ports"""
    for name in sorted(set(ports) - set(pins)):
        check.fail(view, f"pin {name} of the netlist is missing")
    for name in sorted(set(pins) - set(ports)):
        check.fail(view, f"pin {name} is not a port of the netlist")
    for name in sorted(set(pins) & set(ports)):
        if pins[name] != ports[name]:
            check.fail(view, f"pin {name} is {pins[name]}, the netlist's port is {ports[name]}")


def direction_counts(pins):
    counts = {}
    for direction in pins.values():
        counts[direction] = counts.get(direction, 0) + 1
    return ", ".join(f"{counts[key]} {key}" for key in sorted(counts))


def read_lef_view(check, args, ports):
    """The abstract as the placer reads it: size and pins with their shapes"""
    view = f"lef {os.path.basename(args.lef)}"
    report = os.path.join(args.folder, "lef_pins.txt")
    log = os.path.join(args.folder, "lef.log")
    lines, problem = run_session(args.lef_session, {"HANDOFF_LEF": os.path.abspath(args.lef),
                                                    "HANDOFF_REPORT": os.path.abspath(report)}, report, log)
    if lines is None:
        check.fail(view, f"not read: {problem}")
        return None
    macro = None
    pins, power, shapes = {}, {}, {}
    for line in lines:
        fields = line.split()
        if fields[0] == "macro":
            macro = {"name": fields[1], "class": fields[2],
                     "origin": (float(fields[3]), float(fields[4])), "size": (float(fields[5]), float(fields[6]))}
        elif fields[0] == "pin":
            name, direction, use = fields[1], fields[2].lower(), fields[3]
            rectangles = []
            for shape in fields[4:]:
                layer, corners = shape.split(":")
                rectangles.append((layer, tuple(float(value) for value in corners.split(","))))
            shapes[name] = rectangles
            if use in ("POWER", "GROUND"):
                power[name] = use.lower()
            else:
                pins[name] = direction
            if not rectangles:
                check.fail(view, f"pin {name} has no shape")
        else:
            check.fail(view, f"unparsed line in the session's list: {line}")
    if macro is None or macro["name"] != check.level:
        check.fail(view, f"no macro {check.level}")
        return None
    compare_pins(check, view, pins, ports)
    check.info(view, f"macro {macro['name']}, class {macro['class']}, {macro['size'][0]:g} x {macro['size'][1]:g} um "
               f"at origin {macro['origin'][0]:g} {macro['origin'][1]:g}")
    check.info(view, f"{len(pins)} signal pins ({direction_counts(pins)}), "
               f"power and ground pins {' '.join(f'{name} ({use})' for name, use in sorted(power.items())) or 'none'}")
    return {"macro": macro, "power": power, "shapes": shapes}


def read_liberty_view(check, args, path, ports):
    """A timing model as the timer reads it, buses bit by bit"""
    view = f"liberty {os.path.basename(path)}"
    stem = os.path.splitext(os.path.basename(path))[0]
    report = os.path.join(args.folder, f"{stem}_pins.txt")
    log = os.path.join(args.folder, f"{stem}.log")
    lines, problem = run_session(args.liberty_session, {"HANDOFF_LIBERTY": os.path.abspath(path),
                                                        "HANDOFF_REPORT": os.path.abspath(report)}, report, log)
    if lines is None:
        check.fail(view, f"not read: {problem}")
        return None
    cells, pins, power, empty = [], {}, {}, []
    for line in lines:
        fields = line.split()
        if fields[0] == "cell" and len(fields) == 2:
            cells.append(fields[1])
        elif fields[0] == "pin" and len(fields) == 4 and re.fullmatch(r"[\d.eE+-]+", fields[3]):
            pins[fields[1]] = fields[2]
            if float(fields[3]) == 0.0:
                empty.append(fields[1])
        elif fields[0] == "power" and len(fields) == 3:
            power[fields[1]] = fields[2]
        else:
            check.fail(view, f"unparsed line in the session's list: {line}")
    if cells != [check.level]:
        check.fail(view, f"holds cells {' '.join(cells) or 'none'}, not {check.level} alone")
        return None
    compare_pins(check, view, pins, ports)
    # The timer makes every bit of a bus from the bus's range, so a bit whose
    # pin group is missing still shows, but with no capacitance.
    for name in sorted(empty):
        check.fail(view, f"pin {name} has no capacitance: the model holds no pin group for it")
    check.info(view, f"cell {cells[0]}, {len(pins)} pins ({direction_counts(pins)}), "
               f"power and ground pins {' '.join(f'{name} ({use})' for name, use in sorted(power.items())) or 'none'}")
    return {"power": power}


def kit_layers(path):
    """Layers of the LEF/DEF layer map in the kit's KLayout technology, by name"""
    text = open(path).read()
    found = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not found:
        raise ValueError(f"no LEF/DEF layer map in {path}")
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", found.group(1))}


def def_die_area(path):
    """Die area of a DEF in microns, from its UNITS and DIEAREA lines"""
    units = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if found and units:
                return tuple(int(value) / units for value in found.groups())
    raise ValueError(f"no rectangular DIEAREA in {path}")


def compare_outline(check, view, args, top, box, die_shapes, abstract):
    """The GDS outline against the final DEF's die area and the LEF's size"""
    dbu = top.layout().dbu

    def to_dbu(values):
        return tuple(round(value / dbu) for value in values)

    check.info(view, f"top cell {top.name}, outline {box.left * dbu:g} {box.bottom * dbu:g} {box.right * dbu:g} "
               f"{box.top * dbu:g} um ({box.width() * dbu:g} x {box.height() * dbu:g} um), "
               f"all shapes {top.dbbox()}")
    if not box.contains(top.bbox().p1) or not box.contains(top.bbox().p2):
        check.fail(view, f"shapes reach outside the outline: bounding box {top.dbbox()}")
    for shape in die_shapes:
        if not shape.is_box() or shape.box != box:
            check.fail(view, f"die area shape {shape} differs from the outline {box}")
    die = def_die_area(args.def_file)
    if (box.left, box.bottom, box.right, box.top) != to_dbu(die):
        check.fail(view, f"outline {box} differs from the final DEF's die area {die} um")
    if abstract:
        origin, size = abstract["macro"]["origin"], abstract["macro"]["size"]
        expected = to_dbu((-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1]))
        if (box.left, box.bottom, box.right, box.top) != expected:
            check.fail(view, f"outline {box} differs from the LEF's SIZE {size[0]:g} BY {size[1]:g} "
                       f"at ORIGIN {origin[0]:g} {origin[1]:g}")


def read_gds_view(check, args, ports, abstract, power_names):
    """The GDS as KLayout reads it: top cell, outline and pin labels"""
    view = f"gds {os.path.basename(args.gds)}"
    try:
        layers = kit_layers(args.layer_map)
    except (ValueError, OSError) as error:
        check.fail(view, f"no layer map: {error}")
        return
    metals = sorted(name for name in layers if re.fullmatch(r"M\d+", name))
    try:
        layout = db.Layout()
        layout.read(args.gds)
    except RuntimeError as error:
        check.fail(view, f"not read: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [check.level]:
        check.fail(view, f"top cells {' '.join(tops) or 'none'}, not {check.level} alone")
        return
    top = layout.top_cell()
    dbu = layout.dbu

    def to_dbu(values):
        return tuple(round(value / dbu) for value in values)

    def layer_boxes(name):
        index = layout.find_layer(*layers[name])
        return [shape for shape in top.shapes(index).each()] if index is not None else []

    # layers of the top cell's own shapes
    known = set(layers.values())
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.shapes(index).is_empty() and (info.layer, info.datatype) not in known:
            check.fail(view, f"{top.shapes(index).size()} shapes on layer {info.layer}/{info.datatype}, "
                       "which the LEF/DEF layer map of the kit's KLayout technology does not name")

    # outline: the box on the kit's boundary layer, where its cells carry
    # theirs, and the die area layer of the DEF reader where present
    outline = layer_boxes("BOUNDARY")
    if len(outline) == 1 and outline[0].is_box():
        compare_outline(check, view, args, top, outline[0].box, layer_boxes("DIEAREA"), abstract)
    else:
        check.fail(view, f"{len(outline)} shapes on the boundary layer {layers['BOUNDARY'][0]}/{layers['BOUNDARY'][1]} "
                   "of the top cell, not one box")

    # pin labels: texts of the top cell on a metal, each on a pin shape of
    # that metal (and on the abstract's shape of the same pin)
    labels = {}
    by_number = {layers[metal][0]: metal for metal in metals}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        metal = by_number.get(info.layer)
        if metal is None:
            continue
        for text in top.shapes(index).each(db.Shapes.STexts):
            labels.setdefault(text.text_string, []).append((metal, text.text_pos))
    pin_shapes = {}
    for metal in metals:
        index = layout.find_layer(*layers[f"{metal}.PIN"]) if f"{metal}.PIN" in layers else None
        pin_shapes[metal] = db.Region(top.shapes(index)) if index is not None else db.Region()
    drawn = {}

    def on_region(region, point):
        return not region.interacting(db.Region(db.Box(point, point).enlarged(1, 1))).is_empty()

    def on_abstract(name, metal, point):
        for layer, corners in abstract["shapes"].get(name, []):
            left, bottom, right, top_edge = to_dbu(corners)
            if layer == metal and left <= point.x <= right and bottom <= point.y <= top_edge:
                return True
        return False

    placed, bare = {}, []
    for name, items in sorted(labels.items()):
        if name not in ports and name not in power_names:
            check.fail(view, f"label {name} is neither a port of the netlist nor a power pin")
            continue
        for metal, point in items:
            where = f"label {name} at {point.x * dbu:g} {point.y * dbu:g} on {metal}"
            if not on_region(pin_shapes[metal], point):
                check.fail(view, f"{where} is on no pin shape of {metal}")
                continue
            if abstract and not on_abstract(name, metal, point):
                check.fail(view, f"{where} is outside the LEF's shapes of pin {name}")
                continue
            placed[name] = metal
            if metal not in drawn:
                index = layout.find_layer(*layers[metal])
                drawn[metal] = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
            if not on_region(drawn[metal], point):
                bare.append(name)
    for name in sorted(set(ports) - set(placed)):
        check.fail(view, f"port {name} has no pin label on a pin shape")
    for name in sorted(set(power_names) - set(placed)):
        check.fail(view, f"power pin {name} has no pin label on a pin shape")
    counts = {}
    for name, metal in placed.items():
        if name in ports:
            counts[metal] = counts.get(metal, 0) + 1
    check.info(view, f"{sum(counts.values())} signal pin labels ({', '.join(f'{counts[metal]} on {metal}' for metal in sorted(counts))}), "
               f"power labels {' '.join(f'{name} on {metal}' for name, metal in sorted(placed.items()) if name in power_names) or 'none'}")
    # A port that nothing inside the block connects to has its pin shape
    # but no drawn metal under its label.
    if bare:
        check.info(view, f"note: {len(bare)} labels lie on pin shapes without drawn metal: {' '.join(sorted(bare))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", action="extend", default=[])
    parser.add_argument("--corners", required=True, help="corners whose timing models must be present")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lef-session", required=True, help="command of the placer's session, with {log}")
    parser.add_argument("--liberty-session", required=True, help="command of the timer's session, with {log}")
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    check = Check(args.name, args.level)
    for path in [args.netlist, args.lef, args.gds, args.def_file, args.layer_map] + args.liberty:
        if not os.path.isfile(path):
            check.fail("files", f"{path} is missing")
    if check.failures:
        return 1

    try:
        ports = netlist_ports(args.netlist, args.level)
    except (ValueError, OSError) as error:
        check.fail(f"netlist {os.path.basename(args.netlist)}", str(error))
        return 1
    check.info(f"netlist {os.path.basename(args.netlist)}",
               f"module {args.level}, {len(ports)} port bits ({direction_counts(ports)})")

    abstract = read_lef_view(check, args, ports)

    corners = {}
    for path in args.liberty:
        found = re.search(r"_([A-Z]+)\.lib$", path)
        corners[found.group(1) if found else path] = path
    for corner in args.corners.replace(",", " ").split():
        if corner not in corners:
            check.fail("liberty", f"no {corner} timing model among {' '.join(args.liberty) or 'the files given'}")
    power_sets = {}
    if abstract:
        power_sets["lef"] = set(abstract["power"])
    for corner, path in sorted(corners.items()):
        model = read_liberty_view(check, args, path, ports)
        if model:
            power_sets[f"liberty {corner}"] = set(model["power"])

    # Power pins: the netlist has none, so they are compared among the views
    power_names = set().union(*power_sets.values()) if power_sets else set()
    for view, names in sorted(power_sets.items()):
        if names != power_names:
            check.fail(view, f"power pins {' '.join(sorted(names)) or 'none'}, other views have {' '.join(sorted(power_names))}")
    if power_names & set(ports):
        check.fail("netlist", f"power pins {' '.join(sorted(power_names & set(ports)))} are also signal ports")
    elif power_names:
        check.info("power", f"pins {' '.join(sorted(power_names))} in the LEF and timing models, none in the netlist, "
                   "so they are left out of the comparison with it")

    read_gds_view(check, args, ports, abstract, power_names)

    if check.failures:
        print(f"check {args.name}: FAIL {len(check.failures)} differences or unread views")
        return 1
    print(f"check {args.name}: PASS {len(ports)} ports in the LEF, {len(corners)} timing models and the GDS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
