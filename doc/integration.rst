Ahvaz-SDM integration notes
===========================

Ahvaz-SDM is the receiver's correlator, a hard block of 471.3 x 229.0 um in
ASAP7 with its long side north. The front end feeds it samples on the west edge,
the host configures it over APB on the west edge, and it streams metrics to the
integrity processor on the east edge. The memory write bus from the acquisition
engine enters on the north edge and leaves on the south edge three cycles
later. Ports and registers are specified in *Ahvaz-SDM interface*, and the
design and floorplan in *Ahvaz-SDM specification*. *Ahvaz-SDM pin map* gives
every pin group of both levels by edge, with its layer, span and pitch.

The layouts described here are those of release 1.0, commit 1cb95be, built
from a clean clone by its release run, unless a section names a later
release; section "After release 1.3" gives the clock figures of the layouts
now in the tree.
Release 1.0's final DEFs are byte-identical to those of commit e84a395. Figures name the run that made them.

Clocks and resets
-----------------

==============  ==============================  ================================
Input           Needs                           Minimum reset low time
==============  ==============================  ================================
``clk_corr``    889 ps functional (800 ps at
                the 1.25 GHz grade), 10 ns
                in scan shift
``pclk``        10 ns, asynchronous to
                ``clk_corr``
``rst_corr_n``  active low, may be asserted     32 ``clk_corr`` and 4 ``pclk``
                and released at any time        cycles, whichever is longer
                                                (40 ns at the nominal clocks)
``presetn``     active low, may be asserted     4 ``pclk`` cycles
                and released at any time
==============  ==============================  ================================

The block synchronizes both resets itself, so the chip does not need to align
them to a clock. ``rst_corr_n`` passes a two-flop synchronizer and then a
four-stage register pipeline along the spine to the tiles, and the engine has
a two-flop synchronizer of its own. The ``pclk`` side sees the first pipeline
stage through another two-flop synchronizer. ``presetn`` passes a two-flop
synchronizer in the bridge. The minimum low times cover these depths with
margin. They agree with the RTL (``reset_tree`` and ``apb_bridge``) and with
*Ahvaz-SDM interface*, section "Clocks and resets", which also says what each
reset alone does and when traffic is accepted after it. The two domains can be
reset separately. The metric consumer must be reset together with the
``clk_corr`` domain, because that reset can cut a record that is partly sent.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The tables give the arrival of the rising clock edge at the clock pins, in ps
from the block's clock port, on the final layouts with extracted wires. They
are nominal figures at each corner, so the constraints' 5% on-chip derates are
left out. The port is driven by the constraints' driver
(``BUFx2_ASAP7_75t_R``, about 5 ps at SS). Port registers are the registers
that capture an input's paths or launch an output's, found by the timer
through the arcs that the functional constraints leave enabled. The scan
ports' registers are listed apart, because those ports carry no function in
that mode. The figures were measured by ``make clock-figures``
(``scripts/clock_figures.tcl``, one timing session a level and corner) at
commit 360ddae on the layouts of e84a395, and again with equal results by
the release 1.0 run of commit 1cb95be, and are written
to ``build/LEVEL/clock_figures_CORNER.txt``.

=======================  ============  ======  =====  =====  =====  =====  ====
Pins                     Clock         Corner  Count  Min    Mean   Max    Skew
=======================  ============  ======  =====  =====  =====  =====  ====
Tile port registers      ``clk_corr``  SS      950    264.8  267.6  272.8  8.0
Tile port registers      ``clk_corr``  FF      950    136.3  139.7  146.0  9.7
Tile, every register     ``clk_corr``  SS      4,734  264.3  269.1  275.1  10.8
Tile, every register     ``clk_corr``  FF      4,734  136.3  142.6  149.5  13.2
Top port registers       ``clk_corr``  SS      651    642.7  653.3  679.8  37.1
Top port registers       ``clk_corr``  FF      651    342.4  350.4  358.4  16.0
Top scan port registers  ``clk_corr``  SS      7      672.6  681.6  711.6  39.0
Top scan port registers  ``clk_corr``  FF      7      353.1  357.6  370.9  17.8
Top port registers       ``pclk``      SS      81     96.3   97.0   97.8   1.5
Top port registers       ``pclk``      FF      81     49.9   50.7   51.3   1.4
Top, every own register  ``clk_corr``  SS      7,157  642.7  680.3  715.3  72.5
Top, every own register  ``clk_corr``  FF      7,157  342.4  359.1  378.0  35.6
Tile clock pins          ``clk_corr``  SS      12     389.4  406.0  411.8  22.4
Tile clock pins          ``clk_corr``  FF      12     213.3  219.4  227.4  14.1
SRAM clock pins          ``clk_corr``  SS      8      697.1  717.4  725.8  28.7
SRAM clock pins          ``clk_corr``  FF      8      367.7  372.7  376.7  9.0
=======================  ============  ======  =====  =====  =====  =====  ====

Skew is the maximum less the minimum. The top's earliest port registers are
third stages of the crossing bus, fixed under their pins at the south edge,
and its latest is ``metric_valid``'s register at the east edge. The scan port
registers are the last own flops of chains 0 to 6, which lie in the spine and
the engine (the chains' inputs lead into the tiles). The metric output's clock gate, which
``metric_ready`` enables, is clocked at 598.3 ps at SS and 315.8 ps at FF.

Each tile's flops are reached through its clock pin and then the tile's own
tree, which takes 264.3 to 275.1 ps at SS and 136.3 to 149.5 ps at FF from the
tile's pin (the tile's figures above). Added together, the tile flops of the
whole block are clocked between 653.7 and 686.9 ps at SS (33.2 ps of skew) and
between 349.6 and 376.9 ps at FF (27.3 ps). The tile's own figures count its
port driver, where the top drives the pin from a tree buffer, so the sums
are high by about 5 ps at SS. ``make clock-figures`` does not check that
the clock nets carry parasitics.

========  ======  ===============  ======  ===============
Tile      Pin SS  Flops SS         Pin FF  Flops FF
========  ======  ===============  ======  ===============
0         408.9   673.2 to 684.0   227.4   363.7 to 376.9
1         389.6   653.9 to 664.7   213.4   349.7 to 362.9
2         411.7   676.0 to 686.8   220.1   356.4 to 369.6
3         410.1   674.4 to 685.2   218.8   355.1 to 368.3
4         407.3   671.6 to 682.4   218.6   354.9 to 368.1
5         408.3   672.6 to 683.4   218.1   354.4 to 367.6
6         408.5   672.8 to 683.6   218.3   354.6 to 367.8
7         407.2   671.5 to 682.3   218.4   354.7 to 367.9
8         410.3   674.6 to 685.4   218.9   355.2 to 368.4
9         411.8   676.1 to 686.9   220.2   356.5 to 369.7
10        389.4   653.7 to 664.5   213.3   349.6 to 362.8
11        408.9   673.2 to 684.0   227.3   363.6 to 376.8
========  ======  ===============  ======  ===============

Tiles 1 and 10, which share the second column of the spine, get the clock
about 20 ps before the others at SS and 6 ps before most of them at FF.

Sample streams
--------------

The front end drives ``sample_valid``, ``sample_lower`` and ``sample_upper`` from
``clk_corr`` registers, with at most 355 ps from the clock edge to the block's
pins. The block needs at least 10 cycles between samples. A sample that comes
sooner is dropped and counted in ``EARLY_COUNT``, and the block keeps no buffer to
catch up. Samples from a front end on another clock must be brought into
``clk_corr`` outside the block.

APB
---

The block is an APB3 slave on ``pclk`` with a 5 ns budget at its pins for inputs
and outputs. Every access crosses to ``clk_corr`` and back, so the host sees wait
states on every access. A normal access has a setup cycle and five or six access
cycles, one more when it is held after ``presetn`` rises, and one refused while the
``clk_corr`` domain is in reset has two when its setup cycle is ``pclk`` cycle 4 or
later after ``rst_corr_n`` falls.
``apb_pslverr`` is only raised for an access made while the ``clk_corr`` domain is
in reset. Status is polled, since the block has no interrupt.

Metric stream
-------------

The stream is a 64-bit valid/ready interface timed at 310 ps outside the block
for ``metric_data``, ``metric_valid`` and ``metric_ready``. ``metric_ready`` may be
held low for as long as the consumer needs. The block never stalls its
correlation for it. Its 16-beat FIFO holds records until they can leave, and a
record that does not fit whole is dropped and counted in ``DROP_COUNT``.

A record is nine beats (``TAPS`` = 20), so the FIFO holds one record, and the next
is admitted only when at least two beats of the one before have left. A record
becomes readable with its last beat, about 32 cycles after its first. At the
highest record rate, one record for every drain of every signal, records start at
least 94 cycles apart, so a stall of up to about 55 cycles after a record becomes
readable loses nothing when ``metric_ready`` is otherwise high. A longer stall can
cost the next record. Each beat carries the signal number and the slot's
assignment number, which software uses to match records to the satellite it
programmed.

Crossing bus
------------

``mem_wr_in[287:0]`` enters on the north edge and ``mem_wr_out[287:0]`` leaves on
the south edge exactly three ``clk_corr`` cycles later, with no reset, enable or
logic. The neighbours have 445 ps outside the block at each end. Both pin rows
are on M7 and spread over the width of the tile array, one bit every 1.28 or
1.344 um (1.334 um on average) between 24.848 and 408.272 um from the block's
west edge, with each bit's input and output at the same x, so the acquisition engine above and the memory controller
below can route straight in and out. Inside, the bus runs on M7 over the tiles.
The bus keeps flowing while the block is in reset. In scan shift mode the output
shows scan chain content, so the memory controller must not act on it then.

Scan
----

``scan_en`` is 0 in functional mode. In shift mode both clocks run at 100 MHz.
The block has eight chains, each within one clock. Chains 0 to 6 are on
``clk_corr``. Each passes through six or seven of the tiles' chains in tile order
and ends in a share of the top's own flip-flops, which makes the seven chains equal
to within one flip-flop (9,096 or 9,097). Chain 7 holds the 86 ``pclk`` flip-flops
of the APB bridge and is shifted by ``pclk``. A full load therefore takes 9,097
shift cycles, about 91 us at 100 MHz. The lengths below were measured by
the scan shift check on the routed netlists, and they are the lengths that the
top's global placement wrote for the current layout. The own flip-flops are
the difference between a chain's length and the lengths of the tile chains it
passes (1,183 or 1,184 each). *Ahvaz-SDM interface*, section
"Scan chains", says how the tile chains are cut into runs.

=====  ============  ==============================================  ==============  ======
Chain  Clock         Tile chains passed                              Own flip-flops  Length
=====  ============  ==============================================  ==============  ======
0      ``clk_corr``  tile 0 chains 0 to 3, tile 1 chains 0 to 2      812             9,096
1      ``clk_corr``  tile 1 chain 3, tile 2 chains 0 to 3,           812             9,097
                     tile 3 chains 0 and 1
2      ``clk_corr``  tile 3 chains 2 and 3, tile 4 chains 0 to 3,    813             9,097
                     tile 5 chain 0
3      ``clk_corr``  tile 5 chains 1 to 3, tile 6 chains 0 to 3      811             9,096
4      ``clk_corr``  tile 7 chains 0 to 3, tile 8 chains 0 to 2      813             9,097
5      ``clk_corr``  tile 8 chain 3, tile 9 chains 0 to 3,           812             9,097
                     tile 10 chains 0 and 1
6      ``clk_corr``  tile 10 chains 2 and 3, tile 11 chains 0 to 3   1,996           9,097
7      ``pclk``      none                                            86              86
=====  ============  ==============================================  ==============  ======

Chains of odd length return the stream inverted, since every scan flip-flop
has an inverted output. The first stage of
the crossing bus is on no chain. It is loaded from ``mem_wr_in`` and observed
through the second stage.

Pins
----

The block's pins are on M4 on the west and east edges and on M7 on the north
and south edges, where the crossing bus enters and leaves. The west edge
carries the clocks, resets, samples, scan and APB pins, with ``clk_corr`` at
114.492 um from the south edge, level with the spine. The metric stream leaves
the east edge between 207.6 and 226.3 um. The tile's 235 signal pins are on M3
along its own north edge. The bottom row of tiles is placed R0 and the top row
MX, so every tile's pins face the spine. *Ahvaz-SDM pin map* lists each group
with its span and pitch. It is generated by ``make pin-map``
(``scripts/pin_map.py``) from the final DEFs, and the own check
``check-pin-map`` held it to those of the release 1.0 run.

Power
-----

Each level has one supply pair, VDD and VSS (0.7 V at TT). The block uses every
layer of the kit up to M9, so chip signals should be routed around it. The
chip's grid joins the block at its M9 straps. Inside, the mesh reaches the
tiles' M5 straps and the SRAMs' M4 bars through via stacks.

=========  ===============================  ======================================
Level      Supply pins (from the LEF)       Grid (from the level's ``pdn.tcl``)
=========  ===============================  ======================================
Top        43 VDD and 44 VSS straps on M9,  M1 and M2 rails (0.018 um, 0.54 um
           vertical, 1.6 um wide, 10.8 um   pitch), M5 straps over the top's rows
           pitch for each net, from 2.151   (0.12 um, 5.4 um pitch) and over the
           to 226.809 um                    SRAMs (2.16 um pitch), M8 mesh
                                            (1.2 um, 5.4 um pitch), M9 mesh
Tile       11 VDD and 11 VSS straps on M5,  M1 and M2 rails (0.018 um, 0.54 um
           vertical, 0.12 um wide, 5.4 um   pitch), and the M5 straps
           pitch for each net, from 1.071
           to 95.049 um
=========  ===============================  ======================================

The static drop limit is 3% of the supply on each rail, measured from the
block's M9 pins, split as 2% in the top and 1% in the tiles. The chip's own
grid drop comes on top of that. The figures below come from the release 1.0
run of commit 1cb95be (``make signoff``, which runs the sign-off command on
each level whole), and equal those of commit e84a395. The power is that of the TT corner on the activity of
the bench's ``workload`` run, and the drop is static, with ideal supplies at
the pins.

==========================  ====================  ==================================
Figure                      Tile                  Top
==========================  ====================  ==================================
Static drop, VDD            0.141% (0.98 mV)      0.587% (4.11 mV, in ``u_tile_0``),
                                                  estimate
Static drop, VSS            0.146% (1.02 mV)      0.755% (5.29 mV, in ``u_tile_0``),
                                                  estimate
Limit                       1%                    2%
Power, whole level          5.113 mW              112.95 mW, estimate
Tiles                                             61.36 mW (12 x 5.113 mW, the
                                                  tile's own run)
SRAMs                                             37.23 mW, estimate (8 x 3.15 mW
                                                  from their typical Liberty, and
                                                  12.0 mW more, which matches the
                                                  1.5 mW a macro of the top's
                                                  sign-off settings)
The top's own cells                               14.37 mW
==========================  ====================  ==================================

The top's drop and power rest on the SRAMs' typical-only views and on the
fixed figure for them, so they are estimates. The drop is computed with each
tile drawing the 5.113 mW of its own run. The split of the top's power is
read from the sign-off's instance power list and its macro power figure
(98.59 mW for the tiles and SRAMs together).

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout and collects them
under ``build/handoff/ahvaz_sdm/`` for the block and ``build/handoff/corr_tile/``
for the tile, each with a ``MANIFEST`` of their SHA-256 hashes. The block's
netlist and SPEF hold the tiles as instances, so a flat analysis reads the
tile's netlist and SPEF beside them (``make flat-timing`` does this). The
block has no typical view, because its SRAMs and tiles have no view set for a
typical session of the top. The tile's typical view is read by the block's
sign-off for power and clock slew.

========================================  =====  ===============  =================================  ==========================================
File                                      Level  Corner or mode   Made by                            Checked by
========================================  =====  ===============  =================================  ==========================================
``LEVEL.gds``                             both                    the GDS merge (KLayout) of the     sign-off ``drc`` and ``lvs`` (the GDS
                                                                  final DEF with the kit's cell      against the database, the rule deck,
                                                                  layouts and, at the top, the       wells, labels, shorts and opens), and
                                                                  tile's GDS, with the SRAMs left    the view read-back (KLayout's pins
                                                                  as empty cells                     against the netlist's ports)
``LEVEL.lef``                             both                    the views stage, an abstract of    the view read-back (the placer's pins
                                                                  the final database                 against the netlist's ports), and for
                                                                                                     the tile also the top's sign-off
                                                                                                     ``macros`` (``lef``, ``liberty`` and
                                                                                                     ``model``)
``corr_tile_SS.lib``, ``_TT``, ``_FF``    tile   SS, TT, FF,      the views stage, a timing model    the top's sign-off, which times the
                                                 functional       of the final database with         block by them (``slack``, ``clocks``,
                                                 mode             extracted wires, one session a     ``electrical``, ``macros``), flat
                                                                  corner                             timing, which uses the tile's netlist
                                                                                                     instead, and the view read-back
``ahvaz_sdm_SS.lib``, ``_FF``             top    SS, FF,          the views stage, as above          the view read-back (the timer's pins
                                                 functional                                          against the netlist's ports)
                                                 mode
``LEVEL.v``                               both                    the hand-off stage, the netlist    flat timing, hand-off timing, and the
                                                                  of the final database              view read-back, which takes its ports
                                                                                                     as reference
``LEVEL.spef``                            both   one extraction   the hand-off stage, OpenROAD's     flat timing (every loaded net
                                                 for every        extraction from the final DEF      annotated), and hand-off timing
                                                 corner           with the kit's rules and via
                                                                  resistances
``LEVEL.MODE.CORNER.sdc``                 both   func, shift;     ``make handoff-sdc``, which        hand-off timing (``make
                                                 SS, TT, FF       writes ``constraints/LEVEL.MODE``  handoff-timing``), in which the
                                                                  ``.sdc`` with the final tree's     hand-off netlist, SPEF and Liberty
                                                                  reference register written out     must give the sign-off's WNS, and
                                                                                                     each port the worst setup and hold
                                                                                                     slack of the level's own
                                                                                                     constraints, within 1 ps in each
                                                                                                     mode at SS and FF, and the
                                                                                                     constraints themselves by the
                                                                                                     sign-off's ``sdc``, ``constrained``
                                                                                                     and ``exceptions``
``LEVEL_1250.MODE.CORNER.sdc``            both   func, shift;     as above, for the 1.25 GHz         hand-off timing at 800 ps (``make
                                                 SS, TT, FF       grade                              handoff-timing-1250``), against the
                                                                                                     sign-off runs of that grade
``MANIFEST``                              both                    ``make handoff``                   the SHA-256 of every file above
========================================  =====  ===============  =================================  ==========================================

The files of the 1.25 GHz grade, ``LEVEL_1250.MODE.CORNER.sdc``, are new in
the hand-off set, and the MANIFEST lists them beside the mission grade's.
Every hand-off SDC gives clk_corr's functional period as a number, 889 ps in
the mission grade's files and 800 ps in the new ones, where the committed
constraints read it from ``CLK_CORR_PERIOD``. Both grades share the
reference registers, which follow the clock tree and not the period.

The view read-back is part of ``make handoff``. It reads the LEF with the
placer, each Liberty with the timer and the GDS with KLayout, and compares
their pins with the netlist's ports bit by bit, with their directions. The
GDS must have the level's name as its top cell, its die area on the kit's
boundary layer equal to the LEF's size, and a label on a pin shape for every
port. The pin labels are on the label purpose (datatype 2) of each metal,
where the kit's own cells put theirs on datatype 251, so an LVS deck for the
chip must read the blocks' labels from datatype 2. In the release 1.0 run,
the read-back passed with 235 ports at the tile and 757 at the top, and
``make handoff-timing`` matched the sign-off's setup and hold WNS within
0.001 ps in both modes at SS and FF at both levels.

The read-back has limits. It does not read the SPEF or the SDC files back,
and a Liberty bus bit without its pin group is caught only by its zero
capacitance. Its failing-input test runs on the tile only. The unconnected
ports (tile ``cfg_addr[1:0]``, top ``apb_paddr[1:0]``) have pin shapes and
labels but no drawn metal.

The hand-off SDC files need no file of this repository and nothing from the
sign-off command. They are read after
the netlist, the Liberty and the SPEF of one corner, with the clocks
propagated. Each names the final tree's register nearest the mean clock
arrival at that corner as the ``-reference_pin`` of its port delays, and
that register differs between corners, so each corner has its own file. To
time the shift mode, the kit's clock gate cells must be read without the
condition ``(ENA) + (!ENA * SE)`` on their CLK to GCLK arcs. With it, and
``scan_en`` held at 1, OpenSTA turns the rising arc off and clocks the gated
registers on the falling edge alone, and the tile's shift setup then reads
3.6 ns high. The hand-off timing check reads copies
of the kit's SEQ libraries with that condition taken out, and the sign-off's
timing does the same.

The hand-off timing check holds two things in each mode at SS and FF. The
worst setup and hold slack with the hand-off SDC alone must be the
sign-off's within 1 ps. A worst slack moves only when the worst path
changes, so the check also times the level's own constraints in a session
of their own, against the built tree as the sign-off reads them, and holds
each port's worst setup and hold slack with the hand-off SDC to theirs
within 1 ps, and a port timed in one and not in the other fails. The own
constraints are timed in OpenROAD on the final DEF, because the sign-off's
``at_mean_arrival`` leaves the macros out of the mean clock arrival only
where a database tells it which cells are macros. The failing-input test takes the
configuration bus's maximum input delay out of the tile's SS file, and the
check must fail and name a configuration port. On the rebuild of commit
7af1aba, the check of commit 0d5b1fc found every port of both levels
0.000 ps apart in both modes at SS and FF.

The files that the views are taken from, the final DEF and GDS of each
level, passed these parts of the sign-off command in the release 1.0 run:
``placement``, ``macros`` (at the top), ``grid``, ``routing``,
``parasitics``, ``corners``, ``slack``, ``clocks``, ``electrical``, ``sdc``,
``constrained``, ``exceptions``, ``power``, ``ir``, ``drc``, ``lvs``, ``equiv``,
``rtl`` and ``gatesim``, and then ``signoff run --release`` passed at both
levels with nothing open. The clocks part held the port registers' clock
arrival within 44.45 ps of their mean at SS (34.2 ps at the top and 5.3 ps
in the tile), by its own measure.

The SRAMs have a typical timing model only. Their paths inside the block carry a
10% derate and their timing figures are estimates. No port path passes through
an SRAM, and the top's worst setup and hold paths in the release sign-off (a
tile's drain output into the drain buffer at SS, and a scan link between two
drain buffer stages at FF) do not touch one.

Release 1.1
-----------

Release 1.1 is release 1.0's top with ``STATUS.saturated``, ``SAT_COUNT`` and
ID revision ``8'h02``, made as a functional ECO on the released layout. The
register map and the cycle at which a saturated record is flagged and counted
are in *Ahvaz-SDM interface* as the release's patch changes it, section
"Saturated records". Nothing that integration sees at the pins changes: the
ports, pin shapes, pin order and outline are release 1.0's, and so is every
released cell's place, the clock tree but for 20 new registers, and the mesh
on M8 and M9 (the ECO sign-off's ``frozen`` part). The tiles and SRAMs are the
same, so the tile's hand-off set is release 1.0's.

``make eco-handoff`` writes the top's set under build/eco/handoff/ahvaz_sdm/,
read back and hashed as for release 1.0. Against release 1.0's top set:

===============================  ==========================================================
File                             Against release 1.0
===============================  ==========================================================
``ahvaz_sdm.lef``                the same file
``ahvaz_sdm.gds``                changed: the new and removed cells and their wires
``ahvaz_sdm.v``                  changed: 584 cells added and 434 dead gates removed
``ahvaz_sdm.spef``               changed, as the netlist
``ahvaz_sdm_SS.lib``, ``_FF``    changed: the models are written again from the new layout
``ahvaz_sdm.MODE.CORNER.sdc``    changed: the register nearest the mean clock arrival, and
                                 that mean (670.3 against 666.3 ps at SS, 358.6 against
                                 356.8 ps at FF in func)
===============================  ==========================================================

The files are written without a date, so a rebuild from the same commit gives
the same MANIFEST. The figures of release 1.1 are in the run record *Release 1.1*.

Release 1.2
-----------

Release 1.2 has release 1.1's function and recovers power and area. The
tile's slot configuration registers are clock-gated, and both levels were
placed and routed again inside their released outlines, with every port and
pin where release 1.1 has it (the sign-off's ``frozen`` part holds ports,
pins, pin order and outline to the rebuilt release DEFs). Both LEFs are
byte-identical to release 1.1's, so the chip's floorplan does not change.
Against release 1.1's hand-off sets (the tile's is release 1.0's):

+---------------------------------+------------------------------------------------------------+
| File                            | Against release 1.1                                        |
+=================================+============================================================+
| ``corr_tile.lef``,              | the same files                                             |
| ``ahvaz_sdm.lef``               |                                                            |
+---------------------------------+------------------------------------------------------------+
| ``LEVEL.gds``, ``LEVEL.v``,     | changed: new layouts of both levels                        |
| ``LEVEL.spef``                  |                                                            |
+---------------------------------+------------------------------------------------------------+
| ``LEVEL_CORNER.lib``            | changed: the models are written again from the new layouts |
+---------------------------------+------------------------------------------------------------+
| ``LEVEL.MODE.CORNER.sdc``       | changed: the register nearest the mean clock arrival, and  |
|                                 | that mean (func at SS: tile 226.4 against 260.6 ps, top    |
|                                 | 652.8 against 670.3 ps)                                    |
+---------------------------------+------------------------------------------------------------+

The clock figures of release 1.2's final layouts (``make clock-figures``,
nominal, in ps from the block's clock port) replace those of the tables
above for this release:

+-------------------------+--------+-------+-------+-------+-------+
| Pins                    | Corner | Min   | Mean  | Max   | Skew  |
+=========================+========+=======+=======+=======+=======+
| Top ``clk_corr`` port   | SS     | 629.9 | 656.0 | 693.3 | 63.4  |
| registers               |        |       |       |       |       |
+-------------------------+--------+-------+-------+-------+-------+
| Top, every own register | SS     | 629.9 | 666.6 | 694.4 | 64.5  |
+-------------------------+--------+-------+-------+-------+-------+
| Tile clock pins         | SS     | 405.2 | 423.0 | 436.2 | 31.0  |
+-------------------------+--------+-------+-------+-------+-------+
| Tile flops, all tiles   | SS     | 634.0 |       | 682.6 | 48.6  |
+-------------------------+--------+-------+-------+-------+-------+
| Top ``clk_corr`` port   | FF     | 333.8 | 348.3 | 369.7 | 35.9  |
| registers               |        |       |       |       |       |
+-------------------------+--------+-------+-------+-------+-------+
| Tile flops, all tiles   | FF     | 335.7 |       | 376.6 | 40.9  |
+-------------------------+--------+-------+-------+-------+-------+
| Tile's own registers    | SS     | 228.8 | 237.5 | 246.4 | 17.6  |
+-------------------------+--------+-------+-------+-------+-------+

The crossing bus's first stage is the earliest port register and its third
stage, which has clock buffers of its own, the latest.

Release 1.3
-----------

Release 1.3 (commit 1c60680) has release 1.2's function and is closed at
800 ps, so the same layouts serve the mission grade (889 ps) and the 1.25 GHz
grade (800 ps). Both levels were placed and routed again inside release
1.2's outlines, with every port and pin where release 1.2 has it, and both
LEFs are byte-identical to release 1.2's. Against release 1.2's hand-off
sets, as the release run of 1c60680 built both (its hand-off MANIFESTs
against those of release 1.2's rebuild in the same run):

+-----------------------------------+------------------------------------------------------------+
| File                              | Against release 1.2                                        |
+===================================+============================================================+
| ``corr_tile.lef``,                | the same files                                             |
| ``ahvaz_sdm.lef``                 |                                                            |
+-----------------------------------+------------------------------------------------------------+
| ``LEVEL.gds``, ``LEVEL.v``,       | changed: new layouts of both levels                        |
| ``LEVEL.spef``                    |                                                            |
+-----------------------------------+------------------------------------------------------------+
| ``LEVEL_CORNER.lib``              | changed: the models are written again from the new layouts |
+-----------------------------------+------------------------------------------------------------+
| ``LEVEL.MODE.CORNER.sdc``         | changed: the register nearest the mean clock arrival, that |
|                                   | mean, and the period given as a number (889 ps)            |
+-----------------------------------+------------------------------------------------------------+
| ``LEVEL_1250.MODE.CORNER.sdc``    | new: the 1.25 GHz grade's constraints (800 ps)             |
+-----------------------------------+------------------------------------------------------------+

The clock figures of release 1.3's final layouts (own check
``clock-figures`` in the release run of 1c60680, nominal, in ps from the
block's clock port) replace those of the tables above for this release. They
do not depend on the period.

+-------------------------+--------+-------+-------+-------+-------+
| Pins                    | Corner | Min   | Mean  | Max   | Skew  |
+=========================+========+=======+=======+=======+=======+
| Top ``clk_corr`` port   | SS     | 766.7 | 792.6 | 832.8 | 66.1  |
| registers               |        |       |       |       |       |
+-------------------------+--------+-------+-------+-------+-------+
| Top, every own register | SS     | 766.5 | 798.0 | 832.8 | 66.3  |
+-------------------------+--------+-------+-------+-------+-------+
| Tile clock pins         | SS     | 513.1 | 539.7 | 553.0 | 39.9  |
+-------------------------+--------+-------+-------+-------+-------+
| Tile flops, all tiles   | SS     | 749.3 |       | 812.6 | 63.3  |
+-------------------------+--------+-------+-------+-------+-------+
| Top ``clk_corr`` port   | FF     | 399.8 | 423.2 | 447.3 | 47.5  |
| registers               |        |       |       |       |       |
+-------------------------+--------+-------+-------+-------+-------+
| Tile flops, all tiles   | FF     | 402.9 |       | 443.9 | 41.0  |
+-------------------------+--------+-------+-------+-------+-------+
| Tile's own registers    | SS     | 236.2 | 252.3 | 259.6 | 23.5  |
+-------------------------+--------+-------+-------+-------+-------+

The top's tree reaches its registers about 130 ps later than release 1.2's,
so the tiles and the port budgets see a longer insertion delay. The crossing
bus's first stage is clocked through buffers of its own and is now the
latest port register.

After release 1.3
-----------------

The layouts now in the tree are not a release. They add one change of
function to release 1.3's: a configuration write that reaches a tile while
it processes a slot's sample is held until that slot's pass ends, so that
the write takes effect whole at one sample and the period that ends there
keeps its record (*Ahvaz-SDM interface*, section "Configuration timing").
Software sees no other difference. Both levels were placed and routed
again inside release 1.2's outlines, with every port and pin where release
1.2 has it, and both LEFs are byte-identical to release 1.3's. Against
release 1.3's hand-off sets:

+-----------------------------------+------------------------------------------------------------+
| File                              | Against release 1.3                                        |
+===================================+============================================================+
| ``corr_tile.lef``,                | the same files                                             |
| ``ahvaz_sdm.lef``                 |                                                            |
+-----------------------------------+------------------------------------------------------------+
| ``LEVEL.gds``, ``LEVEL.v``,       | changed: new layouts of both levels                        |
| ``LEVEL.spef``                    |                                                            |
+-----------------------------------+------------------------------------------------------------+
| ``LEVEL_CORNER.lib``              | changed: the models are written again from the new layouts |
+-----------------------------------+------------------------------------------------------------+
| ``LEVEL.MODE.CORNER.sdc``,        | changed: the register nearest the mean clock arrival, and  |
| ``LEVEL_1250.MODE.CORNER.sdc``    | that mean                                                  |
+-----------------------------------+------------------------------------------------------------+

The clock figures of these layouts (``make clock-figures`` on the build
that the four sign-off runs judged, nominal, in ps from the block's clock
port):

+-------------------------+--------+-------+-------+-------+-------+
| Pins                    | Corner | Min   | Mean  | Max   | Skew  |
+=========================+========+=======+=======+=======+=======+
| Top ``clk_corr`` port   | SS     | 563.1 | 591.3 | 606.6 | 43.5  |
| registers               |        |       |       |       |       |
+-------------------------+--------+-------+-------+-------+-------+
| Top, every own register | SS     | 563.1 | 584.1 | 608.0 | 44.9  |
+-------------------------+--------+-------+-------+-------+-------+
| Tile clock pins         | SS     | 331.9 | 338.0 | 345.2 | 13.3  |
+-------------------------+--------+-------+-------+-------+-------+
| Tile flops, all tiles   | SS     | 555.1 |       | 593.2 | 38.1  |
+-------------------------+--------+-------+-------+-------+-------+
| Top ``clk_corr`` port   | FF     | 305.9 | 318.3 | 328.6 | 22.7  |
| registers               |        |       |       |       |       |
+-------------------------+--------+-------+-------+-------+-------+
| Tile flops, all tiles   | FF     | 298.4 |       | 328.7 | 30.4  |
+-------------------------+--------+-------+-------+-------+-------+
| Tile's own registers    | SS     | 223.2 | 236.7 | 248.0 | 24.8  |
+-------------------------+--------+-------+-------+-------+-------+

The tile's tree is built with a skew bound of 55 ps in place of release
1.3's 25 ps, and the top's tree reaches the tile flops about 200 ps earlier
than release 1.3's (749.3 to 812.6 ps at SS).

Each release stays rebuildable from its own commit: ``make release-1.0``,
``make release-1.1`` and ``make release-1.2`` check the commit out as a
worktree under build/releases/, build its hand-off set there and hold every
file to the hashes of its record (``make releases`` runs all three). A sign-off run of either
old commit now fails its ``lock`` part, because the locked bench is release
1.1's and the command compares the project with the lock as it stands. The
rebuilds compare hashes instead, so they serve as the record of those
releases.

What the block does not do
--------------------------

- It does not acquire signals or close tracking loops. Software programs the
  carrier and code rates of each slot and moves slots between satellites.
- It does not use or check the memory write bus. It only passes it through.
- It does not generate or divide clocks, and has no power gating or retention.
- It has no interrupt, no error protection on its SRAMs and no memory built-in
  self-test.
- It does not buffer samples or metric records beyond what is stated above, so
  an early sample or a record that finds the FIFO full is lost and counted.
