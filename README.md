# Ahvaz-SDM

Ahvaz-SDM is the multi-correlator signal deformation monitor of a GNSS integrity
reference receiver. It tracks 48 wideband L5/E5a and E5b/B2b signals with 20
correlator taps each, and streams (E-L)/P and (E+L)/2P per early/late spacing to
the integrity processor. It is hardened in ASAP7 at 1.125 GHz (889 ps at SS,
0.63 V, 100 C) as a top, `ahvaz_sdm`, holding twelve copies of one hardened
correlator tile, `corr_tile`, and eight SRAM macros.

<img src="doc/images/corr_tile_routed.png" alt="Routed correlator tile" width="240">

*The routed correlator tile, 60.75 x 96.12 um (commit 307a011; drawn by
`make build/corr_tile/final.png` and scaled down). The top is not routed yet.*

## Targets and results

Figures name the run they come from; the runs are listed in
[runs/README.rst](runs/README.rst). "Tile" is `corr_tile` signed off alone,
"top" is `ahvaz_sdm`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload | 48 signals, a sample per 10 cycles, no lost drain | 10 cycles a sample, 0 lost drains, 48 signals tracked | bench `workload` on the RTL, commit 181d8c0 |
| Setup at SS, 889 ps | slack >= 0 | tile +26.9 ps; top not routed yet | tile sign-off run 3, commit 307a011 |
| Hold, also at FF | slack >= 0 with 8 ps uncertainty | tile +10.3 ps (FF) | tile sign-off run 3 |
| Tile utilization | 54% | 53.3% | tile sign-off run 3 |
| Channels between tiles | at most 12 um | 11.88 um spine, 4 um gaps, by construction; not yet measured on a placed top | floorplan script |
| SLVT share | at most 28% at each level | tile 3.4% (routed); top 5.3% (trial synthesis) | own check `slvt-corr_tile`; trial synthesis |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.15%; top not run | tile sign-off run 3 |
| Accumulator write-back | at most 8 cycles after the read | 3 cycles | own check `broadcast-crossing-writeback` on the trial netlist |
| Broadcast latency | equal, at most 4 cycles | 4 cycles to all twelve tiles | same check, trial netlist |
| Crossing bus | exactly three stages | three, every bit toggled both ways | same check, trial netlist; every bench run on the RTL |
| One-cycle read ports | no exception, one cycle | worst slack +75 ps, no exception | own check `read-ports` on the routed tile |
| Cells | about 27,000 a tile, 16,000 top, 340,000 in all | 15,929 placed a tile (13,131 synthesized); top 19,657 synthesized | tile sign-off run 3; trial synthesis |

## Status

Closed:
- The interface specification, the reference model and the self-checking
  bench (nine runs, all passing on the RTL at TAPS = 20, 20 s together).
- Mutants at the top (29 of 30 and the control set) and coverage (90% of lines
  and branches) pass.
- The tile: routed to GDS with its LEF and SS and FF views. Its whole sign-off
  ends OPEN with one item, the control mutants drawn from the tile alone.

Open:
- The top is placed only as a trial; its own paths missed setup by 182 ps
  before the engine's register decode and interval counts were pipelined.
  Routing, GDS and sign-off of the top are still to come.
- The design is not signed off. [signoff/pending](signoff/pending) lists each
  open item with its figure.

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
