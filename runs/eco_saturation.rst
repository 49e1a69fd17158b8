ECO runs: saturation status and SAT_COUNT
=========================================

Release 1.1 adds ``STATUS.saturated``, ``SAT_COUNT`` and ID revision 2 to the
released top as a functional ECO (*Ahvaz-SDM interface* as patched by
``eco/02-doc.patch``, section "Saturated records"). The patched RTL synthesizes
to 20,959 cells with 6,687 flops, against 21,044 and 6,667 in release 1.0.
Synthesis maps the whole top anew, so almost every cone differs in structure
from release 1.0 while only a few differ in function. These runs were made on
the layouts of release 1.0 as this session's rebuild made them, with the
ECO scripts as they stood between commits 29d6979 and 3b6f197 (most of the
trials ran on scripts that were changed again before a commit), and they
decided how the ECO stage finds, places and repairs the change. Each row is
a run of ``run_functional_eco.tcl`` and the repair stage after it, at 8
threads.

=====================================  ============  ============  ===========  ==========================
Run                                    After change  After repair  Cells added  Decided
=====================================  ============  ============  ===========  ==========================
structural match, ID change alone       n/a           n/a           10,938       cones compared by function
uniform random patterns                -189.5 ps     not run       159          biased patterns
neighbours next in the netlist first   -374.5 ps     not run       552          neighbour by name
router's own routed repair             -297.4 ps     undone        n/a          written-out rounds
one written-out round                  -297.4 ps     -28.5 ps      1,423        violators only
one clock branch per new counter       -240.1 ps     -35.8 ps      1,433        own branch each
released nets reused                   -393.4 ps     -113.6 ps     1,288        no reuse
design repair of violators, one round  -297.4 ps     -11.6 ps      606          more rounds
three rounds                           -297.4 ps     +0.8 ps       1,351        loads off the registers
register's buffer takes new loads      -288.0 ps     +2.0 ps       584          kept
=====================================  ============  ============  ===========  ==========================

Setup is the worst func_SS slack of the stage's own extraction. The rows
without a repair stopped at the change, where the next row's fix was made.

Finding the change
------------------

The first match compared each register's fan-in cone by structure, with
buffers passed through, on a trial change of the ID value alone. Synthesis
remapped the top for that one constant (177 cells fewer), 2,549 endpoints
came out altered and 10,938 cells would have been copied, so we compare by
function instead. By function the trial change altered the two ``read_low_q``
bits alone, with 29 cells. ``flow/lib/eco_cones.py`` evaluates every cone on 65,536
patterns, where each register's output follows its name in both netlists and
a constant is a constant. With every leaf 1 or 0 at even odds, only the two ID
bits of ``read_low_q`` showed: ``reg_rdata`` ORs over 50 selects, and with that
many random selects some other term was always 1. Blocks of patterns in which
a leaf is 1 with odds from 1 in 64 to 7 in 8 found 17 of the 18, and a cone
that reads a register that only the new netlist has now counts as altered
too, which gives the 18th (``reg_rdata[13]``). A false match would show in the
equivalence proof of the final netlist, which passed.

The change then holds 20 new registers and 18 altered ones (``reg_rdata[0]``
to ``[15]`` and ``read_low_q[0]`` and ``[1]``), and their cones are 532 cells.
441 gates of the released cones are left driving nothing and are removed.

Registers and their clock
-------------------------

A new register takes the clock branch, the scan enable net and the place of
a released neighbour, and joins the scan chain beside it. With the neighbour
chosen by the longest common start of the name alone, every new register went
to ``u_collision.count[0]``'s branch, which then reached 70 um east to
``record_sat_seen``, and the counter path missed by 189.5 ps with 91 ps of
skew on one branch. Taking the registers next to it in the netlist first put
each counter bit beside ``reg_rdata[k]``, across the engine from the other
bits, and the counter path missed by 374.5 ps. The neighbour is now the
register most alike in name from both ends, with a little weight for
registers next to it in the netlist, so
``u_saturated.count[k]`` sits with ``u_dropped.count[k]`` and ``saturated_hit``
with ``status_hit``. Putting all 17 counter registers on one branch took the
counter's skew out, but the branch's latency rose for the released registers
on it, and the released path from ``prompt_floor[3]`` to ``beat_floor`` then
missed by 35.8 ps, so each register keeps its own neighbour's branch.

Repair
------

The router's own routed repair, with the ECO stage's settings, counted 4,343
released pins near a limit against each round and undid every round. The
repair is now written out in OpenROAD's commands, with every released cell
held (dont_touch and locked) and every net that no new cell is on held. Left
free on the new cells' nets, design repair also buffered about 760 nets over
the SRAMs and tiles that broke no limit, so it now gets only the nets that
break a slew, capacitance or fanout limit. Reusing released nets that carry
the same function as a net of a new cone (31 of them) loaded those nets with
new pins and made the released paths slower. Later rounds that only size
cells, or that add threshold swaps of released cells, ended at -6.0 and -1.3
ps, the first with 18 slew misses (4-thread trials on the same start). With a
setup margin of 0 after the first round the repair still inserted 652 buffers
and ended at -0.2 ps, and with setup repair cut to a few cells at a time
(8 threads) it ended at -6.0 ps with 18 slew misses.

Three rounds ended at +0.8 ps, but the second round's setup repair inserted
about 630 buffers to close the released path from ``prompt_floor[3]`` to
``beat_floor``, and the ECO added 1,351 cells, over the ceiling of 1,100 (twice
the copied cones) that the ECO configuration set before its first run. That
path had 48.5 ps of slack in release 1.0. In the ECO the copied read
multiplexer hung a new load directly on the flop's QN, whose delay rose from
85.1 to 114.4 ps, while release 1.0's own read multiplexer had taken the bit
from the flop's ``BUFx5`` repair buffer. The cone's leaves now take a released
register's strongest output buffer where it has one, as the released logic
does, so the register's own paths keep their load. The change then misses
setup by 288.0 ps on the new counter alone (TNS -3,080.8 against -8,975.0 ps),
and the repair closes it in two rounds with 32 cells: +2.0 ps, 584 cells
added in all, 434 dead gates removed.

First sign-off of the ECO
-------------------------

The first whole run of ``signoff/ahvaz_sdm_eco.toml`` was made on the layout
of the kept version, built from commit 5753576 with the tile's sign-off of
release 1.0 beside it:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 129 s
           fail SS: 60 of 42859 loaded nets have no or partial parasitics (unrouted or open?): _01020_, _01023_, _01024_, _01026_, _01030_ and 55 more
   ERROR power        0 of 1 items passed, 484 s
           error run: the parasitics do not fit the layout (net u_engine.u_regs.u_saturated.count\[2\]$_SDFFE_PP0P_ not found)
   FAIL  goals        5 of 6 items passed, 0 s
           fail cells_added: 1351 (at most 1100)
   SIGNOFF FAIL ahvaz_sdm_eco (not signed off): 26 passed; failed: power, ir, parasitics, goals, record

The 60 nets were those on the new registers. The database held their names
with plain brackets, so the DEF wrote ``count[1]``, which a reader takes as
bit 1 of a bus, where the released registers are written ``count\[1\]``. The
extraction then found no pin for them on their nets. Commit 9fcece7 creates
the new registers with the brackets escaped, and the frozen table's except
list matches either form. Slack (+7.6 ps at SS, +11.8 ps at FF), frozen,
equivalence, the RTL check, gatesim, mutants, DRC and LVS passed in that run.
The record part failed only because runs/signoff.csv had no row for the ECO
yet. The cells-added goal was listed as open in signoff/pending, with its
figure, before the run of release 1.1.

What limits the rerouting
-------------------------

Release 1.1's ECO rerouted 3,918 nets for 584 added cells. The functional
stage (552 cells, 434 removed) touched about 1,400 nets itself, the new
cells' nets, the released nets whose loads changed and six leaf clock nets,
and rerouted 3,045. The repair stage added 32 cells and resized 22, and
rerouted 1,792 nets over its three rounds. We read these counts from the two
change lists of the release run (functional_eco_changes.rpt and
eco_changes.rpt).

Two things set the count. The detailed router, run on the whole database
after the changed nets' wires are taken out, moves neighbouring wires to fit
the new ones, and in the engine's rows between the SRAM columns nearly every
track is taken, so each new net costs one or two neighbours. Each repair
round then routes again, and a net counts as rerouted when its length, its
number of wire pieces or its bounding box changed, so a neighbour moved by
one track counts too. For the next change, the stage can hold every net
that the change does not touch: the nets are made special with their
shapes, in a scratch session from the DEF, the changed nets are routed
around them, and their wiring is spliced back into the database. Fewer,
larger repair rounds help as well. Neither was tried here.
