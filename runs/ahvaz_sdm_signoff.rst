ahvaz_sdm first whole sign-off
==============================

The first whole sign-off of the top ran on the routed layout of
``runs/ahvaz_sdm_route.rst``, with the tiles' SS, TT and FF views and their
own GDS. Hold is met in every mode and corner, the fakerams' 50 ps included,
and setup misses at SS on the paths into the east tiles.

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.053173 ns (at least 0), u_reset.column_q[5]$_DFF_P_/QN to u_tile_5/rst_n; 107 of 15595 endpoints miss, by 0.8746 ns in all
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 75 pins over; worst u_engine.u_buffer.gen_row[0].taps[101]$_DFF_P_/SI 0.4763 ns (at most 0.32)
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk_corr: 0.046658 ns (at most 0.04445), u_crossing.u_stage1_bit[279].u_flop/CLK at 0.721, mean 0.7676
           fail slew/func/TT: 71.352 ps (at most 60), u_engine.u_fifo.pending[0]$_SDFFE_PP0P_/CLK; 133 of 7243 pins over
   FAIL  routing      4 of 7 items passed
           fail shorts: 2 shorts: VSS to _08328_ on M4 at 460.572 66.588 um, VSS to _08360_ on M4 at 460.572 162.492 um
   PASS  power        4 of 4 items passed
           note: each corr_tile counts with the 5.1 mW of its own run
   PASS  ir           2 of 2 items passed

The power check adds each tile's 5.1 mW from the tile's own run, and the
drop analysis feeds the same figure into each tile's instance, so the
0.47% on VDD and 0.52% on VSS count the tiles' current. The fakerams count
only with the limits' 1.5 mW each.

=========================  =======================================
Figure                     Value
=========================  =======================================
Setup WNS, TNS at func_SS  -53.2 ps, -875 ps (107 endpoints)
Hold                       +9.4 ps, met in every mode and corner
Power                      113 mW, twelve tiles at 5.1 mW included
IR drop                    0.47% (VDD), 0.52% (VSS), limit 2%
Router faults              8, at the abutting SRAM edges
Clock slew at TT           71.4 ps at worst (limit 60 ps)
Port skew at SS            46.7 ps (limit 44.45 ps)
=========================  =======================================

The drc check (221 of 1,104 windows) failed on one rule that stock blocks
do not break, M6.W.2, with 1,432 markers at the grid's M5 to M8 via
stacks, whose M6 pads under a full M8 strap are 1.15 um tall (0.64 um
allowed). The grid now holds those stacks to four rows of cuts, which
gives 0.29 um pads in a floorplan run, and is not yet routed.

Four of the failures are the flow's and have fixes in the flow files that
are not yet routed: the SRAM spacing (routing and lvs shorts), the grid's
via stacks (drc), the fill list and the GDS merge. The setup miss, the data slew and the clock
slew and port skew need another round of the tree and of repair, and stand
in ``signoff/pending``. The structure check's two items (the APB byte
address bits and the metric bus's tied upper bits) are now allowed in the
configuration with their reasons, and the crossing schemes of the bridge
and the resets are not yet listed.

The verdict was SIGNOFF FAIL, with 20 checks passed and structure,
crossings, routing, drc, lvs, slack, clocks, electrical, levels and record
failed. levels fails because the tile's last whole run predates the
pipelined engine RTL, and record because runs/signoff.csv has no row for
the top yet. Worst hold was +9.4 ps.

Not checked here: the run was the first; none of its fixes has been
through a second whole run.
