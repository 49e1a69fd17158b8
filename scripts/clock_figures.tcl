# Clock insertion delay and skew of a routed level at one corner

source flow/lib/start.tcl

set view_corner $::env(CLOCK_CORNER)
set database $build/final.odb
if {[info exists ::env(CLOCK_DB)]} {
    set database $::env(CLOCK_DB)
}
set report $::env(CLOCK_REPORT)

proc give_up {reason} {
    puts "check clock-figures $::block $::view_corner: FAIL $reason"
    exit 1
}

# Count, minimum, mean, maximum and spread of a list of pins and their
# arrivals, with the earliest and the latest pin
proc spread {items} {
    set items [lsort -real -index 1 $items]
    set arrivals [lmap item $items {lindex $item 1}]
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list [llength $arrivals] $low $mean $high [expr {$high - $low}] \
        [lindex $items 0 0] [lindex $items end 0]]
}

# One line of the report
proc figure_line {group clock items} {
    return [format "%-20s %-9s %6d %8.1f %8.1f %8.1f %8.1f  %s  %s" $group $clock {*}[spread $items]]
}

# Arrival of the rising clock edge at a clock pin, in ps, with the pin
proc rise_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        give_up "no clock arrives at [get_full_name $pin]"
    }
    return [list [get_full_name $pin] $arrival]
}

# views at one corner, layout and extracted wires
if {[catch {
    read_block_liberty $view_corner $flavours
    read_db $database
    read_constraints constraints/$block.func.sdc
    set_extraction_rules_file [kit_dir]/rcx_patterns.rules
    layout_extract
} message]} {
    give_up $message
}
set_propagated_clock [all_clocks]

# The figures are nominal at the corner: the constraints' on-chip derates
# would add 5% to the late arrivals and take 5% off the early ones.
unset_timing_derate

set top [ord::get_db_block]
set macro_instances [dict create]
foreach inst [$top getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict lappend macro_instances [$master getName] [$inst getName]
    }
}
foreach master [dict keys $macro_instances] {
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
        give_up "no timing view of $master at $view_corner"
    }
}

# The one pin of a cell that the timer takes as a register clock or, for a
# clock gate, as a clock
proc clock_pin {cell property} {
    set pins {}
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin $property]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] != 1} {
        give_up "[get_full_name $cell] has [llength $pins] clock pins"
    }
    return [lindex $pins 0]
}

# Clock of a clock pin, by name
proc clock_of {pin} {
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {[llength $clocks] != 1} {
        give_up "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    return [lindex $clocks 0]
}

set clock_ports [lsort -unique [lmap clock [all_clocks] {
    get_full_name [lindex [get_property $clock sources] 0]}]]

# port registers: the cells that capture an input port's paths or launch an
# output port's, through arcs that the constraints leave enabled. The scan
# ports carry no function in this mode, so their registers are given apart.
proc port_kind {port} {
    set name [get_full_name $port]
    if {[string match "$::scan_in\\\[*" $name] || [string match "$::scan_out\\\[*" $name] || $name eq $::scan_enable} {
        return scan_port
    }
    return port
}

set port_cells [dict create]
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
        continue
    }
    foreach cell [get_fanout -from $port -flat -only_cells -endpoints_only -trace_arcs enabled] {
        dict set port_cells [get_full_name $cell] [port_kind $port] 1
    }
}
foreach port [all_outputs] {
    foreach cell [get_fanin -to $port -flat -only_cells -startpoints_only -trace_arcs enabled] {
        dict set port_cells [get_full_name $cell] [port_kind $port] 1
    }
}

set registers [dict create]
foreach cell [all_registers] {
    dict set registers [get_full_name $cell] 1
}

# Macros on port paths are left to their own figures below. A clock gate
# that a port enables stands upstream in the tree, so it is given apart.
set groups [dict create]
set gates [dict create]
set skipped 0
dict for {name kinds} $port_cells {
    # a path between two ports
    if {$name eq ""} {
        continue
    }
    set inst [$top findInst $name]
    if {$inst eq "NULL"} {
        give_up "port path end $name is no instance of the layout"
    }
    if {[[$inst getMaster] isBlock]} {
        incr skipped
        continue
    }
    set cell [get_cells $name]
    if {[dict exists $registers $name]} {
        set pin [clock_pin $cell is_register_clock]
        foreach kind [dict keys $kinds] {
            dict lappend groups [list $kind [clock_of $pin]] [rise_arrival $pin]
        }
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set pin [clock_pin $cell is_clock]
        dict lappend gates [clock_of $pin] [rise_arrival $pin]
    } else {
        give_up "port path end $name is neither a register nor a clock gate"
    }
}

set lines {}
lappend lines [format "%-20s %-9s %6s %8s %8s %8s %8s  %s  %s" group clock pins min mean max skew earliest latest]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {![dict exists $groups [list port $clock]]} {
        give_up "no port register of clock $clock"
    }
    lappend lines [figure_line port_registers $clock [dict get $groups [list port $clock]]]
    if {[dict exists $groups [list scan_port $clock]]} {
        lappend lines [figure_line scan_port_registers $clock [dict get $groups [list scan_port $clock]]]
    }
}
dict for {clock arrivals} $gates {
    lappend lines [figure_line port_clock_gates $clock $arrivals]
}

# every register of the level, by clock
set all [dict create]
foreach cell [all_registers] {
    if {[[[$top findInst [get_full_name $cell]] getMaster] isBlock]} {
        continue
    }
    set pin [clock_pin $cell is_register_clock]
    dict lappend all [clock_of $pin] [rise_arrival $pin]
}
dict for {clock arrivals} $all {
    lappend lines [figure_line all_registers $clock $arrivals]
}

# Macro clock pins. Each tile's pin arrival is added to the tile's own
# insertion at the same corner, read from the tile's figures.
set tile_lines {}
dict for {master instances} $macro_instances {
    set arrivals {}
    foreach name [lsort -dictionary $instances] {
        set pin [clock_pin [get_cells $name] is_clock]
        set item [rise_arrival $pin]
        lappend arrivals $item
        if {$master eq "corr_tile"} {
            lappend tile_lines [list $name [lindex $item 1]]
        }
    }
    set clock [clock_of $pin]
    lappend lines [figure_line ${master}_pins $clock $arrivals]
}

if {[llength $tile_lines] > 0} {
    set figures $::env(CLOCK_TILE_FIGURES)
    if {![file readable $figures]} {
        give_up "no tile figures $figures"
    }
    set channel [open $figures]
    set text [read $channel]
    close $channel
    set number {(-?[0-9.]+)}
    if {![regexp -line "^all_registers\\s+clk_corr\\s+\\d+\\s+$number\\s+$number\\s+$number\\s+$number\\s" $text -> low mean high skew]
        || ![regexp -line "^corner (\\S+)\$" $text -> tile_corner] || $tile_corner ne $view_corner} {
        give_up "the tile figures $figures give no registers at $view_corner"
    }
    lappend lines ""
    lappend lines [format "%-12s %8s %8s %8s %8s %8s" tile pin flop_min flop_mean flop_max skew]
    set flop_low {}
    set flop_high {}
    foreach item $tile_lines {
        lassign $item name arrival
        lappend flop_low [expr {$arrival + $low}]
        lappend flop_high [expr {$arrival + $high}]
        lappend lines [format "%-12s %8.1f %8.1f %8.1f %8.1f %8.1f" $name $arrival \
            [expr {$arrival + $low}] [expr {$arrival + $mean}] [expr {$arrival + $high}] $skew]
    }
    set whole [expr {[tcl::mathfunc::max {*}$flop_high] - [tcl::mathfunc::min {*}$flop_low]}]
    lappend lines [format "tile flops: %.1f to %.1f ps, skew %.1f ps over %d tiles (tile insertion %.1f to %.1f ps)" \
        [tcl::mathfunc::min {*}$flop_low] [tcl::mathfunc::max {*}$flop_high] $whole [llength $tile_lines] $low $high]
}

set channel [open $report w]
puts $channel "block $block"
puts $channel "corner $view_corner"
puts $channel "layout $database"
puts $channel "arrival of the rising clock edge at clock pins, ps from the clock port, without on-chip derates"
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "check clock-figures $block $view_corner: PASS [dict size $port_cells] port path ends, $skipped of them macros, written to $report"
