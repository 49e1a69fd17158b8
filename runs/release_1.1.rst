Release 1.1
===========

Release 1.1 is release 1.0's top with ``STATUS.saturated``, ``SAT_COUNT`` and
ID revision ``8'h02``, made as a functional ECO on the released layout. The
tiles, the SRAMs and the crossing bus are those of release 1.0. Release 1.1
is commit 3b6f197. Its run is ``make eco-signoff ECO_SIGNOFF_FLAGS=--release``
on a clean clone of that commit with an empty build folder, which rebuilt
release 1.0 with its hand-off set, ran the tile's whole sign-off beside the
ECO's layout, views, hand-off set and equivalence proof, and then the ECO
configuration's whole sign-off under the release bars beside the own checks
on the ECO layout. It gave SIGNOFF PASS for ``corr_tile`` and for ``ahvaz_sdm_eco`` with nothing
open, and every own check passed, in 60 minutes. The ECO's design choices and the runs that
decided them are in *ECO runs: saturation status and SAT_COUNT*.

An earlier run of the same target, on commit 8db600d, gave SIGNOFF OPEN on
the cells-added goal (section "First release run"). The fix is that commit
3b6f197 lets the copied cones take a released register's output buffer.

The change
----------

``eco/`` holds the change as patches against release 1.0, which
``make eco-sources`` applies to a copy under build/eco/src, failing on any
fuzz, offset or rejected hunk:

==========================  ============================================================
Patch                       Change
==========================  ============================================================
``01-rtl.patch``            the event, its flag and count and the address select in the
                            engine, and the ID revision in the top registers
``02-doc.patch``            the register map and the section "Saturated records" of
                            *Ahvaz-SDM interface*, and one sentence of the specification
``03-model.patch``          the reference model, its self-test and the case generator
``04-bench.patch``          the top bench, the engine bench and the regenerated cases
``05-design.patch``         the design description pointed at the copy
``06-bench-design.patch``   the bench runs pointed at the copy's cases
==========================  ============================================================

The ECO stage (``flow/lib/run_functional_eco.tcl``) starts from release 1.0's
final database, rebuilt by make from the frozen scripts, and copies in the
cones of the registers that the patched synthesis adds or alters, which
``flow/lib/eco_cones.py`` finds. The repair stage
(``flow/lib/run_functional_repair.tcl``) and the release's final stage follow,
then the GDS, views and hand-off set as for release 1.0. The layout scripts
run on build/eco through the exported ``BUILD``, which is the one change to
release 1.0's scripts, with the hand-off SPEF's fixed date line. Release 1.0
rebuilt unchanged with them (below).

First release run
-----------------

This section is the run of ``make eco-signoff RECORD=--record`` on a clean
clone of commit 8db600d, whose figures runs/signoff.csv holds for the ECO.


The run took 81 minutes. Its sign-off lines, in the order printed:

.. code-block:: text

   SIGNOFF PASS corr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  frozen       9 of 9 items passed, 161 s
           note: placement: frozen.except allows 441 changes
           note: clock_tree: frozen.except allows 20 changes
   PASS  slack        36 of 36 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 99 s
   PASS  rtl          7 of 7 items passed, 297 s
   PASS  gatesim      18 of 18 items passed, 603 s
   PASS  mutants      2 of 2 items passed, 1281 s
   PASS  drc          3 of 3 items passed, 1648 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail cells_added: 1351 (at most 1100) [open: ...]
   SIGNOFF OPEN ahvaz_sdm_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

================================  ==================  ===============================
Figure                            Release 1.0 top     Release 1.1 top
================================  ==================  ===============================
Setup at SS                       +19.4 ps            +7.6 ps
Hold at FF                        +11.8 ps            +11.8 ps
Power at TT (estimate)            112.95 mW           113.01 mW
Static drop, worst rail (est.)    0.76%               0.76%
Cells added, removed, moved       n/a                 1,351, 441, 0
Nets rerouted                     n/a                 4,542
Synthesized cells                 21,024              20,939
Flat timing, setup and hold       +6.4 and +10.3 ps   +7.3 and +10.3 ps
================================  ==================  ===============================

The mutants part drew the same survivor as release 1.0 (21, the lost-drain
counter), which the engine bench catches. Coverage, the bench's 13 runs and
gatesim on both netlists passed on the patched RTL. The ECO's netlist was
proved equal to the patched RTL by the equivalence tool (``make eco-handoff``),
with ``scan_en`` held at 0 and the 20 macros compared at their pins.

The ECO stage's change list (build/eco/ahvaz_sdm/functional_eco_changes.rpt)
and the repair's (eco_changes.rpt), with the stage's own extraction:

.. code-block:: text

   functional stage         setup_before  setup_after   tns_before    tns_after  hold_before   hold_after
   func_SS                          16.3       -296.9          0.0      -8975.0         38.2         38.2
   func_FF                         221.4        222.1          0.0          0.0         11.9         12.0
   cells added: 552   cells removed: 441   released cells moved: 0

   repair, three rounds     setup_before  setup_after   tns_before    tns_after  hold_before   hold_after
   func_SS                        -297.4          0.8      -8756.4          0.0         38.2         38.2
   func_FF                         222.5        225.2          0.0          0.0         12.0         11.9
   slew violations 550 before, 0 after
   protected: 2588 instances, 1057 clock nets, 0 of them changed
   cells sized: 106   cells added: 799   cells removed: 0

The own checks on the ECO layout:

.. code-block:: text

   check scan-shift-ahvaz_sdm: PASS lengths 9102/9097/9097/9096/9097/9111/9097/86, 63783 of 63783 scan flops
   check four-state-ahvaz_sdm: PASS rtl 0 unknown in 1701 cycles, tile-netlist 0 unknown in 1701 cycles, netlist 0 unknown in 1701 cycles
   check slvt-ahvaz_sdm: PASS 9.8% SLVT (3946 of 40253 cells, limit 28%)
   check flat-timing func SS: PASS setup 7.3 ps hold 31.5 ps, 0 loaded nets without parasitics
   check flat-timing func FF: PASS setup 219.3 ps hold 10.3 ps, 0 loaded nets without parasitics
   check clock-figures ahvaz_sdm SS: PASS 748 port path ends, 7 of them macros
   check handoff-views-ahvaz_sdm: PASS 757 ports in the LEF, 2 timing models and the GDS
   check pin-map: FAIL doc/pin_map.rst differs from the final DEFs' pin map
   test eco-engine-bench: PASS the engine bench failed on a SAT_COUNT that wraps

The pin map check failed on its own terms, not on the pins: the committed
pin map names each DEF it was read from and the DEF's hash, and the ECO's DEF
is another file. The only lines that differed were those two. Commit ed1db19
gives the ECO ``check-eco-pin-map``, which compares the map without those
lines, and its failing-input test. Both were run on this run's build and
passed (``check eco-pin-map: PASS``, ``test eco-pin-map: PASS``). Every other
check and the engine bench passed. The run's make ended with "some part
failed" because of that check.

The scan chains gained the 20 registers beside their neighbours: chain 0 has
6 more and chain 5 has 14 more, within the 10% of the mean that the scan
target allows.

Hand-off set
------------

``make eco-handoff`` wrote the top's set with this MANIFEST. The LEF is
release 1.0's file, and every other file changed (*Ahvaz-SDM integration
notes*, section "Release 1.1").

.. code-block:: text

   aa8b23ea22aa5e3bf4f5d05dda478b9c9c131df3307dfa6ca6599d99d68ecd02  ahvaz_sdm.func.FF.sdc
   a4f414ba0e6a8553741bddba99f9c64ed7d97b722f83810d87481dbc4b22db56  ahvaz_sdm.func.SS.sdc
   25367af4ebd4866fde3c5b5367ab00cc74188221a74361ba9bf1ab94877d457d  ahvaz_sdm.func.TT.sdc
   df9715ebb97ab040d83d89305eb4746656855f41e5dbfd56204b93dfccc0017c  ahvaz_sdm.gds
   c22dc47962b5a6ed270b75a6b787668311a9bff198b70ac222e15879ce8fbce3  ahvaz_sdm.lef
   200d23ff10670b0eeddd33f01042e0a764ef862e3742bd3211d4152c85930114  ahvaz_sdm.shift.FF.sdc
   91e16b5c62b58776e06e6eac02149e30bcd7f5bffb73d7c01eceba443d6395eb  ahvaz_sdm.shift.SS.sdc
   b0eec0bb9fc05f53f11462fb52c4f23d749d62a3c103898dc8da7e9bb5315199  ahvaz_sdm.shift.TT.sdc
   75cbe5ffcd2ba84cf93367128164756e17eefb943d6a33af643e0be8667086f5  ahvaz_sdm.spef
   5aa7d16de869c5f625fee4778699aaf4f33a4dccd1c5a7731bc583efc3ee3e1c  ahvaz_sdm.v
   b37c55786dcc3f0614ed1922fbcbf7a8c7550ee4f926f0e2ea7d3eddd4cd2b46  ahvaz_sdm_FF.lib
   87c5afadab911d0e34ecacb7b1fa18fd9c022e2fad8bdb1e069e3a01048656aa  ahvaz_sdm_SS.lib

The ECO's final DEF (SHA-256 ``9517affdb126c79e``) is the same file that an
earlier build of the same scripts made on this machine, so a rerun with the
same inputs gives the same layout.

Release run
-----------

The run of commit 3b6f197, ``make eco-signoff ECO_SIGNOFF_FLAGS=--release``
on a clean clone with an empty build folder (60 minutes). Without
``--record`` the record parts compared the figures with runs/signoff.csv,
which holds those of the first run, and they lay within 2%.

.. code-block:: text

   SIGNOFF PASS corr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  frozen       9 of 9 items passed, 150 s
           note: placement: frozen.except allows 434 changes
           note: clock_tree: frozen.except allows 20 changes
   PASS  slack        36 of 36 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 113 s
   PASS  rtl          7 of 7 items passed, 336 s
   PASS  gatesim      18 of 18 items passed, 543 s
   PASS  mutants      2 of 2 items passed, 1299 s
   PASS  drc          3 of 3 items passed, 1535 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ahvaz_sdm_eco: 31 passed; not applicable: antenna, rebuilt, faults
   make eco-signoff: every part passed

================================  ==================  ===============================
Figure                            Release 1.0 top     Release 1.1 top
================================  ==================  ===============================
Setup at SS                       +19.4 ps            +9.6 ps
Hold at FF                        +11.8 ps            +11.8 ps
Port skew at SS                   34.2 ps             37.9 ps (44.45 ps allowed)
Power at TT (estimate)            112.95 mW           113.00 mW
Static drop, worst rail (est.)    0.76%               0.76%
Cells added, removed, moved       n/a                 584, 434, 0
Nets rerouted                     n/a                 3,918
Flat timing, setup and hold       +6.4 and +10.3 ps   +8.1 and +10.3 ps
SLVT share                        9.8%                9.7%
================================  ==================  ===============================

The ECO stage's change lists, with the stage's own extraction:

.. code-block:: text

   functional stage         setup_before  setup_after   tns_before    tns_after  hold_before   hold_after
   func_SS                          16.3       -288.0          0.0      -3080.8         38.2         38.2
   func_FF                         221.4        222.2          0.0          0.0         11.9         11.9
   cells added: 552   cells removed: 434   released cells moved: 0

   repair, two rounds       setup_before  setup_after   tns_before    tns_after  hold_before   hold_after
   func_SS                        -287.7          2.0      -3049.8          0.0         38.2         38.2
   func_FF                         223.0        222.8          0.0          0.0         11.9         11.9
   slew violations 60 before, 0 after
   protected: 2588 instances, 1057 clock nets, 0 of them changed
   cells sized: 22   cells added: 32   cells removed: 0

The own checks on the ECO layout, all passing:

.. code-block:: text

   check scan-shift-ahvaz_sdm: PASS lengths 9102/9097/9097/9096/9097/9111/9097/86, 63783 of 63783 scan flops
   check four-state-ahvaz_sdm: PASS rtl 0 unknown in 1701 cycles, tile-netlist 0 unknown in 1701 cycles, netlist 0 unknown in 1701 cycles
   check slvt-ahvaz_sdm: PASS 9.7% SLVT (3836 of 39493 cells, limit 28%)
   check flat-timing func SS: PASS setup 8.1 ps hold 31.5 ps, 0 loaded nets without parasitics
   check flat-timing func FF: PASS setup 219.7 ps hold 10.3 ps, 0 loaded nets without parasitics
   check clock-figures ahvaz_sdm SS: PASS 748 port path ends, 7 of them macros
   check handoff-views-ahvaz_sdm: PASS 757 ports in the LEF, 2 timing models and the GDS
   check eco-pin-map: PASS the ECO's final DEFs give the pin map of doc/pin_map.rst
   test eco-pin-map: PASS the check failed on a pin map with one group moved to another edge
   9 passed, 0 failed   (every top bench run on the patched copy)
   saturated records: SAT_COUNT read ffff after 65537 clipped records
   test eco-engine-bench: PASS the engine bench failed on a SAT_COUNT that wraps

The equivalence tool proved the ECO's final netlist equal to the patched RTL,
with ``scan_en`` held at 0 and the 20 macros compared at their pins. The
ECO's final DEF (SHA-256 ``f86989d1938db764``) is the same file that a build
of the same scripts made beforehand on this machine.

The hand-off set of release 1.1 (build/eco/handoff/ahvaz_sdm/MANIFEST). The
LEF is release 1.0's file, and every other file changed (*Ahvaz-SDM
integration notes*, section "Release 1.1"):

.. code-block:: text

   741b881f12a4d57301dc6858fbe0ce07c2bd4bd9191427184ab60926ee5d7766  ahvaz_sdm.func.FF.sdc
   92b3546f57147aaa32c78b4670749b0075f21f36550ca600563c6d2773e31207  ahvaz_sdm.func.SS.sdc
   700ce8d6eb5e613c7a2f290134a508a35443be4dcc5cd370e409c87002858187  ahvaz_sdm.func.TT.sdc
   01d2b07e0b618e940c8e88eb0cbd26cbc28fa94122738470fb56be257791830f  ahvaz_sdm.gds
   c22dc47962b5a6ed270b75a6b787668311a9bff198b70ac222e15879ce8fbce3  ahvaz_sdm.lef
   58ca82bbe8ec8f11aabe66640c95f6c5a5b5ae7879b6c72f61c9030bf924e2fc  ahvaz_sdm.shift.FF.sdc
   441e2c4a4a9a690f50e8c96a8bc320b65d3dfccbae6c7a7441befe1f0a5412d5  ahvaz_sdm.shift.SS.sdc
   4f21f446604ad8a6b59636e5eab65cbe71ecf39d25f69abe670f97e3ffbc6be9  ahvaz_sdm.shift.TT.sdc
   8120da6807edef57bde499db4f087961cc3f078e22a5bfed5d57943ca33f5a04  ahvaz_sdm.spef
   c25910d3703edd84c7f948c5dff76f7a0e4477ffb679a9833af4955a89eeb0f8  ahvaz_sdm.v
   285e31cbd43ced20e783983488e09e158cabe29d76204b019ffc2c34dad828fb  ahvaz_sdm_FF.lib
   4426b2df3ce2b2713a40416794a7cce0fecb72856f872e209451c8ff2fa20f11  ahvaz_sdm_SS.lib

Release 1.0 in the release run
------------------------------

Both runs rebuilt release 1.0 from the frozen RTL and scripts, with the same
results. Its final
DEFs are the release's files (``a0df3d535ef9dd90`` for the tile and
``9dcf11415ce1bd0f`` for the top), and every hand-off file hashes as in the
MANIFEST of *Release 1.0* except the two SPEF files. Those held the time of
writing in their ``*DATE`` line, which is now written empty, and they are
otherwise the same text. Their new hashes:

.. code-block:: text

   fe945510fe367f75e7856fdca967b596842dc7c4171221410e33eb4d740296bd  corr_tile.spef
   acae902982f90f22947b497c9942cabee179554890d8d4f885207eb827af2437  ahvaz_sdm.spef

A rebuild of release 1.0 from commit 8db600d or later now gives the same
MANIFEST each time.

Not run or open
---------------

- The ECO's own checks skip the release's failing-input tests on the top
  (scan links, four-state, SLVT, flat timing and clock figures), which ran on
  release 1.0's layouts; only the pin map's and the engine bench's ran on the
  ECO.
- The hand-off timing check (``make handoff-timing``) was not run on the ECO.
- The ECO finds the altered registers by simulation on 65,536 patterns. Only
  the equivalence proof of the final netlist is exact, and it passed.
- The weaknesses of release 1.0 that the ECO does not touch stand as listed
  in *Release 1.0*, section "Open items".

Changes after the release run
-----------------------------

Commit abb30b8 reuses one net-holding
loop in the ECO's procedures, reads only the new cells from the functional
stage's list, and makes the repair stage fail again on a timing or limit
miss, as release 1.0's ECO stage does, where it had only printed one. Its
ECO stages were run again from the functional stage on, and the final DEF
came out byte-identical to the release run's (``f86989d1938db764``).
