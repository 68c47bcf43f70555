# mxu_tile of the 1.1 GHz grade, functional mode (times in ps, loads in fF)

# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable is held low in functional mode, so the scan multiplexers
# select data and the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# port drive and load, as the top sets them for every tile port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# operand and weight ports
set data_inputs [get_ports {act_valid act_data[*] wt_data[*] wt_load[*] wt_swap}]
set_input_delay {*}$outside -max 600 $data_inputs
set_input_delay {*}$outside -min 50 $data_inputs

# enable and reset
set control_inputs [get_ports {enable rst}]
set_input_delay {*}$outside -max 500 $control_inputs
set_input_delay {*}$outside -min 50 $control_inputs

# partial sums
set_output_delay {*}$outside -max 550 [get_ports {psum[*]}]
set_output_delay {*}$outside -min 0 [get_ports {psum[*]}]

# Scan ports carry nothing in this mode, but are timed so that no port or
# scan-in pin of a flop is left untimed. The lockup latches pass the last bit
# of each chain after the falling edge, so scan_out keeps only 250 ps here.
set_input_delay {*}$outside -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 50 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
