# mxu_tile, scan capture mode (times in ps, loads in fF)

# test clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load, as the top sets them for every tile port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan enable is timed as an input of the test clock, without case analysis,
# so both the scan and the functional inputs of every flop are timed. It
# reaches every scan mux and clock gate of the tile and gets half the test
# period before the edge.
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_input_delay {*}$outside -min 50 [get_ports scan_en]

# scan chains, as in shift
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 50 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports keep their functional budgets
set data_inputs [get_ports {act_valid act_data[*] wt_data[*] wt_load[*] wt_swap}]
set_input_delay {*}$outside -max 600 $data_inputs
set_input_delay {*}$outside -min 50 $data_inputs
set control_inputs [get_ports {enable rst}]
set_input_delay {*}$outside -max 500 $control_inputs
set_input_delay {*}$outside -min 50 $control_inputs
set_output_delay {*}$outside -max 550 [get_ports {psum[*]}]
set_output_delay {*}$outside -min 0 [get_ports {psum[*]}]
