# Times a level's hand-off netlist, parasitics and Liberty with its hand-off
# SDC alone, in one mode and corner (LEVEL, MODE, CORNER), and holds setup
# and hold WNS to the sign-off's figures in SIGNOFF_REPORT within 1 ps.
# HANDOFF_SDC names another SDC to time with.

package require json

set level $::env(LEVEL)
set mode $::env(MODE)
set check_corner $::env(CORNER)
set name "check handoff-timing $level $mode $check_corner"
set tolerance_ps 1.0

proc fail {message} {
    puts "$::name: FAIL $message"
    exit 1
}

# sign-off figures
set figures {}
if {[catch {
    set channel [open $::env(SIGNOFF_REPORT)]
    set report [json::json2dict [read $channel]]
    close $channel
    foreach side {setup hold} {
        dict set figures $side [expr {1000.0 * [dict get $report figures ${side}_slack_${mode}_${check_corner}_ns]}]
    }
} message]} {
    fail "no sign-off figure: $message"
}

set folder build/$level/handoff_sdc
set sdc $folder/$level.$mode.$check_corner.sdc
if {![file exists $sdc]} {
    set sdc $folder/$level.$mode.sdc
}
if {[info exists ::env(HANDOFF_SDC)]} {
    set sdc $::env(HANDOFF_SDC)
}
if {![file exists $sdc]} {
    fail "no hand-off SDC in $folder"
}
set channel [open $sdc]
set text [read $channel]
close $channel
if {[regexp -line {^.*(/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_tree_built).*$} $text line]} {
    fail "$sdc does not stand alone: $line"
}

if {[catch {
    # The kit's Liberty, with the SEQ libraries taken from the copies whose
    # clock gates have no condition on their CLK to GCLK arcs (the make
    # include says why)
    source flow/lib/kit.tcl
    source flow/$level/setup.tcl
    suppress_msg 1212
    foreach lib [concat [kit_liberty $check_corner $flavours] [macro_liberty $check_corner]] {
        if {[string match *_SEQ_* [file tail $lib]]} {
            set lib build/liberty/[file tail $lib]
            if {![file exists $lib]} {
                error "no clock gate copy $lib"
            }
        }
        read_liberty $lib
    }
    read_verilog build/$level/final.v
    link_design $level
    read_spef build/$level/final.spef

    source $sdc
    set_propagated_clock [all_clocks]
    read_spef build/$level/final.spef

    # The sign-off times recovery, removal and clock gating checks too.
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
} message]} {
    fail "the timing session stopped: $message"
}

set verdict PASS
set lines {}
foreach {side slack} [list setup $setup hold $hold] {
    set signoff [dict get $figures $side]
    set apart [expr {$slack - $signoff}]
    lappend lines [format "%s %.3f ps, sign-off %.3f ps, apart %+.3f ps" $side $slack $signoff $apart]
    if {abs($apart) > $tolerance_ps} {
        set verdict FAIL
    }
}
puts "$name: $verdict [join $lines {; }] ([file tail $sdc])"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
