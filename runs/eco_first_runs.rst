ECO stage, first runs at each level
===================================

The post-route repair used to run inside the route stage. It is now a stage
of its own (``flow/lib/run_eco.tcl``, settings in ``flow/corr_tile/eco.tcl``
and ``flow/ahvaz_sdm/eco.tcl``) between routing and fill. It reads the
routed database, extracts, times func and shift at SS and FF, and repairs
setup, hold, slew and load by sizing and buffering, with incremental
routing. The clock nets and the cells that drive them, the registers on the
ports and, at the top, the crossing bus stages are marked do-not-touch for
the repair. The stage writes ``eco_changes.rpt`` and fails on any miss it
leaves, and on any protected cell that was changed.

corr_tile
---------

Built from commit 5048711 (the same figures came from the first run at
87bf481). Hold at FF was short of the 10 ps aim as routed.

==========  ============  ===========  ===========  ==========
Scene       Setup before  Setup after  Hold before  Hold after
==========  ============  ===========  ===========  ==========
func_SS     +26.3         +29.1        +11.3        +25.0
func_FF     +241.5        +242.5       +8.4         +10.2
shift_SS    +5,493.3      +5,496.1     +11.3        +25.0
shift_FF    +5,708.5      +5,709.5     +8.4         +10.2
==========  ============  ===========  ===========  ==========

::

    protected: 733 instances, 578 clock nets, 0 of them changed
    cells sized: 0
    cells added: 262
    cells removed: 0
    nets rerouted: 524

ahvaz_sdm
---------

The first run aimed at 5 ps of setup, as the route stage had. The design
repair that keeps the top 15% under the slew and load limits, and the hold
repair, ran in the same rounds and took setup from 12.7 to 5.6 ps. Aiming
at 15 ps (commit 5048711) left 16.5 ps, at about the same cost in cells.

=================  ============  ===========  ===========  ==========  =======  ======
Run                Setup before  Setup after  Hold before  Hold after  Sized    Added
=================  ============  ===========  ===========  ==========  =======  ======
aim 5 ps, a1bce62  +12.7         +5.6         +7.4 (FF)    +11.7 (FF)  1,372    3,349
aim 15 ps, 5048711 +12.7         +16.5        +7.4 (FF)    +11.9 (FF)  1,399    3,377
=================  ============  ===========  ===========  ==========  =======  ======

::

    protected: 2588 instances, 1057 clock nets, 0 of them changed
    cells sized: 1399
    cells added: 3377
    cells removed: 0
    nets rerouted: 8649

Setup and hold are in func at SS and FF; shift had over 540 ps either way.
Neither level had a slew, load or fanout violation before or after. The
final stage read 16.3 ps at SS on the top, and the sign-off command's
slack, electrical and clocks parts on that layout gave setup +19.4 ps and
hold +11.8 ps.

Not checked: a net counts as rerouted when its wire length, number of wire
elements or bounding box changed, so a reroute that keeps all three is not
counted. The OpenROAD fallback of the repair step (``flow/lib/hooks.tcl``)
was not run. The stage's own test (``make test-eco-changes``) feeds the
change list made-up snapshots, a clean one that must pass and a bad one
that must fail with three misses.
