# Ahvaz-SDM

Ahvaz-SDM is the multi-correlator signal deformation monitor of a GNSS integrity
reference receiver. It tracks 48 wideband L5/E5a and E5b/B2b signals with 20
correlator taps each, and streams (E-L)/P and (E+L)/2P per early/late spacing to
the integrity processor. It is hardened in ASAP7 at 1.125 GHz (889 ps at SS,
0.63 V, 100 C) as a top, `ahvaz_sdm`, holding twelve copies of one hardened
correlator tile, `corr_tile`, and eight SRAM macros.

<img src="doc/images/ahvaz_sdm_routed.png" alt="Routed top" width="640">

*The routed top, 471.3 x 229.0 um: twelve tiles in two rows about the spine,
the west strip, the crossing-bus strips north and south, and the engine
between its two columns of four SRAMs in the east. M6 and M7 are hidden so
that the tiles show. Drawn from the second-pass layout of commit 534b6fe
(runs/ahvaz_sdm_second_pass.rst) by `make doc-images`, which runs
flow/lib/picture.tcl with those layers off and scales the picture down.*

## Targets and results

Figures name the run they come from; the runs are listed in
[runs/README.rst](runs/README.rst). "Tile" is `corr_tile` signed off alone,
"top" is `ahvaz_sdm` with the tiles' views, "flat" is the top timed with
each tile's own netlist and parasitics. The top's figures come from its
second whole sign-off, on the layout built from commit 534b6fe
(runs/ahvaz_sdm_second_pass.rst); the tile's from its whole sign-off in the
same build. The release sign-off of commit dbba539 (runs/release_signoff.rst)
gave the same timing figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload | 48 signals, a sample per 10 cycles, no lost drain | 10 cycles a sample, 0 lost drains, 48 signals tracked | bench `workload` on the RTL, and gatesim on both netlists in the top's sign-off |
| Setup at SS, 889 ps | slack >= 0 | tile +26.9 ps; top +8.8 ps; flat +7.6 ps | tile and top whole sign-off; own check `flat-timing` (runs/ahvaz_sdm_flat_timing.rst) |
| Hold, also at FF | slack >= 0 with 8 ps uncertainty | tile +10.3 ps; top +7.6 ps; flat +6.6 ps (all at FF) | same runs |
| Tile utilization | 54% | 53.3% | own check `utilization-channels` on the routed tile |
| Channels between tiles | at most 12 um | 11.88 um spine, 4 um gaps between tiles | same check, on the top's placement |
| SLVT share | at most 28% at each level | tile 3.4%, top 9.3% (routed) | own checks `slvt-corr_tile`, `slvt-ahvaz_sdm` on the final layouts |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.15%; top 0.59% VDD, 0.76% VSS with the tiles' 5.11 mW each | release sign-off, commit dbba539 |
| Power | none given | top 112.5 mW at TT on the workload run, tiles included (tile 5.11 mW) | release sign-off, commit dbba539 |
| Accumulator write-back | at most 8 cycles after the read | 3 cycles | own check `broadcast-crossing-writeback` on both synthesized netlists |
| Broadcast latency | equal, at most 4 cycles | 4 cycles to all twelve tiles | same check |
| Crossing bus | exactly three stages | three, every bit toggled both ways | same check; crossing checker in every bench run |
| One-cycle read ports | no exception, one cycle | worst slack +78.6 ps (accumulator unit 1), no exception on them | own check `read-ports` on the routed tile |
| Cells | about 27,000 a tile, 16,000 top, 340,000 in all | tile 15,929 placed (13,125 synthesized); top 37,172 placed with taps (20,830 synthesized); about 228,000 in all | tile and top whole sign-off, final layouts |

## Status

Both levels are signed off. `make signoff` on a clean clone of commit
dbba539, with an empty build folder, built both levels to GDS and gave
SIGNOFF PASS for `corr_tile` and for `ahvaz_sdm`, and every own check and
its failing-input test passed (runs/release_signoff.rst, about 58 minutes).
[signoff/pending](signoff/pending) is empty. The layouts and figures are the
same as those of the build of commit 534b6fe, whose whole top sign-off
first showed them.

The RTL is frozen at commit da73bd4, the last RTL change, which paired each
tile column's registers with the two tiles that face each other across the
spine (runs/ahvaz_sdm_second_pass.rst). Any later RTL change needs a reason
from a report, a review or a failing test.

Closed:
- The interface specification, the bit-exact reference model and the
  self-checking bench: nine runs, all passing on the RTL at TAPS = 20 in
  about 20 s, and on both netlists of the top from random starts.
- Mutants (top: 29 of 30, and 20 of 20 control mutants; tile: 30 of 30,
  and 19 of 20 control mutants, in the release sign-off) and coverage (100%
  of lines and branches, at least 90% required) pass. CI runs the top's
  mutants and coverage, whose bench drives all twelve tiles.
- Both levels are placed, clocked, routed and merged to GDS, with their
  hand-off views (`make handoff`: GDS, LEF, SS, TT and FF timing models,
  netlist, SPEF and both modes' SDC).
- Flat timing across the hierarchy passes in both modes at SS and FF.
- The project's own checks pass on the final layouts, and each fails on its
  bad input: scan shift through every chain of both levels, four-state runs
  with no unknown control output after reset, SLVT share, the read ports of
  the accumulator and context files, tile utilization and channel widths,
  broadcast latency, the three-cycle crossing and the write-back bound.

Open and known weaknesses:
- The clock-pin slew check of the own scripts is not written, because the
  SDC sets no clock slew limit; the sign-off's clocks check holds clock pins
  to 60 ps at TT (26.7 ps at the top).
- The tile's equivalence proof takes the value of an out-of-range
  register-file read at TAPS = 20 as free.
- Mutants the bench leaves alive: at the top, the lost-drain counter, which
  no port sequence can reach (the engine takes 60 cycles a drain, full
  drains come at least 94 cycles apart, and every drain after a reset is
  partial); at the tile, one control mutant that changes the schedule's read
  group count only while no read is active, which no port can show. The
  bench's straddled configuration writes in the `reassign` run are placed by
  cycle offsets that were measured on the RTL, so a change in the
  configuration or broadcast latency could make them miss the two mutants
  they were written for, though the run would still pass.
- Flat timing runs at SS and FF only, and the top's setup margin is 8.8 ps.
- The design is smaller than the plan's estimate: about 228,000 placed
  cells against 340,000, mostly because the tile has 15,929 cells against
  about 27,000.
- The OpenROAD fallbacks of the layout hooks (flow/lib/hooks.tcl) have not
  been run, and their wiring check fails on purpose, since OpenROAD has none;
  every recorded layout used the tool hooks in tools/.

## Using the repository

The tools the project needs are the sign-off command `signoff` (the project's
sign-off), Verilator, Yosys, OpenROAD and KLayout, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. `build/` holds every result; it can be
a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench at both levels, mutants and coverage at the top, the model's self-test, the tile's whole flow to its views, equivalence of its placed netlist with the RTL, the floorplan check and its failing-input test, and the early sign-off of both levels |
| `bash tb/run.sh` | every bench run on the RTL |
| `make place-corr_tile`, `make place-ahvaz_sdm` | a level through placement |
| `make handoff` | both levels to GDS and their hand-off views, under build/handoff/ |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on each, whole, and the project's own checks with their failing-input tests; `RECORD=--record` writes the figures to runs/signoff.csv |
| `make flat-timing` | the top timed with each tile's own netlist and parasitics, each mode at SS and FF |

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, to verify from
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/README.rst](runs/README.rst): the table of runs and their records
