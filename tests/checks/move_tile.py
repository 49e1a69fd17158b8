#!/usr/bin/env python3
"""Copies the top's DEF with one tile of its widest channel moved away from
its neighbour, by 2 um unless given"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "checks"))
import utilization_channels

tile_def, source, target = sys.argv[1:4]
distance = float(sys.argv[4]) if len(sys.argv) > 4 else 2.0

try:
    tile_text = utilization_channels.read_text(tile_def)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", tile_text, re.M)
    scale = utilization_channels.units(tile_text, tile_def)
    size = ((int(die.group(3)) - int(die.group(1))) / scale, (int(die.group(4)) - int(die.group(2))) / scale)
    boxes, top_scale = utilization_channels.tile_boxes(source, "corr_tile", size)
    gap, _, moved, direction = max(utilization_channels.channels(boxes))
    text = utilization_channels.read_text(source)
except (utilization_channels.Unreadable, AttributeError, ValueError) as error:
    sys.exit(f"move_tile: {error}")

step = round(distance * top_scale)
dx, dy = (step, 0) if direction == "east" else (0, step)

pattern = re.compile(r"(^\s*-\s+" + re.escape(moved) + r"\s+corr_tile\s+\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)\s+(-?\d+)", re.M)
text, count = pattern.subn(lambda found: f"{found.group(1)}{int(found.group(2)) + dx} {int(found.group(3)) + dy}", text)
if count != 1:
    sys.exit(f"move_tile: {moved} not found in {source}")
with open(target, "w") as stream:
    stream.write(text)
print(f"move_tile: {moved} moved {distance:g} um {direction}, widening a {gap:.2f} um channel")
