Ahvaz-SDM design review
=======================

The plan was reviewed before design work began, by working concrete cases
through it and recomputing its budgets. Each row below is a fault that was shown
with a failing case, together with what changed and what covers it. Rows DR-1 to
DR-10 come from the review of the plan and rows R2-1 to R2-4 from a second
review. Row L-1 comes from the top's first whole sign-off, and row L-2 is a
fault found in the tile of release 1.3.

The bench runs are selected by ``+test=NAME``, and the crossing bus checker runs
in all of them. All ten bench runs pass on the RTL at ``TAPS`` = 20. Against
them, the sign-off's mutation check catches 29 of 30 mutants and passes its
control set, and its coverage check passes. The one surviving mutant sits in the
lost-drain event, which a correct design never raises. A row marked "not run
yet" has its fix in the design but no result behind it so far.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - GPS L5 short-cycles LFSR A at 8,190 states within the 10,230-chip code.
       A dual LFSR that reloads only at the code length runs A one chip late
       from chip 8,190 on, so a fifth of each code period is wrong and the
       prompt loses about 1.9 dB.
     - serious
     - Each slot has an A end state. A alone is reloaded when it reaches it.
     - Bench run ``lfsr_end``, with the end state close to A's initial state,
       checked against the model (passes).
   * - DR-2
     - A slot is disabled and re-enabled on another satellite, or restarted, in
       mid-interval. Its first drain was discarded but the top kept its interval
       counts, so later drains were added onto the old satellite's sums and a
       mixed record went out as valid. A restart was not tagged at all, and the
       delay line does not hold the new code in all positions until 31 samples
       later.
     - serious
     - A drain is partial when the slot was disabled in its period or a
       disturbance took effect in the period or the 31 samples before it. A
       partial drain is not added and clears the signal's coherent and
       non-coherent counts (widened by R2-1).
     - Bench run ``reassign`` (passes).
   * - DR-3
     - At ``TAPS`` = 20 drains are 95 or 105 cycles apart, and 94 less a merge
       stage, not the assumed 100. A drain arrives four taps a cycle, but the
       single-port coherent stage takes a tap every two cycles and there was no
       storage, so three beats in four were lost. Done serially the work was
       about 98 cycles a drain at ``TAPS`` = 16, and more at 20.
     - serious
     - A drain buffer of ``TAPS`` x 28 bits at the engine, and the coherent, power
       and metric stages chained tap by tap. A drain takes ``2*TAPS + 20`` cycles,
       60 at ``TAPS`` = 20, against the budget of 94.
     - Bench run ``workload``, which checks that the engine is idle when each
       drain arrives and reports the lost drains (passes with 48 signals, one
       sample every 10 cycles and no lost drain).
   * - DR-4
     - With ``metric_ready`` held low, a record was admitted to a FIFO that had
       room for only part of it. Its last beats were lost, the drop count did
       not move and a partial record left the block. A reset cut a record with
       no stated outcome.
     - serious
     - A record is admitted only when the FIFO has room for all of it, and is
       otherwise dropped whole and counted. A ``clk_corr`` reset empties the
       FIFO. At ``TAPS`` = 20 a record is nine beats, so the 16-beat FIFO holds
       one record.
     - Bench run ``backpressure``, with long and short stalls and a reset while
       a record is queued (passes).
   * - DR-5
     - ASAP7's scan flip-flops have an inverted output only. Three scan stages
       invert the crossing bus, and 288 inverters to correct it would be logic
       on a bus that must have none. True-output flip-flops have no scan twin.
     - serious
     - Stage 1 is a true-output flip-flop (``DFFHQx4``) and stages 2 and 3 are
       scan flip-flops whose inversions cancel. Stage 1 is the written exception
       to full scan, set from the pins and observed through stage 2.
     - The crossing bus checker in every bench run covers the RTL (passes). The
       netlist check ``make broadcast-crossing-writeback`` runs the three-cycle
       crossing with every bit toggled both ways, and fails as it should on a
       bus without its third stage. It has not run yet on the top's netlist.
       The scan shift simulation ``make scan-shift-corr_tile`` passes on the
       tile's stitched netlist (four chains of 1,183 and 1,184 flops, 4,734 in
       all). ``make scan-shift-ahvaz_sdm``, through the chains that hold stages
       2 and 3, has not run yet.
   * - DR-6
     - A weak or absent signal gives a prompt power of 0, 1 or 2. A division by
       zero has no defined result, and P = 1 with E = 2 saturates both metrics
       to the worst deformation, a false alarm. Saturated P, E or L gave
       meaningless metrics with no sign of it.
     - serious
     - A prompt power of zero or below a programmable floor gives the reserved
       code ``16'h8000`` and the floor flag. A saturated P, E or L sets the sat
       flag.
     - Bench run ``floor_sat``, with noise-only and full-scale signals (passes).
   * - DR-7
     - At ``TAPS`` = 20 the map ``g mod 3``, ``(g div 3)*TAPS + tap`` reaches word 260
       and wraps in 8 bits onto signal 0, while the fourth bank goes unused.
     - minor
     - The package derives the bank count from ``TAPS`` (3, or 4 at 20), and the
       map uses it. The design now runs at ``TAPS`` = 20 with four banks of each
       kind, so the fix is in use.
     - Model self-test, which checks the map for every signal and tap at
       ``TAPS`` 12, 16 and 20, and every bench run, which uses all four banks
       (passes).
   * - DR-8
     - A 60 x 105 um tile at 54% holds 3,400 um2, exactly the synthesized
       estimate, with nothing for scan flip-flops, the clock tree, about 1,100
       hold buffers and repair. With 8 to 24% growth the placed tile sits at 58
       to 67%.
     - serious
     - The outline is re-derived from the trial placement at ``TAPS`` = 20:
       2,750 um2 of placed cells and taps, times 1.08 for the tree and hold
       repair, over 0.54, gives 60.75 x 96.12 um (core 58.59 x 93.96 um) and a
       die of 471.3 x 229.0 um. It is smaller than the finding's tile because
       the tile synthesized at 2,286 um2, not 3,400, and it now carries the
       measured growth of about 20% to placement (15% for the scan swap alone).
     - Floorplan check in CI, which holds the placed tile between 46% and 54%
       (49.7% at global placement). The routed tile came to 53.3% (15,929
       cells with 1,046 taps, final stage of the tile).
   * - DR-9
     - The die's height summed to 242 um in a 240 um die. A 16 um west strip
       leaves rows of 14 um or less after the 2 um halo and the core inset,
       which get no well taps, so the port registers and the bridge fail the
       placement check.
     - serious
     - West strip 22 um, which leaves rows of 20 um. Die height from the sum of
       its parts on the row grid plus the core margin (229.0 um).
     - Placement check of the first placed top, taps within 30 um (not run
       yet).
   * - DR-10
     - The plan gave 750 ps for logic and wire and left out clock derate, setup
       and clock to output. About 670 ps remain.
     - minor
     - Budget restated as about 670 ps with its derivation.
     - Placed timing of the top at SS (not run yet). The tile placed with
       +19.6 ps of setup slack at SS and routed with +29.0 ps (final stage),
       and its sign-off run read +26.9 ps.
   * - R2-1
     - A restart or a tap map change in mid-period was not tagged partial, so
       one drain summed two satellites.
     - serious
     - Any disturbance within the period or the 31 samples before it makes the
       drain partial. A disturbance is a restart, an enable or disable, any
       slot register write, or a tap map write, which disturbs all four slots
       of the tile.
     - Bench run ``reassign`` (passes).
   * - R2-2
     - The top's static drop analysis counted the SRAMs' current but not the
       twelve tiles', so it would pass with most of the block's current left
       out.
     - serious
     - The sign-off power analysis adds each hardened block's power from the
       block's own run by default, so no setting is needed. The top's first
       static drop run confirmed it: each of the twelve tiles was loaded with
       its own run's 5.10 mW.
     - The top's first whole sign-off run (commit 456f6ef layout): 0.47% of
       drop on VDD against the top's 2%, with the tiles' current included.
       The tile's own run gives 0.15% inside the tile, against its 1%.
   * - R2-3
     - A metric record still queued when its slot was reassigned could be
       credited to the new satellite.
     - serious
     - Each slot has a 4-bit assignment number, incremented at each restart or
       enable, carried in every drain and in bits 47:44 of every metric beat,
       and readable in ``CONTROL``.
     - Bench run ``reassign``, which reassigns a slot with ``metric_ready`` low
       (passes).
   * - R2-4
     - Clipping to 16 bits before the squarer gave a wrong metric with no flag.
     - serious
     - A sticky clip flag for each signal, cleared at the start of each
       non-coherent interval and ORed into the sat flag.
     - Bench run ``floor_sat`` (passes).
   * - L-1
     - The RTL paired tile c with tile c + 6 in a column, but the floorplan
       places the top row from east to west, so tile c + 6 stood at the far
       end of the die. The column registers of the reset tree and the
       configuration bus were placed between tiles up to 330 um apart, and
       setup missed by 53.2 ps at SS on 107 tile inputs.
     - serious
     - Each column's registers now serve tiles c and 11 - c, which face each
       other across the spine, and so do the halves of the sample broadcast.
     - The top's whole sign-off (setup +8.8 ps at SS) and flat timing
       (+7.6 ps); bench runs and ``broadcast-crossing-writeback`` (pass).
   * - L-2
     - A configuration write that reached a tile while it processed the last
       sample of a slot's period, from the slot's context load to its last tap
       group, was seen by part of that sample's pass. The tile counted it
       against that sample as well as the next, so the period that ended was
       tagged partial and its record was lost, and a restart there gave the
       drain the new assignment number.
     - serious
     - The tile's slot configuration holds a write that reaches a slot's pass
       until the pass ends, so that it takes effect whole at the next sample
       and disturbs that sample alone.
     - Bench run ``drain_write``: restarts, a band change and a tap map change
       over the last sample of a period, each of which loses its record on
       the tile without the hold (fails there, passes now), and a held write
       in every tile, read back after its pass. The tile's own bench, run
       ``map_commit``: a tap map write held to slot 0's context load 32
       samples before its period, which must stay full (passes; fails on a
       tracker that also counts it at the next sample).

The other bench runs cover the interface rather than a review finding:
``reset_corr``, ``reset_apb`` and ``reset_both`` test each reset alone and both
together at their minimum lengths, and ``registers`` tests the register map. All
four pass.
