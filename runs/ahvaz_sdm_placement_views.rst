ahvaz_sdm tree on the tile's placement views (failed)
=====================================================

A trial of the top, started in a scratch copy of the repository while the
tile was being rebuilt, built a clock tree 36 levels deep. Its latency ran
from 1,141 to 1,213 ps, and twelve leaf nets had slews of up to 1,888 ps at
the registers. The net with the worst slew drove one pin alone, the clock
pin of ``u_tile_11``.

The copied tile view was the cause. The tile's placement stage wrote an
early view under the same names as the routed views
(``corr_tile_SS.lib``, ``corr_tile.lef``), so that the top could start
before the tile was routed. The rebuild had passed that stage when the
views were copied, so the top read a clock pin of 922 fF with no insertion
delay and an 819 ps minimum pulse width, instead of the routed view. The
run was stopped and its results dropped.

The early views then went to a folder of their own, and were later removed,
since the top now always waits for the routed tile. The top's build reads
only the views that the tile's views stage writes.

=============================  =========================  ==================
Figure (clock stage)           Placement view of tile     Routed tile views
=============================  =========================  ==================
clk_corr latency               1,141 to 1,213 ps          376 to 665 ps
Tree depth                     36 levels                  15 levels
Largest slew at a register     1,888.7 ps                 37.7 ps
=============================  =========================  ==================

The right-hand column is the clock stage of ``ahvaz_sdm_second_pass.rst``.
Not checked here: nothing else of the trial, which ended at global route.
