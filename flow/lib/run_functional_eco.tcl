# Functional ECO stage: the cones of the altered and added registers, from
# the changed synthesis, copied into the released routed database, placed in
# the free sites near their pins with every released cell locked, and routed
# incrementally. The ECO stage's repair and the final stage follow.

source flow/lib/start.tcl
source flow/lib/scenes.tcl
source flow/lib/eco.tcl
source flow/lib/functional_eco.tcl
source flow/$block/eco.tcl
set modes $eco_modes
set corners $eco_corners
set clock_tree_built 1
set eco_prefix eco_
set eco_tie_low TIELOx1_ASAP7_75t_R
set eco_tie_high TIEHIx1_ASAP7_75t_R
load_stage_scenes start

# timing as released
set_extraction_rules_file [kit_dir]/rcx_patterns.rules
layout_extract
read_mode_constraints
propagate_clocks
set timing_before [eco_timing]
report_scenes functional_eco_before

# patch
source $build/eco_patch.tcl
remove_fillers
set before [eco_snapshot]
set places_before [eco_places]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -start_incremental
set left [apply_eco_patch $eco_cells $eco_registers $eco_connections $eco_endpoints]
set removed [eco_sweep $left]
puts "eco: [llength $eco_new_insts] cells and registers added, [llength $removed] gates left dead and removed"

# placement of the new cells
place_eco_cells $eco_new_insts $eco_anchors
global_connect
check_placement -verbose

# routing of every net that gained or lost a pin
dict for {name unused} $eco_touched {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $build/congestion_functional_eco.rpt
detailed_route -output_drc $build/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
detailed_route -check_only
layout_check_wiring
set after [eco_snapshot]
set places_after [eco_places]
save_stage route

# the new cells and the nets that changed, for the repair stage
set new_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $places_before [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend new_names [$inst getName]
    }
}
set channel [open $build/functional_eco_nets.txt w]
puts $channel [list $new_names [lsort [dict keys $eco_touched]]]
close $channel

# change list, with the released cells that moved
set moved {}
dict for {name place} $places_before {
    if {[dict exists $places_after $name] && [dict get $places_after $name] ne $place} {
        lappend moved $name
    }
}
layout_extract
read_mode_constraints
propagate_clocks
set timing_after [eco_timing]
report_scenes functional_eco
set misses [write_eco_changes $build/functional_eco_changes.rpt $before $after $timing_before $timing_after {{} {}}]
set channel [open $build/functional_eco_changes.rpt a]
puts $channel ""
puts $channel "released cells moved: [llength $moved]"
foreach name [lsort $moved] {
    puts $channel "  $name"
}
close $channel
puts [exec head -30 $build/functional_eco_changes.rpt]
if {[llength $moved] > 0} {
    error "eco: [llength $moved] released cells moved"
}
