Release 1.3 layout trials
=========================

Release 1.3 closes ``clk_corr`` at 800 ps (the 1.25 GHz grade) on release
1.2's outlines, ports and pins, and signs off each level's one layout at
both grades. These are the trials that decided its flow. Each was a build
of both levels on 8 threads in the working build folder, and each was judged
by ``signoff run signoff/LEVEL_1250.toml --only timing`` (and the mission
grade's configuration where a line says so). Slacks are setup at SS and hold
at FF in ps. Trials 1 and 2 were not committed; trial 0 is commit 433cd01,
trial 3 is b0364c7, trial 4 is 4befc3d, trial 5 is a6dffd9 and trial 6,
the release flow, is b1452de. Trials 5 and 6 redid only the top's ECO and
final stages of trial 4's build.

Where the margin went
---------------------

With release 1.2's flow the tile closed at 800 ps as it stood: +20.7 ps of
setup on the global routes and, at sign-off, setup +35.1 ps and hold +5.8 ps.
The tile's worst 300 endpoints on the global routes of the final flow lie
between +20.3 and +71.7 ps, spread over the correlator units (73), the drain
port (108), the slot configuration (39), the configuration bus and read data
(31) and the context file (28). No class called for a change.

At the top, the same 300 endpoints on the global routes are the crossing
bus's inputs (261 of them, -1.4 to +20.4 ps), the engine's metric divider and
power path (27, from +14.0 ps), and ten scan and sample ports. The crossing
bus's inputs are timed against the reference register's clock arrival, with
no reconvergence credit, so the 5% derate on each side costs them about a
tenth of the insertion delay in setup at SS and in hold at FF. Their window
between the hold strings at FF and setup at SS is what the top is built
around.

The top's tree came out about 110 ps later than release 1.2's: the tree
builder reported 540 to 816 ps (422 to 681 ps in release 1.2), with 546 leaf
buffers instead of 729 and a depth of up to 18. The tiles' clock pins moved
from 405 to 436 ps to 512 to 545 ps at SS and the tile flops from 634 to
683 ps to 748 to 805 ps. The tiles' own insertion grew by 11 to 22 ps in
their views. We found no setting of the tree that explains the rest, and the
tree was left as it is.

Trials
------

=====  ==========================================  ==============  ================  ==================================
Trial  Change                                      Global route    Sign-off 800 ps   Outcome
=====  ==========================================  ==============  ================  ==================================
0      release 1.2's flow closed at 800 ps         +2.0 / +7.4     +21.8 / +4.5,     port skew 43.1 ps at the first
                                                                   port skew 43.1    stage, over 40 ps; the mission
                                                                                     grade passed its timing
1      buffers in the middle of both crossing      +6.3 / -1.5     +11.4 / +1.9,     port skew 53.0 ps at the third
       stages' flops, hold to 8 ps                                 port skew 53.0    stage, now late; hold repair
                                                                                     stopped at its cap of 6,461
                                                                                     buffers
2      crossing buffers only where the tree's      +1.0 / +4.9     +17.9 / +5.2,     port skew passed by 0.3 ps; up
       estimates put a leaf net 15 ps early        (6,685 hold     port skew 39.7    to six hold cells on 106
       (none), hold cap raised to 30%              cells)                            crossing-bus outputs
3      trial 2 with a BUFx8 in the middle of the   +7.6 / +1.1     +23.7 / -0.6,     hold missed at two crossing
       first stage's flops, outputs left to        (5,638)         port skew 41.1    inputs, port skew 41.1 ps at the
       sign-off after the tree                                                       third stage
4      first-stage buffers beside their leaf       +0.2 / -4.3     +4.1 / +2.0,      chosen: mission grade +93.1 /
       buffers, third-stage leaf nets more than    (5,758)         port skew 28.3    +2.0; ECO stage added 34 cells
       25 ps early on the global routes buffered                                     and resized 26
       there (7 of 18)
5      trial 4 with the ECO stage's hold guard     as trial 4      +4.1 / +1.0,      eco-hold-calls passed (27 hold
       (endpoints that the sign-off's timer                        port skew 28.2    cells); crossing-bus inputs left
       reads over the margin left alone), 1 ps                                       at +1.0 ps, under release 1.2's
       aim                                                                           +1.9 ps
6      trial 5 with the top ECO's hold aim at      as trial 4      +4.0 / +2.0,      chosen: 30 hold cells, 4 slew
       2 ps                                                        port skew 28.2    buffers, 7 cells sized; flat
                                                                                     timing +4.0 / +2.0
=====  ==========================================  ==============  ================  ==================================

The crossing stages are port registers, held to 5% of the period of the
registers' mean arrival: 40 ps at 800 ps against 44.45 ps at 889 ps. They
stand along the north and south edges, and the routed tree reaches their
leaf nets from about 43 ps before to 16 ps after the mean, which differs from
one build to the next. The tree stage's own estimates put every crossing
leaf net within 6 ps of the mean, so no decision can be taken there. On the
global routes the estimates ranked the third stage's leaf nets as the
extracted wires did within about 12 ps, though the mean itself read 104 ps
later there. A buffer in the middle of a leaf net's flops moved them 40 to
58 ps, which put the third stage past the mean in trial 1 and left the first
stage's input hold strings too little room at SS in trial 3. A buffer beside
the leaf buffer moves them by one cell.

Output ports
------------

The layout tool times an output port's budget from the reference register's
clock arrival as a capturing clock (early for setup, late for hold, with
reconvergence credit), and sign-off's timer with the same edge as the launch
(late for setup, early for hold, with none). In trial 1, sign-off read
``mem_wr_out[65]`` at +105.1 ps of setup and ``mem_wr_out[184]`` at +100.9 ps
of hold at SS, both without a hold cell; the layout tool read the third
stage's outputs within a few ps of zero in both. Repair then put up to six
hold cells on 106 outputs (trial 2, against release 1.2's bound of three
buffers) and the ECO stage rebuffered seven third-stage outputs for setup.
From trial 3 on, the top's flow leaves its output ports to sign-off once the
tree is built (``untimed_outputs`` in its setup), and every crossing-bus
output has its output buffer alone. The inputs agree within about 2 ps
between the two timers, which was enough to turn the layout tool's +1.2 ps
at ``mem_wr_in[256]`` into sign-off's -0.6 ps in trial 3.

Hold
----

The top's hold repair on the global routes now aims at 8 ps, from the
7.4 ps that an endpoint fell to the extracted wires in release 1.2. It does
not reach it on the crossing bus's inputs, whose window at 800 ps is too
narrow for more delay cells (RSZ-0064), and the ECO stage mends them to its
1 ps on the extracted wires. The thinnest hold at sign-off in trial 4 is
``apb_paddr[9]`` into ``u_bridge.held_addr[9]`` at +2.0 ps (FF): an APB input
with a minimum delay of 0 against the short ``pclk`` tree (85 ps), where the
layout tool read the same inputs 5 ps better. Release 1.2's thinnest top
hold was an APB input too (``apb_pwdata[0]``, +1.9 ps).

ECO hold cells and the hold guard
---------------------------------

The own check ``eco-hold-calls`` holds each hold cell of the ECO stage to an
endpoint that the sign-off's timer read under the stage's hold margin before
the ECO, on the routed DEF with the hand-off extraction. On trial 4's top it
failed: 3 of the 30 hold cells sat on crossing-bus inputs read at +1.0 to
+1.3 ps there, over the 1 ps margin, which the stage's own timer had read
under it. From trial 5 on, the routed DEF is first timed so in each ECO mode
and corner, and the endpoints that read within 5 ps above the margin, in
every scene, are kept out of the ECO's hold repair (the hold guard). In
trial 5 the guard kept 90 of 119 such endpoints out and the check passed,
but the guarded inputs stayed at +1.0 ps at FF. Trial 6 aims the top's ECO at
2 ps, and the guard then kept 104 of 140 out; the sign-off's timing read
hold +2.0 ps at FF (an APB input, as in trial 4) and setup +4.0 ps at SS.
The tile's ECO was the same in both (two hold cells, the guard keeping 324
of 328 endpoints out at its 6 ps margin).

Flat timing
-----------

The own check ``flat-timing`` failed on trial 4's layouts with hold at FF
-12.9 ps on ``mem_wr_out[53]``. It ran in the layout tool, which takes the
port budgets' reference as above, and it recomputed the mean clock arrival
over the flat netlist, so the reference became a tile register
(``u_tile_5`` at 451.0 ps at FF). Timed in OpenSTA on the same netlists and
parasitics, with the same recomputed mean, the worst hold at FF was -1.4 ps
on ``mem_wr_in[263]``, where the top's sign-off, against its own reference
register, read +2.9 ps. The check now runs in OpenSTA with the top's hand-off
SDC, whose reference registers are the top's own, so that the ports are timed
to the budgets that the top is signed off and handed off with. On trial 4 it
read setup +4.1 ps and hold +2.0 ps at 800 ps, and on trial 6 setup +4.0 ps
and hold +2.0 ps: the tiles' own netlists and parasitics gave no path worse
than their timing views did.
