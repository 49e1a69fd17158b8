# Global route stage: routing guides, then setup and hold repair on the
# routed estimates in every mode and corner

source flow/lib/start.tcl
source flow/lib/scenes.tcl
set clock_tree_built 1
load_stage_scenes clock

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $build/congestion.rpt -verbose

# The port budgets' reference register is chosen again on the routed
# estimates, which move the clock arrivals from those of the placement.
estimate_parasitics -global_routing
read_mode_constraints
propagate_clocks
report_scenes global_route_before_repair

# A block may leave design repair to the placement and tree stages
# (repair_design_routed 0), where it runs on estimates of its own.
global_route -start_incremental
if {[file exists flow/$block/global_route.tcl]} {
    source flow/$block/global_route.tcl
    propagate_clocks
}
if {![info exists repair_design_routed] || $repair_design_routed} {
    repair_design
}
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_incremental.rpt
check_placement -verbose
global_connect
check_supplies 0

estimate_parasitics -global_routing
report_scenes global_route
save_stage global_route
