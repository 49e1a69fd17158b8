# Full scan by odb: flop swap after the floorplan, stitching after a first
# global placement

# Replaces every flop whose master is a key of the map by the scan flop that
# it names, keeps D, CLK and QN, and puts SE on the scan enable port. SI stays
# open until the chains are stitched. The scan flop has two pins more, which
# odb's swapMaster refuses, so each flop is made anew under its own name and
# in its placement group.
proc swap_scan_flops {map enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $map $master]} {
            continue
        }
        set scan [$db findMaster [dict get $map $master]]
        if {$scan eq "NULL"} {
            error "scan: no master [dict get $map $master]"
        }
        set name [$inst getName]
        set flop [odb::dbInst_create $block $scan "${name}_scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                [$flop findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        [$flop findITerm SE] connect $enable
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            $group addInst $flop
        }
        if {[$inst isPlaced]} {
            $flop setOrient [$inst getOrient]
            $flop setLocation {*}[$inst getLocation]
            $flop setPlacementStatus [$inst getPlacementStatus]
        }
        odb::dbInst_destroy $inst
        $flop rename $name
        incr count
    }
    puts "scan: $count flops swapped"
    return $count
}

# Scan flops of the block, instances with an SI pin, or only those that the
# named clock drives, so that a block with several clocks keeps each chain
# within one of them
proc scan_flops {{clock ""}} {
    set block [ord::get_db_block]
    if {$clock eq ""} {
        set insts [$block getInsts]
    } else {
        set insts [lmap cell [all_registers -clock $clock -edge_triggered] {
            sta::sta_to_db_inst $cell
        }]
    }
    set flops {}
    foreach inst $insts {
        if {[$inst findITerm SI] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# Centre of an instance in database units
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops in bands of the given height, top band first when going down,
# with the direction along x turning at each band
proc snake_order {flops band going_down} {
    set rows {}
    foreach inst $flops {
        lassign [inst_centre $inst] x y
        dict lappend rows [expr {$y / $band}] [list $x $inst]
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$going_down} {
        set keys [lreverse $keys]
    }
    set order {}
    set east 1
    foreach key $keys {
        set row [lsort -integer -index 0 [dict get $rows $key]]
        if {!$east} {
            set row [lreverse $row]
        }
        foreach item $row {
            lappend order [lindex $item 1]
        }
        set east [expr {!$east}]
    }
    return $order
}

# Stitches scan flops into chains of equal length by location, by default
# all of them into chains 0 and up. The flops are split into as many columns
# as chains, by x. Each chain runs down the west half of its column and back
# up the east half, so that both of its ends lie at the north edge, where
# scan_in[k] and scan_out[k] are. No chain ends on a flop whose name matches
# one of the patterns in last_barred.
proc stitch_scan_chains {chains in_port out_port {flops ""} {first 0} {last_barred {}}} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set band [expr {4 * [$site getHeight]}]

    if {$flops eq ""} {
        set flops [scan_flops]
    }
    set placed {}
    foreach inst $flops {
        lappend placed [list [lindex [inst_centre $inst] 0] $inst]
    }
    set placed [lsort -integer -index 0 $placed]
    set total [llength $placed]

    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set k [expr {$first + $chain}]
        set end [expr {($chain + 1) * $total / $chains}]
        set column [lmap item [lrange $placed $start [expr {$end - 1}]] {lindex $item 1}]
        set start $end
        set half [expr {[llength $column] / 2}]
        set order [concat \
            [snake_order [lrange $column 0 [expr {$half - 1}]] $band 1] \
            [snake_order [lrange $column $half end] $band 0]]
        set order [move_barred_ends $order $last_barred]

        set net [[$block findBTerm "$in_port\[$k\]"] getNet]
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            set qn [$inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $qn connect $net
            }
        }
        connect_scan_output [$block findBTerm "$out_port\[$k\]"] $net
        puts "scan: chain $k has [llength $order] flops"
    }
}

# Moves the last flop whose name matches none of the patterns to the end of
# the chain, so that the chain's output port is not fed by a barred flop
proc move_barred_ends {order patterns} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set name [[lindex $order $index] getName]
        set barred 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            set last [lindex $order $index]
            return [concat [lreplace $order $index $index] [list $last]]
        }
    }
    error "scan: every flop of the chain matches $patterns"
}

# Stitches the chains of each clock in turn: groups is a list of clocks, each
# followed by its number of chains, which take the next chain numbers
proc stitch_scan_groups {groups in_port out_port {last_barred {}}} {
    set first 0
    foreach {clock chains} $groups {
        stitch_scan_chains $chains $in_port $out_port [scan_flops $clock] $first $last_barred
        incr first $chains
    }
}

# Moves an output port onto the last flop's net. The RTL ties scan outputs
# low, so the tie cell that drove the port goes when nothing else reads it.
proc connect_scan_output {bterm net} {
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
        return
    }
    set drivers {}
    set loads 0
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach inst $drivers {
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $old
    }
}
