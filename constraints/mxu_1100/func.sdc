# mxu of the 1.1 GHz grade, functional mode (times in ps, loads in fF)

# Core clock. Synthesis cannot see the floorplan, whose operand, weight and
# configuration wires cross up to 300 um, so the flow gives it an extra setup
# margin for them (SDC_WIRE_MARGIN). Layout and sign-off read 30 ps.
create_clock -name clk -period 909 [get_ports clk]
set wire_margin [expr {[info exists ::env(SDC_WIRE_MARGIN)] ? $::env(SDC_WIRE_MARGIN) : 0}]
set_clock_uncertainty -setup [expr {30 + $wire_margin}] [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Ring clock. It is asynchronous to clk, but the two are not put in clock
# groups, because a group would also drop the bounds on the crossings below.
# A path between them that the bridge does not list is then timed as if the
# clocks were related, so it shows up as a failure instead of passing unseen.
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode is off in functional mode, so the clock mux passes ring_clk to
# the ring flops.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low, so the scan muxes select data and the clock gates follow
# their functional enables.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
# The timing views are written without the drivers (SDC_PORT_DRIVERS = 0),
# because the view writer would count a driver's delay into every arc.
if {![info exists ::env(SDC_PORT_DRIVERS)] || $::env(SDC_PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# token ports
set token_inputs [get_ports {tok_a_valid tok_a_data[*] tok_a_mask[*] tok_a_tag[*] tok_b_valid tok_b_data[*] tok_b_mask[*] tok_b_tag[*]}]
set_input_delay {*}$core -max 400 $token_inputs
set_input_delay {*}$core -min 0 $token_inputs

# The readies leave 300 ps to the feeder, because tok_b_ready is
# combinational from tok_a_valid and both masks.
set token_readies [get_ports {tok_a_ready tok_b_ready}]
set_output_delay {*}$core -max 300 $token_readies
set_output_delay {*}$core -min 0 $token_readies

# Flat timing over both levels counts the budgets from the mean arrival of
# every register, the tiles' too, and left tok_b_ready's path from the
# masks 20 to 30 ps less than the top's own timing did (-15.7 ps flat on
# the flow's extraction where the top's sign-off passed). The layout stages
# aim the readies SDC_READY_MARGIN further, so that both views meet them.
# Sign-off and the own checks read the budget alone.
if {[info exists ::env(SDC_READY_MARGIN)]} {
    set_output_delay {*}$core -max [expr {300 + $::env(SDC_READY_MARGIN)}] $token_readies
}

# weight port
set weight_inputs [get_ports {wt_valid wt_data[*] wt_tile[*] wt_swap}]
set_input_delay {*}$core -max 500 $weight_inputs
set_input_delay {*}$core -min 0 $weight_inputs
set_output_delay {*}$core -max 500 [get_ports wt_ready]
set_output_delay {*}$core -min 0 [get_ports wt_ready]

# result slots
set result_outputs [get_ports {res_valid[*] res_tag[*] res_sum[*]}]
set_output_delay {*}$core -max 400 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# Scan ports carry nothing in this mode, but are timed so that no port is left
# untimed. Every chain starts at ring flops, so scan_in is timed against
# ring_clk. Against clk it would meet ring_clk edges 1 ps apart, since one
# ring period is 11 core periods and 1 ps. scan_out comes from a tile's
# lockup latch, which passes the last bit after the falling edge, so it
# keeps only 100 ps outside.
set_input_delay {*}$ring -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Scan hop between the trees. Each chain's first lockup latch, on the ring
# flops' clock, feeds a core flop's scan input. The hop carries nothing in
# this mode either, and timed as a path between related clocks it would get
# 1 ps, so it is bounded like the bridge's crossings below. The latches
# exist once the chains are stitched, and the bound is set only then.
set ring_lockups [get_cells -quiet scan_lockup_ring_*]
if {[llength $ring_lockups]} {
    set_max_delay 909 -ignore_clock_latency -from $ring_lockups
    # asynchronous hop, no hold check
    set_false_path -hold -from $ring_lockups
}

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Resets. Each pin is asynchronous and drives only the first stage of its own
# domain's reset synchronizer, so its path is bounded to one core period, like
# the synchronizers of the bridge below. The zero input delays only give the
# pins a clock, and the bounds replace the paths that they would time.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

# rst_n into the core reset synchronizer, asynchronous
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_pins u_core_reset_sync.u_sync.stage_first*/D]
# rst_n is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n into the ring reset synchronizer, asynchronous
set_max_delay 909 -ignore_clock_latency -from [get_ports ring_rst_n] \
    -to [get_pins u_ring_reset_sync.u_sync.stage_first*/D]
# ring_rst_n is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports ring_rst_n]

# Bridge synchronizers. A toggle or level that crosses into a two-flop
# synchronizer is bounded to one core period, which is at most one period of
# either destination clock.
set into_core [get_pins {u_ring_bridge.u_sync_request_toggle.stage_first*/D
                         u_ring_bridge.u_sync_mirror_toggle.stage_first*/D
                         u_ring_bridge.u_sync_ring_reset.stage_first*/D}]
set from_ring [get_cells {u_ring_bridge.request_toggle_q*
                          u_ring_bridge.mirror_toggle_q*
                          u_ring_reset_sync.delayed_n*}]
set into_ring [get_pins {u_ring_bridge.u_sync_acknowledge.stage_first*/D
                         u_ring_bridge.u_sync_request_level.stage_first*/D
                         u_ring_bridge.u_sync_snapshot_toggle.stage_first*/D}]
set from_core [get_cells {u_ring_bridge.acknowledge_toggle_q*
                          u_ring_bridge.request_level_q*
                          u_ring_bridge.snapshot_toggle_q*}]

# ring toggles and the ring reset into the core's synchronizers
set_max_delay 909 -ignore_clock_latency -from $from_ring -to $into_core
# asynchronous crossing, no hold check
set_false_path -hold -from $from_ring -to $into_core

# core toggles and the request level into the ring's synchronizers
set_max_delay 909 -ignore_clock_latency -from $from_core -to $into_ring
# asynchronous crossing, no hold check
set_false_path -hold -from $from_core -to $into_ring

# held data of the bridge
set transfer_from [get_cells u_ring_bridge.transfer_data_q*]
set transfer_to [get_pins u_ring_bridge.staged_config_q*/D]
set snapshot_from [get_cells u_ring_bridge.counter_snapshot_q*]
set snapshot_to [get_pins {u_ring_bridge.mirror_a*/D u_ring_bridge.mirror_b*/D
                            u_ring_bridge.mirror_weight*/D u_ring_bridge.mirror_conflict*/D}]

# Configuration transfer register into the core's staging register. Both
# leave the ring flops at the edge that flips the request toggle. The first
# synchronizer stage takes the toggle at some core edge E at the earliest, the
# second shows it at E + 909 ps, and staging loads the data at E + 1818 ps.
# With E no earlier than the launch, data bounded to 909 ps has arrived
# before the synchronized toggle can be seen, and a whole period before it is
# sampled. The toggle and the data share their launch and capture clocks, so
# the latencies drop out.
set_max_delay 909 -ignore_clock_latency -from $transfer_from -to $transfer_to
# held data across the crossing, no hold check
set_false_path -hold -from $transfer_from -to $transfer_to

# Counter snapshot into the ring's mirrors. The snapshot and its toggle leave
# the core flops at one edge. The ring's first synchronizer stage takes the
# toggle at some ring edge R at the earliest, the second shows it at
# R + 10000 ps, and the mirrors load at R + 20000 ps. Data bounded to 5000 ps
# has arrived half a ring period before the synchronized toggle can be seen,
# which leaves that half period for the difference between the core and ring
# clock trees.
set_max_delay 5000 -ignore_clock_latency -from $snapshot_from -to $snapshot_to
# held data across the crossing, no hold check
set_false_path -hold -from $snapshot_from -to $snapshot_to

# Guard bits of the snapshot into the ring's mirror. They leave with the
# counters at one core edge and are bounded as the counters are (5000 ps,
# half a ring period ahead of the synchronized toggle).
set guard_snapshot_from [get_cells u_ring_bridge.counter_snapshot_q*]
set guard_mirror_to [get_pins u_ring_bridge.mirror_defined*/D]
set_max_delay 5000 -ignore_clock_latency -from $guard_snapshot_from -to $guard_mirror_to
# held data across the crossing, no hold check
set_false_path -hold -from $guard_snapshot_from -to $guard_mirror_to
