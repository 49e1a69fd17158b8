# Repair after a functional ECO: the ECO stage's repair with its settings,
# with every released cell locked and left as it is, and every released net
# that the ECO did not touch left alone, so that only the new cells and the
# nets that changed are sized, buffered and routed again

source flow/lib/start.tcl
source flow/lib/scenes.tcl
source flow/lib/eco.tcl
source flow/lib/functional_eco.tcl
source flow/$block/eco.tcl
set modes $eco_modes
set corners $eco_corners
set dont_use $eco_dont_use
set clock_tree_built 1
load_stage_scenes route

# timing after the change
set_extraction_rules_file [kit_dir]/rcx_patterns.rules
layout_extract
read_mode_constraints
propagate_clocks
set timing_before [eco_timing]
report_scenes eco_before

# released cells and untouched nets held
set channel [open $build/functional_eco_nets.txt]
set new_cells [lindex [read $channel] 0]
close $channel
set start_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set start_names [$inst getName] 1
}
set held [hold_released $new_cells]

# repair
set protected [protect_eco_cells $eco_port_skip $eco_untouched]
set before [eco_snapshot]
# Rounds of incremental repair on the extracted wires, written out here
# because the tool's routed repair counted every released pin near a limit
# against each of its rounds and undid them all. Design repair takes only the
# nets that break a limit: let loose on every net of the new cells, it also
# buffered some 760 nets over the macros that broke none, which doubled the
# cells that the ECO adds. The held nets are let go before placement and
# routing, so that the router may reach the moved pins of new cells.
for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    set violators [repair_limit_violators $eco_slew_margin]
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $eco_hold_margin
    release_held_nets $held
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

    layout_extract
    read_mode_constraints
    propagate_clocks
    set figures [eco_timing]
    set setup 1e9
    set hold 1e9
    dict for {scene values} $figures {
        if {$scene ne "limits"} {
            set setup [expr {min($setup, [lindex $values 0])}]
            set hold [expr {min($hold, [lindex $values 2])}]
        }
    }
    set limits [tcl::mathop::+ {*}[dict get $figures limits]]
    puts [format "eco: round %d, %d nets over a limit before it; after it setup %.1f, hold %.1f, limit misses %d" \
        $round [llength $violators] $setup $hold $limits]
    if {$setup >= 0 && $hold >= 0 && $limits == 0} {
        break
    }
    # buffers of this round are new cells for the next
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $start_names [$inst getName]]} {
            lappend new_cells [$inst getName]
            dict set start_names [$inst getName] 1
        }
    }
    # The released cells stay held from the first round, and the nets of
    # the new cells open.
    lset held 2 [lindex [hold_released $new_cells] 2]
}
release_eco_cells $protected
release_held $held
detailed_route -check_only
layout_check_wiring
set after [eco_snapshot]
save_stage eco

# timing after the repair
layout_extract
read_mode_constraints
propagate_clocks
set timing_after [eco_timing]
report_scenes eco
set misses [write_eco_changes $build/eco_changes.rpt $before $after $timing_before $timing_after $protected]
puts [exec head -20 $build/eco_changes.rpt]
if {$misses > 0} {
    error "eco: $misses timing or limit misses left, or protected cells changed (see $build/eco_changes.rpt)"
}
