corr_tile clock tree and repair in every mode and corner
=========================================================

The tile's clock stage first built the tree and then repaired setup and hold
with the SS libraries and the functional constraints alone. Hold was
therefore never looked at where it is shortest, at FF, and the shift mode,
in which the scan chains are the only paths, was not timed at all. Loaded
with both corners and both modes, the first tree missed hold at func_FF
(placement estimates, propagated clock, port budgets from the built tree).
The worst misses were on the SI pins of accumulator flops, for example
``u_accumulator_file.g_slot[1].g_group[4].stored[57]`` by 4.12 ps and
``u_accumulator_file.g_slot[0].g_group[0].stored[71]`` by 3.55 ps. The
timing lines are in ``tools/logs/corr_tile_clock.txt``.

The misses are scan paths from one flop's QN straight into the next flop's
SI, which the SDFH cells check in both modes.

The stage now loads the SS and FF libraries together with one scene for
each mode and corner (``func_SS``, ``func_FF``, ``shift_SS``,
``shift_FF``), builds the tree, reads both SDC files again with the tree
built and repairs setup and hold over all four scenes. Hold is repaired to
10 ps, because the top's flat timing reads hold inside the tile 4 to 6 ps
worse than the tile alone does. Setup is repaired to 5 ps. The tree is
bounded to 25 ps of skew, so that the registers on port paths stay within
the sign-off's window around the mean arrival. The 24 clock gates are
balanced with the registers behind them.

The tree has 553 buffers and 15,332 um of wire. The tree builder gives 279.7
to 285.7 ps of latency, 6.1 ps of skew and at most 37.4 ps of slew at a
register. Hold repair then found 577 endpoints in violation and inserted 633
buffers. The tool's log lines are in ``tools/logs/corr_tile_clock.txt``.

The clock gates sit near the root of their branches, so they are clocked
about 158 ps before the registers (158.2 ps before the last one, as the tree
builder warns). ``report_clock_skew`` counts that as skew (138 ps), but it
only shortens the enable paths into the gates, which keep over 340 ps of
setup slack at SS.

=============================  ===============  ================
Figure (placement estimates)   SS only, before  Four scenes, now
=============================  ===============  ================
Setup WNS at func_SS           +18.0 ps         +24.3 ps
Hold at func_SS                +18.3 ps         +14.2 ps
Hold at func_FF                -4.1 ps          +10.0 ps
Hold at shift_FF               -4.1 ps          +10.0 ps
Clock buffers                  381              553
Register skew (tree builder)   22.3 ps          6.1 ps
Hold buffers                   20               633
Cell and tap area              2,809.6 um2      2,888.3 um2
=============================  ===============  ================

Hold buffers are the main cost of the fast corner: 4,734 scan flops, most of
them chained flop to flop, each need a few picoseconds more at FF.

Two of the timer's warnings are left out when the constraints are read with
both corners loaded. One only says that a mode has several scenes. The other
says that the FF library's XNOR2 and XOR2 cells carry an arc that the SS
cells, to which the netlist links, do not have. The sign-off times each
corner in a session of its own and does not meet this. Their codes are in
``tools/logs/corr_tile_clock.txt``.

Not checked here: the skew bound was not varied. The tree without a bound,
on the earlier placement, had 22 ps of skew with 381 buffers and 242 to
264 ps of latency, so the bound may cost up to 170 clock buffers and 20 ps
of latency.
