Configuration write hold
========================

A configuration write that reached a tile while it processed the last
sample of a slot's period, anywhere from the slot's context load to its
last tap group but one, was seen by part of that sample's pass. The tile
counted the write against that sample and the next, so the period that
ended was tagged partial and its record was lost, and a restart there gave
the drain the new assignment number. The tile now holds such a write until
the slot's pass ends (commit 3445608), so that it takes effect whole at the
next sample and disturbs that sample alone. Both levels were then placed
and routed again inside release 1.2's outlines, ports and pins, and signed
off at both speed grades.

Function
--------

The bench run ``drain_write`` places straddled writes over the last sample
of a period so that each reaches tile 0 during the slot's pass: a band
change at the first edge of slot 0's pass, restarts at the first edge of
the pass of each of the four slots, and a change of tap 16, in the last
group, halfway through slot 2's pass. It requires the records of the seven
periods that ended there.

==========================  =============================================
RTL                         ``drain_write``
==========================  =============================================
1ca050e (release 1.3)       fails: ``7 records expected, 0 received``
3445608 (write hold)        passes: ``7 records expected, 7 received``
==========================  =============================================

The tile's own testbench (``tb/corr_tile_tb.sv``), written next to drive
the tile at its ports, found one more fault in the hold. A tap map write
that arrives during the pass of slots 1 and 3 waits until that pass ends,
which is the context load cycle of slots 0 and 2 when samples come every
ten cycles. The partial tracker counted it at that load and also kept it
pending for the next one. Its run ``map_commit`` holds such a write to
slot 0's load 32 samples before the slot's period, which must stay full::

   ERROR cycle 27383: drain_partial 1 for slot 0, expected 0

The tracker now clears the pending disturbance at the load that counts it
(commit ece94a4), and ``map_commit`` passes. ``make test-tile-bench`` runs
the bench on a copy of the tracker with the old rule and sees that run
fail. The bench joined the tile's sign-off as an extra bench, which the
sign-off runs in its coverage and mutants parts.

The first whole sign-off of the top on these layouts (commit c00476e)
passed, but one of its mutants survived every bench run: tile 6's
``held`` stuck at 0 in the term of ``commit``, with which tile 6 never
applies a write that it holds and drops every later write. Only tile 0 held
writes in ``drain_write``. The run now also makes every tile hold one write
(``CODE_LEN`` of slot 3, seven edges after the sample) and reads it back,
then writes and reads another register of the tile (commit a3b0ac0). With
the mutant copied by hand into tile 6, 11 or 0, the run fails::

   ERROR 27504000 ps cycle 30903: read of 1674 gave 00000000, expected 00001666 (mask ffffffff)

The four sign-off runs were then repeated at a3b0ac0.

Layout
------

The new RTL was placed and routed three times before the layouts that were
signed off.

=========================================  =========  ======================================================
Run                                        Commit     Result
=========================================  =========  ======================================================
Tile, write hold                           3445608    ``electrical`` failed: slew 339.3 ps against 320 on the
                                                      scan enable's buffer tree
Tile, limits repaired with scan_en free    f3b2ee7    SIGNOFF PASS at 889 ps (4.35 mW); at 800 ps ``goals``
                                                      failed on power, 4.75 mW against 4.70
Tile trial, tree skew bound 55 ps          scratch    parasitics, electrical, slack, clocks and power passed
                                                      at 800 ps (4.42 mW)
Both levels, signed off                    feb48f4    see below
=========================================  =========  ======================================================

The timer gives a net that case analysis holds constant no slew, and both
modes hold ``scan_en`` constant, so neither the flow's repair nor the ECO
stage saw the enable's tree, while sign-off holds it to the slew limit.
The first layout had an INVx1 on that tree driving 23 fF. The ECO stage now
counts and repairs slew, capacitance and fanout with the modes' case
analysis taken off (commit f3b2ee7), and it upsized that inverter.

The second layout's tile tree had 423 buffers, nine levels deep, against
242 and six levels in release 1.3's layout, and its clock network drew
0.29 mW more at 889 ps. The tree builder keeps about 44 ps of its skew
bound back for legalizing and routing (its message CTS-0911), so at the
bound of 25 ps it balanced the tree to 8.7 ps. With a bound of 55 ps, on the
same placement, it built 233 buffers with 17.3 ps of skew and the clock
buffers drew 1.41 mW at 800 ps in place of 1.75 mW. The tree's own skew
stays under sign-off's 30 ps at the port registers, which the ``clocks``
part checks. The final layouts use that bound (commit feb48f4).

Sign-off
--------

The four whole sign-off runs judged one build of commit a3b0ac0 (tile final
DEF 9ba17af206fa2d71, top final DEF 5d24810a7b3c20cc), one at a time, each
with ``--record``. The tile's runs gave the same figures at c00476e and at
a3b0ac0.

.. code-block:: text

   SIGNOFF PASS corr_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS corr_tile_1250: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ahvaz_sdm: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS ahvaz_sdm_1250: 30 passed; not applicable: antenna, rebuilt, faults, record

========================  ==============  ==============  ==============  ==============
Figure                    Tile, 1.3       Tile, now       Top, 1.3        Top, now
========================  ==============  ==============  ==============  ==============
Setup at SS, 889 ps       +88.1 ps        +82.1 ps        +93.0 ps        +84.1 ps
Setup at SS, 800 ps       +35.1 ps        +29.1 ps        +4.0 ps         +4.1 ps
Hold at FF                +5.8 ps         +6.0 ps         +2.0 ps         +5.8 ps
Power at TT, 889 ps       4.02 mW         3.95 mW         99.14 mW        98.25 mW
Power at TT, 800 ps       4.39 mW         4.31 mW         107.81 mW       106.82 mW
Cell area                 2,781.0 um2     2,783.9 um2     5,352.8 um2     5,402.2 um2
Synthesized cells         12,264          12,423          20,960          21,059
========================  ==============  ==============  ==============  ==============

Release 1.3's figures are from its release run of 1c60680; the top's power
is an estimate, as its SRAMs have typical views only. The tile's mutation
check caught 30 of 30 mutants and 20 of 20 in control logic, with one
control mutant set aside by the command's rule, and its coverage was 100%
of lines and branches.

Not run or open
---------------

- The own checks of ``make signoff`` ran on the same build, with ``make
  -k -j 2 TOP_STAGE=final`` and the check list of ``make signoff``, and all
  passed with each failing-input test failing its check. The hand-off timing
  checks first failed on a missing sign-off report, because the tile's
  sign-off was being repeated and its run empties its folder. They were run
  again after the four runs and passed, as did ``check-pin-map`` once the
  pin map was drawn again from the final DEFs (commit 86383d0).
- The clean-clone run of ``make signoff RECORD=--record``, with the release
  rebuilds and the ``--release`` bars, was not run on these layouts.
- The top's setup at 800 ps is +4.1 ps, on the functional timing of chain
  0's last flop to ``scan_out[0]`` through about 600 ps of buffers.
- Top mutant 21 (the lost-drain event) still survives the top's bench and
  is killed only by the engine bench.
- In the second layout's tile run, control mutants 103 (slot 2's context
  load term in the partial tracker stuck at 1) and 110 (``read_group`` bit 1
  inverted in its hold term, while no pass runs) survived. With the write
  hold, 103 changed nothing that a legal sequence of requests could show,
  and 110 changes only an idle value that nothing reads. After the tracker
  change of ece94a4, ``drain_write`` caught 103 in the final run; 110 was
  not drawn there, and every control mutant drawn was caught.
- CI (``.ci/run`` on a clean clone with an empty HOME) passed at c00476e
  (22 min), at 86383d0 (27 min, beside a sign-off run) and at 8ae20bc,
  whose make rule reads the tile bench's runs from its sign-off
  configuration.
