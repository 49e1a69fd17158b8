--- a/designs/ahvaz_sdm.json
+++ b/designs/ahvaz_sdm.json
@@ -1,42 +1,42 @@
 {
  "top": "ahvaz_sdm",
  "files": [
-  "rtl/common/sdm_pkg.sv",
-  "rtl/common/clock_gate.sv",
-  "rtl/common/sync_bit.sv",
-  "rtl/tile/corr_accumulator_file.sv",
-  "rtl/tile/corr_assignment.sv",
-  "rtl/tile/corr_code_generator.sv",
-  "rtl/tile/corr_context_file.sv",
-  "rtl/tile/corr_drain_port.sv",
-  "rtl/tile/corr_partial_tracker.sv",
-  "rtl/tile/corr_sample_register.sv",
-  "rtl/tile/corr_schedule.sv",
-  "rtl/tile/corr_slot_config.sv",
-  "rtl/tile/corr_tile.sv",
-  "rtl/tile/corr_unit.sv",
-  "rtl/tile/corr_wipeoff.sv",
-  "rtl/engine/sdm_coherent_stage.sv",
-  "rtl/engine/sdm_drain_buffer.sv",
-  "rtl/engine/sdm_drain_control.sv",
-  "rtl/engine/sdm_drain_merge.sv",
-  "rtl/engine/sdm_engine.sv",
-  "rtl/engine/sdm_engine_regs.sv",
-  "rtl/engine/sdm_event_counter.sv",
-  "rtl/engine/sdm_metric_fifo.sv",
-  "rtl/engine/sdm_metric_unit.sv",
-  "rtl/engine/sdm_power_stage.sv",
-  "rtl/engine/sdm_signal_state.sv",
-  "rtl/engine/sram_coherent.sv",
-  "rtl/engine/sram_power.sv",
-  "rtl/top/ahvaz_sdm.sv",
-  "rtl/top/apb_bridge.sv",
-  "rtl/top/cfg_bus.sv",
-  "rtl/top/crossing_bus.sv",
-  "rtl/top/reset_tree.sv",
-  "rtl/top/sample_broadcast.sv",
-  "rtl/top/sample_input.sv",
-  "rtl/top/top_regs.sv"
+  "build/eco/src/rtl/common/sdm_pkg.sv",
+  "build/eco/src/rtl/common/clock_gate.sv",
+  "build/eco/src/rtl/common/sync_bit.sv",
+  "build/eco/src/rtl/tile/corr_accumulator_file.sv",
+  "build/eco/src/rtl/tile/corr_assignment.sv",
+  "build/eco/src/rtl/tile/corr_code_generator.sv",
+  "build/eco/src/rtl/tile/corr_context_file.sv",
+  "build/eco/src/rtl/tile/corr_drain_port.sv",
+  "build/eco/src/rtl/tile/corr_partial_tracker.sv",
+  "build/eco/src/rtl/tile/corr_sample_register.sv",
+  "build/eco/src/rtl/tile/corr_schedule.sv",
+  "build/eco/src/rtl/tile/corr_slot_config.sv",
+  "build/eco/src/rtl/tile/corr_tile.sv",
+  "build/eco/src/rtl/tile/corr_unit.sv",
+  "build/eco/src/rtl/tile/corr_wipeoff.sv",
+  "build/eco/src/rtl/engine/sdm_coherent_stage.sv",
+  "build/eco/src/rtl/engine/sdm_drain_buffer.sv",
+  "build/eco/src/rtl/engine/sdm_drain_control.sv",
+  "build/eco/src/rtl/engine/sdm_drain_merge.sv",
+  "build/eco/src/rtl/engine/sdm_engine.sv",
+  "build/eco/src/rtl/engine/sdm_engine_regs.sv",
+  "build/eco/src/rtl/engine/sdm_event_counter.sv",
+  "build/eco/src/rtl/engine/sdm_metric_fifo.sv",
+  "build/eco/src/rtl/engine/sdm_metric_unit.sv",
+  "build/eco/src/rtl/engine/sdm_power_stage.sv",
+  "build/eco/src/rtl/engine/sdm_signal_state.sv",
+  "build/eco/src/rtl/engine/sram_coherent.sv",
+  "build/eco/src/rtl/engine/sram_power.sv",
+  "build/eco/src/rtl/top/ahvaz_sdm.sv",
+  "build/eco/src/rtl/top/apb_bridge.sv",
+  "build/eco/src/rtl/top/cfg_bus.sv",
+  "build/eco/src/rtl/top/crossing_bus.sv",
+  "build/eco/src/rtl/top/reset_tree.sv",
+  "build/eco/src/rtl/top/sample_broadcast.sv",
+  "build/eco/src/rtl/top/sample_input.sv",
+  "build/eco/src/rtl/top/top_regs.sv"
  ],
  "inc": [],
  "clocks": [
@@ -66,11 +66,11 @@
  "bench": {
   "top": "ahvaz_sdm_tb",
   "files": [
-   "tb/ahvaz_sdm_tb.sv"
+   "build/eco/src/tb/ahvaz_sdm_tb.sv"
   ],
   "inc": [],
   "data": [
-   "tests/cases"
+   "build/eco/src/tests/cases"
   ],
   "seconds": 40,
   "plusargs": [
@@ -85,8 +85,8 @@
    "+test=registers"
   ]
  },
- "spec": "doc/interface.rst",
- "model": "model/sdm_model.py",
+ "spec": "build/eco/src/doc/interface.rst",
+ "model": "build/eco/src/model/sdm_model.py",
  "macros": [
   "corr_tile",
   "fakeram_256x64",
