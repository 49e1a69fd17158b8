Building and checking
=====================

Every result of the build goes under ``build/``, which can be a link to a
cache folder. Each level has a folder of its own (``build/corr_tile/``,
``build/ahvaz_sdm/``) with the synthesized netlist and each layout stage's
database, DEF, log and timing report, up to the final DEF, GDS, netlist and
SPEF and the level's timing models and abstract. ``make handoff`` copies each
level's hand-off set to ``build/handoff/LEVEL/`` with a ``MANIFEST`` of the
files' hashes. The sign-off command writes its reports to
``build/signoff/LEVEL/``, and the own checks and their failing-input tests
work in ``build/checks/``. The release rebuilds check out their commits under
``build/releases/VERSION/src``, each with a build folder of its own.

``make ci`` is the test command and ``make signoff`` the release run. The
other commands each build part of the flow or run some of the checks.

============================================  ==================================
Command                                       What it does
============================================  ==================================
``make ci``                                   The test command: the bench at
                                              both levels, mutants and coverage
                                              at the top, the model's self-test,
                                              the tile's whole flow to its views
                                              (ECO stage included), equivalence
                                              of its placed netlist with the
                                              RTL, the floorplan check and its
                                              failing-input test, the ECO change
                                              list's test, the bench checks and
                                              their failing-input tests (the
                                              engine bench with ``SAT_COUNT``
                                              saturated among them), the release
                                              comparison's failing-input test,
                                              and the lock comparison and early
                                              sign-off of both levels at both
                                              speed grades. The bench, coverage
                                              and mutants run once, under the
                                              mission grade's configurations,
                                              since the 1.25 GHz grade has the
                                              same RTL and bench.
``bash tb/run.sh``                            Every bench run on the RTL, with
                                              the register-file checkers.
``make place-LEVEL``                          A level (``corr_tile`` or
                                              ``ahvaz_sdm``) through placement.
``make eco-LEVEL``                            A level through routing and its
                                              ECO stage, with the change list in
                                              ``build/LEVEL/eco_changes.rpt``.
``make signoff``                              The release rebuilds, every level
                                              from a clean checkout to GDS, the
                                              sign-off command on each level at
                                              both speed grades (four
                                              configurations), whole and one at
                                              a time with nothing beside them,
                                              then the own checks at both
                                              grades with their failing-input
                                              tests. ``RECORD=--record`` writes
                                              the figures to
                                              ``runs/signoff.csv``.
``signoff run signoff/LEVEL.toml --release``  The sign-off command's release
                                              bars on a level, after
                                              ``make signoff``.
``make handoff``                              Both levels to GDS and their
                                              hand-off views under
                                              ``build/handoff/``, each view read
                                              back before the ``MANIFEST`` of
                                              hashes is written.
                                              ``make test-handoff-views`` is the
                                              read-back's failing-input test.
``make handoff-sdc``                          The stand-alone hand-off SDC of
                                              each level, speed grade, mode and
                                              corner, under
                                              ``build/LEVEL/handoff_sdc/``
                                              (``LEVEL.MODE.CORNER.sdc`` at 889
                                              ps, ``LEVEL_1250.MODE.CORNER.sdc``
                                              at 800 ps).
``make handoff-timing``                       The hand-off netlist, SPEF and
                                              Liberty timed with the hand-off
                                              SDC alone and held to the
                                              sign-off's WNS, and each port's
                                              worst setup and hold slack to
                                              those of the level's own
                                              constraints, within 1 ps in each
                                              mode at SS and FF. It needs ``buil
                                              d/signoff/LEVEL/report.json``, and
                                              ``make test-handoff-timing`` is
                                              its failing-input test. ``make
                                              handoff-timing-1250`` and ``make
                                              test-handoff-timing-1250`` do the
                                              same at 800 ps.
``make endpoint-correlation``                 Each endpoint's setup slack at SS
                                              and hold slack at FF on the global
                                              routes' estimate against the final
                                              layout's extracted wires, at both
                                              levels, against the repair
                                              margins.
                                              ``make test-endpoint-correlation``
                                              is its failing-input test.
``make flat-timing``                          The top timed with each tile's own
                                              netlist and parasitics, each mode
                                              at SS and FF, at 889 ps (``make
                                              flat-timing-1250`` at 800 ps),
                                              with the top's hand-off SDC.
``make clock-figures``                        Clock insertion and skew of both
                                              levels at SS and FF on the final
                                              layouts, to ``build/LEVEL/clock_fi
                                              gures_CORNER.txt``. The figures do
                                              not depend on the period, so they
                                              serve both speed grades.
``make pin-map``                              The pin map by edge,
                                              ``doc/pin_map.rst``, from the
                                              final DEFs. ``make check-pin-map``
                                              compares the committed one.
``make bench-checks``                         The bench runs with the
                                              register-file checkers, the
                                              schedule's proof, the engine
                                              bench and the tile bench.
``make formal-schedule-reads``                The k-induction proof that the
                                              tile's schedule keeps its reads
                                              inside the accumulator file.
``make engine-bench``                         The engine alone, with the
                                              lost-drain counter saturated and
                                              read back.
                                              ``make test-engine-bench`` is its
                                              failing-input test.
``make tile-bench``                           The tile's own bench
                                              (``tb/corr_tile_tb.sv``), each of
                                              the runs that the tile's sign-off
                                              gives it. ``make
                                              test-tile-bench`` is its
                                              failing-input test.
``make test-straddle-landing``                The ``reassign`` run with one bus
                                              stage more and then one less, each
                                              of which must fail it.
``make doc-images``                           The layout pictures under
                                              ``doc/images/``.
``make releases``                             Releases 1.0, 1.1 and 1.2 rebuilt
                                              one after the other from their own
                                              commits under ``build/releases/``
                                              and held to their records.
                                              ``make release-1.0``,
                                              ``make release-1.1`` or
                                              ``make release-1.2`` rebuilds one,
                                              and ``make test-compare-release``
                                              is the comparison's failing-input
                                              test.
``make tile-pins``                            ``flow/corr_tile/pins.tcl``, the
                                              tile's pins as release 1.0 has
                                              them, from its rebuilt final DEF.
``make buffer-counts``                        Hold cells and repair buffers of
                                              both final layouts, and the
                                              buffers from each crossing-bus
                                              third-stage flop to its port.
                                              ``make test-buffer-counts`` is its
                                              failing-input test.
``make eco-sources``                          The sources copied to
                                              ``build/eco/src`` with every patch
                                              of ``eco/`` applied exactly. It
                                              stops while ``eco/`` holds no
                                              patch.
``make eco-layout``                           A functional ECO from ``eco/`` on
                                              the released top's final database,
                                              through its final database.
``make eco-handoff``                          What ``make eco-layout`` does,
                                              then the ECO top's GDS, views,
                                              hand-off set
                                              (``build/eco/handoff/``) and
                                              equivalence proof.
============================================  ==================================
