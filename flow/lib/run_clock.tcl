# Clock tree stage: the block's tree, then setup and hold repair in every
# mode at the slow and the fast corner, against the built tree

source flow/lib/start.tcl
source flow/lib/scenes.tcl
load_stage_scenes place

source flow/$block/clock.tcl
report_clock_skew -digits 1

# The port budgets count from the mean clock arrival at the registers, which
# is known only now, so the constraints are read again with the tree built.
set clock_tree_built 1
read_mode_constraints
propagate_clocks
estimate_parasitics -placement
repair_clock_nets
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_scenes clock
save_stage clock
