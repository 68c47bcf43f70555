# mxu, scan capture mode (times in ps, loads in fF)

# test clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode hands the ring flops to clk through the clock mux, so the ring
# and core flops share one clock and the paths between them are ordinary
# one-cycle paths here, timed without the asynchronous bounds of the
# functional mode. This is where a capture race between the two trees shows.
set_case_analysis 1 [get_ports test_mode]

# ring_clk is not selected in test mode, so it is held low.
set_case_analysis 0 [get_ports ring_clk]

# port drive and load
if {![info exists ::env(SDC_PORT_DRIVERS)] || $::env(SDC_PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Scan ports, as in shift, so that no port is left untimed. scan_out comes
# from a tile's lockup latch after the falling edge.
set_input_delay {*}$core -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 4500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Scan enable is timed here as an input of the test clock, without case
# analysis. It falls ahead of the capture edge and rises after it, and its
# buffer tree reaches every scan mux and clock gate of both levels, so it
# gets half the test period before the edge. The layouts of every release
# were built with it held low here, as in func, and their stages keep it so
# (SDC_SCAN_ENABLE_HELD = 1), so that they rebuild as released.
if {[info exists ::env(SDC_SCAN_ENABLE_HELD)] && $::env(SDC_SCAN_ENABLE_HELD)} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_input_delay {*}$core -max 5000 [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
}

# token and weight ports, results: their functional budgets
set token_inputs [get_ports {tok_a_valid tok_a_data[*] tok_a_mask[*] tok_a_tag[*] tok_b_valid tok_b_data[*] tok_b_mask[*] tok_b_tag[*]}]
set_input_delay {*}$core -max 400 $token_inputs
set_input_delay {*}$core -min 0 $token_inputs
set_output_delay {*}$core -max 300 [get_ports {tok_a_ready tok_b_ready}]
set_output_delay {*}$core -min 0 [get_ports {tok_a_ready tok_b_ready}]
set weight_inputs [get_ports {wt_valid wt_data[*] wt_tile[*] wt_swap}]
set_input_delay {*}$core -max 500 $weight_inputs
set_input_delay {*}$core -min 0 $weight_inputs
set_output_delay {*}$core -max 500 [get_ports wt_ready]
set_output_delay {*}$core -min 0 [get_ports wt_ready]
set result_outputs [get_ports {res_valid[*] res_tag[*] res_sum[*]}]
set_output_delay {*}$core -max 400 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# register ring, now on clk
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$core -max 5000 $ring_inputs
set_input_delay {*}$core -min 0 $ring_inputs
set_output_delay {*}$core -max 5000 $ring_outputs
set_output_delay {*}$core -min 0 $ring_outputs

# Both resets come from the tester on clk in test mode, so they are timed as
# ordinary inputs.
set_input_delay {*}$core -max 5000 [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$core -min 0 [get_ports {rst_n ring_rst_n}]
