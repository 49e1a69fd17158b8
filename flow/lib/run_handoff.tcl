# Hand-off netlist and parasitics of a routed block, for the level above and
# for flat timing across the hierarchy

source flow/lib/start.tcl
load_stage final

write_verilog $build/final.v

set_extraction_rules_file [kit_dir]/rcx_patterns.rules
extract_parasitics
write_spef $build/final.spef
