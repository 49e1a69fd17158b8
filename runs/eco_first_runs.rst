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

==================  ============  ===========  ===========  ==========  =======  ======
Run                 Setup before  Setup after  Hold before  Hold after  Sized    Added
==================  ============  ===========  ===========  ==========  =======  ======
aim 5 ps, a1bce62   +12.7         +5.6         +7.4 (FF)    +11.7 (FF)  1,372    3,349
aim 15 ps, 5048711  +12.7         +16.5        +7.4 (FF)    +11.9 (FF)  1,399    3,377
==================  ============  ===========  ===========  ==========  =======  ======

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

Worst paths of the top
----------------------

After the ECO stage we read the worst endpoint of every group of like
endpoints at SS in func, on the final layout of 5048711 (the router's own
timing on extracted wires, one mode and corner loaded).

=====  ======================================================  =========  =======
Slack  Endpoints                                               Count      Start
=====  ======================================================  =========  =======
+14.9  ``mem_wr_out[*]`` ports                                  143        crossing stage 3
+17.4  ``u_engine.u_buffer.gen_row[*].taps[*]``                 40         ``u_tile_11``, ``u_tile_5``
+18.7  ``u_cfg_bus.engine_wdata_q[*]``                          2          bridge
+19.8  ``u_engine.u_buffer.beat_assignment[*]``                 1          ``u_tile_11``
+20.4  ``u_engine.u_coherent.drain_sums[*]``                    6          engine
+23.2  ``u_engine.u_power.square_i[*]``                         5          engine
+23.5  ``scan_out[*]`` ports                                    2          own scan flops
+23.8  ``u_engine.u_power.cross_q[*]``                          4          engine
+28.3  ``u_engine.u_coherent.sum_copy[*]``                      12         engine
+29.4  ``u_engine.u_regs.gen_config[*].config_value[*]``        22         bridge
+33.7  ``u_engine.u_buffer.gen_row[*].u_gate.u_icg`` (enable)   5          ``u_tile_11``
=====  ======================================================  =========  =======

The count is the number of endpoints of the group within the first 400.
The drain buffer's row clock gates, which held the worst path of the last
release (+8.8 ps in sign-off), now have 33.7 ps, and the paths from the far
tiles into the buffer's ``taps`` registers 17.4 ps.

The sign-off of the same layout (release run of e84a395, whose slack
figures equal those of the timing run on 5048711) puts the worst
setup path on the drain buffer: ``u_tile_11/drain_data[13]`` to
``gen_row[3].taps[13]``, +19.4 ps. It reads the ``mem_wr_out`` ports at
+78.5 ps, where the router's timing above has +14.9 ps, so the ports are not
what limits the margin in sign-off. The router's figure includes a string
of seven hold buffers (about 250 ps at SS) that hold repair put after each
third-stage flop, whose port has a minimum output delay of 0 ps.

What limits the margin is the drain port's single cycle. The drain paths
from tiles 11 and 5 cross about 270 um of spine after the tile's own clock
to output (556 ps from its clock pin at SS, insertion included), and
gathering the buffer in the middle of the array overflowed global route
(``ahvaz_sdm_drain_region.rst``). A shorter path needs a register stage in
the spine, which is an RTL change.

Not checked: a net counts as rerouted when its wire length, number of wire
elements or bounding box changed, so a reroute that keeps all three is not
counted. The OpenROAD fallback of the repair step (``flow/lib/hooks.tcl``)
was not run. The stage's own test (``make test-eco-changes``) feeds the
change list made-up snapshots, a clean one that must pass and a bad one
that must fail with three misses.
