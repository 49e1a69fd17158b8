ahvaz_sdm detailed route, fill and GDS
======================================

Detailed routing of the top on M2 to M7 closed the spine and left eight
faults, all of them where two SRAMs of a column abut. At the first such
edge, net ``_08328_`` breaks metal spacing to the SRAM
``u_engine.gen_bank_3.u_pow_bank_3.u_macro`` and shorts to VSS, both on M4
at about (460.56, 66.58) um. The router's markers are in
``tools/logs/ahvaz_sdm_route.txt``.

The lowest pin of the upper SRAM lies on the shared edge, and its wire runs
beside the lower SRAM's obstruction and supply bar. The four such edges
give the eight faults, which no round of the router removed. The floorplan
now leaves 0.192 um (four M4 pitches) between the SRAMs of a column, which
keeps the metric pins north of the columns inside the core (they end
0.17 um below its top edge). That floorplan has not been routed yet.

The router's repair on extracted wires took seven rounds. Its first design
repair added 4,483 buffers for slew, which the routes of the global stage
had not been repaired for, and each round's detailed route settled back to
the same eight faults.

=========================  ====================  ============  ==========
Figure (extracted wires)   Route, before repair  After repair  Final
=========================  ====================  ============  ==========
Setup WNS at func_SS       -148.6 ps             -54.5 ps      -54.6 ps
Setup TNS at func_SS       -2,239.9 ps           -1,147.5 ps   -1,155.0 ps
Hold at func_SS            -0.8 ps               +17.8 ps      +17.8 ps
Hold at func_FF            +1.4 ps               +10.4 ps      +10.3 ps
Router faults              8                     8             8
Cells (without taps)       34,818                35,654        35,654
=========================  ====================  ============  ==========

The worst paths run from the reset and configuration registers in the west
half of the spine to the tiles at its east end, for example
``u_reset.column_q[5]`` to ``u_tile_5/rst_n`` (-54.6 ps). The registers are
clocked at about 810 ps and the east tiles' clock pins at 460 ps, so the
tiles' flops (260 ps of insertion behind the pin) are clocked about 90 ps
before the registers that feed them, and the wire crosses 300 um of spine.

The first fill stopped because it had no filler for the SLVT implant, since
the top filled with RVT cells alone (the message is in the same file). The
top now fills in every flavour, as the tile does. This run's final stage,
GDS and picture were made from the routed database above with the new fill
list, by the Makefile's own commands run by hand, so the stamps will redo
the top from the floorplan on.

The GDS merge first lost the tile's cells: the tile's cells come in as
copies (``NAME$1``), and moving their instances onto the top's cell of the
same name did not take, so deleting the copies deleted the instances with
them. The sign-off's lvs check failed it (``corr_tile is not drawn as in
its library``). The merge now replaces each instance in its parent, and
the tile's cell holds all its 219,243 instances. The tile's own GDS from
the changed script is the same file as before.

Not checked here: setup at FF and in shift mode met by over 200 ps and was
not looked at further. The SRAM spacing is not yet in a routed top.
