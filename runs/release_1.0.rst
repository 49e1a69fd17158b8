Release 1.0
===========

Release 1.0 is commit 1cb95be. Its run began on a clean clone with an empty
build folder and took three steps, one after the other, on 8 threads:

1. ``make signoff RECORD=--record`` built both levels from synthesis to GDS
   and their hand-off views, ran the sign-off command on each level, whole,
   and then every own check and its failing-input test on the final layouts
   (69 minutes).
2. ``signoff run signoff/corr_tile.toml --release`` and then
   ``signoff run signoff/ahvaz_sdm.toml --release`` ran the release bars on
   the same build (14 and 25 minutes).
3. ``make handoff`` found the hand-off set of step 1 up to date, each
   view read back before its MANIFEST was written.

Every part passed, and ``signoff/pending`` is empty. The final DEFs of both
levels are byte-identical to those of commit e84a395, so the slack, power,
drop and area figures equal those of the earlier release sign-off
(``release_signoff.rst``). The figures that ``RECORD=--record`` wrote to
``signoff.csv`` equal those already committed, and the record part of each
``--release`` run held the figures to them.

What changed since e84a395
--------------------------

The GDS merge now draws each level's die area on the kit's boundary layer
and leaves out placement blockages, which it used to write on a layer that
the kit's layer maps do not name. The sign-off's ``drc`` and ``lvs`` passed
on the new GDS of both levels.

The hand-off SPEF is now extracted by OpenROAD from the final DEF with the
kit's rules and via resistances, and it equals the sign-off's own. The
router's extraction had put 11% more wire capacitance on the tile. Flat
timing and the read-port check read this SPEF, so their figures moved.

=============================  ==============  ==============
Figure                         e84a395         1cb95be
=============================  ==============  ==============
Flat timing setup, func SS     +8.7 ps         +6.4 ps
Flat timing hold, func FF      +10.2 ps        +10.3 ps
Read ports, worst slack at SS  +78.6 ps        +87.4 ps
=============================  ==============  ==============

Sign-off lines
--------------

From ``make signoff RECORD=--record``:

.. code-block:: text

   SIGNOFF PASS corr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ahvaz_sdm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: every part passed

From the two ``--release`` runs:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS corr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ahvaz_sdm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks on the final layouts
-------------------------------

.. code-block:: text

   check handoff-views-corr_tile: PASS 235 ports in the LEF, 3 timing models and the GDS
   check handoff-views-ahvaz_sdm: PASS 757 ports in the LEF, 2 timing models and the GDS
   check scan-shift-corr_tile: PASS lengths 1183/1184/1183/1184, 4734 of 4734 scan flops (40 s)
   check four-state-corr_tile: PASS rtl 0 unknown in 510 cycles, netlist 0 unknown in 510 cycles (5 s)
   check slvt-corr_tile: PASS 3.4% SLVT (547 of 15926 cells, limit 28%)
   check read-ports: PASS worst slack (ps) accumulator-unit0 177.16, accumulator-unit1 87.39, accumulator-drain 197.80, context-unit0 211.87, context-unit1 183.27 at SS
   check scan-shift-ahvaz_sdm: PASS lengths 9096/9097/9097/9096/9097/9097/9097/86, 63763 of 63763 scan flops (234 s)
   check four-state-ahvaz_sdm: PASS rtl 0 unknown in 1701 cycles, tile-netlist 0 unknown in 1701 cycles, netlist 0 unknown in 1701 cycles (11 s)
   check slvt-ahvaz_sdm: PASS 9.8% SLVT (3837 of 39343 cells, limit 28%)
   check broadcast-crossing-writeback: PASS broadcast 4..4 cycles to 12 tiles (40 samples), crossing 3 cycles with 288 of 288 bits toggled both ways, write-back 3 cycles after the read (800 writes) on...
   check utilization-channels: PASS tile utilization 53.3% (target 54%), 12 tiles, widest channel 11.88 um (u_tile_5 to u_tile_6, limit 12 um)
   check flat-timing func SS: PASS setup 6.4 ps hold 31.5 ps, 0 loaded nets without parasitics
   check flat-timing func FF: PASS setup 219.8 ps hold 10.3 ps, 0 loaded nets without parasitics
   check flat-timing shift SS: PASS setup 558.8 ps hold 31.5 ps, 0 loaded nets without parasitics
   check flat-timing shift FF: PASS setup 731.7 ps hold 10.3 ps, 0 loaded nets without parasitics
   check_floorplan: 0 failed
   check clock-figures corr_tile SS: PASS 957 port path ends, 0 of them macros, written to build/corr_tile/clock_figures_SS.txt
   check clock-figures corr_tile FF: PASS 957 port path ends, 0 of them macros, written to build/corr_tile/clock_figures_FF.txt
   check clock-figures ahvaz_sdm SS: PASS 748 port path ends, 7 of them macros, written to build/ahvaz_sdm/clock_figures_SS.txt
   check clock-figures ahvaz_sdm FF: PASS 748 port path ends, 7 of them macros, written to build/ahvaz_sdm/clock_figures_FF.txt
   check pin-map: PASS doc/pin_map.rst is the final DEFs' pin map
   check handoff-timing corr_tile func SS: PASS setup 26.918 ps, sign-off 26.918 ps, apart -0.000 ps; hold 19.124 ps, sign-off 19.124 ps, apart +0.000 ps (corr_tile.func.SS.sdc)
   check handoff-timing corr_tile func FF: PASS setup 244.066 ps, sign-off 244.066 ps, apart +0.000 ps; hold 10.281 ps, sign-off 10.281 ps, apart -0.000 ps (corr_tile.func.FF.sdc)
   check handoff-timing corr_tile shift SS: PASS setup 5493.919 ps, sign-off 5493.919 ps, apart -0.000 ps; hold 19.124 ps, sign-off 19.124 ps, apart +0.000 ps (corr_tile.shift.SS.sdc)
   check handoff-timing corr_tile shift FF: PASS setup 5711.065 ps, sign-off 5711.065 ps, apart +0.000 ps; hold 10.281 ps, sign-off 10.281 ps, apart -0.000 ps (corr_tile.shift.FF.sdc)
   check handoff-timing ahvaz_sdm func SS: PASS setup 19.431 ps, sign-off 19.431 ps, apart +0.000 ps; hold 38.711 ps, sign-off 38.711 ps, apart -0.000 ps (ahvaz_sdm.func.SS.sdc)
   check handoff-timing ahvaz_sdm func FF: PASS setup 240.187 ps, sign-off 240.187 ps, apart +0.000 ps; hold 11.792 ps, sign-off 11.792 ps, apart +0.000 ps (ahvaz_sdm.func.FF.sdc)
   check handoff-timing ahvaz_sdm shift SS: PASS setup 568.633 ps, sign-off 568.633 ps, apart +0.000 ps; hold 38.711 ps, sign-off 38.711 ps, apart -0.000 ps (ahvaz_sdm.shift.SS.sdc)
   check handoff-timing ahvaz_sdm shift FF: PASS setup 736.821 ps, sign-off 736.821 ps, apart -0.000 ps; hold 11.792 ps, sign-off 11.792 ps, apart +0.000 ps (ahvaz_sdm.shift.FF.sdc)
   workload run: register-file reads checked: 738480 by 60 checkers, 0 past the last entry
   schedule proof: DONE (PASS, rc=0)
   engine bench: back-to-back drains: 5968 drains taken, 65536 lost, 1 partial, 5968 records
   engine bench: BENCH PASS

Every failing-input test of ``make signoff`` passed (scan shift, four-state,
SLVT, read ports, broadcast and crossing, utilization and channels, the ECO
change list, flat timing, the floorplan, clock figures, pin map, hand-off
timing, view read-back, register-file reads, the schedule proof, the
straddle landing and the engine bench).

Hand-off MANIFEST
-----------------

``make handoff`` read every view back before writing these hashes:

.. code-block:: text

   corr_tile/MANIFEST
   15ef5e5f4c6582119dbe51434ee0862cec93feb79abba1cafbf89454cde6db53  corr_tile.func.FF.sdc
   c135b0b79b2384058e3de258c6a385c9bc7e805c337f850644a3325d2f60374e  corr_tile.func.SS.sdc
   3ca7aa0085c38725290f87859e9f3df5d8913aa8561c4068c49c22aeb03ec2d1  corr_tile.func.TT.sdc
   d7c1216c45f8680e94b2b581a9ee5b3b44c66e80f6bb92e43b7396d7c6d670ae  corr_tile.gds
   2b3e21dd18f1efa8ff9f8fe5041b16741931eed540a3a8158f6b0904438ac289  corr_tile.lef
   0ec7a01a6d4fcc129a4dc2870aa40497b4f710afef5d6ddfe82a5bc2f8f36878  corr_tile.shift.FF.sdc
   f0f8254a147eb0d186265636ab2a066f35ce3235dfd2b11ec798da530744673d  corr_tile.shift.SS.sdc
   9d2d9a325d58bb0e978391e202fc55533c431b5ff54b7ad42c251f90a0abecbb  corr_tile.shift.TT.sdc
   7c9e5fd0038fd8ae6353680f1f844f1cf00c3f2bd38760c138f66ae39d451720  corr_tile.spef
   75328812d1fb6e05a6ee8df6692255b5bd31aebc91a43bbb76b59ce54f7d5bf9  corr_tile.v
   36a6e29a17277acbb1f93e6248e6aed682b98d981f3f95602ec6d62c85589c0e  corr_tile_FF.lib
   a7ec40fcb7eddcc87048ae0f571e8cdc3a3c0c21dfb84af79d078ad2a57e0a91  corr_tile_SS.lib
   9688ff8ddf00c8609b822627b42e6bed7fb11bb733ac759c73669d492b841d64  corr_tile_TT.lib
   
   ahvaz_sdm/MANIFEST
   035903fd0827a3c72ebeec6470a83506791f21c01e3bfc61841814db504f6b7d  ahvaz_sdm.func.FF.sdc
   25bb89a6909c7550fd3187c7452ff647730b23458dad423a45c5cb12b64067b8  ahvaz_sdm.func.SS.sdc
   5ecaa3126c175d58294f3d942381c088acca80c7b8f9115728c8e6c1b9534a42  ahvaz_sdm.func.TT.sdc
   030168bc949756a5f4b360cc4a2c5c3bfea63c88c0150bf247062e656483cc73  ahvaz_sdm.gds
   c22dc47962b5a6ed270b75a6b787668311a9bff198b70ac222e15879ce8fbce3  ahvaz_sdm.lef
   35570a8cb5ca63ee82fe0e50d5a33f9e6dcecb726003076c7e772740bc83b7bd  ahvaz_sdm.shift.FF.sdc
   78d43459eed92c2c834fa86db1406b7586d94420d1c67456271b5bf42a0b7e7d  ahvaz_sdm.shift.SS.sdc
   1d166da5904aef6020d3456fd736638b1ab8d065f68e12d12ca9a6768131c68d  ahvaz_sdm.shift.TT.sdc
   0b417278123a8017721af1f56d09f7f4fda8946e6405b2a8f01c6234f1d18bc0  ahvaz_sdm.spef
   a43607838a83ffcf03c5cb2338e61286e5e9f831de3d243f0830107993deb33c  ahvaz_sdm.v
   1a2e1c39a5a55f4dc676c2068d7a80d0efa19eabf9d62b5cbe8ff93988f38ea1  ahvaz_sdm_FF.lib
   e7fc8360ec4c6d07d72509184d1ba452985fddef5fcb691c2e8b80d2fa3dc52d  ahvaz_sdm_SS.lib

Changes after the release run
-----------------------------

A reading of the change after the run found that flat timing's count of
nets without parasitics took every unannotated input port as unloaded,
because the timer gives no net of a port. The check as it ran in the release
run passed top parasitics without the net of ``sample_valid``. Commit
71a577d finds a port's net by its name and adds that bad input to
``test-flat-timing``, which now fails it with one loaded net without
parasitics. Rerun on the release 1.0 layouts, the four flat sessions gave
the figures above again, with 0 loaded nets without parasitics.

Commit 0ca695f changed only comments, a message and the pin map's make
rule. Rebuilt with it, the hand-off SDC files have the hashes of the
release run.

What was not run
----------------

Flat timing runs at SS and FF only. The top has no TT timing model, because
its SRAMs and tiles have no view set for a typical session of the top. The
top's timing through the SRAMs, its power and its drop rest on the SRAMs'
typical-only views and are estimates.
