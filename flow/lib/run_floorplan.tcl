# Floorplan stage: die, rows, pins, taps, power grid and the scan flop swap

source flow/lib/start.tcl

read_block_lefs $flavours
read_block_liberty $corner $flavours
read_verilog $build/synth.v
link_design $block
read_constraints constraints/$block.func.sdc
set_block_rc
set_dont_use $dont_use

source flow/$block/floorplan.tcl

swap_scan_flops $scan_flops $scan_enable

source flow/$block/pdn.tcl

check_supplies
report_stage floorplan
save_stage floorplan
