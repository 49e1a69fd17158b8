# Detailed route stage: signal and clock wires along the global routes,
# then setup and hold repair on extracted wires

source flow/lib/start.tcl
source flow/lib/scenes.tcl
set clock_tree_built 1
load_stage_scenes global_route

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# The port budgets are read again on extracted wires, as sign-off reads
# them, because the register nearest the mean clock arrival moves.
set_extraction_rules_file [kit_dir]/rcx_patterns.rules
layout_extract
read_mode_constraints
propagate_clocks
report_scenes route_before_repair

# A block may ask design repair for a margin under the slew and load limits.
if {![info exists routed_slew_margin]} {
    set routed_slew_margin 0
}
layout_routed_repair $setup_margin $hold_margin $routed_slew_margin
detailed_route -check_only
layout_check_wiring
save_stage route

# Extraction drops the router's patches, so it comes after the stage is saved.
layout_extract
report_scenes route
