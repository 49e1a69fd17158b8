# Ahvaz-SDM

Ahvaz-SDM is the multi-correlator signal deformation monitor of a GNSS integrity
reference receiver. It tracks 48 wideband L5/E5a and E5b/B2b signals with 20
correlator taps each, and streams (E-L)/P and (E+L)/2P per early/late spacing to
the integrity processor. It is hardened in ASAP7 as a top, `ahvaz_sdm`, holding
twelve copies of one hardened correlator tile, `corr_tile`, and eight SRAM
macros. One layout per level serves two speed grades at SS, 0.63 V, 100 C: the
mission grade at 1.125 GHz (889 ps) and, from release 1.3, a 1.25 GHz grade
(800 ps), at which the layouts are closed.

<img src="doc/images/ahvaz_sdm_routed.png" alt="Routed top" width="640">

*The routed top of release 1.3 (commit 1c60680), 471.3 x 229.0 um: twelve tiles in
two rows about the spine, the west strip, the crossing-bus strips north and
south, and the engine between its two columns of four SRAMs in the east. M6
and M7 are hidden so that the tiles show. Drawn by `make doc-images`
(flow/lib/picture.tcl) at commit ebb8e4b, from a build whose final DEFs are
the release run's.*

## Release 1.3

Release 1.3 is commit 1c60680, and both speed grades are signed off at both
levels. On a clean clone, `make signoff RECORD=--record` rebuilt releases 1.0,
1.1 and 1.2 as recorded and gave SIGNOFF PASS for `corr_tile`,
`corr_tile_1250`, `ahvaz_sdm` and `ahvaz_sdm_1250`, and the four `signoff run
signoff/CONFIG.toml --release` runs then passed with nothing open
([Release 1.3](runs/release_1.3.rst)). Function, outlines, ports and pins are
release 1.2's, and both LEFs are byte-identical to release 1.2's. The flow
closes `clk_corr` at 800 ps; the trials that shaped it are in
[Release 1.3 trials](runs/release_1.3_trials.rst).

| Level and grade | Setup at SS | Hold at FF | Flat timing, setup / hold | Power at TT | Cell area |
|---|---|---|---|---|---|
| `corr_tile`, 889 ps | +88.1 ps | +5.8 ps | n/a | 4.02 mW | 2,781.0 um2 |
| `corr_tile`, 800 ps | +35.1 ps | +5.8 ps | n/a | 4.39 mW | 2,781.0 um2 |
| `ahvaz_sdm`, 889 ps | +93.0 ps | +2.0 ps | +93.0 / +2.0 ps | 99.14 mW (estimate) | 5,352.8 um2 |
| `ahvaz_sdm`, 800 ps | +4.0 ps | +2.0 ps | +4.0 / +2.0 ps | 107.81 mW (estimate) | 5,352.8 um2 |
| Release 1.2: `corr_tile`, 889 ps | +46.2 ps | +5.6 ps | n/a | 4.01 mW | 2,752.6 um2 |
| Release 1.2: `ahvaz_sdm`, 889 ps | +20.9 ps | +1.9 ps | +32.5 / +0.1 ps | 98.44 mW (estimate) | 5,322.6 um2 |

Each release 1.3 figure is from that configuration's whole sign-off in the
release run of 1c60680, and the flat figures from its own checks
`flat-timing` and `flat-timing-1250`; release 1.2's are from its release run of
76cf68a. Power is at TT on the workload run at the grade's period, the tiles
included at the top; the goals were met (tile 4.60 and 4.70 mW, top 105.0 and
112.0 mW, cell area 2,903.2 and 5,810 um2). Flat timing now runs in OpenSTA
against the top's hand-off SDC; release 1.2's ran in the layout tool with
the mean clock arrival taken over the flat netlist ([tools/README.rst](tools/README.rst)).

## Targets and results

Every figure names the run it comes from; the runs are listed in
[runs/README.rst](runs/README.rst). "Tile" is `corr_tile` signed off alone,
"top" is `ahvaz_sdm` with the tiles' views, "flat" is the top timed with each
tile's own netlist and parasitics. The figures come from release 1.3's run
of commit 1c60680 ([Release 1.3](runs/release_1.3.rst)): the sign-off command's
reports and the own checks of `make signoff`. The top's power and drop, and
its timing through the SRAMs, rest on the SRAMs' typical-only views and are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload | 48 signals, a sample per 10 cycles, no lost drain | 10 cycles a sample, 0 lost drains, 48 signals tracked | bench `workload` on the RTL at each grade's period, and gatesim on both netlists in each sign-off |
| Setup at SS | slack >= 0 | 889 ps: tile +88.1 ps, top +93.0 ps, flat +93.0 ps; 800 ps: tile +35.1 ps, top +4.0 ps, flat +4.0 ps | whole sign-off of each configuration; own checks `flat-timing`, `flat-timing-1250` |
| Hold, also at FF | slack >= 0 with 8 ps uncertainty | tile +5.8 ps, top +2.0 ps, flat +2.0 ps at both grades (all at FF) | same runs |
| Tile utilization | 54% | 51.1% | own check `utilization-channels` on the routed tile |
| Channels between tiles | at most 12 um | widest 11.88 um (the spine, `u_tile_5` to `u_tile_6`) | same check, on the top's placement |
| SLVT share | at most 28% at each level | tile 5.4%, top 8.9% (routed) | own checks `slvt-corr_tile`, `slvt-ahvaz_sdm` on the final layouts |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.23% (0.25% at 800 ps); top 0.59% (0.65%) on the worst rail, with the tiles' own power (estimate) | whole sign-off of each configuration |
| Power | none given (goals: tile 4.60 and 4.70 mW, top 105.0 and 112.0 mW) | tile 4.02 and 4.39 mW; top 99.14 and 107.81 mW (estimate) at 889 and 800 ps | same runs |
| Accumulator write-back | at most 8 cycles after the read | 3 cycles | own check `broadcast-crossing-writeback` on both synthesized netlists |
| Broadcast latency | equal, at most 4 cycles | 4 cycles to all twelve tiles | same check |
| Crossing bus | exactly three stages | three, every bit toggled both ways | same check; crossing checker in every bench run |
| One-cycle read ports | no exception, one cycle | worst slack +196.2 ps at 889 ps, +107.2 ps at 800 ps (accumulator unit 0), no exception on them | own checks `read-ports`, `read-ports-1250` on the routed tile |
| Cells | about 27,000 a tile, 16,000 top, 340,000 in all | tile 14,276 placed (12,264 synthesized); top 33,657 placed (20,960 synthesized); 168,050 logic cells in all | whole sign-off of each level |
| Outline | goal: at most 5,900 um2 tile, 108,500 um2 top | tile 5,839.3 um2 (60.75 x 96.12 um); top 107,911.6 um2 (471.3 x 229.0 um), both as released | `goals` and `frozen` parts of each whole sign-off |
| Scan chains | every clk_corr chain within 10% of their mean | 9,099 to 9,100 flops on chains 0 to 6, 86 on the pclk chain | own check `scan-shift-ahvaz_sdm` on the final top |
| Clock insertion at SS | none given (release 1.2 aims: tile flops at most 620 ps, port skew at most 34.2 ps) | top `clk_corr` port registers 766.7 to 832.8 ps against a mean of 792.6 ps, tile flops 749.3 to 812.6 ps, tile's own registers 236.2 to 259.6 ps; port skew 28.2 ps | own check `clock-figures`; port skew from the top's sign-off |

## Earlier releases

Each older release is rebuilt from its own commit by `make releases` and held
to its record; the integration notes say which hand-off files changed.

| Level and figure | Release 1.0 (1cb95be) | Release 1.1 (3b6f197) | Release 1.2 (76cf68a) |
|---|---|---|---|
| `corr_tile` power at TT, workload run | 5.11 mW | 5.11 mW (1.0's tile) | 4.01 mW |
| `corr_tile` cell area | 2,903.1 um2 | 2,903.1 um2 | 2,752.6 um2 |
| `ahvaz_sdm` power, tiles included (estimate) | 112.95 mW | 113.00 mW | 98.44 mW |
| `ahvaz_sdm` cell area | 5,804.2 um2 | 5,820.9 um2 | 5,322.6 um2 |

Each figure is from that release's own sign-off run, on its own commit.
Release 1.2 (76cf68a) recovered power and area on release 1.1's function,
outlines and pins: clock-gated slot configuration registers, and repair moved
ahead of detailed routing ([Release 1.2](runs/release_1.2.rst),
[Release 1.2 trials](runs/release_1.2_trials.rst)). Release 1.1 (3b6f197)
added `STATUS.saturated`, `SAT_COUNT` and ID revision 8'h02 as a functional
ECO on release 1.0's top, and release 1.0 (1cb95be) is the first hardened
block ([Release 1.1](runs/release_1.1.rst), [ECO runs](runs/eco_saturation.rst),
[Release 1.0](runs/release_1.0.rst)). Each was signed off by its run on a
clean clone, with SIGNOFF PASS and the release bars passed with nothing open.

## Open

- Clock insertion at SS: the top's tree reaches the tile flops at 749.3 to 812.6 ps
  (release 1.2: 634.0 to 682.6 ps, against its aim of 620 ps). Built with
  release 1.2's settings, it came out about 130 ps later (749 buffers for
  905, 18 levels for 16), for a cause not found. Port skew passes (28.2 ps,
  limit 40 ps at 800 ps).
- The top's setup at 800 ps is +4.0 ps, on the crossing bus's inputs, whose
  window between setup at SS and hold at FF is narrow at 800 ps: the flow's
  hold repair on the global routes stops short of its 8 ps margin there, and
  the ECO stage mends them to its 2 ps aim.
- Flat timing holds the ports to the top's own reference registers (its
  hand-off SDC). With the mean clock arrival recomputed over the flat
  netlist, which counts the tiles' registers, OpenSTA read hold at FF at
  -1.4 ps on `mem_wr_in[263]` on the layouts of commit 4befc3d.
- In the release run the own check `check-pin-map` failed: the pin map
  committed at 1c60680 still named the top's previous final DEF by its
  hash, and every other line was the run's. It was regenerated from the same
  DEFs at commit a8dcfaa, and is now the run's byte for byte.
- From release 1.0 ([Release 1.0](runs/release_1.0.rst), "Open items"): the
  SRAM-based figures are estimates; flat timing runs at SS and FF only; DRC
  is sampled and LVS traces metal without devices; equivalence holds
  `scan_en` at 0; top mutant 21 is killed only by the engine bench; the
  specification gives no configuration write latency; no own clock-pin slew
  check; the hook fallbacks are not run; the hand-off read-back skips SPEF
  and SDC; shift timing needs the clock gates read without their CLK to GCLK
  condition.
- The functional ECO scripts, kept for the next change, find altered
  registers by simulation; only the equivalence proof of a final netlist is
  exact.

## Building and checking

The tools the project needs are the sign-off command `signoff`, Verilator,
Yosys, OpenROAD, OpenSTA, KLayout, SymbiYosys with Yices, and the synthesis,
layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. `build/` holds every result and can be a link to a cache folder.

`make ci` is the test command and `make signoff` the release run. Every make
command is listed in [Building and checking](doc/building.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, to verify from
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration, with the hand-off files
- [doc/pin_map.rst](doc/pin_map.rst): pin groups of both levels by edge, generated
- [doc/building.rst](doc/building.rst): the make commands and what each builds or checks
- [runs/README.rst](runs/README.rst): the table of runs and their records
