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

# Stitches scan flops into chains by location, by default all of them into
# chains 0 and up. A chain may first pass through the scan chains of macros,
# which the RTL links from scan_in[k] on, and its own flops then follow the
# last macro. Each chain gets as many flops as bring the totals nearest to
# equal. The flops are split into as many columns as chains, by x, and each
# chain runs down the west half of its column and back up the east half, so
# that both of its ends lie at the north edge. No chain ends on a flop whose
# name matches one of the patterns in last_barred. Returns each chain's
# number and length.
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

    # macro chains ahead of each chain's own flops
    set heads {}
    set segments {}
    set passed {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set k [expr {$first + $chain}]
        lassign [macro_segments $in_port $out_port $k] head count length
        lappend heads $head
        lappend segments $count
        lappend passed $length
    }
    set shares [own_shares $passed [llength $placed]]

    # Where every chain leaves a macro, the columns go to the chains in the
    # order of those macros from west to east, so that the wire from the
    # last macro to the chain's own flops stays short.
    set column_order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend column_order [list $chain $chain]
    }
    if {[lsearch -exact $segments 0] < 0} {
        set column_order {}
        for {set chain 0} {$chain < $chains} {incr chain} {
            lappend column_order [list [head_macro_x [lindex $heads $chain]] $chain]
        }
    }
    set column_order [lmap item [lsort -integer -index 0 $column_order] {lindex $item 1}]

    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set k [expr {$first + $chain}]
        set total [expr {[lindex $passed $chain] + [lindex $shares $chain]}]
        puts "scan: chain $k has [lindex $segments $chain] macro chains of [lindex $passed $chain]\
            flops and [lindex $shares $chain] own flops, $total in all"
        lappend lengths $k $total
    }

    set start 0
    foreach chain $column_order {
        set k [expr {$first + $chain}]
        set share [lindex $shares $chain]
        if {$share == 0} {
            if {[lindex $segments $chain] == 0} {
                error "scan: chain $k has neither macro chains nor flops"
            }
            continue
        }

        set end [expr {$start + $share}]
        set column [lmap item [lrange $placed $start [expr {$end - 1}]] {lindex $item 1}]
        set start $end
        set half [expr {[llength $column] / 2}]
        set order [concat \
            [snake_order [lrange $column 0 [expr {$half - 1}]] $band 1] \
            [snake_order [lrange $column $half end] $band 0]]
        set order [move_barred_ends $order $last_barred]

        set net [lindex $heads $chain]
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
    }
    return $lengths
}

# Follows chain k from its input port through macros, each from its
# scan_in[j] pin to its own scan_out[j], and returns the net after the last
# of them, the number of macro chains passed and their flops. That net must
# be the one on the chain's output port, which the block's own flops then
# take over.
proc macro_segments {in_port out_port k} {
    set block [ord::get_db_block]
    set pattern [format {^%s\[([0-9]+)\]$} $in_port]
    set net [[$block findBTerm "$in_port\[$k\]"] getNet]
    set count 0
    set length 0
    set seen {}
    while {$net ne "NULL"} {
        if {[dict exists $seen [$net getId]]} {
            error "scan: chain $k runs in a loop at net [$net getName]"
        }
        dict set seen [$net getId] 1
        set inputs {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] && [regexp $pattern [[$iterm getMTerm] getName] -> bit]} {
                lappend inputs [list $inst $bit]
            }
        }
        if {[llength $inputs] == 0} {
            break
        }
        if {[llength $inputs] > 1} {
            error "scan: chain $k forks into [llength $inputs] macros at net [$net getName]"
        }
        lassign [lindex $inputs 0] inst bit
        set net [[$inst findITerm "$out_port\[$bit\]"] getNet]
        incr count
        incr length [macro_chain_length [[$inst getMaster] getName] $bit]
    }

    set port_net [[$block findBTerm "$out_port\[$k\]"] getNet]
    set from_macro [expr {$port_net ne "NULL" && [driven_by_macro $port_net]}]
    if {$count > 0 && $net eq "NULL"} {
        error "scan: chain $k stops at an open macro output after $count macro chains"
    }
    if {$count > 0 && !($from_macro && [$port_net getId] == [$net getId])} {
        error "scan: chain $k leaves its macros on net [$net getName], which does not drive $out_port\[$k\]"
    }
    if {$count == 0 && $from_macro} {
        error "scan: a macro drives $out_port\[$k\], but $in_port\[$k\] reaches no macro"
    }
    list $net $count $length
}

# x of the centre of the macro that drives the net
proc head_macro_x {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [[$inst getMaster] isBlock]} {
            return [lindex [inst_centre $inst] 0]
        }
    }
    error "scan: no macro drives [$net getName]"
}

proc driven_by_macro {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# Length of chain j of a macro, from the list that the macro's own global
# placement writes beside its database
proc macro_chain_length {master j} {
    global macro_chains
    set file [file join [file dirname $::build] $master scan_chains.txt]
    if {![info exists macro_chains($master)]} {
        if {![file exists $file]} {
            error "scan: $file is missing; the global placement of $master writes it"
        }
        set stream [open $file]
        set macro_chains($master) [dict create {*}[read $stream]]
        close $stream
    }
    if {![dict exists $macro_chains($master) $j]} {
        error "scan: $file has no chain $j"
    }
    dict get $macro_chains($master) $j
}

# Own flops for each chain, given the flops that each passes in macros, so
# that the totals come as near equal as whole flops allow. A chain whose
# macros alone exceed the mean gets none. The shares are cut at the floor of
# each cumulative target, which splits a block without macros as equal
# columns always did.
proc own_shares {passed total} {
    set kept {}
    for {set chain 0} {$chain < [llength $passed]} {incr chain} {
        lappend kept $chain
    }
    while {1} {
        set sum $total
        foreach chain $kept {
            incr sum [lindex $passed $chain]
        }
        set count [llength $kept]
        set below {}
        foreach chain $kept {
            if {[lindex $passed $chain] * $count <= $sum} {
                lappend below $chain
            }
        }
        if {[llength $below] == $count} {
            break
        }
        set kept $below
    }

    set shares [lrepeat [llength $passed] 0]
    set before 0
    set start 0
    set index 0
    foreach chain $kept {
        incr index
        incr before [lindex $passed $chain]
        set end [expr {($index * $sum - $count * $before) / $count}]
        lset shares $chain [expr {$end - $start}]
        set start $end
    }
    return $shares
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
# followed by its number of chains, which take the next chain numbers.
# Returns each chain's number and length.
proc stitch_scan_groups {groups in_port out_port {last_barred {}}} {
    set first 0
    set lengths {}
    foreach {clock chains} $groups {
        lappend lengths {*}[stitch_scan_chains $chains $in_port $out_port [scan_flops $clock] $first $last_barred]
        incr first $chains
    }
    return $lengths
}

# Moves an output port onto the last flop's net. Where the RTL tied the
# output low, the tie cell goes when nothing else reads it.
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
        return
    }

    # A net that a macro drives keeps the port's name from synthesis, which
    # in a SPEF or SDC would read as the port's net, so it is renamed
    # (scan_out[0] becomes scan_out_0_head).
    if {[$old getName] eq [$bterm getName]} {
        $old rename "[string map {[ _ ] {}} [$bterm getName]]_head"
    }
}
