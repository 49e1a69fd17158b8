ahvaz_sdm global route
======================

The first global route of the top, on the tree of the placement for wire
length, routed with overflow on the adjusted capacity only. In all, 10,235
gcell edges exceed it by 13,956 tracks, and every one of them still has
free tracks. The tightest area, (241.7, 106.0) to (244.0, 108.3) um, needs
141% of what detailed routing can fill, and 3.0% of the die is above 100%.
The router's log lines are in ``tools/logs/ahvaz_sdm_global_route.txt``.

The tightest place is the middle of the spine, where the broadcast, the
configuration bus and the drain merge share 12 um of rows. Detailed routing
later closed there.

Design repair on the global routes (``repair_design`` inside the
incremental session) then ran for over ten minutes without a line of
progress. A session with the plain router and no incremental session, at
a layer adjustment of 0.1 and 0.25, stopped at the time-out of 15 minutes in
the same place. The tile's own repair there takes seconds. The top now
skips that one call (``repair_design_routed 0``), and slew and load are
repaired at placement, after the tree and on extracted wires after detailed
routing. Setup and hold repair on the global routes still run.

=========================  ==============  ============
Figure (global routes)     Before repair   After repair
=========================  ==============  ============
Setup WNS at func_SS       -213.8 ps       -220.7 ps
Setup TNS at func_SS       -15,063.0 ps    -9,618.6 ps
Hold at func_SS            -43.4 ps        +6.1 ps
Hold at func_FF            -16.6 ps        +3.0 ps
Cells (without taps)       30,822          34,818
=========================  ==============  ============

The setup repair reached -65.5 ps and was taken back, because it cost hold
slack (its message is in the same file). The worst paths run from the
configuration bus in the west half of the spine to the tiles at the east
end (``u_tile_5`` and ``u_tile_6``). On global routes the top's registers
read about 970 ps of clock latency and those tiles' clock pins 560 ps,
150 ps further apart than the tiles' 260 ps of insertion, and the weak slew
buffers from placement drive 30 fF wires.

Not checked here: which of the two, the tree's estimate at placement or the
global routes, is nearer the extracted latency. Extraction after detailed
routing put the registers at about 810 ps and the east tiles' pins at
460 ps, in between.
