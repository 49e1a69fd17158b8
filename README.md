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
that the tiles show. Drawn from the release build of commit e84a395
(runs/release_signoff.rst) by `make doc-images`, which runs
flow/lib/picture.tcl with those layers off and scales the picture down.*

## Targets and results

Figures name the run they come from; the runs are listed in
[runs/README.rst](runs/README.rst). "Tile" is `corr_tile` signed off alone,
"top" is `ahvaz_sdm` with the tiles' views, "flat" is the top timed with
each tile's own netlist and parasitics. Unless a row says otherwise, the
figures come from the release sign-off of commit e84a395
(runs/release_signoff.rst), which built both levels from a clean clone.
The RTL and constraints of the current commit are those of e84a395, and its
layout scripts differ only in how the ECO stage clears its do-not-touch
marks and in comments. Rebuilt from them, both levels' final DEFs are
byte-identical to those of the release build.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload | 48 signals, a sample per 10 cycles, no lost drain | 10 cycles a sample, 0 lost drains, 48 signals tracked | bench `workload` on the RTL, and gatesim on both netlists in the top's sign-off |
| Setup at SS, 889 ps | slack >= 0 | tile +26.9 ps; top +19.4 ps; flat +8.7 ps | tile and top whole sign-off; own check `flat-timing` |
| Hold, also at FF | slack >= 0 with 8 ps uncertainty | tile +10.3 ps; top +11.8 ps; flat +10.2 ps (all at FF) | same runs |
| Tile utilization | 54% | 53.3% | own check `utilization-channels` on the routed tile |
| Channels between tiles | at most 12 um | 11.88 um spine, 4 um gaps between tiles | same check, on the top's placement |
| SLVT share | at most 28% at each level | tile 3.4%, top 9.8% (routed) | own checks `slvt-corr_tile`, `slvt-ahvaz_sdm` on the final layouts |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.15%; top 0.59% VDD, 0.76% VSS with the tiles' 5.11 mW each | whole sign-off of each level |
| Power | none given | top 113.0 mW at TT on the workload run, tiles included (tile 5.11 mW) | whole sign-off of each level |
| Accumulator write-back | at most 8 cycles after the read | 3 cycles | own check `broadcast-crossing-writeback` on both synthesized netlists |
| Broadcast latency | equal, at most 4 cycles | 4 cycles to all twelve tiles | same check |
| Crossing bus | exactly three stages | three, every bit toggled both ways | same check; crossing checker in every bench run |
| One-cycle read ports | no exception, one cycle | worst slack +78.6 ps (accumulator unit 1), no exception on them | own check `read-ports` on the routed tile |
| Cells | about 27,000 a tile, 16,000 top, 340,000 in all | tile 15,926 placed (13,125 synthesized); top 39,343 placed (21,024 synthesized); about 230,000 in all | tile and top whole sign-off, final layouts |
| Outline | goal: at most 5,900 um2 tile, 108,500 um2 top | tile 5,839.3 um2 (60.75 x 96.12 um); top 107,911.6 um2 (471.3 x 229.0 um) | `goals` part of each whole sign-off |
| Scan chains | every clk_corr chain within 10% of their mean | 9,096 to 9,097 flops on chains 0 to 6 (mean 9,096.7), 86 on the pclk chain | own check `scan-shift-ahvaz_sdm` on the final top |

## Status

Both levels are signed off. `make signoff` on a clean clone of commit
e84a395, with an empty build folder, built both levels to GDS and gave
SIGNOFF PASS for `corr_tile` and for `ahvaz_sdm`, the outline goals
included, and every own check, flat timing and every failing-input test
passed (runs/release_signoff.rst, about 58 minutes).
[signoff/pending](signoff/pending) is empty. A later trial, commit c568f13,
put the top's own scan flops back in columns by chain number; its release
run failed the top's port skew check by 1.4 ps and was reverted, so the
current commit builds the layouts of e84a395.

The RTL is frozen at commit da73bd4. One change came after it, at commit
f5b6fcc: the top's tile scan chains are cut into seven runs, so that the
`clk_corr` chains are equal in length. It touches scan connectivity only
(runs/README.rst, section "RTL freeze").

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
- Each level has an ECO stage between routing and fill (flow/lib/run_eco.tcl,
  settings in flow/corr_tile/eco.tcl and flow/ahvaz_sdm/eco.tcl). It
  repairs setup, hold, slew and load on the routed database by sizing and
  buffering, leaves the clock tree, the port registers and the crossing bus
  stages alone, writes a change list with the slack before and after, and
  fails on any miss it leaves (runs/eco_first_runs.rst).
- The outline goals of the limits hold at both levels, and the top's eight
  scan chains stay within one clock each, with the seven `clk_corr` chains
  at 9,096 or 9,097 flops (*Ahvaz-SDM interface*, section "Scan chains").
- Flat timing across the hierarchy passes in both modes at SS and FF.
- The project's own checks pass on the final layouts, and each fails on its
  bad input: scan shift through every chain of both levels, four-state runs
  with no unknown control output after reset, SLVT share, the read ports of
  the accumulator and context files, tile utilization and channel widths,
  broadcast latency, the three-cycle crossing and the write-back bound, and
  the ECO stage's change list.

Open and known weaknesses:
- The clock-pin slew check of the own scripts is not written, because the
  SDC sets no clock slew limit; the sign-off's clocks check holds clock pins
  to 60 ps at TT (26.1 ps at the top).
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
- Flat timing runs at SS and FF only. The top's setup margin is
  19.4 ps. Flat timing's worst path (+8.7 ps) runs from the last own flop of
  scan chain 0 to `scan_out[0]` in the functional mode, whose port budget is
  10% of the period, because that chain's own flops lie far from its scan
  pins; the next (+9.2 ps) are the crossing bus outputs. The top's worst
  sign-off paths run from the far tiles' drain ports into the drain buffer
  in one cycle, and gathering the buffer in the middle of the spine
  overflowed global route
  (runs/ahvaz_sdm_drain_region.rst). More margin needs a register stage in
  the spine, which is an RTL change.
- The top's port skew is close to its limit: its crossing bus's third
  stages, fixed under their pins at the die's north and south edges, stood
  34.2 ps from the mean arrival at SS against 44.45 ps allowed, and the
  c568f13 layout, which differed only in its scan wiring, put 12 of them
  over by up to 1.4 ps.
- The design is smaller than the plan's estimate: about 230,000 placed
  cells against 340,000, mostly because the tile has 15,926 cells against
  about 27,000.
- The ECO stage counts a net as rerouted when its wire length, number of
  wire elements or bounding box changed, so a reroute that keeps all three
  is not counted. Its test feeds the change list made-up snapshots; no
  layout was broken on purpose to see the stage fail.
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
| `make ci` | the test command: the bench at both levels, mutants and coverage at the top, the model's self-test, the tile's whole flow to its views (ECO stage included), equivalence of its placed netlist with the RTL, the floorplan check and its failing-input test, the ECO change list's test, and the early sign-off of both levels |
| `bash tb/run.sh` | every bench run on the RTL |
| `make place-corr_tile`, `make place-ahvaz_sdm` | a level through placement |
| `make eco-corr_tile`, `make eco-ahvaz_sdm` | a level through routing and its ECO stage; the change list is build/LEVEL/eco_changes.rpt |
| `make handoff` | both levels to GDS and their hand-off views, under build/handoff/ |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on each, whole, and the project's own checks with their failing-input tests; `RECORD=--record` writes the figures to runs/signoff.csv |
| `make flat-timing` | the top timed with each tile's own netlist and parasitics, each mode at SS and FF |

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, to verify from
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/README.rst](runs/README.rst): the table of runs and their records
