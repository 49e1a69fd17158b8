# Functional ECO procedures: the cone patch applied to a routed database

# The net that a patch reference names: a new net of the patch, the net on a
# released instance's pin, an input port's net behind its buffer, or a new
# tie cell's net. Every net that gains or loses a pin is noted in ::eco_touched.
proc eco_reference_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind first second
    switch $kind {
        new {
            set net [$block findNet $first]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $first]
            }
        }
        instance {
            set inst [$block findInst $first]
            if {$inst eq "NULL"} {
                error "eco: no instance $first in the released database"
            }
            set iterm [$inst findITerm $second]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "$::eco_prefix[regsub -all {\W} $first _]_$second"]
                $iterm connect $net
            }
            # A register that drives a buffer lends the new loads the
            # strongest buffer's net, so that its own paths keep their load.
            set buffered [eco_buffered_net $net]
            if {$buffered ne "NULL"} {
                set net $buffered
            }
        }
        port {
            set bterm [$block findBTerm $first]
            if {$bterm eq "NULL"} {
                error "eco: no port $first"
            }
            set net [$bterm getNet]
            # an input port drives its buffer alone
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    set net [[$buffer findITerm Y] getNet]
                }
            }
        }
        const {
            set master [expr {$first eq "1" ? $::eco_tie_high : $::eco_tie_low}]
            set index [incr ::eco_ties]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${::eco_prefix}tie_$index"]
            lappend ::eco_new_insts $tie
            set net [odb::dbNet_create $block "${::eco_prefix}tie_net_$index"]
            [$tie findITerm [expr {$first eq "1" ? "H" : "L"}]] connect $net
        }
        default {
            error "eco: unknown reference $reference"
        }
    }
    dict set ::eco_touched [$net getName] 1
    return $net
}

# The output net of the strongest buffer on a net, or NULL
proc eco_buffered_net {net} {
    set best "NULL"
    set best_size 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {![regexp {^BUFx(\d+)} [$master getName] -> size]} {
            continue
        }
        set output [[$iterm getInst] findITerm Y]
        if {$size > $best_size && [$output getNet] ne "NULL"} {
            set best [$output getNet]
            set best_size $size
        }
    }
    return $best
}

# Connects one pin to a reference, noting the nets on both sides
proc eco_connect {inst pin reference} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [[$inst getMaster] getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::eco_touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect [eco_reference_net $reference]
    return $old
}

# The patch: new cone cells, new registers on the clock, scan enable and
# chain of a released neighbour, and the altered endpoints moved onto the
# new cones. Returns the nets that the endpoints left.
proc apply_eco_patch {cells registers connections endpoints} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set ::eco_ties 0
    set ::eco_touched [dict create]
    set ::eco_new_insts {}
    set ::eco_anchors [dict create]

    foreach cell $cells {
        lassign $cell name master
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        lappend ::eco_new_insts $inst
    }

    # registers take the scan flop of their master
    set neighbours [dict create]
    foreach register $registers {
        lassign $register name master sibling
        if {[dict exists $::scan_flops $master]} {
            set master [dict get $::scan_flops $master]
        }
        # The database keeps the brackets of a register's name escaped, as
        # the released registers have them, or the DEF would read them as
        # a bus bit and part the pins from their nets.
        set name [string map {[ \\[ ] \\]} $name]
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        lappend ::eco_new_insts $inst
        set neighbour [$block findInst $sibling]
        if {$neighbour eq "NULL"} {
            error "eco: no released register $sibling beside $name"
        }
        foreach pin {CLK SE} {
            set net [[$neighbour findITerm $pin] getNet]
            [$inst findITerm $pin] connect $net
            dict set ::eco_touched [$net getName] 1
        }
        dict lappend neighbours $sibling $inst
        dict set ::eco_anchors $name [$neighbour getLocation]
    }

    foreach connection $connections {
        lassign $connection name pin kind first second
        set inst [$block findInst $name]
        eco_connect $inst $pin [list $kind $first $second]
    }

    set left {}
    foreach endpoint $endpoints {
        lassign $endpoint name pin kind first second
        if {$name eq "port"} {
            error "eco: output port $pin changes, which this ECO does not handle"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: no released register $name"
        }
        set old [eco_connect $inst $pin [list $kind $first $second]]
        if {$old ne "NULL"} {
            lappend left $old
        }
    }

    # New registers join the chain right after their neighbour, or right
    # before it where it ends a chain, so that the chain keeps its clock and
    # the neighbour's place.
    dict for {sibling flops} $neighbours {
        set neighbour [$block findInst $sibling]
        set link [[$neighbour findITerm QN] getNet]
        set next ""
        foreach iterm [$link getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next $iterm
            }
        }
        if {$next eq ""} {
            set next [$neighbour findITerm SI]
            set link [$next getNet]
            if {$link eq "NULL"} {
                error "eco: $sibling has no scan input"
            }
        }
        dict set ::eco_touched [$link getName] 1
        $next disconnect
        foreach flop $flops {
            [$flop findITerm SI] connect $link
            set link [[$flop findITerm QN] getNet]
        }
        $next connect $link
        dict set ::eco_touched [$link getName] 1
    }
    return $left
}

# Removes the gates that drive nothing any more, from the given nets back,
# and the nets left without pins. Returns the names of the removed gates.
proc eco_sweep {nets} {
    set block [ord::get_db_block]
    set removed {}
    set names [lmap net $nets {$net getName}]
    while {[llength $names] > 0} {
        set net [$block findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } else {
                lappend drivers [$iterm getInst]
            }
        }
        if {$loads > 0} {
            continue
        }
        foreach inst $drivers {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
                continue
            }
            # every output of the gate must be unloaded
            set used 0
            set inputs {}
            foreach iterm [$inst getITerms] {
                set other [$iterm getNet]
                if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$iterm isOutputSignal]} {
                    foreach load [$other getITerms] {
                        if {[$load isInputSignal]} {
                            set used 1
                        }
                    }
                    if {[llength [$other getBTerms]] > 0} {
                        set used 1
                    }
                } else {
                    lappend inputs $other
                }
            }
            if {$used} {
                continue
            }
            lappend removed "[$inst getName] [$master getName]"
            foreach input $inputs {
                dict set ::eco_touched [$input getName] 1
            }
            odb::dbInst_destroy $inst
            foreach input $inputs {
                lappend names [$input getName]
            }
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset ::eco_touched [$net getName]
            odb::dbNet_destroy $net
        }
    }
    return $removed
}

# Puts each new register on its neighbour's place, and each other new cell at
# the mean place of the cells it shares nets with, a few rounds so that
# chains of new cells follow. Then the new cells alone are legalized, with
# every other cell locked.
proc place_eco_cells {insts anchors} {
    set block [ord::get_db_block]
    set places $anchors
    set new [dict create]
    foreach inst $insts {
        dict set new [$inst getName] 1
    }
    for {set round 0} {$round < 4} {incr round} {
        foreach inst $insts {
            if {[dict exists $anchors [$inst getName]]} {
                continue
            }
            set x 0.0
            set y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    set name [$neighbour getName]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    if {[dict exists $places $name]} {
                        lassign [dict get $places $name] px py
                    } elseif {![dict exists $new $name] && [$neighbour isPlaced]} {
                        lassign [$neighbour getLocation] px py
                    } else {
                        continue
                    }
                    set x [expr {$x + $px}]
                    set y [expr {$y + $py}]
                    incr count
                }
            }
            if {$count > 0} {
                dict set places [$inst getName] [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
            }
        }
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach inst $insts {
        if {![dict exists $places [$inst getName]]} {
            error "eco: [$inst getName] shares no net with a placed cell"
        }
        $inst setLocation {*}[dict get $places [$inst getName]]
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Every instance's place, to count the released cells that moved
proc eco_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Holds what a repair after the change must leave alone: every released cell
# is marked dont_touch and locked in place, and every net that no new cell
# is on is marked dont_touch. Returns the marks, for release_held.
proc hold_released {new_cells} {
    set block [ord::get_db_block]
    set new [dict create]
    set open [dict create]
    foreach name $new_cells {
        set inst [$block findInst $name]
        dict set new $name 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set open [$net getName] 1
            }
        }
    }
    set insts {}
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $new [$inst getName]]} {
            continue
        }
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend insts $inst
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set nets [hold_nets_but [dict keys $open]]
    puts "eco: [llength $insts] released cells and [llength $nets] nets held"
    return [list $insts $locked $nets]
}

# Lets the held nets go, so that placement and routing may reach them
proc release_held_nets {held} {
    foreach net [lindex $held 2] {
        $net setDoNotTouch 0
    }
}

# Clears every mark of hold_released
proc release_held {held} {
    lassign $held insts locked nets
    foreach inst $insts {
        $inst setDoNotTouch 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    release_held_nets $held
}
