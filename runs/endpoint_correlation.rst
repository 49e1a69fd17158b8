Endpoint correlation of the global-route estimate
=================================================

Both levels of Ahvaz-SDM repair setup and hold once on the global routes'
parasitic estimate, to a margin above zero, and then route in detail. The
margins (setup 5 ps at both levels, hold 8 ps in the tile and 4 ps at the
top) were chosen from how far the worst slack fell from the estimate to
the extracted wires (*Release 1.2 layout trials*, section "Margins"). A
worst slack says little about the endpoints just behind it, so here every
endpoint's slack on the estimate is set against its slack on the final
layout with the hand-off parasitics, matched by name.

Databases and command
---------------------

The databases are those of commit 7af1aba, whose final DEFs equal release
1.2's by ``sha256sum final.def``: ``f50806b9a245f4da...`` for the tile and
``04795780d069fdad...`` for the top. The tile's come from one build of that
commit and the top's, with the tile views it was built against, from a
second build of the same commit. Both built on 8 threads, and the tile's
views and final DEF are byte for byte the same in the two. Each level's
``global_route.odb``, ``final.odb``, ``final.spef`` and ``final.v`` were
copied into the build folder of this measurement, with the tile's views.

The measurement ran at commit 1c15b6c as::

    make endpoint-correlation

which took 3 min 23 s on 4 threads, one session at a time.
``scripts/endpoint_slacks.tcl`` writes one list a session, one line an
endpoint with its name and worst slack in ps, and
``scripts/endpoint_correlation.py`` compares two lists. Every figure below
comes from one of the two, except where a line names another source.
``make test-endpoint-correlation`` passed, so a session fails on a build
folder without the final database, and the comparison fails on a list with
an unparsed slack and on a missing list:

.. code-block:: text

    endpoint-slacks corr_tile final SS setup: FAIL no file build/correlation/test/empty/corr_tile/final.odb
    endpoint-correlation test: FAIL build/correlation/test/unparsed.txt:2: unparsed slack 'n/a'
    endpoint-correlation test: FAIL cannot read build/correlation/test/missing.txt: No such file or directory

Each session times the functional mode at one corner alone, setup at SS and
hold at FF, because with several corners in one session OpenSTA can mix
their clock latencies, and it reads a SPEF for one corner only unless told
otherwise. The estimate is the global route stage's database with
the stage's own routing guides, which the database keeps from the stage's
last route. The session reads the constraints before and after the estimate,
as the stage does, since the estimate prices clock nets by the clock layers
and the constraints ask for clock arrivals while they are read. The final
is the final database with ``final.spef``, timed twice: once in the layout
tool, as the estimate is, and once in OpenSTA from the final netlist, as
the sign-off times it.

The endpoints are the timer's path ends: register data and scan inputs
(D and SI), clock-gate enables (ENA), macro input pins and output ports.
Every endpoint was found in both lists, so the top's 56 ECO cells added no
endpoint. The hold lists of the top lack six synchronizer first stages,
which are not timed for hold.

=========  =======  =======  =====  ==============================  =====
Level      D        SI       ENA    Macro pins                      Ports
=========  =======  =======  =====  ==============================  =====
corr_tile  4,734    4,734    49     none                            160
ahvaz_sdm  7,261    6,975    131    804 tile, 464 SRAM              380
=========  =======  =======  =====  ==============================  =====

Results
-------

A change is the final slack less the estimated one, so a fall is negative.
An endpoint is near the margin when its estimated slack is at most the
margin plus 10 ps. All figures are in ps, and the sign-off figures come
from *Release 1.2*.

corr_tile (setup margin 5 ps, hold margin 8 ps):

============================  ===========  ===========  ===========  ===========
Figure                        Setup SS,    Setup SS,    Hold FF,     Hold FF,
                              layout tool  OpenSTA      layout tool  OpenSTA
============================  ===========  ===========  ===========  ===========
Worst slack, estimate         +33.1        +33.1        +8.2         +8.2
Worst slack, final            +44.9        +46.2        +5.6         +5.6
Worst slack, sign-off         +46.2        +46.2        +5.6         +5.6
Mean change                   +5.55        +6.02        -0.61        -0.11
Standard deviation            6.09         7.43         2.18         2.55
0.1% quantile                 -6.38        -6.12        -18.83       -7.93
1% quantile                   -3.78        -3.73        -6.23        -4.82
5% quantile                   -1.22        -1.18        -3.73        -3.45
Worst fall                    -19.98 (a)   -7.55 (b)    -29.50 (c)   -13.80 (c)
Endpoints near the margin     none         none         2,148        2,148
Near, final below 0                                     0            0
Near, smallest final                                    +5.6         +5.6
Near, worst fall                                        -6.45        -6.47
Near, falls over the margin                             0            0
============================  ===========  ===========  ===========  ===========

(a) ``drain_data[29]``, 281.1 to 261.2. (b)
``u_context_file.g_entry[3].stored[92]$_DFF_P_/SI``, 699.1 to 691.6. (c)
``drain_data[102]``, from 96.2.

ahvaz_sdm (setup margin 5 ps, hold margin 4 ps):

============================  ===========  ===========  ===========  ===========
Figure                        Setup SS,    Setup SS,    Hold FF,     Hold FF,
                              layout tool  OpenSTA      layout tool  OpenSTA
============================  ===========  ===========  ===========  ===========
Worst slack, estimate         +13.1        +13.1        +1.1         +1.1
Worst slack, final            +19.8        +19.3        -0.6         +1.9
Worst slack, sign-off         +20.9        +20.9        +1.9         +1.9
Mean change                   +13.76       +15.31       -2.30        -1.45
Standard deviation            19.13        19.46        7.56         9.30
0.1% quantile                 -77.83       -40.21       -38.57       -37.95
1% quantile                   -35.18       -22.23       -26.62       -26.58
5% quantile                   -6.16        -2.76        -18.99       -19.04
Worst fall                    -89.63 (d)   -57.24 (e)   -51.72 (f)   -50.05 (g)
Endpoints near the margin     2            2            386          386
Near, final below 0           0            0            12           0
Near, smallest final          +19.8        +19.3        -0.6         +1.9
Near, worst fall              +6.35        +5.79        -7.36        -7.36
Near, falls over the margin   0            0            38           2
============================  ===========  ===========  ===========  ===========

(d) ``mem_wr_out[29]``, 291.5 to 201.9. (e)
``u_engine.u_merge.level_q[0][13]$_DFF_P_/D``, 416.1 to 358.9. (f)
``scan_out[5]``, 200.9 to 149.1. (g) ``u_tile_5/sample_valid``, 214.8 to
164.8.

The top's hold falls most at the macro pins, by 12.6 ps on average over
the 1,268 of them, where the registers' D pins lose 1.8 ps and the SI pins
0.6 ps. The end of the top's hold comparison in OpenSTA reads:

.. code-block:: text

    other pins            1268, mean -12.60 ps, worst -50.05 ps at u_tile_5/sample_valid
    ports                 380, mean +29.17 ps, worst -27.93 ps at scan_out[5]
    near the margin       386 estimated within 4 + 10 ps; final below 0: 0, smallest final 1.9 ps
    their falls           worst -7.36 ps, 2 fell more than the 4 ps margin
    near                  u_engine.u_merge.level_q[0][70]$_DFF_P_/SI 12.9 to 5.5 ps (-7.36)
    near                  u_crossing.u_stage2_bit[100].u_flop/SI 12.7 to 8.2 ps (-4.53)
    near                  u_engine.u_buffer.gen_row[0].taps[30]$_DFF_P_/SI 12.7 to 9.3 ps (-3.42)

Setup falls only where there is slack to spare. With the band widened to
50 ps (``python3 scripts/endpoint_correlation.py --band 50`` on the setup
lists in OpenSTA, margin 5), each of the 40 tile endpoints and the 258 top
endpoints estimated within 55 ps gained slack, by at least 6.05 and 2.50 ps.

The margins, endpoint by endpoint
---------------------------------

The tile's hold margin of 8 ps is borne out. Of the 2,148 endpoints
estimated within 18 ps, none fell by more than 6.5 ps, in either timer, and
none ended below +5.6 ps.

The tile's setup margin of 5 ps is not tested by this layout, since no
endpoint was estimated within 15 ps (the worst was +33.1). Every endpoint
within 55 ps gained slack, so the estimate is pessimistic where it matters.

The top's setup margin of 5 ps is borne out. Its two endpoints near the
margin gained 5.8 and 57.4 ps in OpenSTA, and every endpoint within 55 ps
gained slack. The large falls (1% of the endpoints by more than 22 ps) are
all on endpoints estimated above 55 ps.

The top's hold margin of 4 ps is not borne out. Two of its 386 endpoints
near the margin fell by more than 4 ps in OpenSTA, ``level_q[0][70]`` by
7.4 ps and ``u_stage2_bit[100]`` by 4.5 ps, both scan inputs. They ended
at +5.5 and +8.2 ps because they had been estimated at +12.9 and +12.7, so
sign-off did not miss. An endpoint estimated at the margin with the same
fall would have missed by 3.4 ps. In the layout tool's own timing, 38
endpoints near the margin fell by more than 4 ps and twelve ended below 0,
all of them crossing-bus outputs (``mem_wr_out``). Of the 38, 36 are ports,
whose slacks that timer reads otherwise (see below), and the other two are
the same scan inputs.

Findings for the next change:

- The top's hold margin would need about 7.5 ps to cover the worst fall
  seen near it, and the tile's 8 ps would do. The macro pins at the top
  fall by 12.6 ps on average, so they would need more than the registers
  if they came near the margin.
- At SS the setup estimate is pessimistic near the margin at both levels,
  so the 5 ps setup margin is more than this measurement asks for.

The estimate against the stage's own report
-------------------------------------------

The global route stage reports its scenes in one session, on the routes it
holds in memory, where these sessions time one corner on the guides it
saved (its ``global_route.timing.rpt`` of the same build):

=========  ================  =============  =============
Level      Figure            Stage report   Estimate here
=========  ================  =============  =============
corr_tile  setup SS          +32.8          +33.1
corr_tile  hold FF           +8.2           +8.2
ahvaz_sdm  setup SS          +15.6          +13.1
ahvaz_sdm  hold FF           +2.4           +1.1
=========  ================  =============  =============

The stage's repair log ends on ``u_engine.u_coherent.sum[31]`` at
+15.56 ps, which is the top's worst setup endpoint here too.
The top's worst hold here is at the crossing-bus outputs ``mem_wr_out[13]``
to ``[15]``, whose output delays count from the register nearest the mean
clock arrival. That register is chosen over both corners in the stage and
at one corner here, which is the likely cause, not traced further.

Our first try (commit 5e39486, same command) routed the global route
stage's database again in a session loaded as the stage loads itself. The
router weighs each net by its slack, and on the repaired top it came out
otherwise. The worst setup slack at SS was -9.6 ps at
``u_engine.u_coherent.drain_sums[15]``, where the stage had reported +15.6,
and hold at FF was -2.0. Commit 4f902ea went over to the guides kept in the
database.

Timer differences
-----------------

The two timers nearly agree on register and macro pins, whose mean changes
differ by at most 0.6 ps between the columns, and part on ports. On the
final layout, the layout tool reads the ports' slacks lower than OpenSTA by
25.4 ps on average for the tile's setup and 28.0 ps for the top's hold, the
difference of the ports' mean change between the two columns. For example
``cfg_rdata[0]`` has +271.4 ps of setup in the layout tool and +297.3 in
OpenSTA, and ``mem_wr_out[47]`` -0.6 ps of hold against +36.3. In path
reports of a scratch session, the layout tool took the reference register's
clock on the other side of the derates from the launch, with a reconvergence
credit, and picked another reference register than OpenSTA and the
sign-off. On register paths, the full adders' carry arcs (``FAx1`` to
``CON``) read about 6 to 8 ps slower in the layout tool, which puts
``sum[31]`` at +45.2 ps there and +70.6 in OpenSTA.

This bears on the flow. The top's ECO stage added 56 hold buffers, and the
final netlist has every one of them between a crossing-bus third-stage flop
(``u_crossing.u_stage3_bit[*].u_flop``) and its ``mem_wr_out`` output
buffer. The layout tool read those outputs below its 1 ps ECO margin, where
OpenSTA reads them at +36 ps and *Release 1.2* gives them +35.8 ps. The
global route stage's hold repair at the top also ended at +2.36 ps in its
own log, short of its 4 ps margin, and left the rest to the ECO stage.

OpenSTA on the final files gives the sign-off's worst slacks for the tile
and for the top's hold, but +19.3 ps for the top's setup against the
sign-off's +20.9 ps, on the same path from ``mem_wr_in[137]``. That 1.6 ps
was not traced.

What was not measured
---------------------

- The shift mode, hold at SS, setup at FF and the typical corner.
- The ECO stage's own margins (1 ps at the top, 6 ps in the tile).
- Hold inside the tiles in the top's flat timing, for which the tile's
  margin keeps 6 ps of its 8.
- The stage's routes as it held them in memory after its repair, which
  the saved guides stand in for.
- The causes of the timer differences, seen on single paths only, and of
  the top's 1.6 ps setup gap to the sign-off.
- A session that finds no endpoints, which the script fails, was not
  tried.

Release 1.3's layouts at 800 ps
-------------------------------

The same comparison ran on release 1.3's layouts (the build of commit
4befc3d, whose final DEFs the release run gave byte for byte), with
``CLK_CORR_PERIOD=800`` so that every session timed the 1.25 GHz grade. The
top's global route stage now repairs hold to 8 ps.

============================  ==================  ====================  ======================================
Check                         Near the margin     Worst fall            Fell more than the margin
============================  ==================  ====================  ======================================
Tile setup at SS, 5 ps        none                n/a                   n/a
Tile hold at FF, 8 ps         2,372               -4.7 ps               none
Top setup at SS, 5 ps         91                  -6.1 ps (OpenSTA      7 (OpenSTA 4); final at least +4.1 ps
                                                  -5.7)                 (+4.6)
Top hold at FF, 8 ps          1,458               -6.9 ps (OpenSTA)     none
============================  ==================  ====================  ======================================

The top's 8 ps hold margin is borne out endpoint by endpoint, and the
tile's margins are as in release 1.2. The top's 5 ps setup margin is not
quite: four endpoints fell by up to 5.7 ps in OpenSTA, all of them crossing
bus inputs estimated at about 14.5 ps, which ended near +9 ps. In the
layout tool the top's final hold reads -12.0 ps on 240 endpoints, all of
them ``mem_wr_out`` outputs, which its flow now leaves to the sign-off (OpenSTA reads
the same layout at +1.0 ps worst).
