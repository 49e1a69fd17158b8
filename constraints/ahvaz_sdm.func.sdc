# ahvaz_sdm functional mode (times in ps, loads in fF)

# clocks
# clk_corr's functional period: the mission grade's 889 ps, or the period
# that CLK_CORR_PERIOD gives (the 1.25 GHz grade's 800 ps), from the sign-off
# configuration's mode variables or the layout flow's environment
set clk_corr_period [expr {[info exists ::env(CLK_CORR_PERIOD)] ? $::env(CLK_CORR_PERIOD) : 889}]
create_clock -name clk_corr -period $clk_corr_period [get_ports clk_corr]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk_corr pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_corr pclk}]

# Scan shift is off in this mode, so the scan muxes pass functional data only.
set_case_analysis 0 [get_ports scan_en]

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

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set corr_outside [at_mean_arrival clk_corr]
set apb_outside [at_mean_arrival pclk]

# sample stream
set sample_inputs [get_ports {sample_valid sample_lower[*] sample_upper[*]}]
set_input_delay {*}$corr_outside -max 355 $sample_inputs
set_input_delay {*}$corr_outside -min 0 $sample_inputs

# metric stream
set_input_delay {*}$corr_outside -max 310 [get_ports metric_ready]
set_input_delay {*}$corr_outside -min 0 [get_ports metric_ready]
set metric_outputs [get_ports {metric_valid metric_data[*]}]
set_output_delay {*}$corr_outside -max 310 $metric_outputs
set_output_delay {*}$corr_outside -min 0 $metric_outputs

# crossing bus
set_input_delay {*}$corr_outside -max 445 [get_ports {mem_wr_in[*]}]
set_input_delay {*}$corr_outside -min 0 [get_ports {mem_wr_in[*]}]
set_output_delay {*}$corr_outside -max 445 [get_ports {mem_wr_out[*]}]
set_output_delay {*}$corr_outside -min 0 [get_ports {mem_wr_out[*]}]

# scan ports
# They carry no function in this mode, and the chain ends lie anywhere in the
# die, so only 10% of the period is given to the outside. Chain 7 holds the
# pclk registers, so it is timed with APB.
set corr_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set corr_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_budget [expr {round(0.1 * $clk_corr_period)}]
set_input_delay {*}$corr_outside -max $scan_budget $corr_scan_inputs
set_input_delay {*}$corr_outside -min 0 $corr_scan_inputs
set_output_delay {*}$corr_outside -max $scan_budget $corr_scan_outputs
set_output_delay {*}$corr_outside -min 0 $corr_scan_outputs

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan chain 7
set_input_delay {*}$apb_outside -max 1000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# The clocks are asynchronous and meet only in the APB bridge (handshake, held address and data, and
# the view of each side's reset). Each crossing is held to one clk_corr period of wire and logic, which
# keeps the held bus settled before its synchronised request is seen, and has no hold check.
set_max_delay $clk_corr_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_corr]
set_max_delay $clk_corr_period -ignore_clock_latency -from [get_clocks clk_corr] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_corr]
set_false_path -hold -from [get_clocks clk_corr] -to [get_clocks pclk]

# The resets are asynchronous and go straight into their two-flop synchronisers. Each is given its
# own clock only so that its path is searched, its wire is held to one clk_corr period, and it has
# no hold check.
set_input_delay 0 -clock clk_corr [get_ports rst_corr_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay $clk_corr_period -ignore_clock_latency -from [get_ports {rst_corr_n presetn}]
set_false_path -hold -from [get_ports {rst_corr_n presetn}]
