#!/usr/bin/env python3
"""Copies a stitched netlist with a fault in the first scan chain whose input
reaches a flop of the netlist itself rather than a hardened block: the first
two links swapped, or the chain broken at its tenth flop"""

import re
import sys

mode, source, target = sys.argv[1:4]
with open(source) as stream:
    text = stream.read()


def flop_after(net, required=True):
    """Span of the SI connection that the net reaches, through any buffers
    or inverters that repair put on it, and that flop's QN net"""
    queue = [net]
    found = None
    while queue and not found and len(queue) < 200:
        net = queue.pop(0)
        found = re.search(r"\.SI\(" + re.escape(net) + r"\)", text)
        pattern = r"\b(?:BUF|INV|HB)\w*\s+\S+\s*\(\s*\.A\(" + re.escape(net) + r"\)\s*,\s*\.Y\(([^)]*)\)"
        queue += [match.group(1) for match in re.finditer(pattern, text)]
    if not found:
        if not required:
            return None
        sys.exit(f"scan_links: no scan input reached from {net}")
    start = text.rfind(";", 0, found.start()) + 1
    end = text.find(";", found.end())
    output = re.search(r"\.QN\(([^)]*)\)", text[start:end])
    if not output:
        sys.exit(f"scan_links: the flop after {net} has no QN")
    return found.span(), net, output.group(1)


width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
if not width:
    sys.exit("scan_links: no scan_in bus in the netlist")
starts = [f"scan_in[{k}]" for k in range(int(width.group(1)) + 1)]
chain_input = next((port for port in starts if flop_after(port, required=False)), None)
if not chain_input:
    sys.exit("scan_links: no scan input reaches a flop of the netlist")

first, first_in, first_out = flop_after(chain_input)
if mode == "swap":
    second, second_in, _ = flop_after(first_out)
    edits = [(first, f".SI({second_in})"), (second, f".SI({first_in})")]
elif mode == "break":
    net = chain_input
    for _ in range(10):
        span, _, net = flop_after(net)
    edits = [(span, ".SI(1'b0)")]
else:
    sys.exit(f"scan_links: unknown fault {mode}")

for (start, end), replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
with open(target, "w") as stream:
    stream.write(text)
