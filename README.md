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
that the tiles show. Drawn by `make doc-images`, which runs
flow/lib/picture.tcl with those layers off and scales the picture down, from
the build of commit e84a395. The release 1.0 build of commit 1cb95be has
byte-identical final DEFs, so the picture is also that of release 1.0.*

## Targets and results

Figures name the run they come from; the runs are listed in
[runs/README.rst](runs/README.rst). "Tile" is `corr_tile` signed off alone,
"top" is `ahvaz_sdm` with the tiles' views, "flat" is the top timed with
each tile's own netlist and parasitics. Unless a row says otherwise, the
figures come from the release 1.0 run of commit 1cb95be
(runs/release_1.0.rst), which built both levels from a clean clone. The
top's power and drop, and its timing through the SRAMs, rest on the SRAMs'
typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload | 48 signals, a sample per 10 cycles, no lost drain | 10 cycles a sample, 0 lost drains, 48 signals tracked | bench `workload` on the RTL, and gatesim on both netlists in the top's sign-off |
| Setup at SS, 889 ps | slack >= 0 | tile +26.9 ps; top +19.4 ps; flat +6.4 ps | tile and top whole sign-off; own check `flat-timing` |
| Hold, also at FF | slack >= 0 with 8 ps uncertainty | tile +10.3 ps; top +11.8 ps; flat +10.3 ps (all at FF) | same runs |
| Tile utilization | 54% | 53.3% | own check `utilization-channels` on the routed tile |
| Channels between tiles | at most 12 um | 11.88 um spine, 4 um gaps between tiles | same check, on the top's placement |
| SLVT share | at most 28% at each level | tile 3.4%, top 9.8% (routed) | own checks `slvt-corr_tile`, `slvt-ahvaz_sdm` on the final layouts |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.15%; top 0.59% VDD, 0.76% VSS with the tiles' 5.11 mW each (estimate) | whole sign-off of each level |
| Power | none given | top 113.0 mW at TT on the workload run, tiles included (tile 5.11 mW; top an estimate) | whole sign-off of each level |
| Accumulator write-back | at most 8 cycles after the read | 3 cycles | own check `broadcast-crossing-writeback` on both synthesized netlists |
| Broadcast latency | equal, at most 4 cycles | 4 cycles to all twelve tiles | same check |
| Crossing bus | exactly three stages | three, every bit toggled both ways | same check; crossing checker in every bench run |
| One-cycle read ports | no exception, one cycle | worst slack +87.4 ps (accumulator unit 1), no exception on them | own check `read-ports` on the routed tile |
| Cells | about 27,000 a tile, 16,000 top, 340,000 in all | tile 15,926 placed (13,125 synthesized); top 39,343 placed (21,024 synthesized); about 230,000 in all | tile and top whole sign-off, final layouts |
| Outline | goal: at most 5,900 um2 tile, 108,500 um2 top | tile 5,839.3 um2 (60.75 x 96.12 um); top 107,911.6 um2 (471.3 x 229.0 um) | `goals` part of each whole sign-off |
| Scan chains | every clk_corr chain within 10% of their mean | 9,096 to 9,097 flops on chains 0 to 6 (mean 9,096.7), 86 on the pclk chain | own check `scan-shift-ahvaz_sdm` on the final top |
| Clock insertion at SS | none given | top `clk_corr` port registers 642.7 to 679.8 ps (37.1 ps skew), tile port registers 264.8 to 272.8 ps, tile flops across the block 653.7 to 686.9 ps | own check `clock-figures` on the final layouts |

## Release 1.0

Release 1.0 is commit 1cb95be, and every figure above comes from its
release run unless its row says otherwise. On a clean clone with an empty
build folder, `make signoff RECORD=--record` built both levels to GDS and
gave SIGNOFF PASS for `corr_tile` and for `ahvaz_sdm`, and every own check
and failing-input test passed. `signoff run signoff/corr_tile.toml
--release` and `signoff run signoff/ahvaz_sdm.toml --release` then gave
SIGNOFF PASS with nothing open, and `make handoff` collected the hand-off
views with their MANIFEST. The sign-off lines and the MANIFEST are in
runs/release_1.0.rst. [signoff/pending](signoff/pending) is empty. The
commits after 1cb95be change the documents and run records, comments, the
pin map's make rule, and the flat timing check, which was mended and rerun
on the release layouts with the same figures; none changes the layouts or
the hand-off files.

The RTL is frozen at commit da73bd4. One change came after it, at commit
f5b6fcc: the top's tile scan chains are cut into seven runs, so that the
`clk_corr` chains are equal in length. It touches scan connectivity only
(runs/README.rst, section "RTL freeze"). The final DEFs of release 1.0 are
byte-identical to those of commit e84a395. Its GDS differs only in the die
area drawn on the kit's boundary layer and in leaving out placement
blockages, and its hand-off SPEF is now extracted as the sign-off extracts.

Closed:
- The interface specification, the bit-exact reference model and the
  self-checking bench: nine runs, all passing on the RTL at TAPS = 20, and
  on both netlists of the top from random starts.
- Mutants (top: 29 of 30, and 20 of 20 control mutants; tile: 30 of 30,
  and 19 of 20 control mutants) and coverage (100% of lines and branches,
  at least 90% required) pass. CI runs the top's mutants and coverage,
  whose bench drives all twelve tiles.
- Both levels are placed, clocked, routed and merged to GDS. Each has an
  ECO stage between routing and fill (flow/lib/run_eco.tcl, settings in
  flow/corr_tile/eco.tcl and flow/ahvaz_sdm/eco.tcl) that repairs setup,
  hold, slew and load on the routed database, leaves the clock tree, the
  port registers and the crossing bus stages alone, writes a change list
  and fails on any miss it leaves (runs/eco_first_runs.rst).
- The outline goals of the limits hold at both levels, and the top's eight
  scan chains stay within one clock each, with the seven `clk_corr` chains
  at 9,096 or 9,097 flops (*Ahvaz-SDM interface*, section "Scan chains").
- Flat timing across the hierarchy passes in both modes at SS and FF. Its
  count of nets without parasitics missed input ports in the release run;
  commit 71a577d mends that, and its rerun on the release layouts gave the
  same figures (runs/release_1.0.rst).
- The hand-off set stands alone. `make handoff` writes for each level and
  mode a constraints file per corner in which the final tree's register
  nearest the mean clock arrival is named as the reference pin, so it needs
  nothing from the sign-off command. `make handoff-timing` times the
  hand-off netlist, SPEF and Liberty with those files alone, and its setup
  and hold WNS equal the sign-off's within 0.001 ps in both modes at SS and
  FF at both levels (1 ps allowed). Each view is read back by its consumer
  before the MANIFEST is written: the LEF by the placer, each Liberty by the
  timer and the GDS by KLayout, whose top cell, outline and pin labels are
  held to the netlist's ports (235 at the tile, 757 at the top).
- The integration notes give every hand-off file with what made and checked
  it, the clock insertion and skew at the port registers and at each tile's
  clock pin at SS and FF (`make clock-figures`), the supply pins, mesh and
  drop figures, the scan chain table, the reset lengths and a generated pin
  map by edge (doc/pin_map.rst, `make pin-map`, held to the final DEFs by
  the own check `check-pin-map`).
- Register-file reads: checkers bound to every read port of the tile's
  accumulator and context files run in every bench run of `bash tb/run.sh`
  (the workload run checks 738,480 reads, none past the last entry), and a
  read group forced past the last entry fails them. A k-induction proof
  shows that the tile's schedule keeps the read group inside the
  accumulator file while reads are active (`make formal-schedule-reads`).
- The `reassign` run places its straddled configuration writes from the
  broadcast latency and the configuration write latency, and checks that
  each lands on the side of its sample where it was placed; one bus stage
  more or less fails the run (`make test-straddle-landing`).
- The project's own checks pass on the final layouts, and each fails on its
  bad input: scan shift through every chain of both levels, four-state runs
  with no unknown control output after reset, SLVT share, the read ports of
  the accumulator and context files, tile utilization and channel widths,
  broadcast latency, the three-cycle crossing and the write-back bound, the
  ECO stage's change list, the clock figures, the pin map, hand-off timing
  and the view read-back, the register-file checkers, the schedule proof,
  the straddle landing and the engine bench.

Open and known weaknesses:
- The top's timing through the SRAMs, its power and its drop rest on the
  SRAMs' typical-only views (a 10% derate in timing, 1.5 mW added to each
  SRAM's own power in the drop), so they are estimates.
- To time the shift mode, the timer needs the kit's clock gates without the
  condition on their CLK to GCLK arcs. With it, and `scan_en` held at 1,
  OpenSTA turns the rising arc off and clocks the gated registers on the
  falling edge alone (the tile's shift setup then reads 3.6 ns high). The
  hand-off timing check reads copies of the kit's SEQ libraries without
  that condition, made at build time, and the integration notes say so.
- The clock-pin slew check of the own scripts is not written, because the
  SDC sets no clock slew limit. The sign-off's clocks check holds clock pins
  to 60 ps at TT (26.1 ps at the top).
- The tile's equivalence proof still takes the value of an out-of-range
  register-file read as free. The checkers and the schedule proof cover
  active reads only. That reads while inactive are unused comes from the
  RTL, not from a proof. The sign-off counts a `bind` as reaching inside the
  design, so the checkers run only in `bash tb/run.sh`, not in the
  sign-off's bench, gatesim or mutants runs.
- Mutants the benches leave alive: at the top, the lost-drain counter (top
  mutant 21), which no port sequence can reach (the engine takes 60 cycles a
  drain, full drains come at least 94 cycles apart, and every drain after a
  reset is partial). `make engine-bench` runs a bench of the engine alone
  that saturates the counter and reads it back, and it fails on that
  mutant's change (`make test-engine-bench`). The sign-off cannot count it,
  because its mutants check mutates only the flattened top. At the tile, one
  control mutant changes the schedule's read group count only while no read
  is active, which no port can show.
- The specification gives no configuration write latency. The bench's seven
  edges come from the bridge and bus stages, and the straddle landing check
  pins only its difference from the broadcast latency, so a change of equal
  size in both would pass.
- Flat timing runs at SS and FF only. Its worst path (+6.4 ps) runs from the
  last own flop of scan chain 0 to `scan_out[0]` in the functional mode,
  whose port budget is 10% of the period, because that chain's own flops lie
  far from its scan pins. The top's worst sign-off paths (+19.4 ps) run from
  the far tiles' drain ports into the drain buffer in one cycle. Gathering
  the buffer in the middle of the spine overflowed global route
  (runs/ahvaz_sdm_drain_region.rst), and more margin needs a register stage
  in the spine, which is an RTL change.
- The top's port skew is close to its limit: its crossing bus's third
  stages, fixed under their pins at the die's north and south edges, stood
  34.2 ps from the mean arrival at SS against 44.45 ps allowed. The c568f13
  layout, which differed only in its scan wiring, put 12 of them over by up
  to 1.4 ps (runs/release_signoff.rst).
- The design is smaller than the plan's estimate: about 230,000 placed
  cells against 340,000, mostly because the tile has 15,926 cells against
  about 27,000.
- The view read-back does not read the SPEF or the SDC files back. A Liberty
  bus bit without its pin group is caught only by its zero capacitance. The
  unconnected ports (tile `cfg_addr[1:0]`, top `apb_paddr[1:0]`) have pin
  shapes and labels but no drawn metal, and the SRAMs are empty cells in the
  top's GDS. The failing-input test of the read-back runs on the tile only.
- The clock figures do not check that the clock nets carry parasitics, and
  the tile-flop sums count the tile's port driver, so they are about 5 ps
  high at SS. Tiles 1 and 10 get `clk_corr` about 20 ps before the others at
  SS.
- The sign-off's own notes in the release run say what it left out. Its
  DRC deck ran on a sample of windows (36 of the tile's 70, 221 of the top's
  1,104; `--seed` draws others), and ASAP7 has no LVS deck, so LVS traced the
  GDS's metal and vias to the cells' pins without extracting devices.
  Equivalence and the RTL comparison hold `scan_en` at 0 and leave the scan
  outputs out (the own scan-shift check flushes every chain), and at the top
  12 of 23,488 compare points (`u_engine.u_power.cross_i`) rest on 20,000
  random cycles rather than a proof. Power leaves glitches out, because the
  activity comes from a run without cell delays.
- The ECO stage counts a net as rerouted when its wire length, number of
  wire elements or bounding box changed, so a reroute that keeps all three
  is not counted. Its test feeds the change list made-up snapshots, and no
  layout was broken on purpose to see the stage fail.
- The OpenROAD fallbacks of the layout hooks (flow/lib/hooks.tcl) have not
  been run, and their wiring check fails on purpose, since OpenROAD has none.
  Every recorded layout used the tool hooks in tools/. The hand-off
  extraction, the hand-off SDC's reference registers and the hand-off timing
  check run in OpenROAD and OpenSTA, for the reasons that tools/README.rst
  gives.

## Using the repository

The tools the project needs are the sign-off command `signoff` (the project's
sign-off), Verilator, Yosys, OpenROAD, OpenSTA, KLayout, SymbiYosys with Yices, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. `build/` holds every result; it can be
a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench at both levels, mutants and coverage at the top, the model's self-test, the tile's whole flow to its views (ECO stage included), equivalence of its placed netlist with the RTL, the floorplan check and its failing-input test, the ECO change list's test, the bench checks and their failing-input tests, and the early sign-off of both levels |
| `bash tb/run.sh` | every bench run on the RTL |
| `make place-corr_tile`, `make place-ahvaz_sdm` | a level through placement |
| `make eco-corr_tile`, `make eco-ahvaz_sdm` | a level through routing and its ECO stage; the change list is build/LEVEL/eco_changes.rpt |
| `make handoff` | both levels to GDS and their hand-off views, under build/handoff/, each view read back by the tool that consumes it before the MANIFEST of hashes is written (`make test-handoff-views` is the read-back's failing-input test) |
| `make handoff-sdc` | the stand-alone hand-off SDC of each level, mode and corner, under build/LEVEL/handoff_sdc/ |
| `make handoff-timing` | the hand-off netlist, SPEF and Liberty timed with the hand-off SDC alone, held to the sign-off's WNS within 1 ps in each mode at SS and FF (needs build/signoff/LEVEL/report.json) |
| `make clock-figures` | clock insertion and skew of both levels at SS and FF on the final layouts, to build/LEVEL/clock_figures_CORNER.txt |
| `make pin-map` | the pin map by edge, doc/pin_map.rst, from the final DEFs (`make check-pin-map` compares the committed one) |
| `make bench-checks` | the bench runs with the register-file checkers, the schedule's proof and the engine bench |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on each, whole, and the project's own checks with their failing-input tests; `RECORD=--record` writes the figures to runs/signoff.csv |
| `make flat-timing` | the top timed with each tile's own netlist and parasitics, each mode at SS and FF |

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, to verify from
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration, with the hand-off files
- [doc/pin_map.rst](doc/pin_map.rst): pin groups of both levels by edge, generated
- [runs/README.rst](runs/README.rst): the table of runs and their records
