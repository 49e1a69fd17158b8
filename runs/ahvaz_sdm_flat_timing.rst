ahvaz_sdm flat timing, first attempt
====================================

Flat timing links the top's routed netlist with each tile's own netlist and
parasitics. Its first step, the hand-off extraction of the top, was run by
hand on the first routed top (the layout of ``runs/ahvaz_sdm_route.rst``,
whose stamps are older than the committed flow) and stopped:

.. code-block:: text

   [WARNING RCX-0572] Net _08328_ touches metal of another net.
   [WARNING RCX-0572] Net _08360_ touches metal of another net.
   [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The two nets are the router's shorts to VSS where two SRAMs of a column
abut, the same ones that the sign-off's routing and lvs checks report. The
extractor is right to refuse them, so no flat timing figure exists yet. The
tile's hand-off extraction ran cleanly (16,321 nets). The floorplan now
leaves 0.192 um between stacked SRAMs; flat timing runs once the top is
routed with it.

Not run: every mode and corner of the flat check, and its failing-input test
(``make test-flat-timing``, a 500 ps clk_corr period), both of which need the
top's parasitics.
