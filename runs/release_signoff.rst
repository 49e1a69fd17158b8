Release sign-off of both levels
===============================

``make signoff RECORD=--record`` runs on a clean clone with an empty build
folder. It builds the tile and the top from synthesis to GDS and their
hand-off views, runs the sign-off command on each level, whole, and then
every own check and its failing-input test on the final layouts.

Runs with the ECO stage and balanced scan chains
------------------------------------------------

The run on commit e84a395 took 58 minutes on 8 threads, and every part
passed. It was the first release run with the ECO stage of each level, the
outline goals in the limits and the top's scan chains cut into seven equal
``clk_corr`` chains.

.. code-block:: text

   SIGNOFF PASS corr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ahvaz_sdm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check scan-shift-ahvaz_sdm: PASS lengths 9096/9097/9097/9096/9097/9097/9097/86, 63763 of 63763 scan flops
   check flat-timing func SS: PASS setup 8.7 ps hold 31.7 ps, 0 loaded nets without parasitics
   check flat-timing func FF: PASS setup 222.5 ps hold 10.2 ps, 0 loaded nets without parasitics
   make signoff: every part passed

Flat timing's worst path ran from ``u_cfg_bus.column_wdata_q[169]``, the
last own flop of scan chain 0, to ``scan_out[0]``, through nine buffers.
That commit gave each chain the column of own flops nearest the tile where
it leaves the array, which took the column away from its own scan pins,
and functional mode times the path to a scan output against 10% of the
period. Commit c568f13 gave the columns back in chain order, so that the
long wire of a chain runs from its last tile to the scan input of its first
own flop, which only the 10 ns shift mode times.

The run on commit c568f13 (58 minutes to the end of the top's sign-off)
failed. The tile passed as before, but the top's clocks part failed port
skew at SS:

.. code-block:: text

   SIGNOFF PASS corr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   FAIL  clocks       15 of 16 items passed, 513 s
           fail port_skew/func/SS/clk_corr: 0.045847 ns (at most 0.04445), u_crossing.u_stage3_bit[55].u_flop/CLK at 0.6825, mean 0.7284; 12 of 656 port registers over
   SIGNOFF FAIL ahvaz_sdm (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The new scan wiring changed the placement enough that the ``clk_corr``
tree's mean arrival at the top's registers rose from 666 to 728 ps, while
the worst of the crossing bus's third stages, fixed under their pins, was at
683 ps. Setup rose to +53.2 ps and hold to +13.4 ps in that run. Rather
than tune the tree for another run, we reverted the change (commit 86a88df),
so the current commit builds the layouts of e84a395,
and flat timing's worst path remains the scan output path above.

=============================  ===================  ===================  ===================
Figure                         corr_tile            ahvaz_sdm, e84a395   ahvaz_sdm, c568f13
=============================  ===================  ===================  ===================
Setup WNS at SS                +26.9 ps             +19.4 ps             +53.2 ps
Hold WNS (FF)                  +10.3 ps             +11.8 ps             +13.4 ps
Port skew, clk_corr at SS      5.3 ps               34.2 ps              45.8 ps (fail)
Clock slew at TT               24.6 ps              26.1 ps              not read
Power (TT, workload run)       5.11 mW              112.95 mW            112.71 mW
Static drop, VDD / VSS         0.14% / 0.15%        0.59% / 0.76%        not read
Synthesized cells              13,125               21,024               21,024
Placed cells                   15,926               39,343               not read
Cell area                      2,903.1 um2          5,804.2 um2          5,737.5 um2
Wire length                    93,715 um            563,943 um           564,810 um
Mutants caught, all / control  30 of 30 / 19 of 20  29 of 30 / 20 of 20  not read
Flat timing, setup / hold      n/a                  +8.7 / +10.2 ps      not read
=============================  ===================  ===================  ===================

The tile's figures are the same in both runs. ``signoff.csv`` holds those of
the e84a395 run. The own checks of the e84a395 run on the final layouts:

.. code-block:: text

   check scan-shift-corr_tile: PASS lengths 1183/1184/1183/1184, 4734 of 4734 scan flops
   check slvt-corr_tile: PASS 3.4% SLVT (547 of 15926 cells, limit 28%)
   check read-ports: PASS worst slack (ps) accumulator-unit0 167.83, accumulator-unit1 78.57, accumulator-drain 189.34, context-unit0 200.81, context-unit1 174.05 at SS
   check four-state-ahvaz_sdm: PASS rtl 0 unknown in 1701 cycles, tile-netlist 0 unknown in 1701 cycles, netlist 0 unknown in 1701 cycles
   check slvt-ahvaz_sdm: PASS 9.8% SLVT (3837 of 39343 cells, limit 28%)
   check broadcast-crossing-writeback: PASS broadcast 4..4 cycles to 12 tiles (40 samples), crossing 3 cycles with 288 of 288 bits toggled both ways, write-back 3 cycles after the read (800 writes) on top netlist, tile netlist
   check utilization-channels: PASS tile utilization 53.3% (target 54%), 12 tiles, widest channel 11.88 um (u_tile_5 to u_tile_6, limit 12 um)
   test eco-changes: PASS a clean repair passed and the bad one failed with 3 misses

Not checked here: the TT corner in flat timing, and a clock-pin slew check
of our own, since the SDC sets no clock slew limit.

Earlier runs
------------

Release runs on commits f4bebb7, 1d23745 and dbba539, before the ECO stage
and the new scan chains, passed every part with the top at +8.8 ps of setup
and +7.6 ps of hold, the tile at +26.9 and +10.3 ps, and flat timing at
+7.6 and +6.6 ps. The bench gained random sample data and straddled
configuration writes between the first two.
