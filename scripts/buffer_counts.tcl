# Hold cells and repair buffers of a routed level, and at the top the buffers
# between each crossing-bus third-stage flop and its mem_wr_out port

source flow/lib/start.tcl

set database $build/final.odb
if {[info exists ::env(BUFFER_DB)]} {
    set database $::env(BUFFER_DB)
}
set report $::env(BUFFER_REPORT)

proc give_up {reason} {
    puts "check buffer-counts $::block: FAIL $reason"
    exit 1
}

read_db $database
set top [ord::get_db_block]

# cells by the repair that added them, from the names it gives them
set kinds {hold load_slew max_length rebuffer split input output clkbuf}
set counts [dict create]
set areas [dict create]
foreach kind $kinds {
    dict set counts $kind 0
    dict set areas $kind 0.0
}
foreach inst [$top getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    foreach kind $kinds {
        if {[string match $kind* [$inst getName]]} {
            dict incr counts $kind
            dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / 1e6}]
            break
        }
    }
}
if {[dict get $counts clkbuf] == 0} {
    give_up "no clock buffer in $database, so the names are not the flow's"
}

set out [open $report w]
puts $out "block $block"
puts $out "layout $database"
puts $out [format "%-12s %7s %9s" cells count area_um2]
foreach kind $kinds {
    puts $out [format "%-12s %7d %9.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}

# Buffers on the way from net to the named port, through buffers alone;
# -1 where the port is not reached. Side branches, such as the scan input
# of the next flop, are passed by.
proc buffers_to_port {net port depth} {
    if {$net eq "NULL" || $depth > 40} {
        return -1
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return $depth
        }
    }
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {![$iterm isInputSignal] || !([string match BUF* $master] || [string match HB* $master])} {
            continue
        }
        set found [buffers_to_port [[$cell findITerm Y] getNet] $port [expr {$depth + 1}]]
        if {$found >= 0} {
            return $found
        }
    }
    return -1
}

# crossing bus: buffers from each third-stage flop's QN to its port
if {$block eq "ahvaz_sdm"} {
    set strings {}
    for {set bit 0} {$bit < 288} {incr bit} {
        set flop [$top findInst "u_crossing.u_stage3_bit\\\[$bit\\\].u_flop"]
        if {$flop eq "NULL"} {
            give_up "no third-stage flop for bit $bit"
        }
        set buffers [buffers_to_port [[$flop findITerm QN] getNet] "mem_wr_out\[$bit\]" 0]
        if {$buffers < 0} {
            give_up "mem_wr_out\[$bit\] is not reached from its third-stage flop through buffers alone"
        }
        lappend strings $buffers
    }
    set histogram [dict create]
    foreach count $strings {
        dict incr histogram $count
    }
    puts $out [format "crossing stage 3 to mem_wr_out: %d bits, %d to %d buffers, mean %.2f" 288 \
        [tcl::mathfunc::min {*}$strings] [tcl::mathfunc::max {*}$strings] \
        [expr {[tcl::mathop::+ {*}$strings] / 288.0}]]
    foreach count [lsort -integer [dict keys $histogram]] {
        puts $out [format "  %2d buffers: %3d bits" $count [dict get $histogram $count]]
    }
}
close $out
puts "check buffer-counts $block: PASS [dict get $counts hold] hold cells, report $report"
