# Global placement stage: a first placement, scan stitching by location, and
# an incremental placement over the chains

source flow/lib/start.tcl
load_stage floorplan
file delete $build/scan_chains.txt

# Timing-driven placement may be turned off for a block (place_timing_driven
# 0), since it also spreads registers along long paths.
set place_options [list -density $place_density]
if {![info exists place_timing_driven] || $place_timing_driven} {
    lappend place_options -timing_driven
}
global_placement {*}$place_options

# A block with one clock names it alone, one with several gives scan_groups.
if {![info exists scan_groups]} {
    set scan_groups [list $scan_clock $scan_chains]
}
if {![info exists scan_last_barred]} {
    set scan_last_barred {}
}
set chain_lengths [stitch_scan_groups $scan_groups $scan_in $scan_out $scan_last_barred]
global_placement {*}$place_options -incremental

global_connect
check_supplies 0
check_macros
check_constraints
report_stage global_place
save_stage global_place
write_equivalence_netlist $build/global_place.v

# Chain lengths for the level above, which balances its chains through this
# block's. The list is written last and the old one goes at the start, so
# that a list stands only beside a finished stage.
set stream [open $build/scan_chains.txt w]
foreach {chain length} $chain_lengths {
    puts $stream "$chain $length"
}
close $stream
