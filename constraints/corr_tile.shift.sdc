# corr_tile, scan shift mode (times in ps, loads in fF)

# clk_corr
set clk_corr_period 10000
create_clock -name clk_corr -period $clk_corr_period [get_ports clk_corr]
set_clock_uncertainty -setup 27 [get_clocks clk_corr]
set_clock_uncertainty -hold 8 [get_clocks clk_corr]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# mode
# Shift holds the scan enable high, so only the chains are timed here. The
# capture cycle is a functional cycle and is covered by the functional mode.
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# port budgets
# The spine registers shift at the same 100 MHz, and the ports keep the
# functional mode's share of 40% of the period on either side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_corr]
set port_budget [expr {round(0.4 * $clk_corr_period)}]

# reset and tile number
set_input_delay {*}$outside -max $port_budget [get_ports {rst_n tile_id*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n tile_id*}]

# sample broadcast
set_input_delay {*}$outside -max $port_budget [get_ports sample_*]
set_input_delay {*}$outside -min 0 [get_ports sample_*]

# configuration bus
set_input_delay {*}$outside -max $port_budget [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max $port_budget [get_ports cfg_rdata*]
set_output_delay {*}$outside -min 0 [get_ports cfg_rdata*]

# drain port
set_output_delay {*}$outside -max $port_budget [get_ports drain_*]
set_output_delay {*}$outside -min 0 [get_ports drain_*]

# scan ports
set_input_delay {*}$outside -max $port_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
