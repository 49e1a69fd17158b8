# Placement stage: port buffers, design repair, timing repair and legal
# placement

source flow/lib/start.tcl
load_stage global_place

# The scan enable is left free while repairing, so that it gets a buffer
# tree to its flops and clock gates. The report reads the functional
# constraints again, which hold it low.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
improve_placement
check_placement -verbose
check_supplies

read_constraints constraints/$block.func.sdc
estimate_parasitics -placement
report_stage place
save_stage place

# early views for the level above: the placed outline and pins, and timing
# at this corner with an ideal clock, until the routed views exist
write_abstract_lef -bloat_occupied_layers $build/$block.lef
write_timing_model -library_name ${block}_$corner -cell_name $block $build/${block}_$corner.lib
