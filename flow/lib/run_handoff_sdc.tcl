# Reference registers of the port budgets at one corner (HANDOFF_CORNER),
# found by OpenROAD on the final layout with the hand-off parasitics, as the
# sign-off times it. Writes one line a clock to
# build/BLOCK/handoff_sdc/CORNER.picks: the clock, the register's clock pin
# and the mean arrival in ps.

source flow/lib/kit.tcl
set block $::env(BLOCK)
set build [expr {[info exists ::env(BUILD)] ? "$::env(BUILD)/$block" : "build/$block"}]
source flow/$block/setup.tcl
set view_corner $::env(HANDOFF_CORNER)

# The registers are found in the functional mode and serve every mode,
# because the tree is the same in all of them. With scan_en held at 1, the
# condition on the falling arc of the kit's clock gates is always true, and
# OpenSTA then turns off their unconditional arc, which carries the rising
# edge. A search in the shift mode would see every gated register clocked
# by the falling edge alone.
set mode [lindex $modes 0]

# A corner without macro views in the setup (the top at TT) takes the
# tile's view at that corner and the SRAMs' only view.
proc handoff_macro_liberty {corner} {
    if {![info exists ::macro_liberty] || [dict exists $::macro_liberty $corner]} {
        return [macro_liberty $corner]
    }
    set first [lindex $::corners 0]
    set files {}
    foreach lib [macro_liberty $first] {
        regsub "_$first.lib\$" $lib "_$corner.lib" lib
        if {![file exists $lib]} {
            error "handoff: no macro view $lib at $corner"
        }
        lappend files $lib
    }
    return $files
}

read_block_lefs $flavours
foreach lib [concat [kit_liberty $view_corner $flavours] [handoff_macro_liberty $view_corner]] {
    read_liberty $lib
}
read_def $build/final.def

# The parasitics are read before and after the constraints, because the
# constraints ask for arrivals while they are read.
read_spef $build/final.spef
set clock_tree_built 1
source constraints/$block.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# The SDC keeps what at_mean_arrival gave it in its own variables.
set found {}
foreach name [info globals] {
    if {[array exists ::$name] || ![string is list [set ::$name]]} {
        continue
    }
    set words [set ::$name]
    if {[llength $words] == 4 && [lindex $words 0] eq "-clock" && [lindex $words 2] eq "-reference_pin"} {
        dict set found [lindex $words 1] [get_full_name [lindex $words 3]]
    }
}

set folder $build/handoff_sdc
file mkdir $folder
set picks [open $folder/$view_corner.picks w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {![dict exists $found $clock]} {
        continue
    }
    set pin [dict get $found $clock]
    set mean [mean_clock_arrival $clock]
    puts "handoff: $mode $view_corner $clock $pin mean [format %.2f $mean] ps"
    puts $picks [list $clock $pin [format %.2f $mean]]
}
close $picks
