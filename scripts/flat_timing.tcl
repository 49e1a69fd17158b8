# Flat timing of the top with every tile's own netlist and parasitics in
# place of its timing view, one mode and corner a session (FLAT_MODE,
# FLAT_CORNER) at one speed grade (FLAT_GRADE, with its CLK_CORR_PERIOD).
# Fails on negative setup or hold slack, or on a net that the parasitics
# leave out.

source flow/lib/kit.tcl
source flow/lib/hooks.tcl
source flow/ahvaz_sdm/setup.tcl
set_thread_count $::env(THREADS)

set mode $::env(FLAT_MODE)
set view_corner $::env(FLAT_CORNER)
set grade [expr {[info exists ::env(FLAT_GRADE)] ? $::env(FLAT_GRADE) : {}}]
set check "check flat-timing $grade $mode $view_corner"
if {$grade eq "" || ![info exists ::env(CLK_CORR_PERIOD)]} {
    puts "$check: FAIL FLAT_GRADE and CLK_CORR_PERIOD must be set"
    exit 1
}
set top_build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]/ahvaz_sdm
set tile_build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]/corr_tile

# kit and SRAM views, not the tile's own
read_kit_lefs $flavours
foreach lef [macro_lefs] {
    if {![string match *corr_tile* $lef]} {
        read_lef $lef
    }
}
read_kit_liberty $view_corner $flavours
foreach lib [macro_liberty $view_corner] {
    if {![string match *corr_tile* $lib]} {
        read_liberty $lib
    }
}

# both levels' netlists, linked into one hierarchy
read_verilog $tile_build/final.v
read_verilog $top_build/final.v
link_design -hier ahvaz_sdm

set top_spef $top_build/final.spef
if {[info exists ::env(FLAT_TOP_SPEF)]} {
    set top_spef $::env(FLAT_TOP_SPEF)
}
read_spef $top_spef
# The hierarchical link gives each copy of the tile a module of its own
# (corr_tile_u_tile_1 and so on).
set tiles {}
for {set index 0} {$index < 12} {incr index} {
    set tile [get_cells -quiet u_tile_$index]
    if {[llength $tile] == 1 && [string match corr_tile* [get_property $tile ref_name]]} {
        lappend tiles $tile
    }
}
if {[llength $tiles] != 12} {
    puts "$check: FAIL found [llength $tiles] tiles, not 12"
    exit 1
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_build/final.spef
}

set clock_tree_built 1
set sdc constraints/ahvaz_sdm.$mode.sdc
if {[info exists ::env(FLAT_SDC)]} {
    set sdc $::env(FLAT_SDC)
}
source $sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk_corr] period]
if {$mode eq "func" && $sdc eq "constraints/ahvaz_sdm.func.sdc" && abs($period - $::env(CLK_CORR_PERIOD)) > 0.01} {
    puts "$check: FAIL clk_corr has a period of $period ps, not the grade's $::env(CLK_CORR_PERIOD) ps"
    exit 1
}

# every loaded net must carry parasitics
# Synthesis leaves some outputs unconnected (an adder's CON where only SN
# is used), and extraction writes no parasitics for a net without a load,
# so drivers whose net has no other pin are left out of the count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "$check: FAIL the annotation report could not be read"
    exit 1
}
set unannotated 0
set unloaded 0
set section none
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section unannotated
        continue
    } elseif {[regexp {^Found} $line]} {
        set section other
        continue
    }
    set name [string trim $line]
    if {$section ne "unannotated" || $name eq ""} {
        continue
    }
    # An input port drives its net from outside, so every pin on that net is
    # a load, where a driving pin counts itself among its net's pins. The
    # timer gives no net of a port, so the port's net is found by its name.
    set pin [get_pins -quiet $name]
    set own_pins 1
    if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
        set net [get_nets -quiet $name]
        set own_pins 0
        if {[llength $net] != 1} {
            puts "$check: FAIL no net of the unannotated input port $name"
            exit 1
        }
    } else {
        puts "$check: FAIL unannotated driver $name not found"
        exit 1
    }
    if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net]] > $own_pins} {
        incr unannotated
        if {$unannotated <= 20} {
            puts "flat-timing: no parasitics on the loaded net of $name"
        }
    } else {
        incr unloaded
    }
}
if {$unannotated + $unloaded != $listed} {
    puts "$check: FAIL read $unannotated loaded and $unloaded unloaded drivers of $listed listed"
    exit 1
}
puts "flat-timing: $listed drivers without parasitics, $unloaded of them with no load"

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set verdict PASS
if {$setup < 0 || $hold < 0 || $unannotated > 0 || $partial > 0} {
    set verdict FAIL
}
puts [format "%s: %s setup %.1f ps hold %.1f ps, %d loaded nets without parasitics" \
    $check $verdict $setup $hold [expr {$unannotated + $partial}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
