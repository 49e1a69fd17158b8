ahvaz_sdm drain buffer region (failed)
======================================

The worst setup paths of the top all end in the drain buffer
(``u_engine.u_buffer``): tile 11's ``drain_first`` and ``drain_assign`` to the
row clock gates and ``beat_assignment``, and tile 5's ``drain_data`` to the
``taps`` registers. The ECO stage's first run of the top (commit 87bf481)
left 12.9 ps at SS, and the path report placed the ends as follows.

===========================================  ==========  ==========  ========
Path (func, SS)                              Start x     End x       Slack
===========================================  ==========  ==========  ========
``u_tile_11`` to ``beat_assignment[0]``      24 um       297 um      +12.9
``u_tile_5`` to ``gen_row[4].taps[44]``      348 um      167 um      +15.8
``u_tile_11`` to ``gen_row[4].u_gate``       24 um       222 um      +17.0
===========================================  ==========  ==========  ========

Placed for wire length, the buffer's 581 registers and clock gates spread
from 160 to 300 um along the spine, so the far tile at each end of the array
had the far end of that spread. We put them in an inclusive region in the
spine, centred on the tile array (216.6 um), so that no tile pin is more than
half the array from them. Their paths out to the engine had 40 ps to spare.

Both trials failed global route, and were stopped there.

==========  ======================  ==========================================
Width       Cells in region         Global route
==========  ======================  ==========================================
72 um       581 (180.6 to 252.6)    congested, tightest 224% at (170, 106), 2.0% of the die over 100%
120 um      581 (156.6 to 276.6)    congested, tightest 251% at (307, 106), 5.0% of the die over 100%
==========  ======================  ==========================================

The congestion report of the first trial lists horizontal overflow at the
region's west edge, on the drain nets of the western tiles. Each tile sends
about 125 drain signals (112 data bits and 12 control), and those of six tiles must turn into the spine
to reach the buffer. Spread along 140 um, the buffer's registers take them
in over that length. Gathered in one place, they need more horizontal tracks
at its edges than the spine's 12 um and the M6 tracks over the tiles give.
The region was removed, and the top keeps the placement for wire length.

What limits the margin is therefore the drain port's single cycle. At SS the
tile's clock to output on ``drain_*`` is about 470 ps from its clock pin,
which includes its own insertion of about 260 ps, and the wire from the far
tiles to the buffer takes 250 to 300 ps with its repeaters. The row clock
gates see a clock about 100 ps earlier than the registers that they gate,
which takes that much from the enable paths. A shorter path needs a
register stage in the spine, which is an RTL change.

Not checked: neither trial reached detailed route or sign-off.
