# Clock tree stage: the block's tree, then setup and hold repair against the
# built tree

source flow/lib/start.tcl
load_stage place

source flow/$block/clock.tcl

# The port budgets count from the mean clock arrival at the registers, which
# is known only now, so the constraints are read again with the tree built.
set clock_tree_built 1
read_constraints constraints/$block.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_stage clock
save_stage clock
