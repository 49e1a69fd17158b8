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

*The routed top as signed off at commit a3b0ac0, 471.3 x 229.0 um: twelve tiles
in two rows about the spine, the west strip, the crossing-bus strips north and
south, and the engine between its two columns of four SRAMs in the east. M6
and M7 are hidden so that the tiles show. Drawn by `make doc-images`
(flow/lib/picture.tcl) from the build that the sign-off runs below judged
(tile DEF 9ba17af206fa2d71, top DEF 5d24810a7b3c20cc).*

## Status

The layouts in the tree are release 1.3's design with one change of
function, and are not a release. A configuration write that reaches a tile
while it processes a slot's sample is held until that slot's pass ends, so
that it takes effect whole at the next sample and the period that ends
there keeps its record. Both levels were placed and routed again inside
release 1.2's outlines, ports and pins, and both LEFs are byte-identical to
release 1.3's. The four sign-off runs, one at a time on one build of
commit a3b0ac0, gave SIGNOFF PASS at `corr_tile`, `corr_tile_1250`,
`ahvaz_sdm` and `ahvaz_sdm_1250`, and the own checks of `make signoff`
passed on the same build ([Configuration write hold](runs/config_write_hold.rst)).
The clean-clone release run (`make signoff RECORD=--record` and the
`--release` runs) was not run on these layouts.

| Level and grade | Setup at SS | Hold at FF | Flat timing, setup / hold | Power at TT | Cell area |
|---|---|---|---|---|---|
| `corr_tile`, 889 ps | +82.1 ps | +6.0 ps | n/a | 3.95 mW | 2,783.9 um2 |
| `corr_tile`, 800 ps | +29.1 ps | +6.0 ps | n/a | 4.31 mW | 2,783.9 um2 |
| `ahvaz_sdm`, 889 ps | +84.1 ps | +5.8 ps | +84.1 / +5.8 ps | 98.25 mW (estimate) | 5,402.2 um2 |
| `ahvaz_sdm`, 800 ps | +4.1 ps | +5.8 ps | +4.1 / +5.8 ps | 106.82 mW (estimate) | 5,402.2 um2 |
| Release 1.3: `corr_tile`, 889 / 800 ps | +88.1 / +35.1 ps | +5.8 ps | n/a | 4.02 / 4.39 mW | 2,781.0 um2 |
| Release 1.3: `ahvaz_sdm`, 889 / 800 ps | +93.0 / +4.0 ps | +2.0 ps | +93.0 / +2.0, +4.0 / +2.0 ps | 99.14 / 107.81 mW (estimate) | 5,352.8 um2 |

Each figure of the layouts in the tree is from that configuration's whole
sign-off run on the build of a3b0ac0, and the flat figures from the own
checks `flat-timing` and `flat-timing-1250` on it; release 1.3's are from
its release run of 1c60680. Power is at TT on the workload run at the
grade's period, the tiles included at the top; the goals were met (tile
4.60 and 4.70 mW, top 105.0 and 112.0 mW, cell area 2,903.2 and 5,810 um2).

## Targets and results

Every figure names the run it comes from; the runs are listed in
[runs/README.rst](runs/README.rst). "Tile" is `corr_tile` signed off alone,
"top" is `ahvaz_sdm` with the tiles' views, "flat" is the top timed with each
tile's own netlist and parasitics. The figures come from the four sign-off
runs and the own checks of `make signoff` on the build of commit a3b0ac0
([Configuration write hold](runs/config_write_hold.rst)). The top's power
and drop, and its timing through the SRAMs, rest on the SRAMs'
typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload | 48 signals, a sample per 10 cycles, no lost drain | 10 cycles a sample, 0 lost drains, 48 signals tracked | bench `workload` on the RTL at each grade's period, and gatesim on both netlists in each sign-off |
| Setup at SS | slack >= 0 | 889 ps: tile +82.1 ps, top +84.1 ps, flat +84.1 ps; 800 ps: tile +29.1 ps, top +4.1 ps, flat +4.1 ps | whole sign-off of each configuration; own checks `flat-timing`, `flat-timing-1250` |
| Hold, also at FF | slack >= 0 with 8 ps uncertainty | tile +6.0 ps, top +5.8 ps, flat +5.8 ps at both grades (all at FF) | same runs |
| Tile utilization | 54% | 51.1% | own check `utilization-channels` on the routed tile |
| Channels between tiles | at most 12 um | widest 11.88 um (the spine, `u_tile_5` to `u_tile_6`) | same check, on the top's placement |
| SLVT share | at most 28% at each level | tile 6.4%, top 12.6% (routed) | own checks `slvt-corr_tile`, `slvt-ahvaz_sdm` on the final layouts |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.18% (0.20% at 800 ps); top 0.58% (0.64%) on the worst rail, with the tiles' own power (estimate) | whole sign-off of each configuration |
| Power | none given (goals: tile 4.60 and 4.70 mW, top 105.0 and 112.0 mW) | tile 3.95 and 4.31 mW; top 98.25 mW and 106.82 mW (estimate) at 889 and 800 ps | same runs |
| Accumulator write-back | at most 8 cycles after the read | 3 cycles | own check `broadcast-crossing-writeback` on both synthesized netlists |
| Broadcast latency | equal, at most 4 cycles | 4 cycles to all twelve tiles | same check |
| Crossing bus | exactly three stages | three, every bit toggled both ways | same check; crossing checker in every bench run |
| One-cycle read ports | no exception, one cycle | worst slack +189.2 ps at 889 ps, +100.2 ps at 800 ps (accumulator unit 0), no exception on them | own checks `read-ports`, `read-ports-1250` on the routed tile |
| Cells | about 27,000 a tile, 16,000 top, 340,000 in all | tile 14,299 placed (12,423 synthesized); top 34,406 placed (21,059 synthesized); 170,057 in all, buffers and ties aside | whole sign-off of each level |
| Outline | goal: at most 5,900 um2 tile, 108,500 um2 top | tile 5,839.3 um2 (60.75 x 96.12 um); top 107,911.6 um2 (471.3 x 229.0 um), both as released | `goals` and `frozen` parts of each whole sign-off |
| Scan chains | every clk_corr chain within 10% of their mean | 9,168 to 9,169 flops on chains 0 to 6, 86 on the pclk chain | own check `scan-shift-ahvaz_sdm` on the final top |
| Clock insertion at SS | none given (release 1.2 aims: tile flops at most 620 ps, port skew at most 34.2 ps) | top `clk_corr` port registers 563.1 to 606.6 ps against a mean of 591.3 ps, tile flops 555.1 to 593.2 ps, tile's own registers 223.2 to 248.0 ps; port skew 22.0 ps at the top (limit 44.45 ps at 889 ps, 40 ps at 800 ps) | own check `clock-figures`; port skew from the top's sign-off |

## Releases

Each release is rebuilt from its own commit by `make releases` (1.0 to 1.2)
and held to its record; the integration notes say which hand-off files
changed.

| Level and figure | Release 1.0 (1cb95be) | Release 1.1 (3b6f197) | Release 1.2 (76cf68a) | Release 1.3 (1c60680) |
|---|---|---|---|---|
| `corr_tile` power at TT, workload run, 889 ps | 5.11 mW | 5.11 mW (1.0's tile) | 4.01 mW | 4.02 mW |
| `corr_tile` cell area | 2,903.1 um2 | 2,903.1 um2 | 2,752.6 um2 | 2,781.0 um2 |
| `ahvaz_sdm` power, tiles included (estimate), 889 ps | 112.95 mW | 113.00 mW | 98.44 mW | 99.14 mW |
| `ahvaz_sdm` cell area | 5,804.2 um2 | 5,820.9 um2 | 5,322.6 um2 | 5,352.8 um2 |

Each figure is from that release's own sign-off run, on its own commit.
Release 1.3 (1c60680) closed `clk_corr` at 800 ps on release 1.2's
function, outlines, ports and pins, so that one layout per level serves
both grades ([Release 1.3](runs/release_1.3.rst),
[Release 1.3 trials](runs/release_1.3_trials.rst)). Release 1.2 (76cf68a)
recovered power and area: clock-gated slot configuration registers, and
repair moved ahead of detailed routing ([Release 1.2](runs/release_1.2.rst),
[Release 1.2 trials](runs/release_1.2_trials.rst)). Release 1.1 (3b6f197)
added `STATUS.saturated`, `SAT_COUNT` and ID revision 8'h02 as a functional
ECO on release 1.0's top, and release 1.0 (1cb95be) is the first hardened
block ([Release 1.1](runs/release_1.1.rst), [ECO runs](runs/eco_saturation.rst),
[Release 1.0](runs/release_1.0.rst)). Each was signed off by its run on a
clean clone, with SIGNOFF PASS and the release bars passed with nothing open.
Release 1.3 is not yet among the rebuilds of `make releases`.

## Open

- The layouts in the tree have not been through the clean-clone release
  run (`make signoff RECORD=--record` from an empty build folder, with the
  release rebuilds and the `--release` bars). Their four sign-off runs and
  the own checks ran on the working build (section Status).
- The top's setup at 800 ps is thin: +4.1 ps, in its sign-off and in flat
  timing, on the path from chain 0's last flop
  (`u_engine.u_regs.config_hit[29]`) through about 600 ps of buffers to
  `scan_out[0]`, which the functional mode times against the scan ports'
  budget.
- The tile holds one write at a time, so requests to a tile must come more
  than 2*`GROUPS` cycles apart. The top ensures it with one request per APB
  access; a tile driven faster at its own ports would lose writes
  (*Ahvaz-SDM interface*, section "Tile ports").
- The reference model applies a write between two samples to every slot
  alike. It cannot show a tap map write that reaches a tile during the pass
  of slots 0 and 2 and takes effect for slots 1 and 3 at that same sample,
  so the bench cases place such writes where no record depends on it. The
  tile's own bench models it, and its run `map_commit` covers one case.
- The sign-off's bench part runs only the design's own bench. The tile's
  bench (`tb/corr_tile_tb.sv`) runs in the tile's coverage and mutants
  parts, and in `make tile-bench` in CI.
- Top mutant 21 (the lost-drain event, which a correct design never
  raises) survives the top's bench and is killed only by the engine bench
  (`make engine-bench`), since the sign-off mutates only the flattened top.
  The mutation checks caught 29 of 30 and 20 of 20 control mutants at the
  top, and 30 of 30 and 20 of 20 at the tile (one control mutant set aside
  by the command's rule).
- Flat timing holds the ports to the top's own reference registers (its
  hand-off SDC). With the mean clock arrival recomputed over the flat
  netlist, which counts the tiles' registers, OpenSTA read hold at FF at
  -1.4 ps on `mem_wr_in[263]` on the layouts of commit 4befc3d.
- From release 1.0 ([Release 1.0](runs/release_1.0.rst), "Open items"): the
  SRAM-based figures are estimates; flat timing runs at SS and FF only; DRC
  is sampled and LVS traces metal without devices; equivalence holds
  `scan_en` at 0; no own clock-pin slew check; the hook fallbacks are not
  run; the hand-off read-back skips SPEF and SDC; shift timing needs the
  clock gates read without their CLK to GCLK condition.
- The functional ECO scripts (`eco/eco.mk`, `flow/lib/functional_eco.tcl`
  and the scripts it calls) are not used by these layouts and stay outside
  the build and CI. They run at commit 3b6f197, release 1.1, where `eco/`
  holds that release's patches. They find altered registers by simulation;
  only the equivalence proof of a final netlist is exact.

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
