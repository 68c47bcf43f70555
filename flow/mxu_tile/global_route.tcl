# Tile global route, with a last repair on its wires

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/reports.tcl
read_layout 5_2_repair
set_layers
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
define_scenes
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode_constraints

global_route -congestion_report_file $reports/6_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# repair on the routes' own wires
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) {*}$::env(REPAIR_TOOL_ARGS)
global_connect_supplies
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_repaired.rpt
check_placement -verbose
save_layout 6_1_groute

estimate_parasitics -global_routing
write_timing_summary $reports/6_1_groute.txt
