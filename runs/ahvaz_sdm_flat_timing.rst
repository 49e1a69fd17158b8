ahvaz_sdm flat timing
=====================

Flat timing links the top's routed netlist with each tile's own netlist and
reads each level's parasitics, the tile's once for each of the twelve
copies (``make flat-timing``, ``scripts/flat_timing.tcl``). It runs each
mode at SS and FF in a session of its own, and fails on negative setup or
hold slack or on a loaded net without parasitics.

First attempt
-------------

The first attempt ran on the first routed top, and its hand-off extraction
stopped on the two router shorts to VSS where two SRAMs of a column abutted
(nets ``_08328_`` and ``_08360_``). The extractor refused to keep any
parasitics, so no figure came of it. The extractor's lines are in
``tools/logs/ahvaz_sdm_flat_timing.txt``. The floorplan's 0.192 um gap
between the SRAMs removed the shorts in the second pass.

Second pass
-----------

On the layout of ``runs/ahvaz_sdm_second_pass.rst`` the script first found
no tile at all, because it linked the two netlists flat, so that no
instance had the tile as its cell. It now links with the hierarchy, in which
each copy of the tile gets a module of its own (``corr_tile_u_tile_1`` and
so on), and finds the twelve copies by name. The annotation report then
listed 1,074 drivers without parasitics. All of them were adder outputs
that synthesis left unconnected (``CON`` of an ``FAx1`` where only ``SN`` is
used), for which extraction writes nothing, so the check now counts only
loaded nets. Every loaded net carries parasitics.

=============  ============  ==========  ===========================================================
Mode, corner   Setup WNS     Hold WNS    Worst path
=============  ============  ==========  ===========================================================
func, SS       +7.6 ps       +22.0 ps    setup: ``u_tile_5/u_drain_port.drain_data[15]`` to ``u_engine.u_buffer.gen_row[3].taps[15]``
func, FF       +245.7 ps     +6.6 ps     hold: ``u_crossing.u_stage3_bit[241].u_flop`` to ``mem_wr_out[241]``
shift, SS      +508.1 ps     +22.0 ps    setup: ``u_reset.rst_west_n`` to the bridge's ready synchronizer
shift, FF      +708.7 ps     +6.6 ps     hold: the same crossing output as func, FF
=============  ============  ==========  ===========================================================

Against the top's own sign-off on the tiles' views (setup +8.8 ps, hold
+7.6 ps), flat timing reads setup 1.2 ps and hold 1.0 ps worse. The next
setup paths are ``beat_accepted`` to the address register of coherent bank
2 (+8.7 ps) and a coherent tap to the drain sums (+9.3 ps), both inside the
engine. The failing-input test (``make test-flat-timing``, a 500 ps
``clk_corr`` period) failed as it must.

Not checked here: the TT corner, which the check does not run.
