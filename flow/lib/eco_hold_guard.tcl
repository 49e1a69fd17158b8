# Hold slack of the routed level before the ECO stage, in one mode and
# corner (MODE, CORNER), as the sign-off's timer reads it: OpenROAD on the
# routed DEF with the parasitics that the hand-off extraction wrote from it
# (ROUTED_DEF, ROUTED_SPEF) and the level's own constraints. Writes an
# "endpoint slack" line in ps to SLACKS for each endpoint whose hold slack is
# under the ECO stage's hold margin and a band above it, and a last line
# "end" so that a cut-off file is seen.
#
# The ECO stage reads these lists to leave alone the endpoints that meet
# its hold margin here, where its own timer may read them a little lower
# (flow/lib/eco.tcl, read_hold_guard). The router's timer read the
# crossing bus's inputs up to about 2 ps from this one, so the band is 5 ps:
# an endpoint read here above the margin and the band is one that the
# router's timer leaves alone too.

set level $::env(BLOCK)
set mode $::env(MODE)
set guard_corner $::env(CORNER)

source flow/lib/kit.tcl
source flow/$level/setup.tcl
source flow/$level/eco.tcl
set limit [expr {$eco_hold_margin + 5.0}]
source scripts/checks/check_liberty.tcl
read_check_liberty $guard_corner $flavours
read_block_lefs $flavours
read_def $::env(ROUTED_DEF)
read_spef $::env(ROUTED_SPEF)

set clock_tree_built 1
source constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

set unit [sta::unit_scale time]
if {abs($unit - 1e-12) > 1e-15} {
    error "hold guard: the session's time unit is $unit s, not 1 ps"
}

set paths [find_timing_paths -path_delay min -slack_max $limit \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set out [open $::env(SLACKS) w]
set count 0
foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$slack >= $limit} {
        continue
    }
    puts $out [format "%s %.3f" [get_full_name [$path pin]] $slack]
    incr count
}
puts $out end
close $out
puts "hold guard: $level $mode $guard_corner: $count endpoints under $limit ps"
