# Ahvaz-SDM

Ahvaz-SDM is the multi-correlator signal deformation monitor of a GNSS integrity
reference receiver. It tracks 48 wideband L5/E5a and E5b/B2b signals with 20
correlator taps each, and streams (E-L)/P and (E+L)/2P per early/late spacing to
the integrity processor. It is hardened in ASAP7 at 1.125 GHz (889 ps at SS,
0.63 V, 100 C) as a top, `ahvaz_sdm`, holding twelve copies of one hardened
correlator tile, `corr_tile`, and eight SRAM macros. The layouts of the next
release are closed at 800 ps for a 1.25 GHz grade beside the mission grade.

<img src="doc/images/ahvaz_sdm_routed.png" alt="Routed top" width="640">

*The routed top of the release 1.3 candidate (layouts of commit 4befc3d), 471.3 x 229.0 um: twelve tiles in two rows
about the spine, the west strip, the crossing-bus strips north and south,
and the engine between its two columns of four SRAMs in the east. M6 and M7
are hidden so that the tiles show. Drawn by `make doc-images`, which runs
flow/lib/picture.tcl with those layers off and scales the picture down,
from the build of commit 4befc3d.*

## Targets and results

Every figure names the run it comes from, and the runs are listed in
[runs/README.rst](runs/README.rst). "Tile" is `corr_tile` signed off alone,
"top" is `ahvaz_sdm` with the tiles' views, "flat" is the top timed with
each tile's own netlist and parasitics. The figures come from release 1.2's
run of commit 76cf68a (`make signoff RECORD=--record` on a clean clone,
[Release 1.2](runs/release_1.2.rst)). The top's power and drop, and its
timing through the SRAMs, rest on the SRAMs' typical-only views and are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload | 48 signals, a sample per 10 cycles, no lost drain | 10 cycles a sample, 0 lost drains, 48 signals tracked | bench `workload` on the RTL, and gatesim on both netlists in each sign-off |
| Setup at SS, 889 ps | slack >= 0 | tile +46.2 ps; top +20.9 ps; flat +32.5 ps | tile and top whole sign-off; own check `flat-timing` |
| Hold, also at FF | slack >= 0 with 8 ps uncertainty | tile +5.6 ps; top +1.9 ps; flat +0.1 ps (all at FF) | same runs |
| Tile utilization | 54% | 50.6% | own check `utilization-channels` on the routed tile |
| Channels between tiles | at most 12 um | 11.88 um spine, 4 um gaps between tiles | same check, on the top's placement |
| SLVT share | at most 28% at each level | tile 5.4%, top 7.1% (routed) | own checks `slvt-corr_tile`, `slvt-ahvaz_sdm` on the final layouts |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.26%; top 0.59% (worst rail) with the tiles' 4.01 mW each (estimate) | whole sign-off of each level |
| Power | none given (release 1.2 goals: tile 4.60 mW, top 105.0 mW) | tile 4.01 mW; top 98.44 mW at TT on the workload run, tiles included (estimate) | whole sign-off of each level |
| Accumulator write-back | at most 8 cycles after the read | 3 cycles | own check `broadcast-crossing-writeback` on both synthesized netlists |
| Broadcast latency | equal, at most 4 cycles | 4 cycles to all twelve tiles | same check |
| Crossing bus | exactly three stages | three, every bit toggled both ways | same check; crossing checker in every bench run |
| One-cycle read ports | no exception, one cycle | worst slack +91.2 ps (accumulator unit 1), no exception on them | own check `read-ports` on the routed tile |
| Cells | about 27,000 a tile, 16,000 top, 340,000 in all | tile 13,984 placed (12,035 synthesized); top 34,590 placed (20,910 synthesized); about 200,000 in all | tile and top whole sign-off, final layouts |
| Outline | goal: at most 5,900 um2 tile, 108,500 um2 top | tile 5,839.3 um2 (60.75 x 96.12 um); top 107,911.6 um2 (471.3 x 229.0 um), both as released | `goals` and `frozen` parts of each whole sign-off |
| Scan chains | every clk_corr chain within 10% of their mean | 9,099 to 9,100 flops on chains 0 to 6, 86 on the pclk chain | own check `scan-shift-ahvaz_sdm` on the final top |
| Clock insertion at SS | none given (release 1.2 aim: tile flops at most 620 ps, port skew at most 34.2 ps) | top `clk_corr` port registers 629.9 to 693.3 ps against a mean of 666.6 ps, tile flops 634.0 to 682.6 ps, tile's own registers 228.8 to 246.4 ps | own check `clock-figures` on the final layouts |

## Release

### Release 1.3, not yet made

Release 1.3 closes `clk_corr` at 800 ps so that one layout per level is
signed off at 889 ps and at 800 ps. Its candidate is commit d2b7aac (flow of
4befc3d); the run is in [Release 1.3 trials](runs/release_1.3_trials.rst).
On a clean clone, `make signoff RECORD=--record` built both levels and
rebuilt releases 1.0, 1.1 and 1.2 as recorded, and `corr_tile` passed its
whole sign-off at both commits (SIGNOFF PASS, setup +88.1 ps, hold +5.8 ps,
4.02 mW, 2,781.0 um2). The first whole run of `corr_tile_1250` failed power,
drop and goals, because the workload bench ran at 889 ps; d2b7aac gives it
the bench's period, and it was not run again. The whole sign-offs of both
tops did not finish: the machine ran out of memory with the own checks
beside them, which killed them. No `--release` run was made, so neither grade
is signed off yet. The layouts' timing alone (`--only timing`) gave
tile 1.25 GHz setup +35.1 ps and hold +5.8 ps, top 1.25 GHz setup +4.1 ps,
hold +2.0 ps and port skew 28.3 ps, and top mission grade setup +93.1 ps and
hold +2.0 ps. The figures below are release 1.2's.


Each older release is rebuilt from its own commit by `make releases` and
held to its record. The integration notes say which hand-off files changed.

| Level and figure | Release 1.0 (1cb95be) | Release 1.1 (3b6f197) | Release 1.2 (76cf68a) |
|---|---|---|---|
| `corr_tile` power at TT, workload run | 5.11 mW | 5.11 mW (1.0's tile) | 4.01 mW |
| `corr_tile` cell area | 2,903.1 um2 | 2,903.1 um2 | 2,752.6 um2 |
| `ahvaz_sdm` power, tiles included (estimate) | 112.95 mW | 113.00 mW | 98.44 mW |
| `ahvaz_sdm` cell area | 5,804.2 um2 | 5,820.9 um2 | 5,322.6 um2 |

Each figure is from that release's own sign-off run, on its own commit.

### Release 1.2

Release 1.2 is commit 76cf68a, and it is signed off. On a clean clone,
`make signoff RECORD=--record` gave SIGNOFF PASS for `corr_tile` and
`ahvaz_sdm`, and both `--release` runs then passed with nothing open. It keeps
release 1.1's function, outlines, ports and pins (both LEFs are byte-identical
to release 1.1's) and recovers power and area. The tile's slot configuration
registers are clock-gated, and repair moved ahead of detailed routing with
margins measured against the extracted wires: hold once on the global routes
with the kit's delay cells, and the ECO stage only where the routed wires miss.
The crossing bus's third stage gets a clock buffer of its own, which took its
outputs' hold strings from up to nine cells a bit to at most three. The trials
that shaped the flow are in [Release 1.2 trials](runs/release_1.2_trials.rst).
The commits after 76cf68a change documents, the ECO scripts' structure (not
their commands) and own checks. On a clean clone of commit 7af1aba,
`make signoff` gave the release's final DEFs byte for byte, SIGNOFF PASS at
both levels with the release's figures, the release rebuilds as recorded, and
every own check but the new hand-off timing check at the top. That check now
holds each port's slacks to those of the level's own constraints. From commit
0d5b1fc it passes on that build at both levels, and its failing-input test,
which the release run had missed, now fails it
([Release 1.2](runs/release_1.2.rst), "Rebuild of commit 7af1aba"). Every
endpoint's slack on the global routes' estimate was set against the extracted
wires on the same build
([Endpoint correlation](runs/endpoint_correlation.rst)).

| Release 1.2 target | Goal | Measured |
|---|---|---|
| ECO stage after routing | top at most 300 cells added and 300 resized, 1,500 nets rerouted; tile at most 100 added | top 56 added, 0 resized, 112 nets; tile none |
| Hold cells | fewer than release 1.0's | tile 842 (1,250 in 1.0), top 6,559 (9,280) |
| Crossing bus, buffers from each third-stage flop to its port | the string of seven fixed at its cause | 1 to 3 with the output buffer (3 to 9 in 1.0) |
| Tile flops' clock insertion at SS | at most 620 ps | 634.0 to 682.6 ps, missed (653.7 to 686.9 in 1.0) |
| Top port skew at SS | at most 34.2 ps | 36.2 ps, missed (37.9 in 1.1; limit 44.45 ps) |

### Releases 1.1 and 1.0

Release 1.1 (commit 3b6f197) added `STATUS.saturated`, `SAT_COUNT` and ID
revision 8'h02 as a functional ECO on release 1.0's top, and release 1.0
(commit 1cb95be) is the first hardened block. Both are signed off, each by
its run on a clean clone with SIGNOFF PASS and the release bars passed with
nothing open ([Release 1.1](runs/release_1.1.rst),
[ECO runs](runs/eco_saturation.rst), [Release 1.0](runs/release_1.0.rst)).
Release 1.1's change now stands in the main sources, with no patch step.

## Open

- Release 1.3: the whole sign-offs of `corr_tile_1250`, `ahvaz_sdm` and
  `ahvaz_sdm_1250` at d2b7aac, and the four `--release` runs.
- The ECO stage chooses its hold cells by the layout tool's timing: on the
  800 ps layouts 3 of the top's 30 ECO hold cells sit on crossing-bus inputs
  that the sign-off's timing read at +1.0 to +1.3 ps before the ECO, over
  its 1 ps margin (own check `eco-hold-calls` fails at the top).
- Flat timing on the 800 ps layouts fails hold at FF by 12.9 ps on
  `mem_wr_out`, read by the layout tool against a tile register as the port
  budgets' reference.
- The top's tree on the 800 ps layouts is about 130 ps later than release
  1.2's (tile flops 749.3 to 812.6 ps at SS), for a cause not found.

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

`make ci` is the test command and `make signoff` the release run. Every make command is listed in [Building and checking](doc/building.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, to verify from
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration, with the hand-off files
- [doc/pin_map.rst](doc/pin_map.rst): pin groups of both levels by edge, generated
- [doc/building.rst](doc/building.rst): the make commands and what each builds or checks
- [runs/README.rst](runs/README.rst): the table of runs and their records
