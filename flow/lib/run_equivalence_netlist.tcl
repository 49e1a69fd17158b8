# Equivalence netlist of a block's final database, for a proof against the
# RTL after a functional ECO

source flow/lib/start.tcl
load_stage final
write_equivalence_netlist $build/final_equiv.v
