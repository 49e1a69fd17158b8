#!/usr/bin/env python3
"""Share of SLVT cells among the placed standard cells of a DEF"""

import argparse
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--limit", type=float, default=0.28)
    parser.add_argument("definition")
    arguments = parser.parse_args()
    name = arguments.name

    try:
        with open(arguments.definition) as stream:
            text = stream.read()
    except OSError as error:
        print(f"check {name}: FAIL {error}")
        sys.exit(1)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        print(f"check {name}: FAIL no COMPONENTS in {arguments.definition}")
        sys.exit(1)
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(2), re.S | re.M)
    if len(components) != int(section.group(1)):
        print(f"check {name}: FAIL read {len(components)} of {section.group(1)} components")
        sys.exit(1)

    cells = 0
    slvt = 0
    unplaced = 0
    for _, master, rest in components:
        flavour = CELL.search(master)
        if not flavour or master.startswith(PHYSICAL):
            continue
        if not re.search(r"\+\s*(PLACED|FIXED)", rest):
            unplaced += 1
            continue
        cells += 1
        slvt += flavour.group(1) == "SL"
    if cells == 0:
        print(f"check {name}: FAIL no placed standard cells in {arguments.definition}")
        sys.exit(1)

    share = slvt / cells
    figure = f"{100 * share:.1f}% SLVT ({slvt} of {cells} cells, limit {100 * arguments.limit:.0f}%)"
    if unplaced:
        figure += f", {unplaced} cells unplaced"
    verdict = "PASS" if share <= arguments.limit and not unplaced else "FAIL"
    print(f"check {name}: {verdict} {figure}")
    sys.exit(verdict != "PASS")


if __name__ == "__main__":
    main()
