# Global placement stage: a first placement, scan stitching by location, and
# an incremental placement over the chains

source flow/lib/start.tcl
load_stage floorplan

global_placement -density $place_density -timing_driven

stitch_scan_chains $scan_chains $scan_in $scan_out [scan_flops $scan_clock]
global_placement -density $place_density -timing_driven -incremental

check_supplies 0
check_macros
check_constraints
report_stage global_place
save_stage global_place
write_equivalence_netlist $build/global_place.v
