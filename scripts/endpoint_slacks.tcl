# Worst slack of every endpoint of a stage at one corner, one line an endpoint

set name "endpoint-slacks"

proc give_up {message} {
    puts "$::name: FAIL $message"
    exit 1
}

# The layout tool reads the stage's database. The plain timer has no
# database reader and reads the final netlist instead, with the same
# parasitics and constraints.
set layout_tool [expr {[info commands read_db] ne ""}]
if {$layout_tool} {
    source flow/lib/start.tcl
} else {
    set block $::env(BLOCK)
    set build [expr {[info exists ::env(BUILD)] ? "$::env(BUILD)/$block" : "build/$block"}]
    foreach file {kit rc report hooks} {
        source flow/lib/$file.tcl
    }
    source flow/$block/setup.tcl
}

foreach variable {ENDPOINT_STAGE ENDPOINT_CORNER ENDPOINT_CHECK ENDPOINT_LIST} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        give_up "$variable is not set"
    }
}
set stage $::env(ENDPOINT_STAGE)
set view_corner $::env(ENDPOINT_CORNER)
set check $::env(ENDPOINT_CHECK)
set list $::env(ENDPOINT_LIST)
set mode func
set name "$name $block $stage $view_corner $check"

if {![dict exists {setup max hold min} $check]} {
    give_up "ENDPOINT_CHECK is '$check', not setup or hold"
}
if {$view_corner ni $corners} {
    give_up "$block has no corner $view_corner"
}
switch $stage {
    global_route {
        if {!$layout_tool} {
            give_up "the plain timer cannot read the global routes"
        }
        set inputs [list $build/global_route.odb]
    }
    final {
        set inputs [list [expr {$layout_tool ? "$build/final.odb" : "$build/final.v"}] $build/final.spef]
    }
    default {
        give_up "ENDPOINT_STAGE is '$stage', not global_route or final"
    }
}
foreach file [concat $inputs [macro_liberty $view_corner]] {
    if {![file exists $file]} {
        give_up "no file $file"
    }
}
set sdc constraints/$block.$mode.sdc

if {[catch {
    # One corner's Liberty alone, because the timer mixes the clock
    # latencies of several corners in one session.
    read_block_liberty $view_corner $flavours

    if {$stage eq "global_route"} {
        # The database keeps the guides of the stage's last, incremental
        # route, which the detailed router starts from, and the estimate is
        # made on them. A new route of the repaired top came out otherwise,
        # since the router weighs nets by their slack, and put the worst
        # setup slack at SS at -9.6 ps where the stage had +15.6 ps.
        read_db $build/global_route.odb
        set guided 0
        foreach net [[ord::get_db_block] getNets] {
            if {[llength [$net getGuides]] > 0} {
                incr guided
            }
        }
        if {$guided == 0} {
            error "no routing guides in $build/global_route.odb"
        }

        # The constraints come first, as the stage loads them, since the
        # estimate prices the clock nets by the clock layers. They are read
        # again on the estimate, because they ask for clock arrivals while
        # they are read.
        set clock_tree_built 1
        read_constraints $sdc
        set_propagated_clock [all_clocks]
        set_block_rc
        estimate_parasitics -global_routing
        read_constraints $sdc
        set_propagated_clock [all_clocks]
        estimate_parasitics -global_routing
    } else {
        if {$layout_tool} {
            read_db $build/final.odb
        } else {
            read_verilog $build/final.v
            link_design $block
        }
        read_spef $build/final.spef
        set clock_tree_built 1
        read_constraints $sdc
        set_propagated_clock [all_clocks]
        read_spef $build/final.spef
    }

    # the kit's Liberty gives times in ps
    set unit [sta::unit_scale time]
    if {abs($unit - 1e-12) > 1e-15} {
        error "the session's time unit is $unit s, not 1 ps"
    }

    # each endpoint's worst path, over its clocks and edges
    set delay [dict get {setup max hold min} $check]
    set slacks {}
    set kinds {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        set endpoint [get_full_name $pin]
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            error "endpoint $endpoint: slack '$slack'"
        }
        if {[dict exists $slacks $endpoint]} {
            set slack [expr {min($slack, [dict get $slacks $endpoint])}]
        } elseif {[$pin is_top_level_port]} {
            dict incr kinds port
        } elseif {[get_property [$pin instance] is_clock_gate]} {
            dict incr kinds "clock gate [$pin port_name]"
        } elseif {[get_property [$pin instance] is_macro] || [get_property [$pin instance] is_memory]} {
            dict incr kinds "macro [get_property [$pin instance] ref_name]"
        } else {
            dict incr kinds "register [$pin port_name]"
        }
        dict set slacks $endpoint $slack
    }
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
} message]} {
    give_up "the timing session stopped: $message"
}

if {![dict size $slacks]} {
    give_up "no endpoints timed"
}
set least [tcl::mathfunc::min {*}[dict values $slacks]]
if {abs($least - $worst) > 0.001} {
    give_up [format "the endpoints' worst slack %.3f ps is not the session's %.3f ps" $least $worst]
}

set channel [open $list.new w]
foreach endpoint [lsort [dict keys $slacks]] {
    puts $channel [format "%s %.3f" $endpoint [dict get $slacks $endpoint]]
}
close $channel
file rename -force $list.new $list

set counts [lmap {kind count} [lsort -stride 2 -index 0 $kinds] {format "%s %d" $kind $count}]
puts [format "%s: %d endpoints (%s), worst %.3f ps, in %s" $name [dict size $slacks] [join $counts {, }] $worst $list]
