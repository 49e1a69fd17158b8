# corr_tile, functional mode (times in ps, loads in fF)

# clk_corr
# clk_corr's functional period: the mission grade's 889 ps, or the period
# that CLK_CORR_PERIOD gives (the 1.25 GHz grade's 800 ps), from the sign-off
# configuration's mode variables or the layout flow's environment
set clk_corr_period [expr {[info exists ::env(CLK_CORR_PERIOD)] ? $::env(CLK_CORR_PERIOD) : 889}]
create_clock -name clk_corr -period $clk_corr_period [get_ports clk_corr]
set_clock_uncertainty -setup 27 [get_clocks clk_corr]
set_clock_uncertainty -hold 8 [get_clocks clk_corr]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# mode
# Scan shift is timed in its own mode at 10 ns. Here the enable is held low,
# so the scan inputs of the flops and the clock gates' test pins are not
# timed at the functional period.
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# port budgets
# The top's broadcast, configuration and drain registers stand in the spine
# right at the tile pins. An input gets 40% of the period (356 ps at 889 ps) outside the
# tile for the spine register's clock to output (about 130 ps for a scan flop
# at SS), its buffer and the short wire to the pin. That leaves 533 ps, less
# uncertainty and setup, to the first register inside. An output is needed
# 356 ps before the edge for the same wire and the setup of the spine register.
# The minimum delays are 0 because the spine registers may sit at the pins.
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
