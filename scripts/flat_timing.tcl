# Flat timing of the top with every tile's own netlist and parasitics in
# place of its timing view, one mode and corner a session (FLAT_MODE,
# FLAT_CORNER) at one speed grade (FLAT_GRADE, with its CLK_CORR_PERIOD),
# in the static timer that the sign-off's timing uses. Fails on negative
# setup or hold slack, or on a net that the parasitics leave out.
#
# The constraints are the top's hand-off SDC of the grade, mode and corner,
# whose port budgets count from the register that the top's own constraints
# take as the reference after the tree. Recomputed on the flat netlist, the
# mean clock arrival would count the tiles' registers too and move the
# reference, so that the ports would be timed to other budgets than those
# that the top is signed off and handed off with.

source flow/lib/kit.tcl
source flow/ahvaz_sdm/setup.tcl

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
suppress_msg 1212
foreach lib [concat [kit_liberty $view_corner $flavours] [macro_liberty $view_corner]] {
    if {[string match *corr_tile* $lib]} {
        continue
    }
    if {[string match *_SEQ_* [file tail $lib]]} {
        set lib build/liberty/[file tail $lib]
        if {![file exists $lib]} {
            puts "$check: FAIL no clock gate copy $lib"
            exit 1
        }
    }
    read_liberty $lib
}

# both levels' netlists, linked into one hierarchy
read_verilog $tile_build/final.v
read_verilog $top_build/final.v
link_design ahvaz_sdm

set top_spef $top_build/final.spef
if {[info exists ::env(FLAT_TOP_SPEF)]} {
    set top_spef $::env(FLAT_TOP_SPEF)
}
read_spef $top_spef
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
set sdc $top_build/handoff_sdc/$grade.$mode.$view_corner.sdc
if {[info exists ::env(FLAT_SDC)]} {
    set sdc $::env(FLAT_SDC)
}
if {![file exists $sdc]} {
    puts "$check: FAIL no constraints $sdc"
    exit 1
}
source $sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk_corr] period]
if {$mode eq "func" && ![info exists ::env(FLAT_SDC)] && abs($period - $::env(CLK_CORR_PERIOD)) > 0.01} {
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
