Ahvaz-SDM specification
=======================

Ahvaz-SDM is the correlator of a GNSS integrity reference receiver. It tracks 48
wideband signals, L5/E5a in the lower band and E5b/B2b in the upper band, with
``TAPS`` correlator taps each, and streams signal deformation metrics to the
integrity processor. It is hardened in ASAP7 at 1.125 GHz (889 ps) as a top,
``ahvaz_sdm``, that holds twelve placements of one hardened tile, ``corr_tile``,
and eight SRAM macros.

``TAPS`` is the sizing parameter of the package that both levels read. A
correlator pass covers four taps, so the accepted values are 12, 16 and 20. The
trial synthesis set it to 20, which gives five groups of four taps and nine
spacings (``GROUPS`` = 5, ``SPACINGS`` = 9). Ports, registers and the bit-exact
behaviour at them are given in *Ahvaz-SDM interface*, and this document does not
repeat them. It describes how the design produces that behaviour, where it sits
on the die and how its sizes and budgets follow from the data flow.

Data flow
---------

Samples enter on the west edge and are broadcast to the twelve tiles. Each tile
serves four signal slots, so signal g is slot ``g mod 4`` of tile ``g div 4``. A
tile wipes off the carrier of each slot, correlates the sample with delayed
copies of the slot's code and adds the products into 14-bit I and Q sums. Every
512 samples a slot drains its sums to the top. The top adds them into 32-bit
coherent sums, squares those into power sums at the end of each coherent
interval, and at the end of each non-coherent interval divides the power sums
into the two metrics of each spacing, which leave on the east edge. Apart from
this, a 288-bit memory write bus crosses the block from north to south through
three register stages.

Sample input and broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port registers in the west strip take ``sample_valid`` and the two 4-bit
samples. A spacing check drops a sample that comes less than 10 cycles after the
last accepted one, and the accepted samples are numbered modulo 512. The sample,
its valid strobe and its 9-bit index (18 bits) then travel to the tiles through a
register tree of equal depth. The tree is registered in the west strip, at the
centre of the spine, at the centre of each half of the spine and in each tile, so
every tile sees a sample four cycles after the port register took it.

The equal depth matters because the drain schedule below is set by the sample
index. A tile that saw samples a cycle later than its neighbour would shift its
drains by a cycle and eat into the drain spacing.

Configuration path
~~~~~~~~~~~~~~~~~~

The APB slave runs on ``pclk`` in the west strip. Each access crosses to
``clk_corr`` by a four-phase request and acknowledge handshake, with each of the
two lines passing a two-flop synchronizer, while the address and write data are
held stable and sampled without synchronizers. The ``clk_corr`` side puts the
access on a pipelined configuration bus that runs along the spine to the tiles
and to the engine's registers. Read data comes back on the same path, ORed
together, since a tile or register that is not addressed returns 0. Only tile
addresses (``0x1000`` to ``0x1BFF``) raise the tiles' ``cfg_valid``. The address map
is in *Ahvaz-SDM interface*, section "Register map".

Tile units and schedule
~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===========================================================
Unit                   Function
=====================  ===========================================================
Sample register        Last stage of the broadcast tree
Slot configuration     Rates, LFSR taps, initial and end states, code length,
                       band, enable and assignment number of each slot, and the
                       tile-wide tap map
Context file           Carrier phase, code phase, both LFSR states, chip count
                       and delay line of each slot
Code generator         Steps the code phase and, at each chip, both LFSRs with
                       their code length and A end state reloads, then shifts
                       the chip into the 32-position delay line
Carrier wipe-off       Rotates the sample by one of eight (cos, sin) pairs picked
                       by the top three bits of the carrier phase
Correlator units 0, 1  Four complex taps each, with code bits picked from the
                       delay line through the tap map
Accumulator file       ``TAPS`` entries of four taps (112 bits), 20 at
                       ``TAPS`` = 20
Drain port             Reads the draining slot's entries and drives them to the
                       top with their tags
=====================  ===========================================================

Unit 0 serves slots 0 and 1 and unit 1 serves slots 2 and 3. A slot's taps fall
into ``GROUPS = TAPS/4`` groups, and each unit takes one group a cycle. In each
10-cycle sample period a unit first runs all groups of its first slot, then all
groups of its second. The table shows the period at ``TAPS`` = 20, where cycle 0
is the first cycle after the tile's sample register has loaded.

=========  ==================  ==================
Cycle      Unit 0              Unit 1
=========  ==================  ==================
0 to 4     slot 0, groups 0-4  slot 2, groups 0-4
5 to 9     slot 1, groups 0-4  slot 3, groups 0-4
=========  ==================  ==================

That is 80 tap accumulations a sample, four slots of 20 taps, and the period is
full. Samples must therefore come at least 10 cycles apart, and the spacing check
at the port holds them to it. With ``TAPS`` = 16 the second slot would run in
cycles 4 to 7 and leave two cycles free, and with 12 in cycles 3 to 5.

The context of a slot is read one cycle ahead of its first group. The wipe-off
and the code step use it once, giving I', Q' and the new delay line for all of
the slot's groups, and the updated context is written back after the first group.

Accumulator and context files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both files are flip-flops with synchronous control and no latches. The
accumulator entry of slot s and group k is ``GROUPS*s + k``. Each unit has a
read port and a write port, and the drain port is a third read port, so five
112-bit ports meet on the file between the two units. A read takes a registered
address, selects one of the entries and lands in a unit register in the same
cycle, without a timing exception. The unit adds in the next cycle, and the write
comes three cycles after the read. The entry is next read ten cycles after, so no
forwarding is needed.

The context file has four entries of 138 bits, with a read and a write port for
each unit. Each entry of both files has its own clock gate, enabled by its
write, so an entry only toggles in the cycle it is written.

The slot configuration is written only by the host, so its registers are
gated as well. Each of the six data words of a slot (rates, both LFSRs, the
A end state and the code length) and the tap map as a whole have a clock
gate that opens on a write to them or while the tile is in reset, which
clears them. The control word (enable and band) stays on the free clock,
because its two bits would not pay for a gate. Ungated, these 740 flops drew
about a fifth of the tile's power on the workload.

Drains and the partial rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The period of signal g starts at sample index ``10*g``. Since g is at most 47, this
never reaches 512, so the 48 period starts are spread over the first 471 indices.
When the first sample of a new period is processed, the unit adds that sample's
products to zero instead of to the read value, and the drain port reads the old
value in the same cycle. The drain port then reads the slot's other groups in the
following cycles, and the tile drives one group a cycle on its ``drain_*`` outputs.

A drain is tagged partial when the slot was disabled at any sample of the period,
or when a disturbance took effect within the period or in the 31 samples before
it. A disturbance is a restart, an enable or disable, or any write to a slot
register. A tap map write disturbs all four slots of the tile because they share
the map. The 31 samples come from the delay line. A restart clears it, and its
last position holds a chip of the new code only after 31 more samples, so a
period that starts sooner would correlate part of its samples with a code that
is not the satellite's. The full rule, and the outcome where a restart meets a
drain, are given in *Ahvaz-SDM interface*, sections "Drains" and "Where requests
meet".

The top does not add a partial drain, and it clears the signal's coherent and
non-coherent counts and its clip flag. The next full drain therefore starts both
intervals afresh. For example, when software moves slot 1 of tile 3 (signal 13)
to another satellite in the middle of a non-coherent interval, the drain of that
period is partial, the old satellite's sums are abandoned, and the first record
of the new satellite covers only full periods of it.

Each slot also keeps a 4-bit assignment number that counts restarts and enables.
It travels with every drain and every metric beat, so a record that was still
queued in the metric FIFO when the slot was reassigned can be told apart from
the new satellite's records.

Top engine
~~~~~~~~~~

The drain merge runs along the spine to the engine in the east region. The tiles
drive zeros outside their drains, so the merge ORs them, in registered levels,
and tags each beat with its signal number ``4*t + s``. Two valid beats in one
cycle are counted as a collision. The paths from different tiles may differ by
one register stage.

A drain arrives at four taps a cycle, but the coherent stage works on a
single-port SRAM and takes one tap every two cycles. A drain buffer of
``TAPS`` x 28 bits at the engine holds the drain so that the stages can take it at
their own pace. The stages are chained tap by tap:

1. The coherent stage reads the tap's 64-bit word, adds the sign-extended 14-bit
   sums to it, or takes them in its place at the first drain of a coherent
   interval, and writes it back. Reads and writes alternate on the port.
2. At the last drain of a coherent interval, the power stage follows each tap at
   a fixed lag. It shifts the I and Q coherent sums by the signal's shift,
   saturates them to 16 bits (setting the clip flag), squares and adds them into
   the tap's saturating 32-bit power sum in the power SRAM, or writes in its
   place at the first coherent interval of a non-coherent interval.
3. At the last coherent interval of a non-coherent interval, each early and late
   pair enters the divider as soon as both power sums and the prompt power are
   known. The prompt tap comes first, so this happens every four cycles. A
   single pipelined divider that gives one quotient a cycle therefore keeps up
   with both quotients of a spacing.

The floor and sat flags are formed beside the divider. The sat flag of a beat is
set by a saturated P, E or L, or by the signal's clip flag, which is sticky over
the non-coherent interval. Without it, a 16-bit clip before the squarer would
give a wrong metric that looks valid.

Metric stream
~~~~~~~~~~~~~

Beats enter a 16-beat output FIFO, 15 in a store and one in the register that
drives the east-edge stream. A record is admitted only when the FIFO has room for
all of it when its first beat is ready, otherwise it is dropped whole and
counted. A drain is never dropped or stalled, so back-pressure on
``metric_ready`` costs records and never correlation results. A record with
``sat`` set in any beat is flagged and counted as saturated before admission,
so the count includes dropped records. A ``clk_corr`` reset empties the FIFO.
The beat layout and the quotient rules are given in *Ahvaz-SDM interface*,
section "Metric stream".

A record has one beat for each spacing, nine at ``TAPS`` = 20, so the FIFO holds
one record, and the next one is admitted only once at least two beats of the
one before have left. The beats of a record become readable together with its
last one, because the clip flag that sets the sat bit of every beat is final only
after the whole drain. A spacing leaves the divider every four cycles, so the
last beat comes about 32 cycles after the first.

Crossing bus
~~~~~~~~~~~~

The 288-bit memory write bus from the acquisition engine above to the memory
controller below passes through three register stages, with no reset, enable or
logic between them, and nothing in the block reads it. ASAP7's scan flip-flops
have an inverted output only. We therefore make stage 1 a true-output flip-flop
(``DFFHQx4``) and stages 2 and 3 scan flip-flops (``SDFHx1``), and feed stage 3
and the output from the inverted outputs, so the two inversions cancel and no
inverter is needed. Stage 1 is the one written exception to full scan. It is set
from ``mem_wr_in`` and observed through the capture of stage 2.

Stage 1 sits in the north strip, stage 2 in the middle rows of the spine and
stage 3 in the south strip, each flop right under its bit's pins, so each hop
crosses one tile row on M7. No buffer can be placed over a tile, so a hop is an
unbuffered M7 wire of about 112 um, which is well within the
register-to-register budget. The stages are instantiated cells in a wrapper, so
synthesis cannot merge or move them, and the floorplan places all 864 flops
before global placement and keeps them fixed.

Memories
--------

==================  =====  =============================  ===========================
Memory              Level  Realization                    Organization
==================  =====  =============================  ===========================
Accumulator file    tile   flip-flops                     20 x 112, two
                                                          read-modify-write ports and
                                                          one drain read port
Context file        tile   flip-flops                     4 x 138, a read and a write
                                                          port for each unit
Coherent sums       top    4 x ``fakeram_256x64``         1,024 x 64, I in bits 31:0,
                                                          Q in bits 63:32
Power sums          top    4 x ``fakeram7_256x32``        1,024 x 32
==================  =====  =============================  ===========================

The SRAMs are single-port, with read data one cycle after the read's clock edge.
They have a typical Liberty view only, so their timing carries a 10% derate and
every figure that rests on them is an estimate. Their clock to output is 218 ps,
and setup and hold are 50 ps. The engine registers the address, write data and
enables right before each macro and the read data right after it, before any
arithmetic. Every SRAM, clock gate and synchronizer stands behind its own wrapper
module. The SRAM wrappers are ``u_engine/u_coh_bank_0`` to ``_3`` and
``u_engine/u_pow_bank_0`` to ``_3``, which is how the floorplan finds them. The
fourth bank of each kind stands in the generate block ``gen_bank_3``, which is
only built when the package asks for four banks.

Each interval starts by writing rather than adding, so the SRAMs, the accumulator
file and the context file need no clearing after reset.

Clocks, resets and modes
------------------------

============  ======================  ==========  =====================================
Clock         Period                  Source      Logic
============  ======================  ==========  =====================================
``clk_corr``  889 ps or 800 ps        west edge   everything except the APB side of
              (func), 10 ns (shift)               the bridge
``pclk``      10 ns                   west edge   APB side of the bridge
============  ======================  ==========  =====================================

The clocks are asynchronous. The only crossings are the bridge's request and
acknowledge lines, its held address and data, and the two reset inputs.

``clk_corr`` has two speed grades on one layout. The mission grade runs at
889 ps (1.125 GHz), and the 1.25 GHz grade at 800 ps, which gives 125 Msamples/s
at one sample every 10 cycles. The layout is closed at 800 ps and signed off
at both periods. Every figure derived from the period follows it: the tile's
port budgets (40% of the period outside), the top's scan ports in the
functional mode (10%) and the bound on each clock-domain crossing (one
period). The top's other port budgets keep their absolute values at both
grades, because the neighbouring blocks' paths do not get shorter.

``clk_corr`` is balanced over the whole die. Each tile builds its own tree, and the
top's tree treats the tile clock pin as a sink with the tile's insertion delay, so
that the broadcast and merge registers in the spine see about the same clock as
the tile registers they face. The tile's own tree reaches its registers 280 to
286 ps after the clock pin (clock tree run of the tile). ``pclk`` only reaches
the bridge in the west strip.

Each reset input is synchronized by two flip-flops in its own domain and then
acts synchronously. ``rst_corr_n`` reaches the tiles through a four-stage register
pipeline along the spine. What each reset alone clears and its minimum length are
given in *Ahvaz-SDM interface*, section "Clocks and resets".

=========  ============  =============================================
Mode       ``scan_en``   Clocks
=========  ============  =============================================
func       0             ``clk_corr`` 889 or 800 ps, ``pclk`` 10 ns
shift      1             both at 10 ns
=========  ============  =============================================

Scan is full and muxed. Chains stay within one clock domain and one level, so
the ``pclk`` flip-flops of the bridge form a chain of their own. Each tile has
four chains, stitched by placement and balanced in length (1,183, 1,184, 1,183
and 1,184 of its 4,734 flip-flops in the placed tile). At the top, the RTL takes
the 48 tile chains in tile order and cuts them into runs of seven for
``scan_in[6:0]``, and the layout adds the top's own ``clk_corr`` flip-flops at the
end of each run, so that the seven chains come out equal to within one flip-flop.
Chain 7 holds the ``pclk`` flip-flops. Clock gates are ASAP7 ICG cells with their
SE pin on ``scan_en``, so gated flip-flops shift.
Synthesis maps to plain flip-flops, and the flow swaps each for the scan
flip-flop of the same drive after the floorplan.

Floorplan
---------

Die and regions
~~~~~~~~~~~~~~~

The die is 471.3 x 229.0 um, long side north. The tiles stand in two rows of six
between the regions of top cells, and the east region holds the engine between
two columns of SRAMs. In the drawing, the numbers in the SRAM columns are the
banks.

::

       22          six tiles of 60.75 and five gaps of 4.05, 384.75           60
  +--------+-----------------------------------------------------------+---------------+
  |        |  north strip, 10: crossing stage 1                        |   metric ->   |
  |        +---------+---------+---------+---------+---------+---------+ coh       pow |
  |  west  | tile 11 | tile 10 | tile 9  | tile 8  | tile 7  | tile 6  | MY        R0  |
  |  strip |   MX    |   MX    |   MX    |   MX    |   MX    |   MX    |               |
  |        |  96.12  |         |         |         |         |         | 2  engine  2  |
  |  ports |         |         |         |         |         |         | 0          0  |
  |  APB   +---------+---------+---------+---------+---------+---------+               |
  |  reset | spine, 11.88: broadcast, configuration, drain merge, stage 2 ->           |
  |        +---------+---------+---------+---------+---------+---------+               |
  |        | tile 0  | tile 1  | tile 2  | tile 3  | tile 4  | tile 5  | 1          1  |
  |        |   R0    |   R0    |   R0    |   R0    |   R0    |   R0    | 3          3  |
  |        |  96.12  |         |         |         |         |         |               |
  |        |         |         |         |         |         |         |               |
  |        +---------+---------+---------+---------+---------+---------+               |
  |        |  south strip, 10: crossing stage 3                        |               |
  +--------+-----------------------------------------------------------+---------------+

The width is the west strip (22 um), six tiles of 60.75 um with five gaps
(384.75 um) and the east region (60 um), plus the core margin of 2.16 um on each
side. Macro origins lie on a 0.432 um grid in x, which is a whole number of sites
and of the M1, M3 and M5 track pitches, so the tiles' pins sit on the top's
tracks in both rows. The tile pitch is therefore 64.8 um, which leaves gaps of
4.05 um, and the core comes to 466.99 um.

The height is two strips of 10 um, two tile rows of 96.12 um and the spine, plus
the core margin. The rows are 0.27 um high, so the bottom tile row starts at
10.26 um and the spine is snapped down to 11.88 um, which keeps it within the
12 um channel limit. The core comes to 224.64 um.

============================  =========  =========
Part                          Width, um  Height, um
============================  =========  =========
West strip                    22.03
Tile array, six tiles         384.75
East region (incl. its gap)   60.21
South strip                              10.26
Tile rows, two                           192.24
Spine                                    11.88
North strip                              10.26
Core                          466.99     224.64
Die (2.16 um margins)         471.31     228.96
============================  =========  =========

The 4.05 um gaps between tiles hold little more than the two 2 um halos, so no
usable row is left in them, and a keep-out holds any cell out.

========================  ===================================================
Region                    Contents
========================  ===================================================
West strip, 22 um         Port registers, spacing check and sample index,
                          APB bridge, reset synchronizers, first broadcast
                          stage
Spine, 11.88 um           Broadcast tree, configuration bus, drain merge,
                          reset pipeline, crossing stage 2
North strip, 10 um        Crossing stage 1
South strip, 10 um        Crossing stage 3
East region, 60 um        Coherent SRAMs, engine, power SRAMs, metric FIFO
                          and output registers
========================  ===================================================

The west strip is 22 um wide so that its rows stay 20 um long after the 2 um
macro halo of the tiles, well over the 14 um that a row needs to receive a well
tap. A narrower strip leaves rows too short for a tap, and the port registers and
bridge then fail the placement check (taps within 30 um).

Tile outline
~~~~~~~~~~~~

The outline is sized from the trial placement of the tile at ``TAPS`` = 20, so
that the routed tile lands near 54% utilization. That placement, with its scan
flip-flops, well taps, port buffers and repair, had 2,750 um2 of cells and taps.
We allow another 8% for the clock tree, the hold buffers and the repair after the
tree, so the core needs 2,750 x 1.08 / 0.54 = 5,501 um2. Kept in the 109:68
proportions of the first plan and snapped to sites and rows, that is a core of
58.59 x 93.96 um (5,505 um2), and with the 1.08 um margin an outline of
60.75 x 96.12 um. The floorplan check in CI holds the placed tile between 46% and
54%, and the top's floorplan takes the tile size from the tile's abstract.

The first plan allowed 18% of growth over the synthesized area for the whole
flow. The runs of the tile at ``TAPS`` = 20 show about 20% of growth up to
placement alone, of which the scan swap accounts for 15%, since each of the 4,734
flip-flops becomes the larger scan flip-flop of the same drive.

===============================  ======  =============  =========  ===========
Tile run                         Cells   Cell and tap   Over       Utilization
                                         area, um2      synthesis
===============================  ======  =============  =========  ===========
Synthesis                        13,125  2,285.8        0%         41.5%
Floorplan, scan swap and taps    13,125  2,661.4        +16%       48.3%
Placement, buffers and repair    14,129  2,749.8        +20%       49.9%
Clock tree and hold repair       15,309  2,888.3        +26%       52.5%
Route and repair (final stage)   15,929  2,933.9        +28%       53.3%
===============================  ======  =============  =========  ===========

The synthesis area holds no taps. The 1,046 taps take 30.5 um2, so the scan swap
accounts for 345 um2. The clock tree and the repairs after placement added 6.7%,
within the 8% allowed, and the routed tile came to 53.3%.

All 235 tile pins are on the north edge, on M3. Spread over 60.75 um that is one
pin every 0.26 um, about seven M3 tracks.

Macros and orientations
~~~~~~~~~~~~~~~~~~~~~~~

The bottom row of tiles is placed R0 and the top row MX, so that every tile's pin
edge faces the spine. Tiles 0 to 5 run west to east in the bottom row and tiles 6
to 11 run back east to west in the top row. The tile scan chains are linked in
number order, so each link runs to the next tile along the spine. Tiles c and 11 - c
face each other across the spine, and they share their column's reset,
configuration and read-back registers, which are placed in the spine between them.

Each bank's coherent and power SRAMs face each other across the engine. The
coherent SRAMs (16.72 x 42 um) stand 4 um east of the last tile and are mirrored
(MY), so that their pins, on the west edge of the macro, face east toward the
engine. The power SRAMs (8.36 x 42 um) stand at the east edge, placed R0 with
their pins facing west. The engine gets rows of about 27 um between the columns
after the halos. Every macro has a 2 um halo.

Each column leaves an opening at the height of the spine, so that the spine's
rows run on into the engine and carry the drain merge to it. Even banks stack
upwards from the top of the opening and odd banks downwards from its bottom,
which puts banks 0 and 2 above and 1 and 3 below. With four 42 um macros and the
opening, a column spans about 180 um of the 225 um core.

Sample, APB, clock, reset and scan ports are on the west edge, on M4. The clock
meets the centre of the spine, with the samples just above it and the resets and
scan ports just below, and the APB pins take the north part of the edge. The
metric ports leave the east edge on M4 north of the SRAM columns, where the
output FIFO ends, six tracks (0.288 um) apart. ``mem_wr_in`` is on the north edge
and ``mem_wr_out`` on the south edge, on M7, spread over the width of the tile
array (one bit every 1.34 um) with each bit's input and output at the same x.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Tiles route signals on M2 to M5 and carry their power straps on M5, which are
the tile's supply pins. The top routes signals on M2 to M7, and M6 and M7 cross
the tiles. M8 (horizontal) and M9 (vertical) carry the top's power mesh, and the
M9 straps are the block's supply pins. The mesh reaches the tiles' M5 straps and
the SRAMs through via stacks.

=====================  ==========  ===========  ===========  ======
Straps                 Direction   Width, um    Spacing, um  Pitch
=====================  ==========  ===========  ===========  ======
M1 and M2 followpins   horizontal  0.018        n/a          0.54
M5, top's rows         vertical    0.12         0.072        5.4
M5, over the SRAMs     vertical    0.12         0.072        2.16
M5, tile               vertical    0.12         0.072        5.4
M8 mesh                horizontal  1.2          1.5          5.4
M9 mesh                vertical    1.6          3.8          10.8
=====================  ==========  ===========  ===========  ======

The M8 straps of each net repeat every 5.4 um, so that every band of rows, down
to the 8 um or so left in the spine and the strips after the halos, lies under a
whole VDD and a whole VSS strap. The SRAMs' supply pins are M4 bars across the
macro, and M5 straps of their own cross them, clear of the pin column, and rise
to M8. The kit gives M8 and M9 no resistance, so the grid takes the extraction
rules' values for them.

The static drop limit is 3% of the supply on each rail. A cell inside a tile
sees the top's drop at the tile's M5 straps plus the tile's drop from there,
so the two add and the limit is split. The top carries the current of the whole
block to the tiles and SRAMs and gets 2%, and the tile gets 1% for its short
path from its straps to its cells. The tile's sign-off run measured 0.15%
(1 mV). The top's analysis adds 1.5 mW for each SRAM to the power that their
typical-only models give, and counts each tile at the power of the tile's
own run on the top's workload (5.10 mW in the tile's sign-off run).

Sizes and budgets
-----------------

Register-to-register budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A path between two flip-flops at SS has about 670 ps for logic and wire at the
mission grade, and about 580 ps at the 1.25 GHz grade:

====================================================  ============  ============
Item                                                  889 ps        800 ps
====================================================  ============  ============
Clock period                                          889           800
Setup uncertainty                                     -27           -27
Clock derate (5% on the unshared part of the tree)    about -20     about -20
Setup of the capturing flop                           -20           -20
Left for the data path                                822           733
After the 5% data derate (divided by 1.05)            783           698
Clock to output of a scan flop                        -110 to -130  -110 to -130
Left for logic and wire                               653 to 673    568 to 588
====================================================  ============  ============

This is why no top path crosses more than one tile row or half the spine
without a register.

Drain spacing and engine time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Consecutive signals start their periods 10 samples apart, which is 100 cycles
at the fastest sample rate. The second slot of a unit drains ``GROUPS`` cycles
after the first within the sample period, so the spacing between consecutive
drains alternates between ``100 + GROUPS`` and ``100 - GROUPS``. The merge paths
of two tiles can differ by one register stage, which takes one more cycle off.

======  ======  ==============  ======================  ===================
TAPS    GROUPS  Drain spacing   Less a merge stage      Engine per drain
======  ======  ==============  ======================  ===================
12      3       97 or 103       96                      44
16      4       96 or 104       95                      52
20      5       95 or 105       94                      60
======  ======  ==============  ======================  ===================

The engine's work for one drain is therefore budgeted against 94 cycles at every
``TAPS``. It takes ``2*TAPS + 20`` cycles, which is two cycles a tap on the
single-port coherent SRAM plus about 20 cycles for the merge, the SRAM and
multiplier registers, the divider pipeline and the FIFO admission. At
``TAPS`` = 20 that is 60 cycles, so the engine is idle for at least 34 cycles
before the next drain arrives. The top takes drains without arbitration or
back-pressure, and a drain that arrives while the engine is busy is counted as
lost. The ``workload`` bench run, with all 48 signals at one sample every 10
cycles, lost no drain.

Sum widths
~~~~~~~~~~

Each of I and Q is at most 3 in magnitude, and each of c and s at most 2 and 1
in some order, so \|I'\| and \|Q'\| are at most 3*2 + 3*1 = 9. A period of 512
samples then sums to at most 4,608, which a 14-bit signed sum holds (13 bits
would stop at 4,095).

A coherent interval has at most 256 drains, so a coherent sum is at most 256 x
4,608 = 1,179,648, well within 32 bits. The shift brings it into 16 bits. For
example, 20 drains of a full-scale signal sum to 92,160, and a shift of 2 gives
23,040. I*I + Q*Q of two 16-bit values is at most 2^31, and the 32-bit power sum
saturates.

Bank map
~~~~~~~~

The package derives the bank count from ``TAPS``: three banks up to ``TAPS`` = 16
and four at ``TAPS`` = 20. The design runs with four banks of each kind, eight
SRAMs in all. Signal g lies in bank ``g mod BANKS`` at word
``(g div BANKS)*TAPS + tap``, in both the coherent and the power SRAMs.

======  =====  =====================  ============
TAPS    Banks  Words used per bank    Last word
======  =====  =====================  ============
12      3      16 x 12 = 192          191
16      3      16 x 16 = 256          255
20      4      12 x 20 = 240          239
======  =====  =====================  ============

For example, signal 29 uses words 140 to 159 of bank 1. With only three banks at
``TAPS`` = 20, signal 39 would reach word 260 and wrap onto signal 0. The
model's self-test checks the map for every signal and tap at ``TAPS`` 12, 16
and 20.

Port budgets
~~~~~~~~~~~~

Each port's outside delay is given against its clock, and what is left inside
is the period less that delay and the 27 ps uncertainty, before derates. The
outside delays are the same at both grades.

==============================  ============  ===========  ===========  ==========================
Ports                           Outside       Inside,      Inside,      Register
                                              889 ps       800 ps
==============================  ============  ===========  ===========  ==========================
``sample_*`` (in)               355 ps        507 ps       418 ps       port register, west strip
``metric_*`` (in and out)       310 ps        552 ps       463 ps       FIFO output, east edge
``mem_wr_in``                   445 ps        417 ps       328 ps       stage 1, north strip
``mem_wr_out``                  445 ps        417 ps       328 ps       stage 3, south strip
``apb_*`` (in and out)          5 ns          4,973 ps     4,973 ps     bridge, west strip
==============================  ============  ===========  ===========  ==========================

Every port except the clocks, resets and scan ports meets its first or last
register in the strip or region next to its pin. The crossing bus has the least
room, and its stages 1 and 3 sit directly behind the pins for that reason.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps to LVT, RVT and SLVT cells. SLVT cells leak most, so they are used
only where timing needs them, and at most 28% of the cells at each level are
SLVT. The limit holds for the tile and the top separately, since a tile at its
limit cannot be balanced by a top below it. The routed databases report both
shares.

=====================  ===================================  ============
Level                  Run                                  SLVT share
=====================  ===================================  ============
Tile                   routed tile, final stage             3.4% (547 of
                                                            15,929 cells)
Top                    trial synthesis, ``TAPS`` = 20       5.3%
=====================  ===================================  ============

Cell counts
~~~~~~~~~~~

The first plan estimated 27,000 cells a tile, 16,000 in the top and 340,000 in
all. Synthesis maps the tap adders and the accumulator multiplexers onto large
complex cells, so every ``TAPS`` value falls well short of that per tile. The
trial synthesis gave 10,967 tile cells at ``TAPS`` = 12, 12,030 at 16 and 12,985
at 20, so 20 comes nearest, and it was chosen for that reason. No logic was added
to reach the estimates.

=====================  ==============  =========================  ===========
Item                   First estimate  Trial synthesis, TAPS 20   Routed
=====================  ==============  =========================  ===========
Tile cells             27,000          12,985                     15,929
Tile flip-flops        4,200           4,734                      4,734
Top cells              16,000          19,657                     not run yet
Top flip-flops         5,500           6,305                      not run yet
All levels             340,000         175,477
=====================  ==============  =========================  ===========

The routed tile's count includes 1,046 well taps. In the tile, the accumulator
file (2,240 flops), the context file (552) and the slot configuration (about 700
with the tap map) take about 3,500 of the flip-flops, and the unit pipelines and
drain registers most of the rest. In the top, the three crossing stages (864),
the signal configuration and counts (about 1,800), the drain buffer, the metric
FIFO and the divider pipeline dominate. The top's own regions are set by the tile
array rather than by its cells, so their utilization stays well under the tile's.
