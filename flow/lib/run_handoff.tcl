# Hand-off netlist of a routed block, for the level above and for flat
# timing across the hierarchy. Its parasitics come from extract_handoff.tcl.

source flow/lib/start.tcl
load_stage final

write_verilog $build/final.v
