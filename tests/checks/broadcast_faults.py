#!/usr/bin/env python3
"""Copies of the top's RTL with a broadcast or crossing fault: tile 5's
samples delayed by one more register, or the crossing bus without stage 3"""

import re
import sys

mode, source, target = sys.argv[1:4]
with open(source) as stream:
    text = stream.read()

if mode == "late-tile":
    delay = """  logic                  late_valid;
  logic [3:0]            late_lower;
  logic [3:0]            late_upper;
  logic [INDEX_BITS-1:0] late_index;

  always_ff @(posedge clk_corr) begin
    late_valid <= half_valid[1];
    late_lower <= half_lower[1];
    late_upper <= half_upper[1];
    late_index <= half_index[1];
  end

  corr_tile u_tile_5 ("""
    text, count = re.subn(r"  corr_tile u_tile_5 \(", delay, text)
    block = re.search(r"late_index;\n.*?\);\n", text, re.S)
    if count != 1 or not block:
        sys.exit("broadcast_faults: no tile 5 in " + source)
    changed = re.sub(r"\(half_(valid|lower|upper|index)\[1\]\)", r"(late_\1)", block.group(0))
    text = text[:block.start()] + changed + text[block.end():]
elif mode == "short-crossing":
    text, count = re.subn(r"assign mem_wr_out = stage3_qn;", "assign mem_wr_out = ~stage2_qn;", text)
    if count != 1:
        sys.exit("broadcast_faults: no crossing output in " + source)
else:
    sys.exit(f"broadcast_faults: unknown fault {mode}")

with open(target, "w") as stream:
    stream.write(text)
