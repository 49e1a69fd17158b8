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

# Later repairs take a port buffer out where the port driving the logic
# itself is faster, and sign-off wants a buffer at every port. The buffers
# and the nets between them and the ports are kept as they are.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 1
    }
}
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
improve_placement
check_placement -verbose
global_connect
check_supplies

read_constraints constraints/$block.func.sdc
estimate_parasitics -placement
report_stage place
save_stage place
