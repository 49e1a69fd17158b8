Release 1.2 layout trials
=========================

Release 1.2 keeps release 1.1's function, outlines, ports and pins and
recovers power and area. These are the trials that decided its flow. They
ran on 2 to 8 threads in scratch build folders (build/t1 to build/t5 and
copies of the sources), so their figures are the flow's own reports and not
sign-off's, unless a line says otherwise. The tile in every top trial is the
clock-gated tile of commit 88e096e.

Where the power and the area went
---------------------------------

The sign-off power report of release 1.1 (instances.tsv of the power check)
gave the tile's 5.11 mW as 3.03 mW in its 4,696 scan flops and 1.51 mW in
the clock network. By unit, the slot configuration's 740 flops drew 0.98
mW, the units' pipelines 0.79, the code generators 0.67 and the clock-gated
accumulator file's 2,240 flops only 0.31. The host writes the slot
configuration only at set-up, so its words went behind clock gates (commit
88e096e). With release 1.0's flow, the tile then read 3.83 mW in a sign-off
power run, and 118 um2 less cell and tap area.

At the top, the cell area of release 1.1 (5,820.9 um2) held 746 um2 of hold
cells (9,293 of them), 366 um2 of slew buffers and 745 um2 of other repair
buffers. By where they start, about 2,570 hold cells stood behind input
ports (10 a bit on ``mem_wr_in``), 1,416 behind the crossing bus's third
stage, about 3,000 on the engine's register and scan paths and 317 on SRAM
outputs. The hold repair had run three times, each to 10 ps: after the tree
on placement estimates, on the global routes and in the ECO stage. The flow's
own timing of the finished top, and sign-off's, read the crossing bus's
input and output hold at +31 to +51 ps and +112 to +128 ps at FF, so most of
those strings were not needed by the routed wires. After the tree, on
placement estimates, the input side had read -104 ps.

Top trials
----------

==========  =======================================  ==============  ===============  ===============  ==============================
Trial       Change                                   Global route    Route            Hold cells       Outcome
==========  =======================================  ==============  ===============  ===============  ==============================
t1          hold once after the tree (0 ps) and      +0.7 / +6.2     -7.7 / +3.9      6,109 at the     the ECO stage added 2,003
            on the global routes (4 ps), every                                        global route     cells, resized 1,198 and still
            delay cell                                                                                 missed setup by 1.6 ps
t2          t1, tree TE and the tree evened out on   -99.2 / +6.1    not run          7,656            stopped
            the global routes
t3          release 1.0's tree, hold on the global   +23.2 / +6.2    +18.1 / +3.1     6,501            chosen; with the ECO stage of
            routes alone, smallest delay cell                                                          commit d83c48e no ECO change
t4          t3 with tree TE                          -114.8 / +6.2   not run          about 8,300      stopped
t5          t3 with tree TB                          +29.0 / -5.5    -12.3 / -4.6     6,554            rejected
==========  =======================================  ==============  ===============  ===============  ==============================

Slacks are setup at SS / hold at FF in ps, in the flow's reports. In t1 the
setup miss was the crossing bus's inputs: the hold strings there had taken
HB2 and HB3 delay cells, which take 52 to 83 ps each at SS against about 22
at FF, and at SS the first stage's clock was early. The top's hold repair
therefore takes only HB1xp67. In t3 the ECO stage of the flow as it stood
still added 3,211 cells (2,141 slew buffers, 1,044 hold cells) with no limit
broken and hold met, because the router's repair buffers nets near their
limits and pads ends that meet hold narrowly. Run again on t3's routed top
with design repair skipped where no limit is broken and hold padded only
where it misses, the stage found nothing to do.

The first build of the chosen flow with its own tile (commit 0ce3b5f) met
one slew miss on its routed top, and that one miss turned the router's
design repair on for the whole top: 2,019 cells added, 763 resized, 4,924
nets rerouted, and setup fell from +42.0 to +17.2 ps. The ECO stage now
repairs limits on the nets that break one alone, in a round of OpenROAD's
commands, and leaves the router's repair to timing (commit 5d96eca). On the
same routed top it added two cells and rerouted three nets, and setup and
hold stayed at +42.0 and +5.4 ps.

Tile pins and the top's stamps
------------------------------

The tile's pin placer puts the pins by the netlist, and the clock-gated
tile had moved 188 of its 235 pins from release 1.0's places. The tile's
floorplan now places every signal pin where release 1.0's final DEF has it
(flow/corr_tile/pins.tcl, written by scripts/tile_pins.py), and the tile's
LEF came out byte-identical to release 1.0's. The top trials above ran
against the tile with the moved pins.

A first sign-off of the top with the tile's released pins found 1,882 open
nets and 1,072 shorts at the tile pins. The new tile views had redone the
top's floorplan alone, because each stage's stamp hashes only the stamp
before it, and the top kept its routes to the old pins. The top's
synthesis stamp now hashes the tile's views (commit a3416f0). Rebuilt so,
the top's final DEF equalled that of a build from a clean clone.

Crossing bus clock
------------------

That top, routed to the released pins, came out at +31.8 ps of setup and
+2.4 ps of hold in the flow, 5,357.7 um2 of cells and four ECO cells, but
its sign-off failed the port skew of ``clocks``: the crossing bus's third
stage, along the south edge, was clocked up to 48.6 ps before the
registers' mean at SS (limit 44.45 ps), and its outputs still had hold
strings of up to eight cells on 94 bits. Each of the 24 leaf nets that
reach the third stage now drives those flops through a BUFx4 of their own
(commit 76cf68a). In trial t7 the port registers came within 36.7 ps of
the mean (the first stage is now the earliest), the strings fell to one to
three cells a bit with the output buffer, the cell area to 5,322.6 um2,
and the ECO stage added 56 cells.

Clock tree trials
-----------------

The tree was built alone from t1's placement and timed on placement
estimates (all on 2 threads), then on global routes without repair.

=====  ================================================  ======  ======  ===============  ===============  ============
Tree   Settings                                          Levels  Buffer  Registers' mean  Tile clock pins  Setup on the
                                                                 count   at SS (est.)     at SS (est.)     global routes
=====  ================================================  ======  ======  ===============  ===============  ============
TA     release 1.0: BUFx4 to BUFx8, clusters of 20       18      792     758 ps           493 to 501 ps    -74.9 ps
TB     BUFx12 and BUFx16f added                          14      659     695 ps           413 to 426 ps    -112.9 ps
TC     clusters of 30, 60 um                             15      736     716 ps           441 to 455 ps    not run
TE     TB with clusters of 30, 60 um                     13      663     581 ps           305 to 318 ps    -155.0 ps
TF     BUFx16f root, BUFx6f to BUFx16f                   13      739     579 ps           302 to 311 ps    -162.4 ps
=====  ================================================  ======  ======  ===============  ===============  ============

The stronger trees came 60 to 180 ps earlier on placement estimates, but
on the global routes their skew grew to 90 to 160 ps, and the repair there
could not close it (t2, t4, t5). Evening the tree out on the global routes
(t2) brought the skew from 114.5 to 92.3 ps and setup from -119.9 to -102.2
ps, and hold repair then took 7,656 cells. The top keeps release 1.0's tree.

The tile's tree was tried the same way (A as release 1.0, B with BUFx12 and
BUFx16f and clusters of 30): B took 403 buffers in place of 441 and reached
the registers 13 ps earlier at SS, with the same seven levels, and the tile
keeps it.

Margins
-------

The repairs before detailed routing aim at margins taken from the measured
fall of the worst slack from each stage's estimate to the extracted wires:

==========  ======================  =====================================  ==========================
Level       Repair                  Measured                               Margin
==========  ======================  =====================================  ==========================
Top         hold, global routes     10.0 to 7.4 ps (release 1.0),          4 ps
                                    6.2 to 3.1 ps (t3)
Top         slew and load           75 pins over the limit at SS in the    15% after the tree
                                    first sign-off of release 1.0, cured
                                    by 15% on extracted wires
Tile        hold, global routes     10.0 to 8.4 ps (release 1.0),          8 ps, with 6 ps for the
                                    8.0 to 6.1 ps (t2)                     top's flat timing
Tile        slew and load           no miss on extracted wires             none
Top, tile   ECO stage hold          extracted timing within 0.1 ps of      1 ps at the top, 6 in the
                                    sign-off in release 1.0                tile
==========  ======================  =====================================  ==========================

These margins were chosen from the worst slacks above. An
endpoint-by-endpoint comparison on release 1.2's own layouts came later
(*Endpoint correlation of the global-route estimate*): the tile's 8 ps of
hold and both setup margins are borne out there, and the top's 4 ps of hold
is not, since two endpoints near it fell by 4.5 and 7.4 ps without missing
sign-off.
