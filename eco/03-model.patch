--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -442,9 +442,10 @@
     case.run(1280)
     case.read(sdm.STATUS, 0xA, CONCURRENT)
     case.run(1280)
-    case.read(sdm.STATUS, 0xF)
+    case.read(sdm.STATUS, 0x1F)
     case.read(sdm.LOST_COUNT)
     case.read(sdm.COLL_COUNT)
+    case.read(sdm.SAT_COUNT)
     case.read(sdm.EARLY_COUNT)
     case.read(sdm.SAMPLE_INDEX)
     case.check_drops()
@@ -743,6 +744,7 @@
     case.ready(READY_HIGH)
     case.run(20)
     case.check_drops(zero=False)
+    case.read(sdm.SAT_COUNT)
 
     # a record queued in the FIFO when rst_corr_n falls
     case.ready(READY_LOW)
@@ -756,6 +758,7 @@
     case.run(620)
     case.ready(READY_HIGH)
     case.check_drops(zero=False)
+    case.read(sdm.SAT_COUNT)
     case.finish()
     return case
 
@@ -797,11 +800,12 @@
 
     case.ready(READY_HIGH)
     case.run(40 + 512 * 12)
+    case.read(sdm.SAT_COUNT)
     case.write(sdm.PROMPT_FLOOR, 0)
     case.run(512 * 16 + 20)
     case.read(sdm.STATUS)
+    case.read(sdm.SAT_COUNT)
     case.check_drops()
-    case.finish()
 
     model = case.model
     saturated = [record for record in model.records
@@ -815,6 +819,36 @@
     for g in clipping:
         records = [record for record in model.records if ((record[0] >> 32) & 0x3F) == g]
         assert records and all(record[0] >> 43 & 1 for record in records), "g %d clip" % g
+
+    # The clipping signals' next records come in one burst. With metric_ready held low
+    # through it the FIFO keeps the first and drops the rest, and every one of them
+    # counts in SAT_COUNT.
+    case.write(sdm.STATUS, sdm.STATUS_SATURATED)
+    case.write(sdm.SAT_COUNT, 0)
+    last = {}
+    for number, g, _, record in model.drains:
+        if record is not None and g in clipping:
+            last[g] = number
+    burst = [number + 8 * sdm.PERIOD for number in last.values()]
+    case.run_to(min(burst) - 5)
+    case.ready(READY_LOW)
+    formed = len(model.records)
+    case.run_to((min(burst) + max(burst)) // 2)
+
+    # a clear while records are still forming, which the records after it set again
+    case.write(sdm.STATUS, sdm.STATUS_SATURATED, CONCURRENT)
+    case.run_to(max(burst) + 5)
+    case.ready(READY_HIGH)
+    case.run(30)
+    case.check_drops(zero=False)
+    case.read(sdm.STATUS)
+    case.read(sdm.SAT_COUNT)
+    case.finish()
+    held = [record for record in model.records[formed:] if (record[0] >> 32) & 0x3F in clipping]
+    assert len(held) == len(clipping) and all(record[-1] >> 43 & 1 for record in held), \
+        "the burst under metric_ready low"
+    saturated = [record for record in model.records[formed:] if any(beat >> 43 & 1 for beat in record)]
+    assert model.sat_count == len(saturated) < len(model.records) - formed, "SAT_COUNT of the burst"
     return case
 
 
@@ -823,7 +857,7 @@
     rng = case.rng
     model = case.model
     top = [sdm.ID, sdm.STATUS, sdm.EARLY_COUNT, sdm.DROP_COUNT, sdm.LOST_COUNT,
-           sdm.COLL_COUNT, sdm.PROMPT_FLOOR, sdm.SAMPLE_INDEX]
+           sdm.COLL_COUNT, sdm.PROMPT_FLOOR, sdm.SAMPLE_INDEX, sdm.SAT_COUNT]
 
     # reset values
     for address in top:
@@ -870,7 +904,7 @@
         case.read(address)
 
     # unmapped addresses read 0 and ignore writes; bits 1:0 of the address are ignored
-    unmapped = [0x0004, 0x000C, 0x0028, 0x00FC, 0x0100 + 4 * sdm.SIGNALS, 0x0FFC,
+    unmapped = [0x0004, 0x000C, 0x0028, 0x002C, 0x00FC, 0x0100 + 4 * sdm.SIGNALS, 0x0FFC,
                 0x101C, 0x107C, tap_address(0, taps), 0x10FC,
                 sdm.TILE_BASE + 0x100 * sdm.TILES, 0x1F00, 0x2000, 0x8000 + 0x100, 0xFFFC]
     for address in unmapped:
@@ -934,6 +968,40 @@
     for g in range(sdm.SIGNALS):
         for register in slot_registers + (sdm.CONTROL,):
             case.read(slot_address(g, register))
+
+    # STATUS.saturated and SAT_COUNT from clipped records. After the reset every slot
+    # register is 0, so an enabled slot sums the constant lower band to 4608 a period in I,
+    # and eight periods clip. g 4 and 5 clip first, g 6 one period later.
+    case.corr_reset(0, flags=0)
+    case.ready(READY_HIGH)
+    case.lower.constant = sdm.encode_sample(3, 3)
+    for g, coh in ((4, 8), (5, 8), (6, 9)):
+        case.write(sdm.SIG_CFG + 4 * g, sig_cfg(coh, 1, 0))
+        case.write(slot_address(g, sdm.CONTROL), 0x1)
+    case.run_to(sdm.period_start(5) + 8 * sdm.PERIOD + 40)
+    assert model.sat_count == 2 and model.read(sdm.STATUS) == sdm.STATUS_SATURATED
+    case.read(sdm.STATUS)
+    case.read(sdm.SAT_COUNT)
+    case.read(sdm.SAT_COUNT)
+    case.write(sdm.STATUS, 0xF)
+    case.write(sdm.DROP_COUNT, 0)
+    case.write(sdm.EARLY_COUNT, 0)
+    case.read(sdm.STATUS)
+    case.read(sdm.SAT_COUNT)
+    case.write(sdm.STATUS, sdm.STATUS_SATURATED)
+    case.read(sdm.STATUS)
+    case.read(sdm.SAT_COUNT)
+    case.write(sdm.SAT_COUNT | 2, 0x12345678)
+    case.read(sdm.SAT_COUNT)
+    case.read(sdm.STATUS)
+    case.run_to(sdm.period_start(6) + 9 * sdm.PERIOD + 40)
+    assert model.sat_count == 1
+    case.read(sdm.STATUS)
+    case.read(sdm.SAT_COUNT)
+    case.corr_reset(0, flags=0)
+    case.read(sdm.STATUS)
+    case.read(sdm.SAT_COUNT)
+    case.read(sdm.ID)
     case.finish()
     return case
 
--- a/model/sdm_model.py
+++ b/model/sdm_model.py
@@ -20,6 +20,7 @@
 COLL_COUNT = 0x001C
 PROMPT_FLOOR = 0x0020
 SAMPLE_INDEX = 0x0024
+SAT_COUNT = 0x0028
 SIG_CFG = 0x0100
 TILE_BASE = 0x1000
 
@@ -37,6 +38,10 @@
 STATUS_COLLISION = 1 << 1
 STATUS_DROPPED = 1 << 2
 STATUS_LOST = 1 << 3
+STATUS_SATURATED = 1 << 4
+
+REVISION = 0x02
+SAT_BIT = 43
 
 
 def groups(taps):
@@ -241,6 +246,7 @@
         self.prompt_floor = 0
         self.status = 0
         self.early_count = 0
+        self.sat_count = 0
         self.accepted = 0
         self.last_index = 0
 
@@ -264,13 +270,15 @@
     def read(self, address):
         address &= 0xFFFC
         if address == ID:
-            return (0xAD5D << 16) | (self.taps << 8) | 0x01
+            return (0xAD5D << 16) | (self.taps << 8) | REVISION
         if address == STATUS:
             return self.status
         if address == EARLY_COUNT:
             return self.early_count
         if address in (DROP_COUNT, LOST_COUNT, COLL_COUNT):
             return 0
+        if address == SAT_COUNT:
+            return self.sat_count
         if address == PROMPT_FLOOR:
             return self.prompt_floor
         if address == SAMPLE_INDEX:
@@ -304,6 +312,9 @@
         if address == EARLY_COUNT:
             self.early_count = 0
             return
+        if address == SAT_COUNT:
+            self.sat_count = 0
+            return
         if address == PROMPT_FLOOR:
             self.prompt_floor = data
             return
@@ -428,9 +439,17 @@
         signal.nc_count = 0
         powers = [self.power_sram[bank][bank_address(g, tap, self.taps)[1]]
                   for tap in range(self.taps)]
-        self.records.append(self.record(g, powers, signal.clip, assign))
+        beats = self.record(g, powers, signal.clip, assign)
+        self.records.append(beats)
+        self.saturated_record(beats)
         return len(self.records) - 1
 
+    def saturated_record(self, beats):
+        """STATUS.saturated and SAT_COUNT for a record formed, whether the FIFO admits it or not."""
+        if any(beat >> SAT_BIT & 1 for beat in beats):
+            self.status |= STATUS_SATURATED
+            self.sat_count = min(0xFFFF, self.sat_count + 1)
+
     def record(self, g, powers, clip, assign):
         """The beats of one metric record, spacings 1 upwards."""
         beats = []
@@ -448,7 +467,7 @@
             beat |= g << 32
             beat |= k << 38
             beat |= int(floor) << 42
-            beat |= int(sat) << 43
+            beat |= int(sat) << SAT_BIT
             beat |= (assign & 0xF) << 44
             beat |= int(k == self.spacings) << 48
             beats.append(beat)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -172,5 +172,71 @@
         self.assertTrue(all(beat >> 43 & 1 for beat in beats))
 
 
+class SaturatedRecords(unittest.TestCase):
+
+    def clipped_record(self, model, g=5):
+        model.write(sdm.SIG_CFG + 4 * g, 4)
+        sums = [(8191, 0)] * model.taps
+        for _ in range(5):
+            formed = model.engine(g, sums, False, 0)
+        return model.records[formed]
+
+    def test_revision(self):
+        self.assertEqual(sdm.SdmModel(taps=20).read(sdm.ID), 0xAD5D1402)
+
+    def test_clipped_record_sets_flag_and_count(self):
+        model = sdm.SdmModel()
+        record = self.clipped_record(model)
+        self.assertTrue(all(beat >> 43 & 1 for beat in record))
+        self.assertEqual(model.read(sdm.STATUS), sdm.STATUS_SATURATED)
+        self.assertEqual(model.read(sdm.SAT_COUNT), 1)
+
+    def test_any_beat_counts_once(self):
+        model = sdm.SdmModel()
+        model.saturated_record(model.record(3, [100] * 16, False, 0))
+        self.assertEqual((model.read(sdm.STATUS), model.read(sdm.SAT_COUNT)), (0, 0))
+        powers = [100] * 16
+        powers[2] = sdm.POWER_MAX
+        beats = model.record(3, powers, False, 0)
+        self.assertEqual([beat >> 43 & 1 for beat in beats], [1, 0, 0, 0, 0, 0, 0])
+        model.saturated_record(beats)
+        powers = [100] * 16
+        powers[14] = sdm.POWER_MAX
+        beats = model.record(3, powers, False, 0)
+        self.assertEqual([beat >> 43 & 1 for beat in beats], [0, 0, 0, 0, 0, 0, 1])
+        model.saturated_record(beats)
+        self.assertEqual((model.read(sdm.STATUS), model.read(sdm.SAT_COUNT)),
+                         (sdm.STATUS_SATURATED, 2))
+
+    def test_clears(self):
+        model = sdm.SdmModel()
+        self.clipped_record(model)
+        model.write(sdm.STATUS, 0xF)
+        model.write(sdm.DROP_COUNT, 0)
+        self.assertEqual((model.read(sdm.STATUS), model.read(sdm.SAT_COUNT)),
+                         (sdm.STATUS_SATURATED, 1))
+        model.write(sdm.STATUS, sdm.STATUS_SATURATED)
+        model.write(sdm.SAT_COUNT | 1, 0x5)
+        self.assertEqual((model.read(sdm.STATUS), model.read(sdm.SAT_COUNT)), (0, 0))
+        self.clipped_record(model)
+        model.reset()
+        self.assertEqual((model.read(sdm.STATUS), model.read(sdm.SAT_COUNT)), (0, 0))
+
+    def test_count_holds_at_ffff(self):
+        model = sdm.SdmModel()
+        beats = model.record(3, [sdm.POWER_MAX] * 16, False, 0)
+        for _ in range(0x10001):
+            model.saturated_record(beats)
+        self.assertEqual(model.read(sdm.SAT_COUNT), 0xFFFF)
+
+    def test_partial_drain_forms_no_record(self):
+        model = sdm.SdmModel()
+        model.write(sdm.SIG_CFG + 4 * 5, 4)
+        for _ in range(4):
+            model.engine(5, [(8191, 0)] * 16, False, 0)
+        model.engine(5, [(8191, 0)] * 16, True, 0)
+        self.assertEqual((model.read(sdm.STATUS), model.read(sdm.SAT_COUNT)), (0, 0))
+
+
 if __name__ == "__main__":
     unittest.main()
