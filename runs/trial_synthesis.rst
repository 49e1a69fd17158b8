Trial synthesis and the choice of TAPS
======================================

The first synthesis of both levels ran on commit ``30bb443`` (RTL as first
written, TAPS in the package set to each value in turn), at the SS corner with the
LVT, RVT and SLVT libraries and every RTL register kept under its own name. The
tile was synthesized alone and the top with the tile as a black box. The counts
are the synthesis report's cell and flip-flop totals, before scan, the clock
tree, buffering and repair.

=====  ==========  ==========  =========  =========  ===========
TAPS   Tile cells  Tile flops  Top cells  Top flops  All levels
=====  ==========  ==========  =========  =========  ===========
12     10,967      3,795       not run    not run    about 150,000
16     12,030      4,263       19,341     6,165      163,701
20     12,985      4,734       19,657     6,305      175,477
=====  ==========  ==========  =========  =========  ===========

The plan's estimates were 27,000 cells a tile, 16,000 in the top and 340,000 in
all. Every TAPS value falls well short at the tile, because the synthesis maps
the tap adders and the accumulator multiplexers onto large complex cells, so
TAPS = 20 comes nearest per tile and in all. We set TAPS = 20. It fills the
tile's 10-cycle schedule (each unit takes five groups per slot), gives nine
spacings, and adds a fourth bank of each SRAM, so the top holds eight SRAMs.
The 12,030-cell tile at TAPS = 16 placed at 2,494 um2 of cell area before the
outline was re-derived.

The top's count includes 864 flip-flops of the crossing bus. Its share of SLVT
cells is 5.3% and the tile's 1.8%, well under 28%. No logic was added to reach
the estimates.

After the change the nine bench runs passed again at TAPS = 20 with newly
generated cases (workload: 10 cycles a sample, no lost drain, 48 signals).
