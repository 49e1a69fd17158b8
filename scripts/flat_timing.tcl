# Flat timing of the top with every tile's own netlist and parasitics in
# place of its timing view, one mode and corner a session (FLAT_MODE,
# FLAT_CORNER). Fails on negative setup or hold slack, or on a net that the
# parasitics leave out.

source flow/lib/kit.tcl
source flow/lib/hooks.tcl
source flow/ahvaz_sdm/setup.tcl
set_thread_count $::env(THREADS)

set mode $::env(FLAT_MODE)
set view_corner $::env(FLAT_CORNER)
set top_build build/ahvaz_sdm
set tile_build build/corr_tile

# kit and SRAM views, not the tile's own
read_kit_lefs $flavours
foreach lef [macro_lefs] {
    if {![string match *corr_tile* $lef]} {
        read_lef $lef
    }
}
read_kit_liberty $view_corner $flavours
foreach lib [macro_liberty $view_corner] {
    if {![string match *corr_tile* $lib]} {
        read_liberty $lib
    }
}

# both levels' netlists, linked into one hierarchy
read_verilog $tile_build/final.v
read_verilog $top_build/final.v
link_design ahvaz_sdm

read_spef $top_build/final.spef
set tiles [get_cells -filter "ref_name == corr_tile" *]
if {[llength $tiles] != 12} {
    puts "check flat-timing $mode $view_corner: FAIL found [llength $tiles] tiles, not 12"
    exit 1
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_build/final.spef
}

set clock_tree_built 1
set sdc constraints/ahvaz_sdm.$mode.sdc
if {[info exists ::env(FLAT_SDC)]} {
    set sdc $::env(FLAT_SDC)
}
source $sdc
set_propagated_clock [all_clocks]

# every loaded net must carry parasitics
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "check flat-timing $mode $view_corner: FAIL the annotation report could not be read"
    exit 1
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set verdict PASS
if {$setup < 0 || $hold < 0 || $unannotated > 0 || $partial > 0} {
    set verdict FAIL
}
puts [format "check flat-timing %s %s: %s setup %.1f ps hold %.1f ps, %d nets without parasitics" \
    $mode $view_corner $verdict $setup $hold [expr {$unannotated + $partial}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
