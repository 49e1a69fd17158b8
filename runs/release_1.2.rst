Release 1.2
===========

Release 1.2 is commit 76cf68a, and it is signed off. It has release 1.1's
function, outlines, ports and pins, and recovers power and area: the tile's slot configuration
registers are clock-gated, and both levels are placed and routed again with
repair moved ahead of detailed routing. Its run was ``make signoff
RECORD=--record`` on a clean clone with an empty build folder (about 90
minutes, the release rebuilds included), followed by
``signoff run signoff/corr_tile.toml --release`` and ``signoff run
signoff/ahvaz_sdm.toml --release``. The trials that shaped it are in
*Release 1.2 layout trials*.

The run of ``make signoff RECORD=--record`` gave SIGNOFF PASS at both
levels, and the tile's ``signoff run signoff/corr_tile.toml --release`` then
passed with nothing open. The top's ``signoff run signoff/ahvaz_sdm.toml --release`` passed with
nothing open as well, its record part holding the figures to those the run
had written (18 of 18). Each ``--release`` run had an output folder of its
own, so that the make run's reports stayed as written. Every own check passed on the new
layouts, and every failing-input test but one failed its check as it must.
The one that did not, ``test-handoff-timing``, stays in as a miss (section
"Not run or open"). From the run's log:

.. code-block:: text

   release 1.0: PASS 29 of 29 items as in the record
   release 1.1: PASS 31 of 31 items as in the record
   PASS  frozen       4 of 4 items passed, 54 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS corr_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed, 134 s
   PASS  clocks       16 of 16 items passed, 544 s
   PASS  mutants      2 of 2 items passed, 1436 s
   PASS  drc          3 of 3 items passed, 1722 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ahvaz_sdm: 30 passed; not applicable: antenna, rebuilt, faults, record
   test handoff-timing: FAIL the check passed an SDC without the configuration bus's maximum input delay

   corr_tile --release:  SIGNOFF PASS corr_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   ahvaz_sdm --release:  SIGNOFF PASS ahvaz_sdm: 31 passed; not applicable: antenna, rebuilt, faults

The record part wrote the run's figures to runs/signoff.csv, which now holds
release 1.2's rows alone (the rows of release 1.1's first ECO run, whose
configuration is retired, were taken out).

What the run did
----------------

- Rebuilt releases 1.0 and 1.1 from their own commits in worktrees under
  build/releases/ and held them to their records: 29 of 29 and 31 of 31
  files and checks as recorded. Their final DEFs are the starts of the two
  frozen tables.
- Built both levels to GDS, views and hand-off sets, ran the sign-off
  command on each level whole, and ran every own check with its
  failing-input test on the new layouts.

Figures
-------

==============================  ============  ============  ============
Figure                          Release 1.0   Release 1.1   Release 1.2
==============================  ============  ============  ============
Tile power at TT (mW)           5.11          5.11          4.01
Tile cell area (um2)            2,903.1       2,903.1       2,752.6
Tile setup at SS, hold at FF    +26.9, +10.3  same          +46.2, +5.6
Top power at TT (mW, est.)      112.95        113.00        98.44
Top cell area (um2)             5,804.2       5,820.9       5,322.6
Top setup at SS, hold at FF     +19.4, +11.8  +9.6, +11.8   +20.9, +1.9
Flat setup, hold                +6.4, +10.3   +8.1, +10.3   +32.5, +0.1
Top port skew at SS (ps)        34.2          37.9          36.2
Top placed cells                39,343        39,493        34,590
Top static drop, worst rail     0.76%         0.76%         0.59%
==============================  ============  ============  ============

The goals of both sign-off configurations passed: tile power 4.01 mW (at
most 4.60) and cell area 2,752.6 um2 (at most 2,903.2), top power 98.44 mW
(at most 105.0) and cell area 5,322.6 um2 (at most 5,400).

Power by group, as the sign-off's power report gives it, in mW at TT on the
workload run. The top's macros are the twelve tiles at each tile's own
figure and the eight SRAMs at their estimate.

==============  ===========  ===========  ===========  ===========
Group           Tile 1.0     Tile 1.2     Top 1.1      Top 1.2
==============  ===========  ===========  ===========  ===========
Clock network   1.51         1.34         3.44         3.52
Registers       3.09         2.17         5.72         5.71
Combinational   0.51         0.50         5.26         3.81
Macros          0            0            98.59        85.40
Leakage         0.012        0.017        1.10         1.09
Total           5.11         4.01         113.00       98.44
==============  ===========  ===========  ===========  ===========

The tile's registers drew 0.92 mW less with the slot configuration gated,
and its clock network 0.17 mW less with a tree of 209 buffers in place of
release 1.0's 553. At the top, the tiles' 12 x 1.10 mW make most of the gain, and the top's
own combinational power fell 1.45 mW with about 2,700 fewer hold cells and
2,000 fewer slew buffers.

Repair and clock figures
~~~~~~~~~~~~~~~~~~~~~~~~

+-------------------------------------------------+----------------+----------------+
| Figure                                          | Release 1.0    | Release 1.2    |
+=================================================+================+================+
| Top ECO stage: cells added, resized, rerouted   | 3,377, 1,399,  | 56, 0, 112     |
|                                                 | 8,649          |                |
+-------------------------------------------------+----------------+----------------+
| Tile ECO stage: cells added                     | 262            | 0              |
+-------------------------------------------------+----------------+----------------+
| Hold cells, tile                                | 1,250          | 842            |
+-------------------------------------------------+----------------+----------------+
| Hold cells, top                                 | 9,280 (9,293   | 6,559          |
|                                                 | in 1.1)        |                |
+-------------------------------------------------+----------------+----------------+
| Buffers from a crossing third-stage flop to its | 3 to 9, mean   | 1 to 3, mean   |
| port, the output buffer included                | 5.89           | 1.96           |
+-------------------------------------------------+----------------+----------------+
| Tile flops' clock insertion at SS (ps)          | 653.7 to 686.9 | 634.0 to 682.6 |
+-------------------------------------------------+----------------+----------------+
| Top ``clk_corr`` port registers at SS (ps)      | 642.7 to 679.8 | 629.9 to 693.3 |
+-------------------------------------------------+----------------+----------------+

The hold cells and buffers were counted by ``make buffer-counts`` on each
final layout (release 1.0's and 1.1's on their rebuilt databases). The
third-stage strings were caused by hold repaired three times to 10 ps, once
on placement estimates, and by the tree reaching the third stage first. The
first is mended by repairing hold once on the global routes and in the ECO
stage only where it misses, the second by the third stage's clock buffers.
The clock figures come from ``make clock-figures``. The margins that the
repairs aim at are derived in *Release 1.2 layout trials*, section "Margins".

Worst paths
~~~~~~~~~~~

Release 1.1's worst setup paths at the top were the drain ports of tile 11
into the drain buffer's row clock gates (+9.6 and +10.8 ps) and the coherent
stage's taps into its drain sums (+13.1 ps). In release 1.2 these have over
20 ps, and the worst are the crossing bus's inputs into its first stage
(``mem_wr_in[137]`` at +20.9 ps), whose first stage is the earliest port
register and carries hold cells at FF. The worst hold path at FF is the APB
input ``apb_pwdata[0]`` into the bridge (+1.9 ps), and among register paths
those from the drain buffer's taps into the merge and the crossing bus's
second stage (+5.5 to +8.3 ps). The crossing bus's outputs meet hold at FF
with +35.8 ps. In the tile, the worst setup path moved from
``cfg_addr`` into the read data (+26.9 ps) to ``tile_id`` into the assignment
(+46.2 ps), and the worst hold paths are between accumulator entries
(+5.6 ps, +10.3 in release 1.0).

Hand-off MANIFEST
-----------------

``make handoff`` read every view back before writing these hashes. Both
LEFs are byte-identical to release 1.1's, which are release 1.0's.

.. code-block:: text

   corr_tile/MANIFEST
   1fdbb9e33264d660163156334a0a3de990158c18cd991345e2ba26a5dceef200  corr_tile.func.FF.sdc
   fadea112a2a5e8074d20ae2bc6239677f9037fadbe8b9da1ae197d2b5595745a  corr_tile.func.SS.sdc
   ad88a99cdd0a5d4ecc7b661b9f9695f4cedf1df71f112bfa054578c0ef2fc481  corr_tile.func.TT.sdc
   d353f1884e72d96c815337d22796ae112cf12d4122ec4563b8d8926d958ae041  corr_tile.gds
   2b3e21dd18f1efa8ff9f8fe5041b16741931eed540a3a8158f6b0904438ac289  corr_tile.lef
   27ec77b190514b289c7c09e5399c8daed22b61900d9a38dc6f89da9b011f0ce0  corr_tile.shift.FF.sdc
   10d5fbaf4d55b27f73d3f5ba73bf9b1be2e90bf42653883c74e6fb717cd8e527  corr_tile.shift.SS.sdc
   c3cddedd56156dabc7b00843c9b08702919380194409bcd04707e16b7066c66d  corr_tile.shift.TT.sdc
   9246f208900e548dc47ff4f38672ab0784ffe8ba00fa67e055e35d9148666daf  corr_tile.spef
   a74f28fcf414fdff56e14f1796c1f391321fa1bc378b65eaef481639a85e018b  corr_tile.v
   154f1eff8c73f7ee8403ab2133896f20d3d8e6b1267775fefcfdc9dbffdf05c4  corr_tile_FF.lib
   598a8e442e8ec766f37a3e933953e1b6a3bae083d2d77c723ebb15619a68b95d  corr_tile_SS.lib
   4561fe0fd34bfac0865665eb52e73d8ebd53fb6f178f3b6fa22adc776a0f7602  corr_tile_TT.lib
   ahvaz_sdm/MANIFEST
   06caadc4bb3afb0019fc38910f0665540222f8160d90e5f6a4addf0d12d41a47  ahvaz_sdm.func.FF.sdc
   7fba1f5d8c55ebae4d7920e6756357ab886a52160288d3c53e8dc382e6c8aba6  ahvaz_sdm.func.SS.sdc
   48dd2039e3d2a546f65ad462be046b0706181aa8b60a9c9afa38f338c4759299  ahvaz_sdm.func.TT.sdc
   a7ec27f4fb0d826af0e7b5a35539ef95f2f09e7f6e57dd848d9f8f5f56e232d5  ahvaz_sdm.gds
   c22dc47962b5a6ed270b75a6b787668311a9bff198b70ac222e15879ce8fbce3  ahvaz_sdm.lef
   b7f3aa44b40bf223cf34046c4c198d49135b7ebfec58b6b4051e5268d119a280  ahvaz_sdm.shift.FF.sdc
   5f3d604a44c7355d38b6ee8eff8e8b19b1c7c014a657326958a5aef4a16edf4e  ahvaz_sdm.shift.SS.sdc
   8c1e188365fcb248ab7099dc8751cae0d568a3ef555f50a4ed97f27b3fabfc97  ahvaz_sdm.shift.TT.sdc
   b4c5b72b78811fb1f768cc71837efc806924813a711c6b57245f552bfa6ad9f0  ahvaz_sdm.spef
   c045765c60d6431a1b610a0db59bc79b7f5b5fdb1ccd286d680bb8f4156d6bac  ahvaz_sdm.v
   bbaaa2b2e366a9474ada3357ce399a4e0af3188af6c6995f3d5c76baf5b33cf1  ahvaz_sdm_FF.lib
   ca4e693542f40c5df3751d83b8d8c425a1b1de90bdd6746765e2759ab666c826  ahvaz_sdm_SS.lib

The final DEFs hash to ``f50806b9a245f4da`` (tile) and
``04795780d069fdad`` (top). Trial t7, built from the same flow files in a
scratch copy, gave the same top DEF. The commits after the release change
documents, records, one make dependency, and the ECO scripts' structure
(a shared round of limit repair, a routed repair hook with only its
margins) without changing a command that they run. Both levels rebuilt
from commit faf36ee through their final databases gave the release's final
DEFs byte for byte, and the same ECO change lists.

Rebuild of commit 7af1aba
-------------------------

Commit 7af1aba is release 1.2 with the commits after it and a stronger
hand-off timing check. On a clean clone with an empty build folder, on 8
threads, ``make signoff`` (without ``--record``) ran for 111 minutes. Both
levels came out with release 1.2's final DEFs (``f50806b9a245f4da`` and
``04795780d069fdad``) and its sign-off figures, and every own check passed
but the new hand-off timing check at the top's SS corner:

.. code-block:: text

   release 1.0: PASS 29 of 29 items as in the record
   release 1.1: PASS 31 of 31 items as in the record
   SIGNOFF PASS corr_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ahvaz_sdm: 31 passed; not applicable: antenna, rebuilt, faults
   check handoff-timing ahvaz_sdm func SS: FAIL setup 20.873 ps, sign-off 20.873 ps, apart -0.000 ps;
       hold 12.929 ps, sign-off 12.929 ps, apart -0.000 ps; ports 757, 1300 apart, at most 2.215 ps
   test handoff-timing: PASS the check failed on an SDC without the configuration bus's maximum input delay

The check now also holds every port's worst setup and hold slack with the
hand-off SDC to those of the level's own constraints. Its reference session
ran in plain OpenSTA, where the sign-off's SDC procedures cannot tell the macros
from registers. At the top the tiles and SRAMs then counted in the mean
clock arrival, the reference register moved, and 1,300 port slacks at SS
came out 1.6 to 2.2 ps from the hand-off SDC's, which gives the sign-off's
figures. Commit 0d5b1fc times the own constraints in OpenROAD on the final
DEF, as the hand-off SDC's registers are found. On the same build, ``make
-k TOP_STAGE=final handoff-timing test-handoff-timing`` at 0d5b1fc then
passed in both modes at SS and FF at both levels, with every port 0.000 ps
apart:

.. code-block:: text

   check handoff-timing ahvaz_sdm func SS: PASS setup 20.873 ps, sign-off 20.873 ps, apart -0.000 ps;
       hold 12.929 ps, sign-off 12.929 ps, apart -0.000 ps; ports 757, 0 apart, at most 0.000 ps
   check handoff-timing ahvaz_sdm func FF: PASS setup 222.983 ps, sign-off 222.983 ps, apart -0.000 ps;
       hold 1.911 ps, sign-off 1.911 ps, apart +0.000 ps; ports 757, 0 apart, at most 0.000 ps
   check handoff-timing corr_tile func SS: FAIL ... ports 235, 44 apart, at most 0.000 ps (no_cfg_delay.sdc)
   test handoff-timing: PASS the check failed on an SDC without the configuration bus's maximum input delay

The failing-input test that release 1.2's run missed now fails the check as
it must, and names 44 configuration ports that lost their setup timing.

Not run or open
---------------

- ``test-handoff-timing`` failed in the release run: its bad input, the
  tile's SDC without the configuration bus's maximum input delay, no longer
  moved the tile's worst setup slack, because the worst path left the
  configuration bus, and the check compared the worst slacks alone. The
  check now compares every port's slacks as well (section "Rebuild of
  commit 7af1aba"), and its test passes there.
- The tile flops' clock insertion at SS misses the aim of 620 ps, and the
  top's port skew (36.2 ps) the aim of 34.2 ps, after the trials of *Release
  1.2 layout trials*. Both meet the specification's limits.
- Hold at FF has little to spare: +5.6 ps in the tile, +1.9 ps at the top
  and +0.1 ps in flat timing.
- The repair margins rest on the worst slacks of each stage against the
  extracted wires. An endpoint-by-endpoint comparison was not finished.
- The open items of *Release 1.0* that this release does not touch stand.

The three misses stood in signoff/pending as rows of the project's own
(``test-handoff-timing``, ``clock-insertion`` and ``port-skew``). They were
written there after the two ``--release`` runs, which ran with the list
empty, and no sign-off check reads them. The first row was taken out once
the check's test passed at commit 0d5b1fc.
