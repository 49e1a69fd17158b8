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
``--release`` run held the figures to them. Both ``--release`` runs passed
with nothing open.

The RTL is frozen at commit da73bd4. One change came after it, at commit
f5b6fcc, which cuts the top's tile scan chains into seven runs so that the
``clk_corr`` chains are equal in length. It touches scan connectivity only
(*Runs*, section "RTL freeze").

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

What the release closes
-----------------------

- The interface specification, the bit-exact reference model and the
  self-checking bench. The bench's nine runs all pass on the RTL at
  TAPS = 20, and on both netlists of the top from random starts.
- Mutants and coverage, which pass at both levels. The mutants check gives
  29 of 30, and 20 of 20 control mutants, at the top, and 30 of 30, and 19
  of 20 control mutants, at the tile. Coverage is 100% of lines and
  branches, where at least 90% is required. CI runs the top's mutants and
  coverage, whose bench drives all twelve tiles.
- The layout of both levels, placed, clocked, routed and merged to GDS.
  Each level has an ECO stage between routing and fill
  (``flow/lib/run_eco.tcl``, with settings in ``flow/corr_tile/eco.tcl``
  and ``flow/ahvaz_sdm/eco.tcl``). It repairs setup, hold, slew and load on
  the routed database, leaves the clock tree, the port registers and the
  crossing bus stages alone, writes a change list and fails on any miss it
  leaves (``eco_first_runs.rst``).
- The outline goals of the limits, at both levels. The top's eight scan
  chains stay within one clock each, and the seven ``clk_corr`` chains hold
  9,096 or 9,097 flops (*Ahvaz-SDM interface*, section "Scan chains").
- Flat timing across the hierarchy, which passes in both modes at SS and FF.
  Its count of nets without parasitics was mended after the release run
  (section "Changes after the release run").
- A hand-off set that stands alone. ``make handoff`` writes for each level
  and mode a constraints file per corner that names the final tree's
  register nearest the mean clock arrival as the reference pin, so it needs
  nothing from the sign-off command. ``make handoff-timing`` times the
  hand-off netlist, SPEF and Liberty with those files alone, and its setup
  and hold WNS equal the sign-off's within 0.001 ps in both modes at SS and
  FF at both levels, where 1 ps is allowed. Each view is read back by its
  consumer before the MANIFEST is written: the LEF by the placer, each
  Liberty by the timer and the GDS by KLayout, whose top cell, outline and
  pin labels are held to the netlist's ports (235 at the tile, 757 at the
  top).
- The integration notes. They give every hand-off file with what made and
  checked it, the clock insertion and skew at the port registers and at
  each tile's clock pin at SS and FF (``make clock-figures``), the supply
  pins, mesh and drop figures, the scan chain table and the reset lengths.
  The pin map by edge (*Ahvaz-SDM pin map*) is generated by ``make pin-map``
  and held to the final DEFs by the own check ``check-pin-map``.
- Register-file reads. Checkers bound to every read port of the tile's
  accumulator and context files run in every bench run of
  ``bash tb/run.sh``, and a read group forced past the last entry fails
  them. The workload run checks 738,480 reads, none past the last entry. A
  k-induction proof shows that the tile's schedule keeps the read group
  inside the accumulator file while reads are active
  (``make formal-schedule-reads``).
- Straddled configuration writes. The ``reassign`` run places them from the
  broadcast latency and the configuration write latency, and checks that
  each lands on the side of its sample where it was placed. One bus stage
  more or less fails the run (``make test-straddle-landing``).
- The project's own checks, which pass on the final layouts and each fail
  on their bad input (sections "Own checks on the final layouts" and "Changes
  after the release run"). Scan shift runs through every chain of both
  levels, and the four-state runs show no unknown control output after
  reset.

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
release run. The other commits from the release run up to 5b5ad4d changed
only documents and run records. None of the commits up to 5b5ad4d changes
the layouts or the hand-off files.

Open items
----------

Flat timing runs at SS and FF only. The top has no TT timing model, because
its SRAMs and tiles have no view set for a typical session of the top. The
release leaves these items and weaknesses open:

- The top's timing through the SRAMs, its power and its drop rest on the
  SRAMs' typical-only views (a 10% derate in timing, 1.5 mW added to each
  SRAM's own power in the drop), so they are estimates.
- Flat timing's worst path (+6.4 ps) runs from the last own flop of scan
  chain 0 to ``scan_out[0]`` in the functional mode, whose port budget is
  10% of the period, because that chain's own flops lie far from its scan
  pins. The top's worst sign-off paths (+19.4 ps) run from the far tiles'
  drain ports into the drain buffer in one cycle. Gathering the buffer in
  the middle of the spine overflowed global route
  (``ahvaz_sdm_drain_region.rst``), and more margin needs a register stage
  in the spine, which is an RTL change.
- The top's port skew is close to its limit. Its crossing bus's third
  stages, fixed under their pins at the die's north and south edges, stood
  34.2 ps from the mean arrival at SS against 44.45 ps allowed. The c568f13
  layout, which differed only in its scan wiring, put 12 of them over by up
  to 1.4 ps (``release_signoff.rst``).
- The sign-off's own notes in the release run say what it left out. Its
  DRC deck ran on a sample of windows (36 of the tile's 70, 221 of the
  top's 1,104), and ``--seed`` draws others. ASAP7 has no LVS deck, so LVS
  traced the GDS's metal and vias to the cells' pins without extracting
  devices. Equivalence and the RTL comparison hold ``scan_en`` at 0 and
  leave the scan outputs out (the own scan-shift check flushes every
  chain). At the top, 12 of 23,488 compare points
  (``u_engine.u_power.cross_i``) rest on 20,000 random cycles rather than a
  proof. Power leaves glitches out, because the activity comes from a run
  without cell delays.
- The tile's equivalence proof still takes the value of an out-of-range
  register-file read as free. The checkers and the schedule proof cover
  active reads only, and that reads while inactive are unused comes from
  the RTL, not from a proof. The sign-off counts a ``bind`` as reaching
  inside the design, so the checkers run only in ``bash tb/run.sh``, not in
  the sign-off's bench, gatesim or mutants runs.
- Mutants that the benches leave alive. At the top, the lost-drain counter
  (top mutant 21) cannot be reached from any port sequence, because the
  engine takes 60 cycles a drain, full drains come at least 94 cycles
  apart, and every drain after a reset is partial. ``make engine-bench``
  runs a bench of the engine alone that saturates the counter and reads it
  back, and it fails on that mutant's change (``make test-engine-bench``).
  The sign-off cannot count it, because its mutants check mutates only the
  flattened top. At the tile, one control mutant changes the schedule's
  read group count only while no read is active, which no port can show.
- The specification gives no configuration write latency. The bench's
  seven edges come from the bridge and bus stages, and the straddle landing
  check pins only its difference from the broadcast latency, so a change of
  equal size in both would pass.
- The clock-pin slew check of the own scripts is not written, because the
  SDC sets no clock slew limit. The sign-off's clocks check holds clock
  pins to 60 ps at TT (26.1 ps at the top).
- The ECO stage counts a net as rerouted when its wire length, number of
  wire elements or bounding box changed, so a reroute that keeps all three
  is not counted. Its test feeds the change list made-up snapshots, and no
  layout was broken on purpose to see the stage fail.
- The OpenROAD fallbacks of the layout hooks (``flow/lib/hooks.tcl``) have
  not been run, and their wiring check fails on purpose, since OpenROAD has
  none. Every recorded layout used the tool hooks in ``tools/``. The
  hand-off extraction, the hand-off SDC's reference registers and the
  hand-off timing check run in OpenROAD and OpenSTA, for the reasons given
  at the head of *Tools*.
- The design is smaller than the plan's estimate, with about 230,000 placed
  cells against 340,000, mostly because the tile has 15,926 cells against
  about 27,000.
- The hand-off views' read-back, the clock figures and the timing of the
  shift mode have limits that concern integration. *Ahvaz-SDM integration
  notes* gives them in sections "Clock insertion and skew" and "Hand-off
  views".
