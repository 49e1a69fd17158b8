Ahvaz-SDM integration notes
===========================

Ahvaz-SDM is the receiver's correlator, a hard block of 471.3 x 229.0 um in
ASAP7 with its long side north. The front end feeds it samples on the west edge,
the host configures it over APB on the west edge, and it streams metrics to the
integrity processor on the east edge. The memory write bus from the acquisition
engine enters on the north edge and leaves on the south edge three cycles
later. Ports and registers are specified in *Ahvaz-SDM interface*, and the
design and floorplan in *Ahvaz-SDM specification*.

Clocks and resets
-----------------

==============  ==============================  ================================
Input           Needs                           Minimum reset low time
==============  ==============================  ================================
``clk_corr``    889 ps functional, 10 ns in
                scan shift
``pclk``        10 ns, asynchronous to
                ``clk_corr``
``rst_corr_n``  active low, may be asserted     32 ``clk_corr`` and 4 ``pclk``
                and released at any time        cycles, whichever is longer
``presetn``     active low, may be asserted     4 ``pclk`` cycles
                and released at any time
==============  ==============================  ================================

The block synchronizes both resets itself, so the chip does not need to align
them to a clock. The two domains can be reset separately. What each reset alone
does, and when traffic is accepted after it, is given in *Ahvaz-SDM interface*,
section "Clocks and resets". The metric consumer must be reset together with the
``clk_corr`` domain, because that reset can cut a record that is partly sent.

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
and outputs. An access takes about eight ``pclk`` cycles because it crosses to
``clk_corr`` and back, so the host sees wait states on every access.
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
are on M7 and spread over the width of the tile array, one bit every 1.34 um
between 24.8 and 408.3 um from the block's west edge, with each bit's input and
output at the same x, so the acquisition engine above and the memory controller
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
the scan shift check on the routed netlists. *Ahvaz-SDM interface*, section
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

Power
-----

The block has one supply pair, VDD and VSS. Its power mesh is on M8 (horizontal)
and M9 (vertical), and its supply pins are the M9 straps (1.6 um wide, 10.8 um
pitch), where the chip's grid joins it. The block uses every layer of the kit up
to M9, so chip signals should be routed around it. Inside, the tiles' supply pins
are their M5 straps, which the mesh reaches through via stacks. The block's share
of the static drop limit is 3% of the supply, measured from its M9 pins, split as
2% in the top and 1% in the tiles. The chip's own grid drop comes on top of that.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout and collects them
under ``build/handoff/ahvaz_sdm/`` for the block and ``build/handoff/corr_tile/``
for the tile, each with a ``MANIFEST`` of their SHA-256 hashes. The block's
netlist and SPEF hold the tiles as instances, so a flat analysis reads the
tile's netlist and SPEF beside them (``make flat-timing`` does this). The
tile also has a typical (TT) timing model, which the block's sign-off reads.

=========================  ===================================================
View                       Contents
=========================  ===================================================
GDS                        layout, with the tiles and SRAMs merged in
LEF                        abstract with pins and obstructions
Liberty, SS                timing at the slow corner (0.63 V, 100 C)
Liberty, FF                timing at the fast corner, for hold
Netlist                    Verilog of the routed design, with scan
SPEF                       extracted parasitics of the routed design
SDC                        constraints of function and scan shift modes
=========================  ===================================================

The SRAMs have a typical timing model only. Their paths inside the block carry a
10% derate and their figures are estimates. No port path passes through an SRAM.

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
