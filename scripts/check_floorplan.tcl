# Holds a layout's DEF and the flow's settings to the floorplan and scan
# targets. The block comes from BLOCK and the DEF from CHECK_DEF.

set block $::env(BLOCK)
source flow/lib/kit.tcl
source flow/lib/hooks.tcl
source flow/$block/setup.tcl

read_kit_lefs $flavours
read_def $::env(CHECK_DEF)
set design [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$design getDbUnitsPerMicron]
set die [$design getDieArea]
set core [$design getCoreArea]

set failures 0
proc verdict {name ok detail} {
    puts [format "check %-12s %-4s %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc um {value} {
    format %.2f [expr {double($value) / $::units}]
}

proc routing_level {name} {
    [$::tech findLayer $name] getRoutingLevel
}

# utilization
set area 0.0
foreach inst [$design getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
lassign $utilization_band low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the core, band %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# signal pins: on the pin edge, on a layer up to the top signal layer
set top_level [routing_level [lindex [split $signal_layers -] 1]]
set edge_box [dict get [list \
    top [list [$die xMin] [$die yMax] [$die xMax] [$die yMax]] \
    bottom [list [$die xMin] [$die yMin] [$die xMax] [$die yMin]] \
    left [list [$die xMin] [$die yMin] [$die xMin] [$die yMax]] \
    right [list [$die xMax] [$die yMin] [$die xMax] [$die yMax]]] $pin_edge]
lassign $edge_box ex1 ey1 ex2 ey2
set pins 0
set off_edge {}
set high_pins {}
foreach bterm [$design getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pins
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set on_edge [expr {[$box xMax] >= $ex1 && [$box xMin] <= $ex2
                && [$box yMax] >= $ey1 && [$box yMin] <= $ey2}]
            if {!$on_edge} {
                lappend off_edge [$bterm getName]
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
verdict pin-edge [expr {[llength $off_edge] == 0 && $pins > 0}] \
    "$pins signal pins, [llength $off_edge] off the $pin_edge edge [lrange $off_edge 0 4]"
verdict pin-layers [expr {[llength $high_pins] == 0}] \
    "[llength $high_pins] signal pins above [lindex [split $signal_layers -] 1]"

# routing layers of the flow and of any wires in the DEF
set layers_ok [expr {[routing_level [lindex [split $signal_layers -] 1]] <= [routing_level M5]
    && [routing_level [lindex [split $clock_layers -] 1]] <= [routing_level M5]}]
set high_wires 0
foreach net [$design getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach layer [lsort -unique [lmap shape [$wire getShapes] {
        expr {[$shape isVia] ? [continue] : [[$shape getTechLayer] getRoutingLevel]}
    }]] {
        if {$layer > [routing_level M5]} {
            incr high_wires
        }
    }
}
verdict layers [expr {$layers_ok && $high_wires == 0}] \
    "signals $signal_layers, clock $clock_layers, $high_wires nets routed above M5"

# supply pins: straps on the supply layer alone
set supplies {}
set stray {}
foreach bterm [$design getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set count 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr count
            if {[[$box getTechLayer] getName] ne $supply_layer} {
                lappend stray [$bterm getName]
            }
        }
    }
    lappend supplies "[$bterm getName] $count"
}
verdict supply-pins [expr {[llength $supplies] == 2 && [llength $stray] == 0
    && [lindex $supplies 0 1] > 0 && [lindex $supplies 1 1] > 0}] \
    "[join $supplies {, }] shapes on $supply_layer, [llength $stray] elsewhere"

# keep-outs: every cell inside the core, none on a placement blockage
set outside {}
set blocked {}
set blockages [$design getBlockages]
foreach inst [$design getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
    foreach blockage $blockages {
        set keep [$blockage getBBox]
        if {[$box xMin] < [$keep xMax] && [$box xMax] > [$keep xMin]
            && [$box yMin] < [$keep yMax] && [$box yMax] > [$keep yMin]} {
            lappend blocked [$inst getName]
        }
    }
}
verdict keep-outs [expr {[llength $outside] == 0 && [llength $blocked] == 0}] \
    "[llength $outside] cells outside the core, [llength $blocked] on [llength $blockages] blockages"

# macros: none in this block, or each placed and fixed
set macros 0
set loose {}
foreach inst [$design getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
        if {![$inst isFixed]} {
            lappend loose [$inst getName]
        }
    }
}
verdict macros [expr {[llength $loose] == 0}] "$macros macros, [llength $loose] not fixed"

# taps: each point of a row within reach of a tap on both of its wells
set reach [expr {30.0 * $units}]
set row_taps {}
foreach inst [$design getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend row_taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set rows [lsort -integer -index 0 [lmap row [$design getRows] {
    set box [$row getBBox]
    list [$box yMin] [$box xMin] [$box xMax]
}]]
set worst 0
for {set i 0} {$i < [llength $rows]} {incr i} {
    lassign [lindex $rows $i] y x1 x2
    set own [expr {[dict exists $row_taps $y] ? [dict get $row_taps $y] : {}}]
    foreach j [list [expr {$i - 1}] [expr {$i + 1}]] {
        set near {}
        if {$j >= 0 && $j < [llength $rows]} {
            set other [lindex $rows $j 0]
            if {[dict exists $row_taps $other]} {
                set near [dict get $row_taps $other]
            }
        }
        set taps [lsort -integer [concat $own $near]]
        if {[llength $taps] == 0} {
            set gap [expr {$x2 - $x1}]
        } else {
            set gap [expr {max([lindex $taps 0] - $x1, $x2 - [lindex $taps end])}]
            for {set k 1} {$k < [llength $taps]} {incr k} {
                set gap [expr {max($gap, ([lindex $taps $k] - [lindex $taps $k-1]) / 2)}]
            }
        }
        set worst [expr {max($worst, $gap)}]
    }
}
verdict taps [expr {$worst <= $reach && [dict size $row_taps] > 0}] \
    "farthest point of a row [um $worst] um from a tap, limit [um $reach] um"

# scan chains: from each scan input through buffers to the scan flops' SI
# pins in turn, and on to the scan output of the same number
proc single_input {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc chain_step {net} {
    set found {}
    set seen {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$iterm getMTerm] getName]
            if {$name eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[single_input $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend todo [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

set lengths {}
set broken {}
set on_chains 0
for {set k 0} {$k < $scan_chains} {incr k} {
    set bterm [$design findBTerm "$scan_in\[$k\]"]
    if {$bterm eq "NULL"} {
        lappend broken "$scan_in\[$k\] missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        set steps [chain_step $net]
        set flops [lsearch -all -inline -index 0 $steps flop]
        set ports [lsearch -all -inline -index 0 $steps port]
        if {[llength $flops] == 1} {
            incr length
            set net [[[lindex $flops 0 1] findITerm QN] getNet]
        } else {
            set names [lmap port $ports {lindex $port 1}]
            if {[llength $flops] == 0 && "$scan_out\[$k\]" in $names} {
                set end "$scan_out\[$k\]"
            } else {
                set end [join $names]
            }
            break
        }
    }
    if {$end ne "$scan_out\[$k\]"} {
        lappend broken "chain $k ends at '$end' after $length flops"
    }
    lappend lengths $length
    incr on_chains $length
}
set scan_total 0
set plain 0
foreach inst [$design getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_total
    } elseif {[string match {DFF*} [[$inst getMaster] getName]]} {
        incr plain
    }
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
verdict scan-chains [expr {[llength $broken] == 0 && $spread <= 1 && $on_chains == $scan_total
    && $scan_total > 0 && $plain == 0}] \
    "lengths [join $lengths {, }] of $scan_total scan flops, $plain flops without scan [join $broken {; }]"

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
