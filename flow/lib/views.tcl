# Saving and loading stages

# Writes the database and a DEF of a stage into the block's build folder
proc save_stage {stage} {
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
}

# Reads a saved stage with the kit's and the macros' Liberty, the functional
# constraints and the cells barred from use, none of which the database keeps
proc load_stage {stage} {
    read_block_liberty $::corner $::flavours
    read_db $::build/$stage.odb
    read_constraints constraints/$::block.func.sdc
    set_block_rc
    set_dont_use $::dont_use
}

# Writes the session's netlist for the equivalence proof, without tap cells
# and without the scan outputs, which the RTL ties low. This removes the
# scan output ports, so it comes after the stage is saved.
proc write_equivalence_netlist {file} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        if {[string match "$::scan_out\\\[*" [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
    write_verilog -remove_cells [list $::tap_master] $file
}
