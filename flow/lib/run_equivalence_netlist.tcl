# Equivalence netlist of a block's final database, for a proof against the
# RTL after a functional ECO

source flow/lib/start.tcl
load_stage final

# The final database holds the scan outputs' nets dont_touch, and the
# netlist is written without those ports.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "$scan_out\\\[*" [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 0
    }
}
write_equivalence_netlist $build/final_equiv.v
