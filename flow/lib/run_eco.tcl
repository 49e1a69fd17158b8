# ECO stage: what routing left of setup, hold, slew and load misses, mended
# in place on extracted wires by sizing and buffering

source flow/lib/start.tcl
source flow/lib/scenes.tcl
source flow/lib/eco.tcl
source flow/$block/eco.tcl
set modes $eco_modes
set corners $eco_corners
set dont_use $eco_dont_use
set clock_tree_built 1
set hold_guard [read_hold_guard [split [string trim $::env(ECO_HOLD_GUARD)]] $eco_hold_margin]
load_stage_scenes route
guard_hold $hold_guard

# timing as routed
set_extraction_rules_file [kit_dir]/rcx_patterns.rules
layout_extract
read_mode_constraints
guard_hold $hold_guard
propagate_clocks
set timing_before [eco_timing]
report_scenes eco_before

# repair
set protected [protect_eco_cells $eco_port_skip $eco_untouched]
puts "eco: [llength [lindex $protected 0]] instances and [llength [lindex $protected 1]] clock nets protected"
set before [eco_snapshot]

# Limits first, on the nets that break one alone, in a round written out
# here: once one pin broke a limit, the tool's routed repair buffered about
# 2,000 nets of the routed top that broke none. Timing follows, without
# design repair.
if {[tcl::mathop::+ {*}[dict get $timing_before limits]] > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -start_incremental
    set violators [repair_limit_violators $eco_slew_margin]
    puts "eco: [llength $violators] nets over a limit: [lrange $violators 0 9]"
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    layout_extract
    read_mode_constraints
    guard_hold $hold_guard
    propagate_clocks
}
layout_routed_repair $eco_setup_margin $eco_hold_margin
release_eco_cells $protected
detailed_route -check_only
layout_check_wiring
set after [eco_snapshot]
save_stage eco

# timing after the repair
# Extraction drops the router's patches, so it comes after the stage is saved.
layout_extract
read_mode_constraints
guard_hold $hold_guard
propagate_clocks
set timing_after [eco_timing]
report_scenes eco
set misses [write_eco_changes $build/eco_changes.rpt $before $after $timing_before $timing_after $protected]
puts [exec head -20 $build/eco_changes.rpt]
if {$misses > 0} {
    error "eco: $misses timing or limit misses left, or protected cells changed (see $build/eco_changes.rpt)"
}
