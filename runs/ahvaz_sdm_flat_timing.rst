ahvaz_sdm flat timing, first attempt
====================================

Flat timing links the top's routed netlist with each tile's own netlist and
parasitics. Its first step, the hand-off extraction of the top, was run by
hand on the first routed top (the layout of ``runs/ahvaz_sdm_route.rst``,
whose stamps are older than the committed flow) and stopped. It found that
nets ``_08328_`` and ``_08360_`` each touch the metal of another net, counted
2 faults of the layout and kept no parasitics. The extractor's lines are in
``tools/logs/ahvaz_sdm_flat_timing.txt``.

The two nets are the router's shorts to VSS where two SRAMs of a column
abut, the same ones that the sign-off's routing and lvs checks report. The
extractor is right to refuse them, so no flat timing figure exists yet. The
tile's hand-off extraction ran cleanly (16,321 nets). The floorplan now
leaves 0.192 um between stacked SRAMs; flat timing runs once the top is
routed with it.

Not run: every mode and corner of the flat check, and its failing-input test
(``make test-flat-timing``, a 500 ps clk_corr period), both of which need the
top's parasitics.
