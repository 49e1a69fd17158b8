# Views of the routed block for the level above, one corner a session
# (VIEW_CORNER): its timing model and, at the first corner, its abstract

source flow/lib/start.tcl
set view_corner $::env(VIEW_CORNER)

read_block_liberty $view_corner $flavours
read_db $build/final.odb

# write_timing_model counts the clock port's driving cell into every arc,
# which the top would then count a second time, so the view is timed from a
# copy of the functional constraints without the set_driving_cell lines.
set source [open constraints/$block.func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\M}]
close $source
set view_sdc $build/views_func.sdc
set copy [open $view_sdc w]
puts $copy [join $lines \n]
close $copy

set_extraction_rules_file [kit_dir]/rcx_patterns.rules
layout_extract
set clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name ${block}_$view_corner -cell_name $block $build/${block}_$view_corner.lib

if {$view_corner eq [lindex $corners 0]} {
    write_abstract_lef -bloat_occupied_layers $build/$block.lef
}
