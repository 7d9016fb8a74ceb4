# Functional mode. Times in ps, capacitance in fF.

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift is off, so every scan flop takes its functional data and every clock gate follows its enable
set_case_analysis 0 [get_ports dft_scan_en]
# Test mode is off, so both resets pass their synchronizers
set_case_analysis 0 [get_ports dft_test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical timing view only, so their own delays carry 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_outputs]
set_load 4 [get_ports {surfel_ready map_ready}]
set_load 15 [get_ports pair_*]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl

# CORE CLOCK: WEST EDGE
set core [at_mean_arrival clk]
set west_inputs [get_ports {surfel_valid surfel_last surfel_data[*] pixel_*}]
set_input_delay {*}$core -max 400 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set west_outputs [get_ports {surfel_ready map_ready}]
set_output_delay {*}$core -max 400 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# CORE CLOCK: EAST EDGE
set east_outputs [get_ports pair_*]
set_output_delay {*}$core -max 500 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# CONFIGURATION CLOCK: REGISTER PORT
set config [at_mean_arrival cfg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$config -max 1800 $register_inputs
set_input_delay {*}$config -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$config -max 1800 $register_outputs
set_output_delay {*}$config -min 0 $register_outputs

# TEST PORTS
# Chains 0 to 6 hold clk flops and chain 7 the cfg_clk flops.
set test_controls [get_ports {dft_scan_en dft_test_mode}]
set_input_delay {*}$core -max 500 $test_controls
set_input_delay {*}$core -min 0 $test_controls
set_input_delay {*}$config -max 500 -add_delay $test_controls
set_input_delay {*}$config -min 0 -add_delay $test_controls
set core_scan_inputs [get_ports {dft_scan_in[0] dft_scan_in[1] dft_scan_in[2] dft_scan_in[3] dft_scan_in[4] dft_scan_in[5] dft_scan_in[6]}]
set_input_delay {*}$core -max 500 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$config -max 500 [get_ports {dft_scan_in[7]}]
set_input_delay {*}$config -min 0 [get_ports {dft_scan_in[7]}]
set core_scan_outputs [get_ports {dft_scan_out[0] dft_scan_out[1] dft_scan_out[2] dft_scan_out[3] dft_scan_out[4] dft_scan_out[5] dft_scan_out[6]}]
set_output_delay {*}$core -max 500 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$config -max 500 [get_ports {dft_scan_out[7]}]
set_output_delay {*}$config -min 0 [get_ports {dft_scan_out[7]}]

# CLOCK CROSSINGS
# Only the register port crosses: its request and acknowledge levels pass two-flop synchronizers. The
# address and write data are held from before the request level rises until a cfg_clk cycle after it
# falls, and the read data while the acknowledge level is up. A 1 ns bound on every path between the
# clocks keeps the held words settled long before the synchronized level reads them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Same bound toward cfg_clk, for the acknowledge level and the held read data
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# The clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Same for the other direction
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# RESET PINS
# Both reset pins are asynchronous and, with test mode off, reach only the first stage of their reset
# synchronizers. Each counts from its own domain's clock so that its path is timed at all, and the
# bound below replaces that check with the same 1 ns as the clock crossings.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$config 0 [get_ports cfg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# No hold check from an asynchronous pin
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
