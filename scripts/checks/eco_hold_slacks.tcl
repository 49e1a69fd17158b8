# Hold slack before the ECO stage, in one mode and corner, at each endpoint
# that ENDS lists (cell and endpoint pin or port a line), as the sign-off
# times it: OpenROAD on the routed DEF with the parasitics that the
# hand-off extraction wrote from it (ROUTED_SPEF), and the level's own
# constraints. Writes "endpoint slack" lines in ps to SLACKS.

set level $::env(LEVEL)
set mode $::env(MODE)
set check_corner $::env(CORNER)
set name "check eco-hold-calls $level $mode $check_corner"

proc fail {message} {
    puts "$::name: FAIL $message"
    exit 1
}

foreach variable {CLK_CORR_PERIOD ROUTED_DEF ROUTED_SPEF ENDS SLACKS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}

if {[catch {
    source flow/lib/kit.tcl
    source flow/$level/setup.tcl
    source scripts/checks/check_liberty.tcl
    read_check_liberty $check_corner $flavours
    read_block_lefs $flavours
    read_def $::env(ROUTED_DEF)
    read_spef $::env(ROUTED_SPEF)

    set clock_tree_built 1
    source constraints/$level.$mode.sdc
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation

    set unit [sta::unit_scale time]
    if {abs($unit - 1e-12) > 1e-15} {
        error "the session's time unit is $unit s, not 1 ps"
    }

    set channel [open $::env(ENDS)]
    set ends [lsort -unique [lmap line [split [string trim [read $channel]] \n] {lindex $line 1}]]
    close $channel
    set out [open $::env(SLACKS) w]
    foreach end $ends {
        if {[string first / $end] >= 0} {
            set objects [get_pins -quiet $end]
        } else {
            set objects [get_ports -quiet $end]
        }
        if {[llength $objects] != 1} {
            error "no pin or port $end in $::env(ROUTED_DEF)"
        }
        set paths [find_timing_paths -to $objects -path_delay min -group_path_count 1]
        if {[llength $paths] == 0} {
            puts $out "$end none"
        } else {
            puts $out [format "%s %.3f" $end [sta::time_sta_ui [[lindex $paths 0] slack]]]
        }
    }
    close $out
} message]} {
    fail $message
}
puts "$name: wrote [llength $ends] endpoints' slacks to $::env(SLACKS)"
