# Reads a hand-off timing model as the timer would, and lists its cells and
# each port into HANDOFF_REPORT, with buses taken bit by bit and each pin's
# capacitance

read_liberty $::env(HANDOFF_LIBERTY)

set report [open $::env(HANDOFF_REPORT) w]
foreach cell [get_lib_cells */*] {
    puts $report "cell [get_name $cell]"
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} {
            puts $report "power [get_name $port] [get_property $port direction]"
        } elseif {[$port is_bus] || [$port is_bundle]} {
            set bits [$port member_iterator]
            while {[$bits has_next]} {
                set bit [$bits next]
                puts $report "pin [get_name $bit] [get_property $bit direction] [get_property $bit capacitance]"
            }
            $bits finish
        } else {
            puts $report "pin [get_name $port] [get_property $port direction] [get_property $port capacitance]"
        }
    }
    $ports finish
}

puts $report "end"
close $report
