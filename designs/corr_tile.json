{
 "top": "corr_tile",
 "files": [
  "rtl/common/sdm_pkg.sv",
  "rtl/common/clock_gate.sv",
  "rtl/tile/corr_accumulator_file.sv",
  "rtl/tile/corr_assignment.sv",
  "rtl/tile/corr_code_generator.sv",
  "rtl/tile/corr_context_file.sv",
  "rtl/tile/corr_drain_port.sv",
  "rtl/tile/corr_partial_tracker.sv",
  "rtl/tile/corr_sample_register.sv",
  "rtl/tile/corr_schedule.sv",
  "rtl/tile/corr_slot_config.sv",
  "rtl/tile/corr_tile.sv",
  "rtl/tile/corr_unit.sv",
  "rtl/tile/corr_wipeoff.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_corr",
   "period_ns": 0.889,
   "target_ns": 0.889
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "ahvaz_sdm_tb",
  "files": [
   "rtl/common/sync_bit.sv",
   "rtl/engine/sdm_coherent_stage.sv",
   "rtl/engine/sdm_drain_buffer.sv",
   "rtl/engine/sdm_drain_control.sv",
   "rtl/engine/sdm_drain_merge.sv",
   "rtl/engine/sdm_engine.sv",
   "rtl/engine/sdm_engine_regs.sv",
   "rtl/engine/sdm_event_counter.sv",
   "rtl/engine/sdm_metric_fifo.sv",
   "rtl/engine/sdm_metric_unit.sv",
   "rtl/engine/sdm_power_stage.sv",
   "rtl/engine/sdm_signal_state.sv",
   "rtl/engine/sram_coherent.sv",
   "rtl/engine/sram_power.sv",
   "rtl/top/ahvaz_sdm.sv",
   "rtl/top/apb_bridge.sv",
   "rtl/top/cfg_bus.sv",
   "rtl/top/crossing_bus.sv",
   "rtl/top/reset_tree.sv",
   "rtl/top/sample_broadcast.sv",
   "rtl/top/sample_input.sv",
   "rtl/top/top_regs.sv",
   "tb/ahvaz_sdm_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "instance": "dut.u_tile_0",
  "plusargs": [
   "+test=workload",
   "+test=reset_corr",
   "+test=reset_apb",
   "+test=reset_both",
   "+test=lfsr_end",
   "+test=reassign",
   "+test=backpressure",
   "+test=floor_sat",
   "+test=registers",
   "+test=drain_write"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/sdm_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/corr_tile.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
