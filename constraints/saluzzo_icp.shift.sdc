# Scan shift mode at 100 MHz. Times in ps, capacitance in fF.

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift is on, so every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports dft_scan_en]
# Test mode is on, so both reset pins bypass their synchronizers and act at once
set_case_analysis 1 [get_ports dft_test_mode]
# The tester holds the core reset released while it shifts, so no reset path is timed here
set_case_analysis 1 [get_ports rst_n]
# Same for the configuration reset, which in test mode also reaches the clk flops it resets
set_case_analysis 1 [get_ports cfg_rst_n]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical timing view only, so their own delays carry 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_outputs]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl

# CORE CLOCK PORTS
set core [at_mean_arrival clk]
set core_inputs [get_ports {surfel_valid surfel_last surfel_data[*] pixel_* rst_n dft_scan_en dft_test_mode cfg_rst_n dft_scan_in[0] dft_scan_in[1] dft_scan_in[2] dft_scan_in[3] dft_scan_in[4] dft_scan_in[5] dft_scan_in[6]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {surfel_ready map_ready pair_* dft_scan_out[0] dft_scan_out[1] dft_scan_out[2] dft_scan_out[3] dft_scan_out[4] dft_scan_out[5] dft_scan_out[6]}]
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# CONFIGURATION CLOCK PORTS
# The test controls and cfg_rst_n reach flops of both clocks, so they carry a second delay on cfg_clk.
set config [at_mean_arrival cfg_clk]
set config_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] dft_scan_in[7]}]
set_input_delay {*}$config -max 2000 $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set dual_clock_inputs [get_ports {dft_scan_en dft_test_mode cfg_rst_n}]
set_input_delay {*}$config -max 2000 -add_delay $dual_clock_inputs
set_input_delay {*}$config -min 0 -add_delay $dual_clock_inputs
set config_outputs [get_ports {reg_ack reg_rdata[*] dft_scan_out[7]}]
set_output_delay {*}$config -max 2000 $config_outputs
set_output_delay {*}$config -min 0 $config_outputs

# CLOCK CROSSINGS
# The clocks stay asynchronous in shift and no chain mixes them. Paths between them are the register
# port's synchronized levels and held words, bounded as in functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Same bound toward cfg_clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Same for the other direction
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
