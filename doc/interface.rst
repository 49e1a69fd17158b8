Ahvaz-SDM interface
===================

Ahvaz-SDM correlates 48 wideband GNSS signals and streams signal deformation
metrics. This document gives what is seen at the ports and registers of the top,
``ahvaz_sdm``, and of its hardened tile, ``corr_tile``, closely enough to verify
from. The data path is defined bit-exactly by the reference model
(``model/sdm_model.py``); where this text and the model differ, the difference is a
fault in one of them and must be fixed. The sizing parameter ``TAPS`` (taps per
signal) is 20, chosen from the trial synthesis; ``GROUPS = TAPS/4`` (5) and
``SPACINGS = (TAPS-2)/2`` (9).

Numbers and names
-----------------

================  ==========================================================
Term              Meaning
================  ==========================================================
tile t            0 to 11
slot s            0 to 3 within a tile
signal g          ``4*t + s``, 0 to 47
sample index      accepted samples counted modulo 512, 9 bits
period of g       512 samples, from index ``(10*g) mod 512`` to the one before
                  it comes round again
tap               0 to ``TAPS-1``; tap 0 is the prompt P, taps ``2k-1`` and
                  ``2k`` are early E and late L of spacing k (1 to
                  ``SPACINGS``), the last tap is not used by the metrics
group             four taps, ``tap div 4``
================  ==========================================================

Top ports
---------

===================  =====  ======  =====================================================
Port                 Dir    Width   Function
===================  =====  ======  =====================================================
``clk_corr``         in     1       correlator clock, 889 ps (800 ps at the 1.25 GHz grade)
``rst_corr_n``       in     1       asynchronous active-low reset of the ``clk_corr`` domain
``pclk``             in     1       APB clock, 10 ns, asynchronous to ``clk_corr``
``presetn``          in     1       asynchronous active-low reset of the ``pclk`` domain
``scan_en``          in     1       scan shift enable; 0 in functional mode
``scan_in``          in     8       scan chain inputs
``scan_out``         out    8       scan chain outputs
``sample_valid``     in     1       a sample is on ``sample_lower`` and ``sample_upper``
``sample_lower``     in     4       lower band (L5/E5a) sample
``sample_upper``     in     4       upper band (E5b/B2b) sample
``apb_paddr``        in     16      APB3 byte address; bits 1:0 are ignored
``apb_psel``         in     1       APB select
``apb_penable``      in     1       APB enable
``apb_pwrite``       in     1       APB write
``apb_pwdata``       in     32      APB write data
``apb_prdata``       out    32      APB read data, valid with ``apb_pready``
``apb_pready``       out    1       APB ready
``apb_pslverr``      out    1       APB error, valid with ``apb_pready``
``metric_data``      out    64      metric beat
``metric_valid``     out    1       a beat is on ``metric_data``
``metric_ready``     in     1       the integrity processor takes the beat
``mem_wr_in``        in     288     memory write bus from the acquisition engine
``mem_wr_out``       out    288     the same bus, three ``clk_corr`` cycles later
===================  =====  ======  =====================================================

Every input and output other than the clocks, resets and scan ports is timed
against its clock (``clk_corr``, or ``pclk`` for ``apb_*``).

Samples
~~~~~~~

Each 4-bit sample holds one complex value in sign-magnitude form: bit 3 is the I
sign, bit 2 the I magnitude, bit 1 the Q sign and bit 0 the Q magnitude. A sign of
1 is negative and a magnitude of 1 is 3, so each of I and Q is -3, -1, +1 or +3.
For example ``4'b1001`` is I = -1, Q = +3.

A sample is taken in a cycle in which ``sample_valid`` is 1. It is accepted when at
least 10 cycles have passed since the last accepted sample (that is, it arrives in
cycle ``c`` and the last accepted one in a cycle no later than ``c-10``); the first
sample after reset is accepted. A sample that comes early is dropped: it gets no
index, sets ``STATUS.early`` and increments ``EARLY_COUNT``. Accepted samples are
numbered by the sample index, which starts at 0 after reset. Samples may come at
any spacing of 10 cycles or more, and the design's results depend only on the
sequence of accepted samples and on when configuration writes complete relative to
them (see Configuration timing).

Metric stream
~~~~~~~~~~~~~

``metric_valid`` and ``metric_data`` follow the usual valid/ready rule: a beat is
transferred in a cycle in which both ``metric_valid`` and ``metric_ready`` are 1;
once ``metric_valid`` is 1 it stays 1, with ``metric_data`` unchanged, until the beat
is transferred. ``metric_ready`` may change in any cycle.

One record is sent at the end of each non-coherent interval of a signal. It holds
``SPACINGS`` beats, for spacings 1 to ``SPACINGS`` in that order, back to back in the
output FIFO, and no beat of another record comes between them.

==========  ======================================================================
Bits        Field
==========  ======================================================================
15:0        ``dl``: (E-L)/P of the spacing, Q1.15
31:16       ``sm``: (E+L)/2P of the spacing, Q1.15
37:32       signal number g
41:38       spacing k
42          ``floor``: the prompt power is zero or below ``PROMPT_FLOOR``; ``dl`` and
            ``sm`` are then both ``16'h8000``
43          ``sat``: P, E or L of this spacing is saturated (``32'hFFFF_FFFF``), or
            an I or Q value of this signal was clipped to 16 bits during the
            interval
47:44       assignment number of the slot that made the record
48          last beat of the record
63:49       zero
==========  ======================================================================

The quotients are computed from the 32-bit unsigned power sums P, E and L:

- ``dl = trunc((E - L) * 32768 / P)``, truncated toward zero and saturated to the
  range -32767 to +32767.
- ``sm = trunc((E + L) * 16384 / P)``, saturated to +32767.

The code ``16'h8000`` (-32768) is never a quotient; it only marks ``floor``. For
example P = 1000, E = 600, L = 400 gives ``dl = 6553`` (``16'h1999``) and
``sm = 16384`` (``16'h4000``).

The metric FIFO holds 16 beats. A record is admitted only if the FIFO has room for
all of its beats when its first beat is ready; otherwise the whole record is
dropped, ``STATUS.dropped`` is set and ``DROP_COUNT`` is incremented. So a record
either leaves whole or is counted as dropped. A record's first beat is ready A
cycles after its drain sample is presented at the port (the cycle in which
``sample_valid`` is 1 is cycle 0), and with the FIFO empty it is on
``metric_valid`` B cycles after it:

- A = 34 + L + h*``TAPS``/4 and B = A + 2*``TAPS`` - 6;
- h is 0 for slots 0 and 2 and 1 for slots 1 and 3;
- L is the number of drain merge registers between the tile and the engine: 2
  for tiles 0, 1, 6 and 7, 1 for tiles 2, 3, 8 and 9, and 0 for tiles 4, 5, 10
  and 11.

So A is at most ``TAPS``/4 + 36 and B at most 9*``TAPS``/4 + 30 (41 and 75 at
``TAPS`` = 20). A ``clk_corr`` reset empties the FIFO:
``metric_valid`` falls within four ``clk_corr`` cycles after ``rst_corr_n`` falls, and a record of which some
beats had already been sent is cut (the consumer must be reset with the block).

Crossing bus
~~~~~~~~~~~~

``mem_wr_out`` equals ``mem_wr_in`` delayed by exactly three ``clk_corr`` cycles:
the value on ``mem_wr_in`` before rising edge n appears on ``mem_wr_out`` after edge
n+2 and stays until edge n+3. The bus has no reset and no enable, and nothing in
the block reads it. During reset it keeps flowing. In scan shift mode the second
and third stages are part of the scan chains and the output is the chain's content.

APB
~~~

The APB slave follows APB3: a transfer has a setup cycle (``apb_psel`` 1,
``apb_penable`` 0) and one or more access cycles (``apb_penable`` 1), and ends in the
access cycle in which ``apb_pready`` is 1. ``apb_prdata`` and ``apb_pslverr`` are valid
only in that cycle. Every access crosses to ``clk_corr`` and back. A normal access
has a setup cycle and five or six access cycles, one more when it is held after
``presetn`` rises, and one refused while the ``clk_corr`` domain is in reset has two
when its setup cycle is ``pclk`` cycle 4 or later after ``rst_corr_n`` falls. A write
completes only after the target register has been written, and a read returns the
value after every earlier write.

Addresses that the map below does not name read 0 and ignore writes, without an
error. ``apb_pslverr`` is 1 only for an access made while the ``clk_corr`` domain is
in reset; such an access has no effect and reads 0.

Scan chains
~~~~~~~~~~~

In shift mode each ``scan_in[k]`` feeds chain k, and the chain's content leaves on
``scan_out[k]``, one flip-flop per rising edge of the chain's clock. Every chain
stays within one clock and one level. Chains 0 to 6 are on ``clk_corr``, and chain 7
holds the ``pclk`` flip-flops of the APB bridge.

Each ``clk_corr`` chain first passes through a run of tile chains and then through
a share of the top's own ``clk_corr`` flip-flops. The 48 tile chains are taken in
tile order, chains 0 to 3 of each tile, and cut into runs of seven, so chain c
enters the tiles at chain ``(7*c) mod 4`` of tile ``(7*c) div 4``. Chain 6 passes
the six that are left. The top's own flip-flops are shared out so that the seven
lengths differ by one at most, which gives chain 6 the largest share. For example,
chain 1 enters tile 1 at its chain 3, runs through all four chains of tile 2 and
chains 0 and 1 of tile 3, and then through 812 of the top's flip-flops.

The lengths below were measured by the scan shift check on the routed netlists
of the top and the tile. Each chain's own flip-flops form one column of the top,
and the columns go to the chains in the west-to-east order of the tiles where
the chains leave the array.

=====  ============  ==============================================  ==============  ======
Chain  Clock         Tile chains passed                              Own flip-flops  Length
=====  ============  ==============================================  ==============  ======
0      ``clk_corr``  tile 0 chains 0 to 3, tile 1 chains 0 to 2      812             9,096
1      ``clk_corr``  tile 1 chain 3, tile 2 chains 0 to 3,           812             9,097
                     tile 3 chains 0 and 1
2      ``clk_corr``  tile 3 chains 2 and 3, tile 4 chains 0 to 3,    813             9,097
                     tile 5 chain 0
3      ``clk_corr``  tile 5 chains 1 to 3, tile 6 chains 0 to 3      811             9,096
4      ``clk_corr``  tile 7 chains 0 to 3, tile 8 chains 0 to 2      813             9,097
5      ``clk_corr``  tile 8 chain 3, tile 9 chains 0 to 3,           812             9,097
                     tile 10 chains 0 and 1
6      ``clk_corr``  tile 10 chains 2 and 3, tile 11 chains 0 to 3   1,996           9,097
7      ``pclk``      none                                            86              86
=====  ============  ==============================================  ==============  ======

Each scan flip-flop passes its input on inverted, because ASAP7's scan flip-flops
have only an inverted output. A chain of odd length therefore returns the stream
inverted (chains 1, 2, 4, 5 and 6). The first stage of the crossing bus is on no
chain.

Clocks and resets
-----------------

=============  ==========  ==================================================
Clock          Period      Logic
=============  ==========  ==================================================
``clk_corr``   889 ps      everything except the APB side of the bridge
               or 800 ps   (the 1.25 GHz grade)
``pclk``       10 ns       the APB side of the bridge
=============  ==========  ==================================================

In scan shift mode (``scan_en`` = 1) both clocks run at 100 MHz.

Each reset input is synchronised by two flip-flops in its own domain and then
acts synchronously. ``rst_corr_n`` reaches the tiles through a register pipeline.
Cycles after a reset input changes are counted from the one in which it changes,
which is cycle 1.

A ``clk_corr`` reset alone clears every register of that domain that holds state:
all configuration registers (so every slot is disabled and every signal's top
configuration is 0), the sample index, the status and counters, the interval
counts, the metric FIFO and the bridge's ``clk_corr`` side. The accumulator file,
the context file and the SRAMs are not cleared: every slot is disabled, and each
interval starts by writing, so their old contents are never used. While the
``clk_corr`` domain is in reset, samples are ignored, ``metric_valid`` is 0, and every
APB access is answered after a few ``pclk`` cycles with ``apb_pslverr`` = 1 and no
effect. An access that was in progress when the reset began is answered that way
too, whether or not its write had been made (the reset then clears it). An access
that ends in ``pclk`` cycles 1 to 4 after ``rst_corr_n`` falls may complete normally,
and its write may have been made. The
bridge's ``clk_corr`` side accepts a new request only after it has seen the request
line low since its reset ended, so a half-done transfer is never replayed.

A ``pclk`` reset alone clears the APB side of the bridge. From ``pclk`` cycle 5
after ``presetn`` falls until it rises, ``apb_pready`` is 0, so no transfer is
accepted. A transfer cut by it ends without a
response; its write may or may not have been made. The ``clk_corr`` domain keeps
running.

=================  ==========================================================
Reset              Minimum low time
=================  ==========================================================
``rst_corr_n``     32 ``clk_corr`` cycles and 4 ``pclk`` cycles, whichever is
                   longer (40 ns at the nominal clocks)
``presetn``        4 ``pclk`` cycles
=================  ==========================================================

The ``rst_corr_n`` length covers its synchroniser, the four-stage pipeline to the
tiles and the ``pclk`` side's two-flop view of it. The ``presetn`` length covers its
synchroniser and lets the ``clk_corr`` side see the request line fall.

After ``rst_corr_n`` rises, samples presented in the first 8 ``clk_corr`` cycles are
ignored, and from the 12th cycle on they are accepted. A sample in cycles 9 to 11
may be either, depending on the synchroniser. An APB access whose setup cycle is
``pclk`` cycle 1 or 2 after ``rst_corr_n`` rises may be answered either way, and a
later one completes normally. After ``presetn`` rises, an access that starts in
the first cycle is held (``apb_pready`` 0) until the internal reset ends, and then
completes normally.

Register map
------------

All registers are 32 bits, reset to 0 and read back what was written, except where
the table says otherwise. Unlisted bits read 0.

Top registers
~~~~~~~~~~~~~

=========  ================  ======  ==============================================
Address    Name              Access  Bits
=========  ================  ======  ==============================================
0x0000     ``ID``            RO      31:16 ``16'hAD5D``, 15:8 ``TAPS``, 7:0 revision
                                     ``8'h02``
0x0008     ``STATUS``        W1C     0 ``early``, 1 ``collision``, 2 ``dropped``,
                                     3 ``lost``, 4 ``saturated``
0x0010     ``EARLY_COUNT``   RC      15:0 early samples, saturating
0x0014     ``DROP_COUNT``    RC      15:0 dropped metric records, saturating
0x0018     ``LOST_COUNT``    RC      15:0 lost drains, saturating
0x001C     ``COLL_COUNT``    RC      15:0 drain collisions, saturating
0x0020     ``PROMPT_FLOOR``  RW      31:0 prompt power floor
0x0024     ``SAMPLE_INDEX``  RO      8:0 index of the last accepted sample (0 until
                                     the first)
0x0028     ``SAT_COUNT``     RC      15:0 saturated metric records, saturating
0x0100+4g  ``SIG_CFG[g]``    RW      7:0 ``coh_len`` (N_coh - 1), 15:8 ``nc_len``
                                     (N_nc - 1), 20:16 ``shift``
=========  ================  ======  ==============================================

W1C bits are cleared by writing 1. An RC counter is cleared by any write. A lost
drain is a full drain that reaches the top while the engine is still busy with the
previous one, and a collision is two drains in one cycle; neither happens in a
correct design at any configuration, so both are for verification.

Writing ``SIG_CFG[g]`` clears signal g's coherent and non-coherent counts and its
clip flag, so its next full drain starts both intervals afresh.

The revision in ``ID`` was ``8'h01`` in release 1.0, which had neither
``STATUS.saturated`` nor ``SAT_COUNT``.

Saturated records
~~~~~~~~~~~~~~~~~

A metric record is saturated when the ``sat`` bit (bit 43) of at least one of its
beats is 1 as the consumer would see it. That is a beat's own ``sat``, or the
signal's clip flag as it stands at the last beat, which the metric FIFO ORs into
the ``sat`` bit of every beat of the record. Each saturated record sets
``STATUS.saturated`` and increments ``SAT_COUNT`` once. We judge the record where
the metric unit hands its beats to the FIFO, ahead of admission, so a dropped
record is counted here as well as in ``DROP_COUNT``.

Let cycle n be the ``clk_corr`` cycle in which the metric unit presents the
record's last beat to the FIFO. The flag is set and the count is incremented at
the rising edge that ends cycle n+1, so both hold their new values from cycle
n+2 on. For example, a saturated record whose last beat is presented in cycle
200 shows in ``STATUS`` and ``SAT_COUNT`` from cycle 202.

A write also takes effect at a rising edge. When a write of 1 to bit 4 of
``STATUS`` takes effect at the edge that sets the flag, the flag stays 1. When a
write to ``SAT_COUNT`` takes effect at the edge that counts a record, the count
becomes 1, so no record is lost. The count stops at ``16'hFFFF`` until it is
written. The other W1C bits and RC counters of the top follow the same rules. A
``clk_corr`` reset clears the flag and the count, and a record that has not been
counted when the reset takes effect is not counted.

Tile registers
~~~~~~~~~~~~~~

Tile t's registers lie at ``0x1000 + 0x100*t`` plus the offset below. Slot s's
registers lie at ``0x20*s`` within them.

=============  ================  ======  =========================================
Offset         Name              Access  Bits
=============  ================  ======  =========================================
0x20s + 0x00   ``CARRIER_RATE``  RW      31:0 carrier phase step a sample
0x20s + 0x04   ``CODE_RATE``     RW      31:0 code phase step a sample
0x20s + 0x08   ``LFSR_A``        RW      13:0 A initial state, 29:16 A taps
0x20s + 0x0C   ``LFSR_B``        RW      13:0 B initial state, 29:16 B taps
0x20s + 0x10   ``A_END``         RW      13:0 A end state, 16 end state enable
0x20s + 0x14   ``CODE_LEN``      RW      13:0 index of the last chip (length - 1)
0x20s + 0x18   ``CONTROL``       RW      0 ``enable``, 1 ``band`` (1 = upper),
                                         2 ``restart`` (write 1, reads 0),
                                         11:8 assignment number (RO)
0x80 + 4n      ``TAP_MAP[n]``    RW      4:0 delay-line position of tap n,
                                         n = 0 to ``TAPS-1``
=============  ================  ======  =========================================

Correlation
-----------

Each enabled slot processes every accepted sample with its context: carrier phase
``cp`` (32 bits), code phase ``kp`` (32), LFSR states ``A`` and ``B`` (14 each), chip
count ``n`` (14) and delay line ``D`` (32). For each sample, in this order:

1. The sample of the slot's band gives I and Q.
2. ``cp[31:29]`` selects (c, s) from the table below, and the sample is rotated:
   ``I' = I*c + Q*s`` and ``Q' = Q*c - I*s``. So \|I'\| and \|Q'\| are at most 9.
3. The current chip is ``A[13] xor B[13]``, and ``D`` becomes ``{D[30:0], chip}``.
4. Tap n takes ``b = D[TAP_MAP[n]]`` from the new ``D`` and adds ``+I', +Q'`` when b
   is 0 and ``-I', -Q'`` when b is 1 to its 14-bit I and Q sums.
5. ``cp`` becomes ``cp + CARRIER_RATE`` and ``kp`` becomes ``kp + CODE_RATE``, each
   modulo 2^32. If the code addition carries out of bit 31, the code steps one
   chip: when ``n = CODE_LEN``, ``n`` becomes 0 and A and B are loaded with their
   initial states; otherwise ``n`` increments and, when the end state is enabled and
   ``A`` equals it, A alone is loaded with its initial state, else A steps. B steps
   in both of the latter cases.

An LFSR steps as ``X = {X[12:0], ^(X & taps)}``. A 13-stage code such as GPS L5
runs in the same register: bit 13 then follows bit 12 one chip later, so software
programs each initial and end state one step ahead and sets no tap on bit 13.

==========  ====  ====  ====  ====  ====  ====  ====  ====
cp[31:29]   0     1     2     3     4     5     6     7
==========  ====  ====  ====  ====  ====  ====  ====  ====
c           +2    +1    -1    -2    -2    -1    +1    +2
s           +1    +2    +2    +1    -1    -2    -2    -1
==========  ====  ====  ====  ====  ====  ====  ====  ====

Each sum holds at most 512 products of at most 9, so it stays within 4,608 and
never wraps.

A restart (``CONTROL.restart`` written as 1, or ``enable`` written from 0 to 1)
loads the initial context: ``cp = kp = 0``, ``A`` and ``B`` their initial states,
``n = 0`` and ``D = 0``. It increments the slot's 4-bit assignment number (modulo
16) once, also when one write sets ``enable`` from 0 to 1 and writes ``restart``. While a slot is disabled, its context and sums are held and not used.

Drains
------

The period of signal g starts at the sample whose index is ``(10*g) mod 512``. When
that sample is processed, each of the slot's tap sums starts afresh from that
sample's product, and the sums of the period just ended are drained to the top.
So at most one slot of the block drains in any sample period, and drains of
different slots are at least 94 cycles apart.

A drain is partial, and is not added by the top, if any of these holds:

- the slot was disabled when any sample of the period was processed;
- a disturbance took effect at a sample of the period, or at one of the 31 samples
  before the period's first.

A ``clk_corr`` reset disables every slot, so the drains that follow it are partial
until the slot has been enabled and a whole period has passed.

A disturbance is a restart, an enable or disable, or any write to one of the slot's
registers; a write to any ``TAP_MAP`` entry disturbs all four slots of its tile. A
partial drain clears the signal's coherent and non-coherent counts and its clip
flag, so the next full drain starts both intervals afresh. The 31-sample rule
covers the delay line, which holds zeros for 31 samples after a restart instead of
the code.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

A configuration write takes effect at the first sample that reaches the tile
after it was made. The APB write completes after that point, so a sample presented
at the port after the APB transfer has ended is processed with the new value. It
takes effect at a sample presented at the port after its setup cycle began and no
later than the first one after the transfer ended.

The tile reads a slot's registers and the tap map while it processes the slot's
sample, from the slot's context load to its last tap group. A write that reaches
the tile during that pass is held until the pass ends, so for each slot a write
takes effect whole at one sample, the first whose context load comes after the
write, and it disturbs that sample alone. For example, a restart that reaches the
tile while it processes the last sample of a slot's period takes effect at the
next sample, the first of the new period. The drain of the period that ended is
full and carries that period's assignment number, and the new period is partial.
A tap map write that reaches the tile during the pass of slots 0 and 2 takes
effect for slots 1 and 3 at that sample and for slots 0 and 2 at the next.

Coherent, power and metric stages
---------------------------------

For each full drain of signal g, with N_coh = ``coh_len + 1`` and N_nc =
``nc_len + 1``:

1. For each tap, the 14-bit I and Q sums are sign-extended and added into the
   signal's 32-bit coherent sums (modulo 2^32), or written in their place when the
   drain is the first of a coherent interval.
2. When the drain is the N_coh-th of the coherent interval, for each tap the I and
   Q coherent sums are shifted right arithmetically by ``shift`` and saturated to 16
   bits (-32768 to +32767); a saturation sets the signal's clip flag. ``I*I + Q*Q``
   (at most 2^31) is added into the tap's 32-bit power sum, saturating at
   ``32'hFFFF_FFFF``, or written in its place when this is the first coherent
   interval of a non-coherent interval, which also clears the clip flag before
   this interval's clips are counted.
3. When that coherent interval is the N_nc-th of the non-coherent interval, a
   record is formed from the power sums, and both counts start again.

The coherent sums of signal g lie in bank ``g mod BANKS`` of the coherent SRAMs at
word ``(g div BANKS)*TAPS + tap``, where ``BANKS`` is 3 up to ``TAPS`` = 16 and 4 at
``TAPS`` = 20 (which adds one SRAM of each kind), I in bits 31:0 and Q in bits 63:32; the power sums use the
same bank and word in the power SRAMs. The top takes a drain in 2*TAPS + 20 cycles
or fewer, within the 94 that separate drains.

Where requests meet
-------------------

+-----------------------------------------+----------------------------------------------------+
| Case                                    | Outcome                                            |
+=========================================+====================================================+
| APB write to a slot while it runs       | Takes effect whole at one sample, the first        |
|                                         | whose context load comes after the write           |
|                                         | reaches the tile (see Configuration timing).       |
|                                         | The periods that it disturbs are partial.          |
+-----------------------------------------+----------------------------------------------------+
| Restart in the cycle of the slot's      | The drain of the period that ends there is         |
| drain                                   | unchanged; the restart is a disturbance of the     |
|                                         | new period, which is partial.                      |
+-----------------------------------------+----------------------------------------------------+
| Drain and read-modify-write on one      | The drain reads the old sums in the cycle in       |
| accumulator entry                       | which the first pass of the new period reads the   |
|                                         | entry; the write of the new value comes three      |
|                                         | cycles later. Both happen exactly once.            |
+-----------------------------------------+----------------------------------------------------+
| APB access during a ``clk_corr`` reset  | ``apb_pslverr`` = 1, no effect.                    |
+-----------------------------------------+----------------------------------------------------+
| APB access during a ``pclk`` reset      | Not accepted (``apb_pready`` = 0).                 |
+-----------------------------------------+----------------------------------------------------+
| Early sample                            | Dropped, flagged and counted; the index and the    |
|                                         | accepted sequence are unchanged.                   |
+-----------------------------------------+----------------------------------------------------+
| Metric record against a FIFO without    | Dropped whole and counted.                         |
| room for all its beats                  |                                                    |
+-----------------------------------------+----------------------------------------------------+
| Two drains in one cycle                 | Cannot happen; counted as a collision.             |
+-----------------------------------------+----------------------------------------------------+
| Saturated record and a clear of         | The record counts. The flag stays set and the      |
| ``STATUS.saturated`` or ``SAT_COUNT``   | count becomes 1 (section "Saturated records").     |
| at one edge                             |                                                    |
+-----------------------------------------+----------------------------------------------------+
| Write to ``SIG_CFG[g]`` during a drain  | That drain sees all of the write or none of it.    |
| of g                                    | Either it is the first drain of new intervals      |
|                                         | under the new configuration, or it is taken        |
|                                         | under the old configuration and counts, which      |
|                                         | the write then clears.                             |
+-----------------------------------------+----------------------------------------------------+
| ``PROMPT_FLOOR`` write while a record   | Every beat of the record uses the old value, or    |
| forms                                   | every beat the new one.                            |
+-----------------------------------------+----------------------------------------------------+

Tile ports
----------

The tile is placed twelve times. All its pins are on its north edge.

====================  =====  =====  ===================================================
Port                  Dir    Width  Function
====================  =====  =====  ===================================================
``clk_corr``          in     1      clock
``rst_n``             in     1      synchronous active-low reset, already synchronised
``tile_id``           in     4      tile number t, tied at the top
``sample_valid``      in     1      broadcast sample strobe (one cycle)
``sample_lower``      in     4      lower band sample
``sample_upper``      in     4      upper band sample
``sample_index``      in     9      index of the sample
``cfg_valid``         in     1      configuration request (one cycle)
``cfg_write``         in     1      1 for a write
``cfg_addr``          in     12     11:8 tile number, 7:0 register offset
``cfg_wdata``         in     32     write data
``cfg_rdata``         out    32     read data in the cycle after a read request to
                                    this tile, 0 otherwise
``drain_valid``       out    1      a drain beat is on the other ``drain_*`` outputs
``drain_first``       out    1      first beat (group 0) of a drain
``drain_slot``        out    2      slot s
``drain_group``       out    3      group of the beat
``drain_partial``     out    1      the drain is partial
``drain_assign``      out    4      the slot's assignment number
``drain_data``        out    112    four taps, tap ``4*group + j`` in bits
                                    ``28*j + 27 : 28*j``, Q in the upper 14 bits
``scan_en``           in     1      scan shift enable
``scan_in``           in     4      scan chain inputs
``scan_out``          out    4      scan chain outputs
====================  =====  =====  ===================================================

The top raises ``cfg_valid`` only for APB addresses 0x1000 to 0x1BFF, with
``cfg_addr`` = ``apb_paddr[11:0]``. A tile accepts a request whose ``cfg_addr[11:8]``
equals ``tile_id``. A write is made at the end of its ``cfg_valid`` cycle, or,
when it reaches the pass of a slot that it concerns, at the end of that pass
(see Configuration timing). The tile holds one such write at a time, so
requests must be more than 2*``GROUPS`` cycles apart, which the top ensures by
raising ``cfg_valid`` once for each APB access. A drain is ``GROUPS`` beats in
consecutive cycles, groups 0 upwards, and ``drain_*`` outputs are 0 outside them.
Every output is driven from a register.
