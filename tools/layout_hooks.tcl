# Steps that the layout scripts leave to the place-and-route tool's own
# commands. flow/lib/start.tcl sources this file when the make include names
# it (LAYOUT_HOOKS); flow/lib/hooks.tcl holds the fallbacks in OpenROAD's
# commands for another tool.

# Setup and hold repair on extracted wires after detailed routing. Each
# round extracts, repairs, routes again and undoes a round that made things
# worse. Its design repair stays off, because the caller repairs limits on
# their own nets first, and hold repair pads only the ends that miss the
# hold margin.
proc layout_routed_repair {setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -hold_args {-hold_missed_only} -skip_design
}

# Opens, dead ends and loops in the routed wiring, by metal alone; fails on any
proc layout_check_wiring {} {
    set faults [check_wiring]
    if {$faults != 0} {
        error "wiring: $faults faults"
    }
}

# Extraction that hands the wires to the timer
proc layout_extract {} {
    extract_parasitics -for_timing
}

# Warnings that reading the constraints may give without failing. STA-1556
# says only that a mode has several scenes, each time read_sdc switches
# modes. STA-1122 comes from the first timing update, when the fast
# library's XNOR2 and XOR2 carry an arc that the slow one, which the cells
# link to, does not have. STA-3793 notes inputs of a macro's timing model
# that are tied off (the tiles' numbers), which the model cannot tell apart.
proc layout_tolerated_warnings {} {
    return {STA-1556 STA-1122 STA-3793}
}
