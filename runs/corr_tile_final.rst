corr_tile final layout, GDS and views
======================================

The final stage fills every gap of the rows with decap and filler cells and
writes ``final.odb`` and ``final.def`` before any extraction, because
extraction drops the router's patches. The fill comes in all three
flavours. The first try, with RVT fill alone, stopped at once because no
filler was found for the LVTN implant, as a gap takes the implant of the
cells beside it (the message is in ``tools/logs/corr_tile_final.txt``). The
taps stay where the floorplan put them.

GDS
---

The GDS is the final DEF streamed by KLayout with the layer map of the kit's
technology file, and the kit's cell layouts put in place of the LEF views
(``flow/lib/merge_gds.py``). The technology file names its LEF relative to
the flow's own folder, so the script gives the LEF files with full paths.
Signal pins come out on M3 (30/251) with their labels (30/2), and the supply
pins on M5 (50/251, 50/2). The sign-off traces pin and drawn datatypes alike,
so no pin shape had to be copied. KLayout warns that the DEF's 1 nm unit is
coarser than the kit's 0.25 nm database unit, which only rescales.

.. code-block:: text

   gds: corr_tile from build/corr_tile/final.def, 219243 instances

Views
-----

Each corner's Liberty view is written in a session with only that corner's
libraries, from the routed database with extracted parasitics, and from a
copy of the functional SDC without its ``set_driving_cell`` line, so the
driver at the top is not counted twice. The abstract is written in the SS
session.

=========================  ==========================  =========================
View                       SS                          FF
=========================  ==========================  =========================
File                       ``corr_tile_SS.lib``        ``corr_tile_FF.lib``
drain_valid clock to Q     362 ps (first load)         186 ps (first load)
sample_index[2] hold       169 ps                      91 ps
=========================  ==========================  =========================

The abstract ``corr_tile.lef`` is 60.75 by 96.12 um. Its 235 signal pins are
on M3 at the north edge, and VDD and VSS are the eleven M5 straps each.

In the view sessions, without the driving cell, the tile reads +32.2 ps of
setup and +20.3 ps of hold at SS, and +10.2 ps of hold at FF. Before the
port buffers were kept (see the route record), the same sessions read hold
at -14.0 ps (SS) and -5.4 ps (FF) on inputs that drove logic directly, which
an ideal input edge reaches sooner.

Not checked here: the top has not yet read the routed views, so the flat
timing of a tile in place, which the top's record will give, is still open.
