--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -258,9 +258,10 @@
 =========  ================  ======  ==============================================
 Address    Name              Access  Bits
 =========  ================  ======  ==============================================
-0x0000     ``ID``            RO      31:16 ``16'hAD5D``, 15:8 ``TAPS``, 7:0 ``8'h01``
+0x0000     ``ID``            RO      31:16 ``16'hAD5D``, 15:8 ``TAPS``, 7:0 revision
+                                     ``8'h02``
 0x0008     ``STATUS``        W1C     0 ``early``, 1 ``collision``, 2 ``dropped``,
-                                     3 ``lost``
+                                     3 ``lost``, 4 ``saturated``
 0x0010     ``EARLY_COUNT``   RC      15:0 early samples, saturating
 0x0014     ``DROP_COUNT``    RC      15:0 dropped metric records, saturating
 0x0018     ``LOST_COUNT``    RC      15:0 lost drains, saturating
@@ -268,6 +269,7 @@
 0x0020     ``PROMPT_FLOOR``  RW      31:0 prompt power floor
 0x0024     ``SAMPLE_INDEX``  RO      8:0 index of the last accepted sample (0 until
                                      the first)
+0x0028     ``SAT_COUNT``     RC      15:0 saturated metric records, saturating
 0x0100+4g  ``SIG_CFG[g]``    RW      7:0 ``coh_len`` (N_coh - 1), 15:8 ``nc_len``
                                      (N_nc - 1), 20:16 ``shift``
 =========  ================  ======  ==============================================
@@ -280,6 +282,34 @@
 Writing ``SIG_CFG[g]`` clears signal g's coherent and non-coherent counts and its
 clip flag, so its next full drain starts both intervals afresh.
 
+The revision in ``ID`` was ``8'h01`` in release 1.0, which had neither
+``STATUS.saturated`` nor ``SAT_COUNT``.
+
+Saturated records
+~~~~~~~~~~~~~~~~~
+
+A metric record is saturated when the ``sat`` bit (bit 43) of at least one of its
+beats is 1 as the consumer would see it. That is a beat's own ``sat``, or the
+signal's clip flag as it stands at the last beat, which the metric FIFO ORs into
+the ``sat`` bit of every beat of the record. Each saturated record sets
+``STATUS.saturated`` and increments ``SAT_COUNT`` once. We judge the record where
+the metric unit hands its beats to the FIFO, ahead of admission, so a dropped
+record is counted here as well as in ``DROP_COUNT``.
+
+Let cycle n be the ``clk_corr`` cycle in which the metric unit presents the
+record's last beat to the FIFO. The flag is set and the count is incremented at
+the rising edge that ends cycle n+1, so both hold their new values from cycle
+n+2 on. For example, a saturated record whose last beat is presented in cycle
+200 shows in ``STATUS`` and ``SAT_COUNT`` from cycle 202.
+
+A write also takes effect at a rising edge. When a write of 1 to bit 4 of
+``STATUS`` takes effect at the edge that sets the flag, the flag stays 1. When a
+write to ``SAT_COUNT`` takes effect at the edge that counts a record, the count
+becomes 1, so no record is lost. The count stops at ``16'hFFFF`` until it is
+written. The other W1C bits and RC counters of the top follow the same rules. A
+``clk_corr`` reset clears the flag and the count, and a record that has not been
+counted when the reset takes effect is not counted.
+
 Tile registers
 ~~~~~~~~~~~~~~
 
@@ -423,6 +453,9 @@
 Metric record against a FIFO without     Dropped whole and counted.
 room for all its beats
 Two drains in one cycle                  Cannot happen; counted as a collision.
+Saturated record and a clear of          The record counts. The flag stays set and the
+``STATUS.saturated`` or ``SAT_COUNT``    count becomes 1 (section "Saturated records").
+at one edge
 Write to ``SIG_CFG[g]`` during a drain   The counts clear; which of the two is seen by
 of g                                     that drain is free.
 =======================================  ==================================================
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -194,9 +194,11 @@
 drives the east-edge stream. A record is admitted only when the FIFO has room for
 all of it when its first beat is ready, otherwise it is dropped whole and
 counted. A drain is never dropped or stalled, so back-pressure on
-``metric_ready`` costs records and never correlation results. A ``clk_corr``
-reset empties the FIFO. The beat layout and the quotient rules are given in
-*Ahvaz-SDM interface*, section "Metric stream".
+``metric_ready`` costs records and never correlation results. A record with
+``sat`` set in any beat is flagged and counted as saturated before admission,
+so the count includes dropped records. A ``clk_corr`` reset empties the FIFO.
+The beat layout and the quotient rules are given in *Ahvaz-SDM interface*,
+section "Metric stream".
 
 A record has one beat for each spacing, nine at ``TAPS`` = 20, so the FIFO holds
 one record, and the next one is admitted only once at least two beats of the
