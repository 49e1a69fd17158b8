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
byte-identical final DEFs, so the picture is also that of release 1.0.
Release 1.1 adds 584 cells in the engine and keeps every released cell, pin
and macro in place, so the picture is not drawn again for it.*

## Targets and results

Every figure names the run it comes from, and the runs are listed in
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

## Release

### Release 1.0

Release 1.0 is commit 1cb95be, and it is signed off. Built from a clean
clone, `make signoff RECORD=--record` gave SIGNOFF PASS for `corr_tile` and
`ahvaz_sdm` with every own check and failing-input test passing. Then
`signoff run signoff/corr_tile.toml --release` and
`signoff run signoff/ahvaz_sdm.toml --release` gave SIGNOFF PASS with
nothing open, and signoff/pending held no row for either level. The record, with the sign-off
lines, the hand-off MANIFEST, what the release closes and the commits after
it, is [Release 1.0](runs/release_1.0.rst).

### Release 1.1

Release 1.1 is commit 3b6f197, and it is signed off. It adds
`STATUS.saturated`, `SAT_COUNT` and ID revision 8'h02 to the released top as
a functional ECO, with the tiles, the SRAMs and the crossing bus untouched.
At that commit the RTL, model, bench and document changes were patches in
eco/, which make applied to a copy under build/eco/src. The main sources now
hold them, and eco/ holds no patch. The ECO stage copies the cones of
the 20 added and 18 altered registers from the patched synthesis into the
released database. On a clean clone with an empty build folder,
`make eco-signoff ECO_SIGNOFF_FLAGS=--release` rebuilt release 1.0, gave
SIGNOFF PASS for `corr_tile`, built the ECO with its hand-off set and
equivalence proof, and gave SIGNOFF PASS for `ahvaz_sdm_eco` under the
release bars with nothing open, and every own check on the ECO layout
passed. The same run rebuilt release 1.0 with its final DEFs and hand-off
files unchanged, but for the SPEF files' date line, which is now written
empty. The record is [Release 1.1](runs/release_1.1.rst), with the runs
that shaped the ECO in [ECO runs](runs/eco_saturation.rst). An earlier run,
of commit 8db600d, was OPEN on the ECO's cells-added goal (1,351 against
1,100), which commit 3b6f197 mends. The commits after 3b6f197 change the
documents and, in abb30b8, the ECO's repair scripts, whose rebuilt final DEF
is byte-identical to the release run's.

| ECO target | Goal | Measured | Run |
|---|---|---|---|
| Saturation status and count | STATUS bit 4, SAT_COUNT at 0x0028, ID 8'h02, as specified | every bench run passes on the patched RTL and both ECO netlists; the engine bench holds SAT_COUNT at 0xFFFF | ECO sign-off (bench, gatesim); `make eco-engine-bench` |
| Released cells moved | none | 0 | `frozen` part of the ECO sign-off |
| Cells added | at most 1,100 | 584 (552 copied, 32 from repair), 434 dead gates removed | same |
| `[frozen]` | ports, pins, pin order, outline, placement, clock tree, M8 and M9 unchanged | 9 of 9 items passed, with the 434 removed gates and 20 new registers listed | same |
| Setup and hold | slack >= 0 | +9.6 ps at SS, +11.8 ps at FF; flat +8.1 and +10.3 ps | ECO sign-off; own check `flat-timing` on the ECO |
| Equivalence | ECO netlist equal to the patched RTL | proved | `make eco-handoff` (equivalence proof) |

## Open

[Release 1.0](runs/release_1.0.rst), section "Open items", gives each item in
full, and the integration notes give those that concern integration.

- The top's timing through the SRAMs, its power and its drop are estimates.
- Flat timing runs at SS and FF only, and the top has no TT timing model.
- More setup margin on the drain paths (+19.4 ps) needs a register stage in the spine.
- The top's port skew at SS is 34.2 ps against 44.45 ps allowed.
- DRC ran on a sample of windows, and LVS traced metal without extracting devices.
- Equivalence holds `scan_en` at 0 and takes out-of-range register-file reads as free.
- Top mutant 21 is killed only by the engine bench, outside the sign-off.
- The specification gives no configuration write latency.
- No clock-pin slew check of our own is written.
- The OpenROAD fallbacks of the layout hooks have not been run, nor the ECO stage on a broken layout.
- The hand-off read-back skips the SPEF and SDC files.
- Shift timing needs the kit's clock gates read without their CLK to GCLK condition.
- The ECO finds altered registers by simulation on biased random patterns; only the equivalence proof of its final netlist is exact.
- Release 1.1's top has +9.6 ps of setup and 37.9 ps of port skew at SS (44.45 ps allowed).
- On the ECO layout the hand-off timing check and the failing-input tests of scan, four-state, SLVT, flat timing and clock figures were not run.

## Building and checking

The tools the project needs are the sign-off command `signoff`, Verilator,
Yosys, OpenROAD, OpenSTA, KLayout, SymbiYosys with Yices, and the synthesis,
layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. `build/` holds every result and can be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench at both levels, mutants and coverage at the top, the model's self-test, the tile's whole flow to its views (ECO stage included), equivalence of its placed netlist with the RTL, the floorplan check and its failing-input test, the ECO change list's test, the bench checks and their failing-input tests (the engine bench with SAT_COUNT saturated among them), and the early sign-off of both levels |
| `bash tb/run.sh` | every bench run on the RTL, with the register-file checkers |
| `make place-corr_tile`, `make place-ahvaz_sdm` | a level through placement |
| `make eco-corr_tile`, `make eco-ahvaz_sdm` | a level through routing and its ECO stage, with the change list in build/LEVEL/eco_changes.rpt |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, whole, and the own checks with their failing-input tests (`RECORD=--record` writes the figures to runs/signoff.csv) |
| `signoff run signoff/LEVEL.toml --release` | the sign-off command's release bars on a level, after `make signoff` |
| `make handoff` | both levels to GDS and their hand-off views under build/handoff/, each view read back before the MANIFEST of hashes is written (`make test-handoff-views` is the read-back's failing-input test) |
| `make handoff-sdc` | the stand-alone hand-off SDC of each level, mode and corner, under build/LEVEL/handoff_sdc/ |
| `make handoff-timing` | the hand-off netlist, SPEF and Liberty timed with the hand-off SDC alone and held to the sign-off's WNS within 1 ps in each mode at SS and FF (needs build/signoff/LEVEL/report.json) |
| `make flat-timing` | the top timed with each tile's own netlist and parasitics, each mode at SS and FF |
| `make clock-figures` | clock insertion and skew of both levels at SS and FF on the final layouts, to build/LEVEL/clock_figures_CORNER.txt |
| `make pin-map` | the pin map by edge, doc/pin_map.rst, from the final DEFs (`make check-pin-map` compares the committed one) |
| `make bench-checks` | the bench runs with the register-file checkers, the schedule's proof and the engine bench |
| `make formal-schedule-reads` | the k-induction proof that the tile's schedule keeps its reads inside the accumulator file |
| `make engine-bench` | the engine alone, with the lost-drain counter saturated and read back (`make test-engine-bench` is its failing-input test) |
| `make test-straddle-landing` | the `reassign` run with one bus stage more and then one less, each of which must fail it |
| `make doc-images` | the layout pictures under doc/images/ |
| `make eco-sources` | the sources copied to build/eco/src with every patch of eco/ applied exactly (it stops while eco/ holds no patch) |
| `make eco-layout`, `make eco-handoff` | a functional ECO from eco/ on the released top's final database, through its final database, then its GDS, views, hand-off set (build/eco/handoff/) and equivalence proof |

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, to verify from
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration, with the hand-off files
- [doc/pin_map.rst](doc/pin_map.rst): pin groups of both levels by edge, generated
- [runs/README.rst](runs/README.rst): the table of runs and their records
