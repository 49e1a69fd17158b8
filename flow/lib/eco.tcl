# ECO stage procedures: protected cells, snapshots and the change list

# Registers at the ports: those that a port's net reaches, or that reach it,
# through buffers and inverters alone, other than through the ports matching
# the skip patterns (clocks, resets, scan), as instance names
proc port_registers {skip} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set skipped 0
        foreach pattern $skip {
            if {[string match $pattern [$bterm getName]]} {
                set skipped 1
            }
        }
        set net [$bterm getNet]
        if {$skipped || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set output [expr {[$bterm getIoType] eq "OUTPUT"}]
        set nets [list $net]
        set seen [dict create]
        while {[llength $nets] > 0} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] != $output} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[$master isSequential]} {
                    lappend names [$inst getName]
                    continue
                }
                set inputs {}
                foreach other [$inst getITerms] {
                    if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                        lappend inputs [$other getNet]
                    }
                }
                if {[llength $inputs] != 1} {
                    continue
                }
                if {$output} {
                    lappend nets {*}$inputs
                } else {
                    foreach other [$inst getITerms] {
                        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                            lappend nets [$other getNet]
                        }
                    }
                }
            }
        }
    }
    return [lsort -unique $names]
}

# Marks what the repair must leave alone: every clock net and the buffers and
# clock gates that drive one, the port registers and the instances matching the
# block's patterns. Returns the names of the instances and nets marked.
proc protect_eco_cells {port_skip patterns} {
    set block [ord::get_db_block]
    set insts {}
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        lappend nets [$net getName]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                lappend insts [$inst getName]
            }
        }
    }
    set insts [concat $insts [port_registers $port_skip]]
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend insts [$inst getName]
            }
        }
    }
    set insts [lsort -unique $insts]
    foreach name $insts {
        [$block findInst $name] setDoNotTouch 1
    }
    foreach name $nets {
        [$block findNet $name] setDoNotTouch 1
    }
    return [list $insts $nets]
}

# Clears the marks of protect_eco_cells, and only those
proc release_eco_cells {protected} {
    set block [ord::get_db_block]
    lassign $protected insts nets
    foreach name $insts {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setDoNotTouch 0
        }
    }
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
    }
}

# Each instance's master and each net's wiring (length, number of wire
# elements and bounding box), to compare before and after the repair
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set wires [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set box [$wire getBBox]
        dict set wires [$net getName] [list [$wire getLength] [$wire count] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [list $masters $wires]
}

# Worst setup slack, setup TNS and worst hold slack of every scene, and the
# counts of slew, capacitance and fanout violations
proc eco_timing {} {
    set figures [dict create]
    foreach mode $::modes {
        foreach corner $::corners {
            set scene ${mode}_$corner
            dict set figures $scene [list \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene]]
        }
    }
    set cases [case_ports]
    hold_case_ports $cases 0
    dict set figures limits [list [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    hold_case_ports $cases 1
    return $figures
}

# Ports that a mode holds by case analysis, as {mode value ports}, from the
# modes' constraints
proc case_ports {} {
    set cases {}
    foreach mode $::modes {
        set source [open constraints/$::block.$mode.sdc]
        foreach line [split [read $source] \n] {
            if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> value ports]} {
                lappend cases [list $mode $value $ports]
            }
        }
        close $source
    }
    return $cases
}

# Sets (1) or removes (0) the case analysis of those ports in their modes
proc hold_case_ports {cases hold} {
    foreach case $cases {
        lassign $case mode value ports
        set_mode $mode
        if {$hold} {
            set_case_analysis $value [get_ports $ports]
        } else {
            unset_case_analysis [get_ports $ports]
        }
    }
    set_mode [lindex $::modes 0]
}

# Writes the change list and returns the number of violations left
proc write_eco_changes {file before after timing_before timing_after protected} {
    lassign $before masters_before wires_before
    lassign $after masters_after wires_after

    lassign $protected protected_insts protected_nets
    set guarded [dict create]
    foreach name $protected_insts {
        dict set guarded $name 1
    }
    set sized {}
    set removed {}
    set touched {}
    dict for {name master} $masters_before {
        if {[dict exists $guarded $name] && (![dict exists $masters_after $name]
            || [dict get $masters_after $name] ne $master)} {
            lappend touched $name
        }
        if {![dict exists $masters_after $name]} {
            lappend removed "$name $master"
        } elseif {[dict get $masters_after $name] ne $master} {
            lappend sized "$name $master -> [dict get $masters_after $name]"
        }
    }
    set added {}
    dict for {name master} $masters_after {
        if {![dict exists $masters_before $name]} {
            lappend added "$name $master"
        }
    }
    set rerouted {}
    dict for {name wire} $wires_after {
        if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
            lappend rerouted $name
        }
    }

    set channel [open $file w]
    puts $channel "ECO on the routed $::block"
    puts $channel ""
    puts $channel [format "%-10s %12s %12s %12s %12s %12s %12s" scene \
        setup_before setup_after tns_before tns_after hold_before hold_after]
    set misses 0
    foreach mode $::modes {
        foreach corner $::corners {
            set scene ${mode}_$corner
            lassign [dict get $timing_before $scene] setup0 tns0 hold0
            lassign [dict get $timing_after $scene] setup1 tns1 hold1
            puts $channel [format "%-10s %12.1f %12.1f %12.1f %12.1f %12.1f %12.1f" $scene \
                $setup0 $setup1 $tns0 $tns1 $hold0 $hold1]
            if {$setup1 < 0} {
                incr misses
            }
            if {$hold1 < 0} {
                incr misses
            }
        }
    }
    lassign [dict get $timing_before limits] slew0 cap0 fanout0
    lassign [dict get $timing_after limits] slew1 cap1 fanout1
    puts $channel ""
    puts $channel [format "%-22s %8s %8s" limit before after]
    puts $channel [format "%-22s %8d %8d" "slew violations" $slew0 $slew1]
    puts $channel [format "%-22s %8d %8d" "capacitance violations" $cap0 $cap1]
    puts $channel [format "%-22s %8d %8d" "fanout violations" $fanout0 $fanout1]
    incr misses [expr {$slew1 + $cap1 + $fanout1}]

    puts $channel ""
    puts $channel "protected: [llength $protected_insts] instances, [llength $protected_nets] clock nets, [llength $touched] of them changed"
    incr misses [llength $touched]
    puts $channel "cells sized: [llength $sized]"
    puts $channel "cells added: [llength $added]"
    puts $channel "cells removed: [llength $removed]"
    puts $channel "nets rerouted: [llength $rerouted]"
    if {[llength $sized] + [llength $added] + [llength $removed] + [llength $rerouted] == 0} {
        puts $channel "no change: the routed layout needed none"
    }
    foreach {title items} [list "protected but changed" $touched sized $sized added $added removed $removed rerouted $rerouted] {
        if {[llength $items] == 0} {
            continue
        }
        puts $channel ""
        puts $channel "$title:"
        foreach item [lsort $items] {
            puts $channel "  $item"
        }
    }
    close $channel
    return $misses
}

# Names of the nets whose pins break a slew, capacitance or fanout limit
proc limit_violator_nets {} {
    set names {}
    foreach check {-max_slew -max_capacitance -max_fanout} {
        with_output_to_variable text {report_check_types $check -violators}
        foreach line [split $text \n] {
            if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
                set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
                if {$net ne ""} {
                    lappend names [get_full_name $net]
                }
            }
        }
    }
    return [lsort -unique $names]
}

# Design repair of the nets that break a limit alone, every other net held;
# returns their names
# The timer gives a net that case analysis holds constant no slew, so the
# scan enable's buffer tree would never be seen, while sign-off holds it to
# the slew limit like any net. Limits are found and repaired with the case
# analysis taken off.
proc repair_limit_violators {margin} {
    set cases [case_ports]
    hold_case_ports $cases 0
    set violators [limit_violator_nets]
    set held [hold_nets_but $violators]
    repair_design -slew_margin $margin -cap_margin $margin
    hold_case_ports $cases 1
    foreach net $held {
        $net setDoNotTouch 0
    }
    return $violators
}

# Holds every net but the named ones as well, for a repair of those alone
proc hold_nets_but {names} {
    set keep [dict create]
    foreach name $names {
        dict set keep $name 1
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[dict exists $keep [$net getName]] || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
            continue
        }
        $net setDoNotTouch 1
        lappend nets $net
    }
    return $nets
}

# Endpoints that the ECO's hold repair leaves alone: those that met the
# margin before the ECO in every mode and corner of the sign-off's timer, as
# flow/lib/eco_hold_guard.tcl lists them (each file holds the endpoints
# under the margin and a band above it, so that one missing from a file met
# both there). The stage's own timer read three crossing-bus inputs under
# its 1 ps margin that the sign-off's timer read at +1.0 to +1.3 ps, and
# padded them; guarded, an endpoint gets a hold cell only where the sign-off
# calls for one. Returns the endpoints' names.
proc read_hold_guard {files margin} {
    set worst [dict create]
    foreach file $files {
        set channel [open $file]
        set lines [split [string trim [read $channel]] \n]
        close $channel
        if {[lindex $lines end] ne "end"} {
            error "hold guard: $file does not end with its end line"
        }
        foreach line [lrange $lines 0 end-1] {
            if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
                error "hold guard: unparsed line in $file: $line"
            }
            lassign $line end slack
            if {![dict exists $worst $end] || $slack < [dict get $worst $end]} {
                dict set worst $end $slack
            }
        }
    }
    set guarded {}
    dict for {end slack} $worst {
        if {$slack >= $margin} {
            lappend guarded $end
        }
    }
    puts "eco: [llength $guarded] of [dict size $worst] endpoints near the hold margin met it in the sign-off's timer and are left alone"
    return [lsort $guarded]
}

# Leaves the guarded endpoints out of hold repair in every mode; called
# after each reading of the constraints
proc guard_hold {names} {
    if {[llength $names] == 0} {
        return
    }
    set objects [hold_guard_objects $names]
    foreach mode $::modes {
        set_mode $mode
        set_false_path -hold -to $objects
    }
    set_mode [lindex $::modes 0]
}

# The pins and ports of the guarded endpoints, each found once
proc hold_guard_objects {names} {
    set objects {}
    foreach name $names {
        if {[string first / $name] >= 0} {
            set found [get_pins -quiet $name]
        } else {
            set found [get_ports -quiet $name]
        }
        if {[llength $found] != 1} {
            error "hold guard: no single pin or port $name"
        }
        lappend objects $found
    }
    return $objects
}
