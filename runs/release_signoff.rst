Release sign-off of both levels
===============================

``make signoff RECORD=--record`` ran on a clean clone of commit dbba539,
with an empty build folder. It built the tile and the top from synthesis
to GDS and their hand-off views, ran the sign-off command on each level,
whole, and then every own check and its failing-input test on the final
layouts. It took about 58 minutes on 8 threads. Every part passed.

.. code-block:: text

   SIGNOFF PASS corr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ahvaz_sdm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: every part passed

The layouts, views and timing figures were the same as those of the build
of commit 534b6fe (``ahvaz_sdm_second_pass.rst``), and the tile's views had
the same hashes. A first release run on commit f4bebb7 had also passed
every part. The bench then gained random data on the sample lines between
samples and straddled configuration writes, which caught three more
mutants and raised the workload run's power a little (tile 5.10 to
5.11 mW, top 112.1 to 112.5 mW). A second release run, on commit 1d23745,
passed every part and recorded those figures in ``signoff.csv``. This
third run followed a clean-up of the layout scripts (one constraint
filter, no unread early views) and gave the same views, hashes and
figures.

=============================  ===================  ===================
Figure                         corr_tile            ahvaz_sdm
=============================  ===================  ===================
Setup WNS at SS                +26.9 ps             +8.8 ps
Hold WNS (FF)                  +10.3 ps             +7.6 ps
Timed endpoints                19,304               31,950
Power (TT, workload run)       5.11 mW              112.5 mW
Static drop, VDD / VSS         0.15%                0.59% / 0.75%
Synthesized cells              13,125               20,830
Cell area                      2,903.4 um2          5,632 um2
Wire length                    93,715 um            558,882 um
Mutants caught, all / control  30 of 30 / 19 of 20  29 of 30 / 20 of 20
=============================  ===================  ===================

The tile's one surviving control mutant (one more was set aside by the
draw) and the top's one (the lost-drain counter) cannot be seen at the
ports. The README gives the reasons. The own checks on the final layouts
gave:

.. code-block:: text

   check scan-shift-corr_tile: PASS lengths 1183/1184/1183/1184, 4734 of 4734 scan flops
   check scan-shift-ahvaz_sdm: PASS lengths 2289/2290/2290/86/14196/14208/14196/14208, 63763 of 63763 scan flops
   check four-state-ahvaz_sdm: PASS rtl 0 unknown in 1701 cycles, tile-netlist 0 unknown in 1701 cycles, netlist 0 unknown in 1701 cycles
   check slvt-ahvaz_sdm: PASS 9.3% SLVT (3475 of 37172 cells, limit 28%)
   check read-ports: PASS worst slack (ps) accumulator-unit0 167.83, accumulator-unit1 78.56, accumulator-drain 189.34, context-unit0 200.81, context-unit1 174.05 at SS
   check broadcast-crossing-writeback: PASS broadcast 4..4 cycles to 12 tiles (40 samples), crossing 3 cycles with 288 of 288 bits toggled both ways, write-back 3 cycles after the read (800 writes) on top netlist, tile netlist
   check utilization-channels: PASS tile utilization 53.3% (target 54%), 12 tiles, widest channel 11.88 um (u_tile_5 to u_tile_6, limit 12 um)
   check flat-timing func SS: PASS setup 7.6 ps hold 22.0 ps, 0 loaded nets without parasitics
   check flat-timing func FF: PASS setup 245.7 ps hold 6.6 ps, 0 loaded nets without parasitics

Not checked here: the TT corner in flat timing, and a clock-pin slew check
of our own, since the SDC sets no clock slew limit.
