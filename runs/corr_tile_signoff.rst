corr_tile sign-off
==================

The tile was signed off four times on the routed layout
(``signoff/corr_tile.toml``, whole, 8 cores, 8 to 14 minutes a run). The
last run ends open: every check passes but ``mutants``, whose one failing
item is listed in ``signoff/pending``.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 82 s
   PASS  drc          3 of 3 items passed, 479 s
   PASS  lvs          7 of 7 items passed, 79 s
   FAIL  mutants      1 of 2 items passed, 604 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent, 1 set aside)
   SIGNOFF OPEN corr_tile (not signed off): 25 passed; open: mutants

First run
---------

Nine checks failed. Six of them (bench, coverage, gatesim, mutants, power
and ir) could not build the bench. The tile is tested where it stands in the
top's bench, which also holds the engine's SRAMs, and the configuration did
not name them:

.. code-block:: text

   error run: the bench does not build: %Error-MODMISSING: rtl/engine/sram_power.sv:34:3:
   Cannot find file containing module: 'fakeram7_256x32'

Both SRAMs are now listed under ``[[macro]]``. The ``structure`` check found
``cfg_addr[1:0]`` unread. The configuration bus carries the APB byte
address, whose two low bits the register map ignores, so they are listed
under ``[[allow]]`` with that reason. ``electrical:port_buffers`` found
``cfg_wdata[4]`` and ``cfg_wdata[5]`` driving logic with no buffer, which the
placement stage now prevents (see the route record). ``record`` had no row
for the tile yet.

Second and third runs
---------------------

With those fixes every check but ``mutants`` and ``record`` passed. The
third run recorded the figures in ``runs/signoff.csv``, and the fourth, on a
GDS now written without a time stamp, matched them (``record`` passed). The surviving
mutants are in the partial tracker, the assignment, the sample register and
the schedule, and are the bench's to catch, so the item stands in
``signoff/pending``.

==========================  ===========  ===========  ===========
Figure                      Run 1        Run 2        Run 3
==========================  ===========  ===========  ===========
Setup slack                 +38.9 ps     +26.9 ps     +26.9 ps
Hold slack (FF)             +9.5 ps      +10.3 ps     +10.3 ps
Hold slack (SS)             not read     +19.1 ps     +19.1 ps
Cell area                   2,869.6 um2  2,903.4 um2  2,903.4 um2
Wire length                 90,280 um    93,715 um    93,715 um
Power                       not run      5.10 mW      5.10 mW
DRC markers judged          0            0            0
Checks failed               9            2            1 (pending)
==========================  ===========  ===========  ===========

The sign-off's setup slack is 2 ps under the flow's own final report
(+29.0 ps) and its hold slack equals it (+10.2 ps), so the flow's four
scenes foretell it well. The core is 5,505 um2 at 53.3% utilization, and the
die 60.75 by 96.12 um. The clock skew is 13.8 ps, the port registers lie
within 7.1 ps of the mean arrival, the largest clock slew is 24.6 ps and the
static drop is 0.15% (1 mV).

The deck runs on 36 of the die's 70 windows, drawn at random. A second run
of ``drc`` alone (``--seed 1``) drew others and passed too. The stock
markers (11,809 and 12,586 in the two draws, in 8 rules that stock blocks
break too) are not judged.

Not checked here: windows that neither draw took, and flat timing of the
tile inside the top.

Fourth run: signed off
----------------------

With the tile's bench running all nine cases, the control mutants drawn from
the tile rose from 13 to 17 of 20, and the pending row was removed. The tile
was rebuilt from synthesis on commit ``f902acc`` (the tool layer had changed,
so every stage's stamp moved; the routed results came out the same) and
signed off whole with 6 cores in 17 minutes:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 142 s
   PASS  drc          3 of 3 items passed, 638 s
   PASS  mutants      2 of 2 items passed, 997 s
           note: survivor 99 (control): rtl/tile/corr_sample_register.sv:27: u_sample_register.sample_valid inverted as the condition of 'if (sample_valid) begin'
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS corr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The figures equal run 3's: setup +26.9 ps, hold +10.3 ps at FF, 2,903.4 um2
of cells at 53.3%, 5.10 mW, 0.15% of drop, 13.8 ps of clock skew and 24.6 ps
of clock slew. Three control mutants survive, within the bar (70%).
