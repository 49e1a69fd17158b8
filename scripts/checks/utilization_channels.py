#!/usr/bin/env python3
"""Utilization of the hardened tile and the channels between the tiles of the
top's placed DEF"""

import argparse
import glob
import os
import re
import sys


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise Unreadable(str(error))


def units(text, path):
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not found:
        raise Unreadable(f"no UNITS in {path}")
    return int(found.group(1))


def components(text, path):
    """Name, master, placement, x, y and orientation of every component"""
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"no COMPONENTS in {path}")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(2), re.S | re.M)
    if len(found) != int(section.group(1)):
        raise Unreadable(f"read {len(found)} of {section.group(1)} components in {path}")
    result = []
    for name, master, rest in found:
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        if place:
            result.append((name, master, place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)))
        else:
            result.append((name, master, None, 0, 0, None))
    return result


def lef_sizes(paths):
    """Width and height in um of every macro and site of the LEF files"""
    sizes = {}
    for path in paths:
        text = read_text(path)
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def tile_utilization(path, platform):
    """Cell and tap area over the core area of the rows, as the flow reports it"""
    text = read_text(path)
    scale = units(text, path)
    lefs = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += glob.glob(os.path.join(platform, "lef", "asap7_tech_1x_*.lef"))
    sizes = lef_sizes(lefs)
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise Unreadable(f"no ROW in {path}")
    boxes = []
    for site, x, y, count, lines, step_x, step_y in rows:
        if site not in sizes:
            raise Unreadable(f"no SITE {site} in the kit's LEF")
        width, height = sizes[site]
        boxes.append((int(x), int(y), int(x) + int(count) * int(step_x), int(y) + int(lines) * round(height * scale)))
    core = ((max(box[2] for box in boxes) - min(box[0] for box in boxes))
            * (max(box[3] for box in boxes) - min(box[1] for box in boxes)) / scale / scale)

    area = 0.0
    cells = 0
    for name, master, status, *_ in components(text, path):
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        if status is None:
            raise Unreadable(f"{name} is not placed")
        width, height = sizes[master]
        area += width * height
        cells += 1
    return area, core, cells


def tile_boxes(path, module, tile_size):
    """Boxes of the top's instances of the tile in um, by name"""
    text = read_text(path)
    scale = units(text, path)
    width, height = tile_size
    boxes = {}
    for name, master, status, x, y, orientation in components(text, path):
        if master != module:
            continue
        if status is None:
            raise Unreadable(f"{name} is not placed")
        dx, dy = (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)
        boxes[name] = (x / scale, y / scale, x / scale + dx, y / scale + dy)
    if not boxes:
        raise Unreadable(f"no instance of {module} in {path}")
    return boxes, scale


def channels(boxes):
    """Gaps between each tile and its nearest neighbour to the east and to the
    north, among the tiles that face it"""
    result = []
    for name, (x0, y0, x1, y1) in boxes.items():
        east = [(other[0] - x1, key) for key, other in boxes.items()
                if key != name and other[0] >= x0 + 1e-6 and min(y1, other[3]) - max(y0, other[1]) > 0]
        north = [(other[1] - y1, key) for key, other in boxes.items()
                 if key != name and other[1] >= y0 + 1e-6 and min(x1, other[2]) - max(x0, other[0]) > 0]
        for direction, found in (("east", east), ("north", north)):
            if found:
                gap, other = min(found)
                result.append((gap, name, other, direction))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", default="utilization-channels")
    parser.add_argument("--tile", required=True, help="the tile's DEF")
    parser.add_argument("--top", required=True, help="the top's placed DEF")
    parser.add_argument("--module", default="corr_tile")
    parser.add_argument("--target", type=float, default=0.54)
    parser.add_argument("--widest", type=float, default=12.0)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    arguments = parser.parse_args()
    name = arguments.name

    try:
        area, core, cells = tile_utilization(arguments.tile, arguments.platform)
        tile_text = read_text(arguments.tile)
        die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", tile_text, re.M)
        if not die:
            raise Unreadable(f"no DIEAREA in {arguments.tile}")
        scale = units(tile_text, arguments.tile)
        size = ((int(die.group(3)) - int(die.group(1))) / scale, (int(die.group(4)) - int(die.group(2))) / scale)
        boxes, _ = tile_boxes(arguments.top, arguments.module, size)
        gaps = channels(boxes)
    except Unreadable as error:
        print(f"check {name}: FAIL {error}")
        sys.exit(1)

    utilization = area / core
    print(f"tile: {cells} cells and taps, {area:.1f} um2 on a core of {core:.1f} um2, "
          f"utilization {100 * utilization:.1f}%")
    for gap, first, second, direction in sorted(gaps, reverse=True):
        print(f"channel {first} to {second} ({direction}): {gap:.3f} um")

    faults = []
    if utilization > arguments.target:
        faults.append(f"tile utilization above {100 * arguments.target:.0f}%")
    if len(boxes) < 2 or not gaps:
        faults.append(f"{len(boxes)} tiles with no neighbours")
    widest = max(gaps) if gaps else (0.0, "", "", "")
    overlaps = [gap for gap in gaps if gap[0] < -1e-6]
    if overlaps:
        faults.append(f"{len(overlaps)} tiles overlap a neighbour")
    if widest[0] > arguments.widest + 1e-6:
        faults.append(f"channel wider than {arguments.widest:g} um")
    figure = (f"tile utilization {100 * utilization:.1f}% (target {100 * arguments.target:.0f}%), "
              f"{len(boxes)} tiles, widest channel {widest[0]:.2f} um ({widest[1]} to {widest[2]}, "
              f"limit {arguments.widest:g} um)")
    if faults:
        print(f"check {name}: FAIL {figure}: {'; '.join(faults)}")
        sys.exit(1)
    print(f"check {name}: PASS {figure}")


if __name__ == "__main__":
    main()
