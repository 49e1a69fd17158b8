# Detailed route stage: signal and clock wires along the global routes, then
# timing on extracted wires, which the ECO stage repairs

source flow/lib/start.tcl
source flow/lib/scenes.tcl
set clock_tree_built 1
load_stage_scenes global_route

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
detailed_route -check_only
layout_check_wiring
save_stage route

# The port budgets are read again on extracted wires, as sign-off reads
# them, because the register nearest the mean clock arrival moves.
set_extraction_rules_file [kit_dir]/rcx_patterns.rules
layout_extract
read_mode_constraints
propagate_clocks
report_scenes route
