# ahvaz_sdm scan shift mode (times in ps, loads in fF)

# clocks
# clk_corr's functional period, which bounds the crossings below: the
# mission grade's 889 ps, or the period that CLK_CORR_PERIOD gives (the
# 1.25 GHz grade's 800 ps), from the sign-off configuration's mode variables
# or the layout flow's environment
set clk_corr_func_period [expr {[info exists ::env(CLK_CORR_PERIOD)] ? $::env(CLK_CORR_PERIOD) : 889}]
create_clock -name clk_corr -period 10000 [get_ports clk_corr]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk_corr pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_corr pclk}]

# Scan shift is on throughout this mode, so the scan muxes pass the chains only.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their own delays carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# port delays
# Both clocks shift at 100 MHz, and every port gives 40% of the period to
# the outside, as the tile does. Chain 7 holds the pclk registers, so its
# ports are timed with APB.
source /opt/signoff/sdc.tcl
set corr_outside [at_mean_arrival clk_corr]
set apb_outside [at_mean_arrival pclk]
set port_budget 4000

# clk_corr ports
set corr_inputs [get_ports {sample_valid sample_lower[*] sample_upper[*] metric_ready mem_wr_in[*]
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set corr_outputs [get_ports {metric_valid metric_data[*] mem_wr_out[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$corr_outside -max $port_budget $corr_inputs
set_input_delay {*}$corr_outside -min 0 $corr_inputs
set_output_delay {*}$corr_outside -max $port_budget $corr_outputs
set_output_delay {*}$corr_outside -min 0 $corr_outputs

# pclk ports
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb_outside -max $port_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $port_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# The clocks are asynchronous and meet only in the APB bridge (handshake, held address and data, and
# the view of each side's reset). Each crossing is held to one clk_corr period of wire and logic, which
# keeps the held bus settled before its synchronised request is seen, and has no hold check.
set_max_delay $clk_corr_func_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_corr]
set_max_delay $clk_corr_func_period -ignore_clock_latency -from [get_clocks clk_corr] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_corr]
set_false_path -hold -from [get_clocks clk_corr] -to [get_clocks pclk]

# The resets are asynchronous and go straight into their two-flop synchronisers. Each is given its
# own clock only so that its path is searched, its wire is held to one clk_corr period, and it has
# no hold check.
set_input_delay 0 -clock clk_corr [get_ports rst_corr_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay $clk_corr_func_period -ignore_clock_latency -from [get_ports {rst_corr_n presetn}]
set_false_path -hold -from [get_ports {rst_corr_n presetn}]
