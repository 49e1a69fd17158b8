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
were clocked about 450 ps before their registers:

.. code-block:: text

   [INFO CTS-0018]     Created 2400 clock buffers.
   [INFO CTS-0901]  Latency 613.4 - 901.5 ps, skew 288.1 ps, largest slew at a register 36.0 ps, wire 73080 um
   [WARNING CTS-0927] clk_corr reaches a clock gate or divider 454.8 ps before its last register.
   u_engine.u_regs.config_hit[25]$_DFF_P_ -> u_engine.u_regs.gen_config[25].u_gate.u_icg/ENA   -368.0 (VIOLATED)

Holding the engine's modules to their rows between the SRAM columns (an
inclusive region) cured the tree but not the routing. The placer keeps all
other cells out of a region, including the engine's own gates, whose flat
names carry no module, so 8,742 nets had to cross the SRAM column and
global routing overflowed by 195,000 tracks. The region was taken out.

The top is now placed for wire length alone (``place_timing_driven 0`` in
its settings), and timing is left to the repairs after placement and after
the tree. The gated words stay together under their clock gates, because
the gated clock net holds them, and the tree is a third of its former size:

.. code-block:: text

   [INFO CTS-0018]     Created 778 clock buffers.
   [WARNING CTS-0912] The tree of clk_corr has a skew of 22.1 ps, and routing may add 42.6 ps.
   [INFO CTS-0901]  Latency 422.9 - 724.3 ps, skew 301.3 ps, largest slew at a register 44.8 ps, wire 22024 um

The latency span of CTS-0901 counts the tiles' clock pins, which sit about
260 ps ahead of their own registers by their views' insertion, so the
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
Tree skew (CTS-0912)        30.9 ps                   22.1 ps
Hold buffers                6,629                     3,962
Cells (without taps)        40,756                    30,822
==========================  ========================  ======================

The two columns are on the netlists of their day, which differ a little,
because the engine's RTL was being pipelined at the same time.

Not checked here: the clock slew at the typical corner, which sign-off
holds to 60 ps, is read only at sign-off. The register tree was not
tried with other skew bounds.
