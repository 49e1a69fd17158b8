# Times a level's hand-off netlist, parasitics and Liberty with its hand-off
# SDC alone, in one mode and corner (LEVEL, MODE, CORNER), and holds setup
# and hold WNS to the sign-off's figures in SIGNOFF_REPORT within 1 ps.
# HANDOFF_NAME is the speed grade's sign-off configuration, whose hand-off
# SDC is timed, and CLK_CORR_PERIOD its period. HANDOFF_SDC names another
# SDC to time with.
#
# A worst slack moves only when the worst path changes, so the check also
# holds each port's worst setup and hold slack to those of the level's own
# constraints, within the same 1 ps. With PORT_SLACKS_OUT set, the session
# (in OpenROAD) times the level's own constraints (constraints/LEVEL.MODE.sdc,
# against the built tree, as the sign-off reads them) and writes each port's
# slacks to that file. With PORT_SLACKS set, it times the hand-off SDC and compares
# with that file: a port timed in one and not in the other fails, and so
# does a port that is missing from either.

package require json

set level $::env(LEVEL)
set handoff_name [expr {[info exists ::env(HANDOFF_NAME)] ? $::env(HANDOFF_NAME) : $level}]
set mode $::env(MODE)
set check_corner $::env(CORNER)
set name "check handoff-timing $handoff_name $mode $check_corner"
set tolerance_ps 1.0

proc fail {message} {
    puts "$::name: FAIL $message"
    exit 1
}

# The own constraints take clk_corr's period from the environment, which
# the caller must set for the grade.
if {![info exists ::env(CLK_CORR_PERIOD)]} {
    fail "CLK_CORR_PERIOD is not set"
}

set reference [info exists ::env(PORT_SLACKS_OUT)]
if {!$reference && ![info exists ::env(PORT_SLACKS)]} {
    fail "neither PORT_SLACKS_OUT nor PORT_SLACKS is set"
}

# sign-off figures
set figures {}
if {!$reference && [catch {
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
set sdc $folder/$handoff_name.$mode.$check_corner.sdc
if {![file exists $sdc]} {
    set sdc $folder/$handoff_name.$mode.sdc
}
if {[info exists ::env(HANDOFF_SDC)]} {
    set sdc $::env(HANDOFF_SDC)
}
if {$reference} {
    set sdc constraints/$level.$mode.sdc
}
if {![file exists $sdc]} {
    fail "no hand-off SDC in $folder"
}
set channel [open $sdc]
set text [read $channel]
close $channel
if {!$reference && [regexp -line {^.*(/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_tree_built|env\().*$} $text line]} {
    fail "$sdc does not stand alone: $line"
}

if {[catch {
    source flow/lib/kit.tcl
    source flow/$level/setup.tcl
    source scripts/checks/check_liberty.tcl
    read_check_liberty $check_corner $flavours
    # The own constraints' reference register leaves out the macros, which
    # the sign-off's at_mean_arrival knows only from a database, so that session
    # runs in OpenROAD on the final DEF. In plain OpenSTA the tiles and SRAMs
    # counted as registers and moved the top's reference by 1.6 ps at SS.
    if {$reference} {
        read_block_lefs $flavours
        read_def build/$level/final.def
    } else {
        read_verilog build/$level/final.v
        link_design $level
    }
    read_spef build/$level/final.spef

    # The level's own constraints ask for the tree's arrivals while they
    # are read, so their session has the tree built and the parasitics
    # read before and after them, as the hand-off SDC's writer has.
    if {$reference} {
        set clock_tree_built 1
    }
    source $sdc
    set_propagated_clock [all_clocks]
    read_spef build/$level/final.spef

    # The sign-off times recovery, removal and clock gating checks too.
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

    # Each port's worst setup and hold slack in ps, over the paths that start
    # at an input or end at an output, or "none" where no timed path does.
    # A path end's slack is given in the session's time unit, which the
    # kit's Liberty makes 1 ps.
    set unit [sta::unit_scale time]
    if {abs($unit - 1e-12) > 1e-15} {
        error "the session's time unit is $unit s, not 1 ps"
    }
    set slacks {}
    foreach object [get_ports *] {
        set port [get_full_name $object]
        # The DEF's supply ports, which the netlist lacks, carry no timing.
        switch [get_property $object direction] {
            input {set side -from}
            output {set side -to}
            power - ground continue
            default {error "port $port: direction [get_property $object direction]"}
        }
        set pair {}
        foreach delay {max min} {
            set worst none
            foreach end [find_timing_paths $side $object -path_delay $delay -group_path_count 1] {
                set value [get_property $end slack]
                if {![string is double -strict $value]} {
                    error "port $port: slack '$value'"
                }
                if {$worst eq "none" || $value < $worst} {
                    set worst $value
                }
            }
            lappend pair [expr {$worst eq "none" ? "none" : [format %.3f $worst]}]
        }
        dict set slacks $port $pair
    }
} message]} {
    fail "the timing session stopped: $message"
}
if {![dict size $slacks]} {
    fail "no ports found"
}

if {$reference} {
    set channel [open $::env(PORT_SLACKS_OUT) w]
    dict for {port pair} $slacks {
        puts $channel [list $port {*}$pair]
    }
    close $channel
    puts "$name: reference port slacks of [dict size $slacks] ports from [file tail $sdc] written"
    exit 0
}

# the level's own constraints' port slacks
set wanted {}
if {[catch {
    set channel [open $::env(PORT_SLACKS)]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        if {[llength $line] != 3} {
            error "unparsed line '$line'"
        }
        dict set wanted [lindex $line 0] [lrange $line 1 2]
    }
    close $channel
} message]} {
    fail "no reference port slacks: $message"
}
if {![dict size $wanted]} {
    fail "no reference port slacks in $::env(PORT_SLACKS)"
}
proc with_unit {value} {
    expr {$value eq "none" ? "no timed path" : "$value ps"}
}
set port_misses {}
set worst_apart 0.0
foreach port [lsort -unique [concat [dict keys $wanted] [dict keys $slacks]]] {
    if {![dict exists $wanted $port] || ![dict exists $slacks $port]} {
        lappend port_misses "$port is missing from one session"
        continue
    }
    foreach side {setup hold} own [dict get $wanted $port] got [dict get $slacks $port] {
        if {$own eq "none" || $got eq "none"} {
            if {$own ne $got} {
                lappend port_misses "$port $side [with_unit $got], own constraints [with_unit $own]"
            }
            continue
        }
        set apart [expr {$got - $own}]
        set worst_apart [expr {max($worst_apart, abs($apart))}]
        if {abs($apart) > $tolerance_ps} {
            lappend port_misses [format "%s %s %.3f ps, own constraints %.3f ps" $port $side $got $own]
        }
    }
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
set port_note [format "ports %d, %d apart, at most %.3f ps" [dict size $slacks] [llength $port_misses] $worst_apart]
if {[llength $port_misses]} {
    set verdict FAIL
    foreach miss [lrange $port_misses 0 19] {
        puts "$name: port $miss"
    }
}
puts "$name: $verdict [join $lines {; }]; $port_note ([file tail $sdc])"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
