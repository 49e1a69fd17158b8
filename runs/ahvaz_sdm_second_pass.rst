ahvaz_sdm second pass: column pairing, SRAM clocks and routed slew
==================================================================

The first whole sign-off of the top failed on setup, data slew, clock slew
and port skew, beside the SRAM-edge shorts and the via-stack DRC markers
whose fixes were already in the floorplan. This pass found the cause of
each timing miss in the reports and took all the fixes into one run of the
whole flow, on the committed files (commits da73bd4 to 534b6fe).

Causes and fixes
----------------

Setup. All 107 failing endpoints were tile inputs fed by a column register
of the reset tree or the configuration bus, for example
``u_reset.column_q[5]`` to ``u_tile_5/rst_n`` at -53.2 ps. The register was
placed at x = 93 um while tile 5 stands at x = 350 um. The RTL paired
tile c with tile c + 6 in a column, but the floorplan runs the top row from
east to west, so tile c + 6 stands at the far end of the die. Placement
put each column register halfway between its two tiles. The RTL now pairs
tile c with tile 11 - c, the tile facing it across the spine, for the
reset, the configuration write and read-back and the sample broadcast's
halves. The bench passes all nine runs on the new RTL.

Clock slew. The 133 register clock pins over 60 ps at TT all lay on leaf
nets that also carried an SRAM's clock pin, which the flow had hung on the
leaf net of the nearest register after the tree was built. Each SRAM now
gets a BUFx4 of its own beside its pin, driven by the net that drives that
leaf buffer, so the SRAM keeps the latency of its neighbours.

Data slew. The 75 pins over 0.32 ns at SS were on long nets from
single-strength flops that the estimates had passed. The repair on
extracted wires now aims 15% under the slew and load limits at the top.

Port skew. The crossing bus's first stage was 46.7 ps from the mean clock
arrival. No change was aimed at it. With the tree of this pass the worst
port register is 35.3 ps from the mean.

Results
-------

The whole flow took about 12 minutes for the top on 8 threads. Detailed
routing ended with no violation, and the router's repair on extracted wires
kept four rounds. The router's own lines are in
``tools/logs/ahvaz_sdm_second_pass.txt``.

A timing run of the sign-off command (``--only slack,electrical,clocks``,
folder ``build/signoff/top-timing-1``) on the layout of commit b1406b3
passed all three groups, and the layout rebuilt from commit 534b6fe was the
same to the last figure of every stage report.

==========================  =====================  =====================
Figure                      First sign-off         This pass
==========================  =====================  =====================
Setup WNS at func_SS        -53.2 ps (107 ends)    +8.8 ps
Hold WNS (func_FF)          +9.4 ps                +7.6 ps
Data slew over 0.32 ns, SS  75 pins                0 (worst 0.177 ns)
Clock slew at TT            71.4 ps (133 pins)     26.7 ps
Port skew at SS             46.7 ps                35.3 ps
Router faults               8                      0
Clock buffers (clk_corr)    778                    905
Cells (with taps)           35,654                 37,172
==========================  =====================  =====================

The worst setup path now runs from ``u_tile_11/drain_first`` to the clock
gate of the engine's drain buffer row 0 (``gen_row[0].u_gate.u_icg/ENA``).
Tile 11 stands at the west end of the top row, so this is the longest
drain path across the die. It meets timing with 8.8 ps to spare.

Two steps after the layout failed on the way and were mended. The top's
views stage stopped at TT, for which the top has no tile or SRAM views set,
so the top's views are now written at SS and FF only. It had also read its
constraints through a filter that let no warning pass, and stopped on the
note about the tiles' tied number pins, which the layout stages already
let pass.

Not checked here: the clock tree was not tried with other skew bounds, and
the 8.8 ps of setup margin was not widened.
