# Clock tree stage: the block's tree, then design and setup repair in every
# mode at the slow and the fast corner, against the built tree. Hold waits
# for the global routes: on placement estimates it padded ports and scan
# paths by up to 50 ps more than the extracted wires needed.

source flow/lib/start.tcl
source flow/lib/scenes.tcl
load_stage_scenes place

source flow/$block/clock.tcl
report_clock_skew -digits 1

# The port budgets count from the mean clock arrival at the registers, which
# is known only now, so the constraints are read again with the tree built
# and its wires estimated.
set clock_tree_built 1
estimate_parasitics -placement
read_mode_constraints
propagate_clocks
repair_clock_nets
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_scenes clock
save_stage clock
