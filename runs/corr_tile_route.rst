corr_tile global and detailed route
====================================

The tile routes on M2 to M5, clock nets on M4 and M5, with the kit's
global-route adjustment of 0.25 on every layer. Nothing goes above M5, which
carries the supply straps and is the top layer that the tile's sign-off
allows. Both route stages time and repair the four scenes of the clock stage
(func and shift at SS and FF).

Global route
------------

The first routes overflowed by 351 tracks on 253 gcell edges, 8 of them
short of tracks, and three extra rounds brought this down to 2 tracks on 2
edges with none short. Before repair, on global-route estimates, setup met
by 21 ps and hold by 6 ps at FF. Hold repair to 10 ps added 379 buffers, and
the incremental route after it ended without overflow.

==============================  ======================================
Global route figure             Value
==============================  ======================================
Tightest area                   (22.8, 65.0) to (25.1, 67.3) um
Its use                         81% of what detailed routing can fill
Die area above 100%             0.0%
Wire length                     127,280 um
==============================  ======================================

The router's log lines are in ``tools/logs/corr_tile_route.txt``.

Detailed route
--------------

The router closed in six rounds with no violation left, and its wiring
check found no open (0 faults). The first timing on extracted wires read
0 ps of setup and hold TNS but only 8.4 ps of hold at FF, under the 10 ps
margin. The router's repair on extracted wires, with a second route of the
changed nets, brought it back. Its first round was kept, with 26.335 ps of
setup slack, 0 TNS, 10.231 ps of hold slack and no pin at or over a limit.
The log lines are in ``tools/logs/corr_tile_route.txt``.

Two faults of the stage script were found on the way. First,
``extract_parasitics`` alone does not hand the wires to the timer, so the
first report after routing showed timing with no wire load at all (hold at
-13.5 ps). The stage now asks the extraction to pass its wires to the timer.
Second, the port budgets count from the register nearest the mean clock
arrival, which the SDC picks when it is read. The constraints are therefore
read again after the first extraction, as the sign-off reads them on its own
extraction.

=====================  ============  ============  =============  =============
Stage                  Setup SS      Hold FF       Hold SS        Cell and tap
=====================  ============  ============  =============  =============
Clock tree             +24.3 ps      +10.0 ps      +14.2 ps       2,888.3 um2
Global route, before   +21.5 ps      +5.9 ps       +6.8 ps        2,888.3 um2
Global route, after    +21.5 ps      +10.0 ps      +13.1 ps       2,914.5 um2
Route, extracted       +26.3 ps      +8.4 ps       +11.3 ps       2,914.5 um2
Route, repaired        +26.4 ps      +10.2 ps      +22.4 ps       2,933.9 um2
Final, with fill       +29.0 ps      +10.2 ps      +25.0 ps       2,933.9 um2
=====================  ============  ============  =============  =============

Setup TNS is 0 in every scene, and the shift mode has over 5 ns of setup
slack. The final stage fills every gap of the rows with decap and filler
cells of the flavour beside them, keeps the taps, and finds no new router
marker.

Port buffers
------------

The first sign-off run failed ``electrical:port_buffers`` on ``cfg_wdata[4]``
and ``cfg_wdata[5]``: setup repair at placement had taken their input
buffers out and driven the logic from the ports. The placement stage now
marks each port buffer and the net between it and its port as not to be
touched, right after ``buffer_ports``. Placement then closed at +19.6 ps in
place of +25.4 ps.

Not checked here: other layer adjustments and a second seed of the router.
The tile routed in a few seconds, so neither was needed.
