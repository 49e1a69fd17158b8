Release 1.3
===========

Release 1.3 is commit 1c60680. It has release 1.2's function, outlines,
ports and pins, and closes ``clk_corr`` at 800 ps, so that one layout per
level is signed off at the mission grade (889 ps, configurations
``corr_tile`` and ``ahvaz_sdm``) and at the 1.25 GHz grade (800 ps,
``corr_tile_1250`` and ``ahvaz_sdm_1250``). Its run was ``make signoff
RECORD=--record`` on a clean clone with an empty build folder, started at
10:50 and ended at 14:27 (3 h 37 min, the release rebuilds and the own
checks included), followed by ``signoff run signoff/CONFIG.toml --release``
for each of the four configurations, each with an output folder of its own
(``--out build/signoff/CONFIG-release``). The trials that shaped the flow
are in *Release 1.3 layout trials*.

The run of ``make signoff RECORD=--record`` gave SIGNOFF PASS at all four
configurations, and the four ``--release`` runs then passed with nothing
open, each record part holding the figures to those the run had written.
The make run itself ended with "some part failed": of the own checks, only
``check-pin-map`` failed, on the DEF hash that the committed pin map named
(section "Not run or open"); every other own check passed, and each of the
33 failing-input tests failed its check as it must.

From the run's log and the four ``--release`` runs:

.. code-block:: text

   release 1.0: PASS 29 of 29 items as in the record
   release 1.1: PASS 31 of 31 items as in the record
   release 1.2: PASS 29 of 29 items as in the record
   SIGNOFF PASS corr_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS corr_tile_1250: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ahvaz_sdm: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS ahvaz_sdm_1250: 30 passed; not applicable: antenna, rebuilt, faults, record
   check flat-timing ahvaz_sdm func FF: PASS setup 260.9 ps hold 2.0 ps, 0 loaded nets without parasitics
   check flat-timing ahvaz_sdm_1250 func SS: PASS setup 4.0 ps hold 12.8 ps, 0 loaded nets without parasitics
   check eco-hold-calls ahvaz_sdm: PASS 30 hold cells, each on an endpoint under the 2 ps margin before the ECO, the least slack before it -9.1 ps
   check pin-map: FAIL doc/pin_map.rst differs from the final DEFs' pin map
   make signoff: some part failed (see above and build/signoff/logs)

   corr_tile --release:       SIGNOFF PASS corr_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   corr_tile_1250 --release:  SIGNOFF PASS corr_tile_1250: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   ahvaz_sdm --release:       SIGNOFF PASS ahvaz_sdm: 31 passed; not applicable: antenna, rebuilt, faults
   ahvaz_sdm_1250 --release:  SIGNOFF PASS ahvaz_sdm_1250: 31 passed; not applicable: antenna, rebuilt, faults

The record part wrote the run's figures to runs/signoff.csv, which now holds
release 1.3's rows for the four configurations.

What the run did
----------------

- Rebuilt releases 1.0, 1.1 and 1.2 from their own commits in worktrees
  under build/releases/ and held them to their records: 29 of 29, 31 of 31
  and 29 of 29 files and checks as recorded. Release 1.2's rebuilt final
  DEFs are the starts of the four frozen tables.
- Built both levels to GDS, views and hand-off sets (the tile's final DEF
  0b4fcf2b57cc8711, the top's d86c450b3e33cc9f, the same as the working
  build's), ran the sign-off command on each configuration whole, one at a
  time with nothing beside it, and then every own check with its
  failing-input test on the new layouts, at both grades where the period
  matters.
- The ``--release`` runs ran one at a time once the four sign-off runs had
  ended (the tiles' with 8 jobs, the tops' with 12), the first three beside
  the own checks.

Figures
-------

Slacks are in ps: setup at SS, hold at FF, in the worse mode. Power is at TT
on the workload run at the grade's period.

==============================  ============  ============  ============  ============
Figure                          Release 1.2   1.3, 889 ps   1.3, 800 ps   Goal
==============================  ============  ============  ============  ============
Tile setup, hold                +46.2, +5.6   +88.1, +5.8   +35.1, +5.8   >= 0
Tile power at TT (mW)           4.01          4.02          4.39          4.60; 4.70
Tile cell area (um2)            2,752.6       2,781.0       2,781.0       2,903.2
Tile static drop                0.26%         0.23%         0.25%         1%
Top setup, hold                 +20.9, +1.9   +93.0, +2.0   +4.0, +2.0    >= 0
Top power at TT (mW, est.)      98.44         99.14         107.81        105.0; 112.0
Top cell area (um2)             5,322.6       5,352.8       5,352.8       5,810
Top static drop, worst rail     0.59%         0.59%         0.65%         2%
Top port skew at SS (ps)        36.2          28.2          28.2          44.45; 40
Flat setup, hold                +32.5, +0.1   +93.0, +2.0   +4.0, +2.0    >= 0
Top placed cells                34,590        33,657        33,657
==============================  ============  ============  ============  ============

The goals of the four configurations passed: tile power 4.02 mW at 889 ps
(at most 4.60) and 4.39 mW at 800 ps (at most 4.70), tile cell area
2,781.0 um2 (at most 2,903.2), top power 99.14 mW (at most 105.0) and
107.81 mW (at most 112.0), top cell area 5,352.8 um2 (at most 5,810). The
frozen tables held ports, pins, pin order and outline to release 1.2's
rebuilt final DEFs at every configuration. Release 1.2's flat figures were
read in the layout tool with the mean clock arrival taken over the flat
netlist; release 1.3's are OpenSTA's against the top's hand-off SDC
(*Release 1.3 layout trials*, section "Flat timing").

Power by group
~~~~~~~~~~~~~~

As the sign-off's power report gives it, in mW at TT on the workload run.
The top's macros are the twelve tiles at the figure of the tile's own run at
the same grade and the eight SRAMs at their estimate. Release 1.2's groups
come from the sign-off run of the clean rebuild of commit 7af1aba, whose
final DEFs are release 1.2's byte for byte and whose figures are the
release's.

==============  ==========  ==========  ==========  ==========  ==========  ==========
Group           Tile 1.2    Tile 889    Tile 800    Top 1.2     Top 889     Top 800
==============  ==========  ==========  ==========  ==========  ==========  ==========
Clock network   1.34        1.33        1.47        3.52        3.89        4.32
Registers       2.17        2.18        2.39        5.71        5.73        6.36
Combinational   0.50        0.52        0.54        3.81        4.02        4.45
Macros          0           0           0           85.40       85.50       92.67
Leakage         0.017       0.017       0.017       1.09        1.11        1.11
Total           4.01        4.02        4.39        98.44       99.14       107.81
==============  ==========  ==========  ==========  ==========  ==========  ==========

At 889 ps the tile draws what release 1.2's did (4.02 against 4.01 mW),
with 28.4 um2 more cell area on the layout closed at 800 ps. At 800 ps the
clock network and the registers draw about 10% more (the clock rate rises
11%, 889/800), the combinational logic 4% more, and leakage stays.
At the top, the tiles make 12 x 4.02 and 12 x 4.39 mW of the macros' figure;
the top's own clock network draws 0.37 mW more than release 1.2's at
889 ps. Its tree builder made 749 buffers where release 1.2's made 905 (the
tree stage's logs), 18 levels deep for 16; what draws the rest was not
traced.

Hold at FF
----------

Hold at FF is the thinnest figure, as in release 1.2. In the tile it is
+5.8 ps, from ``g_unit[0].u_unit.write_data[41]`` into ``write_data[40]``,
a register-to-register path; the tile's ECO stage aims hold at 6 ps. The
flat timing's worst hold, +2.0 ps, is the top's APB input below, so no tile
path read under that there; its reports list only the worst paths, so the
tile's own worst hold inside the flat top was not read.
At the top it is +2.0 ps at both grades, from ``apb_paddr[9]`` into
``u_bridge.held_addr[9]``: an APB input with a minimum delay of 0 against the
short ``pclk`` tree (85 ps at SS), as release 1.2's thinnest top hold was an
APB input too (``apb_pwdata[0]``, +1.9 ps). On ``clk_corr`` the thinnest are
the crossing bus's inputs into its first stage (``mem_wr_in[244]`` at
+2.2 ps), which the ECO stage aims at 2 ps and the hold guard keeps to what
the sign-off's timer calls for. The flat timing reads the same +2.0 ps, where
release 1.2's flat figure was +0.1 ps in the layout tool's reading.

Repair and clock figures
~~~~~~~~~~~~~~~~~~~~~~~~

+-------------------------------------------------+----------------+----------------+
| Figure                                          | Release 1.2    | Release 1.3    |
+=================================================+================+================+
| Top ECO stage: cells added, resized, rerouted   | 56, 0, 112     | 34, 7, 100     |
+-------------------------------------------------+----------------+----------------+
| Tile ECO stage: cells added                     | 0              | 2              |
+-------------------------------------------------+----------------+----------------+
| Top ECO stage: endpoints kept out by the hold   | n/a            | 104 of 140     |
| guard                                           |                |                |
+-------------------------------------------------+----------------+----------------+
| Hold cells, tile                                | 842            | 774            |
+-------------------------------------------------+----------------+----------------+
| Hold cells, top                                 | 6,559          | 5,817          |
+-------------------------------------------------+----------------+----------------+
| Buffers from a crossing third-stage flop to its | 1 to 3, mean   | 1 to 1, mean   |
| port, the output buffer included                | 1.96           | 1.00           |
+-------------------------------------------------+----------------+----------------+
| Tile flops' clock insertion at SS (ps)          | 634.0 to 682.6 | 749.3 to 812.6 |
+-------------------------------------------------+----------------+----------------+
| Top ``clk_corr`` port registers at SS (ps)      | 629.9 to 693.3 | 766.7 to 832.8 |
+-------------------------------------------------+----------------+----------------+
| Tile clock pins at SS (ps)                      | 405 to 436     | 513.1 to 553.0 |
+-------------------------------------------------+----------------+----------------+

The ECO figures come from each level's ``eco_changes.rpt`` and ``eco.log``,
the hold cells and buffers from the own check ``buffer-counts`` and the
clock figures from the own check ``clock-figures``, all in the release run.
The ECO stage stayed within release 1.2's bounds (at most 300 cells added and
300 resized and 1,500 nets rerouted at the top, 100 added in the tile). Every
one of its 30 hold cells at the top and 2 in the tile sits on an endpoint that
the sign-off's timer read under the stage's margin before it (own check
``eco-hold-calls``). The top's tree is about 130 ps later than release
1.2's; its causes are in *Release 1.3 layout trials*, section "Where the
margin went", as far as they were found.

Not run or open
---------------

- The own check ``check-pin-map`` failed in the release run: the pin map
  committed at 1c60680 still named the top's previous final DEF by its
  SHA-256 (``b86397b20506a958``), where the run's is ``d86c450b3e33cc9f``;
  every other line was the run's. The pin map was regenerated from the same
  DEFs at commit a8dcfaa and is now the run's file byte for byte: on the
  release run's build, ``make check-pin-map`` against a8dcfaa's pin map gave
  "check pin-map: PASS". Every other own check passed, and every
  failing-input test failed its check.
- The top's setup at 800 ps is +4.0 ps, on the crossing bus's inputs
  (``mem_wr_in[241]`` into the first stage), whose window between
  setup at SS and hold at FF is narrow at 800 ps. The flow's hold repair on
  the global routes stops short of its 8 ps margin there, and the ECO stage
  mends them to its 2 ps aim.
- The tile flops' clock insertion at SS is 749.3 to 812.6 ps, against
  release 1.2's aim of 620 ps, which release 1.2 missed too (634.0 to
  682.6 ps); the top's tree came out about 130 ps later than release 1.2's
  with the same settings, for a cause not found.
- The flat timing check holds the ports to the top's own reference registers
  (its hand-off SDC). With the mean clock arrival recomputed over the flat
  netlist, which counts the tiles' registers, OpenSTA read hold at FF at
  -1.4 ps on ``mem_wr_in[263]`` on trial 4's layouts; that reading was not
  repeated on the release layouts.
- The figures through the SRAMs, and the top's power and drop, rest on the
  SRAMs' typical-only views and are estimates, as in every release.
