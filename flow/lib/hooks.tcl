# Steps that a place-and-route tool may do with commands of its own. The
# tool's include in tools/ can name a file (LAYOUT_HOOKS) that defines them
# again; these are the same steps in OpenROAD's commands, and stand where no
# such file is named. They are not the ones that made the recorded runs.

# Setup and hold repair after detailed routing, on extracted wires: an
# incremental round of placement repair and routing. Limits are the
# caller's to repair first.
proc layout_routed_repair {setup_margin hold_margin} {
    layout_extract
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route
}

# OpenROAD has no check of the wiring by metal alone, beyond the router's
# own rule check that the stages run before this step, so the step fails
# rather than pass unchecked.
proc layout_check_wiring {} {
    error "wiring: no wiring check in this tool"
}

# Extraction that the timer reads
proc layout_extract {} {
    extract_parasitics
}

# Message codes that reading the constraints may warn with without failing
proc layout_tolerated_warnings {} {
    return {}
}

# the tool's own definitions
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
