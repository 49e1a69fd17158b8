#!/usr/bin/env python3
"""Copies a stitched netlist with a fault in scan chain 0: the first two links
swapped, or the chain broken at its tenth flop"""

import re
import sys

mode, source, target = sys.argv[1:4]
with open(source) as stream:
    text = stream.read()


def flop_after(net):
    """Span of the SI connection that the net drives, and that flop's QN net"""
    found = re.search(r"\.SI\(" + re.escape(net) + r"\)", text)
    if not found:
        sys.exit(f"scan_links: no scan input on {net}")
    start = text.rfind(";", 0, found.start()) + 1
    end = text.find(";", found.end())
    output = re.search(r"\.QN\(([^)]*)\)", text[start:end])
    if not output:
        sys.exit(f"scan_links: the flop after {net} has no QN")
    return found.span(), output.group(1)


first, first_out = flop_after("scan_in[0]")
if mode == "swap":
    second, _ = flop_after(first_out)
    edits = [(first, f".SI({first_out})"), (second, ".SI(scan_in[0])")]
elif mode == "break":
    net = "scan_in[0]"
    for _ in range(10):
        span, net = flop_after(net)
    edits = [(span, ".SI(1'b0)")]
else:
    sys.exit(f"scan_links: unknown fault {mode}")

for (start, end), replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
with open(target, "w") as stream:
    stream.write(text)
