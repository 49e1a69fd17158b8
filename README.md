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
that the tiles show. Drawn from the first routed top (runs/ahvaz_sdm_route.rst)
by flow/lib/picture.tcl with those layers off, and scaled down.*

## Targets and results

Figures name the run they come from; the runs are listed in
[runs/README.rst](runs/README.rst). "Tile" is `corr_tile` signed off alone,
"top" is `ahvaz_sdm`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload | 48 signals, a sample per 10 cycles, no lost drain | 10 cycles a sample, 0 lost drains, 48 signals tracked | bench `workload`, RTL of commit 9434941, and the top's first whole sign-off (gatesim on both netlists) |
| Setup at SS, 889 ps | slack >= 0 | tile +26.9 ps; top -53.2 ps (107 endpoints into the east tiles) | tile sign-off run 4 (commit f902acc); top first whole sign-off (runs/ahvaz_sdm_signoff.rst, layout of commit 456f6ef) |
| Hold, also at FF | slack >= 0 with 8 ps uncertainty | tile +10.3 ps (FF); top met in every mode and corner | same runs |
| Tile utilization | 54% | 53.3% | tile sign-off run 4 |
| Channels between tiles | at most 12 um | 11.88 um spine, 4 um gaps between tiles | top floorplan (flow/ahvaz_sdm/macros.tcl) |
| SLVT share | at most 28% at each level | tile 3.4% (routed); top 2.2% (synthesis) | own check `slvt-corr_tile`; top synthesis of commit 9434941 |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.15%; top 0.47% VDD, 0.52% VSS with the tiles' 5.1 mW each | tile sign-off run 4; top first whole sign-off |
| Accumulator write-back | at most 8 cycles after the read | 3 cycles | own check `broadcast-crossing-writeback`, trial netlist |
| Broadcast latency | equal, at most 4 cycles | 4 cycles to all twelve tiles | same check, trial netlist |
| Crossing bus | exactly three stages | three, every bit toggled both ways | same check, trial netlist; crossing checker in every bench run |
| One-cycle read ports | no exception, one cycle | worst slack +75 ps, no exception on them | own check `read-ports` on the routed tile |
| Cells | about 27,000 a tile, 16,000 top, 340,000 in all | tile 15,929 placed (13,131 synthesized); top 20,826 synthesized, about 31,000 placed; about 222,000 in all | tile sign-off run 4; top synthesis and placement (runs/ahvaz_sdm_clock.rst) |

## Status

The design is not signed off. Each open item stands in
[signoff/pending](signoff/pending) with its figure.

Closed:
- The interface specification, the bit-exact reference model and the
  self-checking bench: nine runs, all passing on the RTL at TAPS = 20 in
  about 20 s, and on both netlists of the top from random starts.
- Mutants (29 of 30 and 19 of 20 control mutants caught at the top, 17 of
  20 control mutants at the tile) and coverage (100% of lines and branches)
  pass, and run in CI.
- The tile is signed off: SIGNOFF PASS in a whole run on commit f902acc
  (runs/corr_tile_signoff.rst), routed to GDS with its LEF and SS, TT and FF
  views.
- The top is placed, clocked and routed on the designed floorplan, and its
  first whole sign-off ran (runs/ahvaz_sdm_signoff.rst). Hold, static drop
  (with the tiles' current), equivalence, RTL match, gate simulation, power
  and crossings pass.

Open:
- The top misses setup at SS by 53.2 ps on paths from the spine's west
  half into the east tiles, and has slew, clock slew and port skew misses,
  router shorts where two SRAMs abut, and DRC markers at the grid's M5 to M8
  via stacks. Fixes for the last two are in the flow but not yet routed.
- Flat timing across the hierarchy (make flat-timing, with its failing-input
  test make test-flat-timing) has no figure yet: the top's extraction refuses
  the two SRAM-edge shorts (runs/ahvaz_sdm_flat_timing.rst). The top's scan
  shift simulation and four-state run wait for its final netlist.
- The RTL is not frozen yet: the top's setup miss may still call for RTL
  changes.

## Using the repository

The tools the project needs are the sign-off command `signoff` (the project's
sign-off), Verilator, Yosys, OpenROAD and KLayout, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. `build/` holds every result; it can be
a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at both levels, the model's self-test, the tile's flow through global placement, equivalence of that netlist with the RTL, the early sign-off of both levels and the floorplan check |
| `bash tb/run.sh` | every bench run on the RTL |
| `make place-corr_tile`, `make place-ahvaz_sdm` | a level through placement |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, to verify from
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/README.rst](runs/README.rst): the table of runs and their records
