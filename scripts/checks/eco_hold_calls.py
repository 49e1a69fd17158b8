#!/usr/bin/env python3
"""Holds each hold cell of the ECO stage to an endpoint that missed the ECO's hold margin before it."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--ends", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("slacks", nargs="+")
    args = parser.parse_args()

    def fail(message):
        print(f"check {args.name}: FAIL {message}")
        sys.exit(1)

    worst = {}
    for path in args.slacks:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in lines:
            fields = line.split()
            if len(fields) != 2:
                fail(f"{path}: unparsed line {line!r}")
            end, value = fields
            if value == "none":
                worst.setdefault(end, None)
                continue
            try:
                slack = float(value)
            except ValueError:
                fail(f"{path}: unparsed slack in {line!r}")
            worst[end] = slack if worst.get(end) is None else min(worst[end], slack)

    cells = {}
    for line in open(args.ends).read().splitlines():
        cell, end = line.split()
        cells.setdefault(cell, []).append(end)
    uncalled = []
    for cell, ends in sorted(cells.items()):
        missing = [end for end in ends if end not in worst]
        if missing:
            fail(f"no slack for {missing[0]}, behind {cell}")
        slacks = [worst[end] for end in ends if worst[end] is not None]
        if not slacks or min(slacks) >= args.margin:
            shown = "untimed" if not slacks else f"{min(slacks):+.1f} ps"
            uncalled.append(f"{cell} ({ends[0]} at {shown})")
    if uncalled:
        fail(f"{len(uncalled)} of {len(cells)} hold cells sit on endpoints that met the {args.margin:g} ps margin "
             f"before the ECO: {', '.join(uncalled[:5])}")
    timed = [min(worst[end] for end in ends) for ends in cells.values()]
    shown = f", the least slack before it {min(timed):+.1f} ps" if timed else ""
    print(f"check {args.name}: PASS {len(cells)} hold cells, each on an endpoint under the {args.margin:g} ps "
          f"margin before the ECO{shown}")


if __name__ == "__main__":
    main()
