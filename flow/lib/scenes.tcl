# Timing scenes from the clock tree on: every mode at every corner

# Reads a saved stage with the libraries of all corners, one scene for each
# pair of mode and corner (func_SS and so on) and the constraints of each
# mode. Behind the tree, clock_tree_built must be set first.
proc load_stage_scenes {stage} {
    foreach corner $::corners {
        read_block_liberty $corner $::flavours
    }
    read_db $::build/$stage.odb
    foreach mode $::modes {
        set_mode $mode
        foreach corner $::corners {
            define_scene ${mode}_$corner -mode $mode \
                -liberty [concat [kit_liberty $corner $::flavours] [macro_liberty $corner]]
        }
    }
    read_mode_constraints
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        propagate_clocks
    }
    set_block_rc
    set_dont_use $::dont_use
}

# Hold repair to the given margin. The kit's delay cells (hold_cells) give a
# hold string about a quarter of the buffers' cells and area, so they are
# allowed here alone: in other repairs their weak drive would cost slew.
proc repair_hold {margin} {
    if {[info exists ::hold_cells]} {
        unset_dont_use $::hold_cells
    }
    # The top's 8 ps margin took more than the default cap of 20% of the
    # instances (6,461 buffers), and stopped with misses left.
    repair_timing -hold -hold_margin $margin -max_buffer_percent 30
    if {[info exists ::hold_cells]} {
        set_dont_use $::hold_cells
    }
}

# Reads the constraints of every mode, each into its own mode. A block that
# sets untimed_outputs leaves its output ports to sign-off once the tree is
# built (see its setup).
proc read_mode_constraints {} {
    foreach mode $::modes {
        read_constraints constraints/$::block.$mode.sdc $mode
        if {[info exists ::untimed_outputs] && $::untimed_outputs
            && [info exists ::clock_tree_built] && $::clock_tree_built} {
            set_mode $mode
            set_false_path -to [all_outputs]
        }
    }
}

# Propagates the clocks of every mode
proc propagate_clocks {} {
    foreach mode $::modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $::modes 0]
}

# Worst setup and hold slack and setup TNS of every scene, printed as a
# table and written with the worst paths to the stage's timing report
proc report_scenes {stage} {
    set mix [cell_mix]
    print_cell_mix $mix

    set file $::build/$stage.timing.rpt
    set channel [open $file w]
    puts $channel [format "%-10s %10s %10s %10s" scene setup tns hold]
    puts [format "%-10s %10s %10s %10s" scene setup tns hold]
    foreach mode $::modes {
        foreach corner $::corners {
            set scene ${mode}_$corner
            set line [format "%-10s %10.1f %10.1f %10.1f" $scene \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene]]
            puts $line
            puts $channel $line
        }
    }
    close $channel

    foreach mode $::modes {
        foreach corner $::corners {
            set scene ${mode}_$corner
            report_checks -scenes $scene -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
            report_checks -scenes $scene -path_delay min -group_path_count 3 -digits 1 >> $file
            report_clock_skew -scenes $scene -digits 1 >> $file
            report_clock_latency -scenes $scene -digits 1 >> $file
        }
    }
    return $mix
}
