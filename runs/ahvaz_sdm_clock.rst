ahvaz_sdm placement and clock tree
==================================

The top was first placed with timing-driven global placement, as the tile
is. That placement spreads registers along their long paths, and the
engine's registers ended up strung over the whole die. The 48 configuration
words are the clearest case: the bridge writes them from the west strip and
the engine reads them in the east, so each word's 21 flops lay anywhere
from x = 16 um to x = 434 um. Behind each word's clock gate the tree then
had to cover the die, which made these the latest branches. The tree
builder balanced every other register to them, and the gates themselves
were clocked about 450 ps before their registers (454.8 ps before the last
one). The tree took 2,400 buffers and 73,080 um of wire, with 613.4 to
901.5 ps of latency, 288.1 ps of skew and at most 36.0 ps of slew at a
register. The worst path ran from ``u_engine.u_regs.config_hit[25]`` to the
enable of its word's clock gate and missed setup by 368.0 ps. The layout
tool's lines are in ``tools/logs/ahvaz_sdm_clock.txt``.

Holding the engine's modules to their rows between the SRAM columns (an
inclusive region) cured the tree but not the routing. The placer keeps all
other cells out of a region, including the engine's own gates, whose flat
names carry no module, so 8,742 nets had to cross the SRAM column and
global routing overflowed by 195,000 tracks. The region was taken out.

The top is now placed for wire length alone (``place_timing_driven 0`` in
its settings), and timing is left to the repairs after placement and after
the tree. The gated words stay together under their clock gates, because
the gated clock net holds them, and the tree is a third of its former size.
It has 778 buffers and 22,024 um of wire, with 422.9 to 724.3 ps of latency,
301.3 ps of skew and at most 44.8 ps of slew at a register. The tree builder
puts the skew of the clk_corr tree at 22.1 ps and warns that routing may add
42.6 ps. These lines are in ``tools/logs/ahvaz_sdm_clock.txt`` too.

The tree builder's latency span counts the tiles' clock pins, which sit
about 260 ps ahead of their own registers by their views' insertion, so the
registers of the top and of the tiles are balanced to each other. The eight
SRAMs are taken off the tree while it is built and hung on the leaf net of
the nearest register afterwards. Skew is bounded to 25 ps.

==========================  ========================  ======================
Figure (placement wires)    Timing-driven placement   Placement for length
==========================  ========================  ======================
Setup WNS at func_SS        -368.0 ps                 +13.3 ps
Setup TNS at func_SS        -16,055.6 ps              0.0 ps
Hold at func_SS / func_FF   +14.9 / +3.0 ps           +10.7 / +10.1 ps
Clock buffers (clk_corr)    2,400                     778
Clock wire                  73,080 um                 22,024 um
Tree skew (tree builder)    30.9 ps                   22.1 ps
Hold buffers                6,629                     3,962
Cells (without taps)        40,756                    30,822
==========================  ========================  ======================

The two columns are on the netlists of their day, which differ a little,
because the engine's RTL was being pipelined at the same time.

Not checked here: the clock slew at the typical corner, which sign-off
holds to 60 ps, is read only at sign-off. The register tree was not
tried with other skew bounds.
