# Final stage: fill cells in every gap of the rows, the final database and
# DEF, then timing on extracted wires

source flow/lib/start.tcl
source flow/lib/scenes.tcl
set clock_tree_built 1
load_stage_scenes eco

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
detailed_route -check_only
layout_check_wiring
save_stage final

# Extraction drops the router's patches, so it comes after the stage is saved.
set_extraction_rules_file [kit_dir]/rcx_patterns.rules
layout_extract
read_mode_constraints
propagate_clocks
report_scenes final
