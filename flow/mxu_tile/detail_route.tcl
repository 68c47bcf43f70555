# Tile detailed route, on M1 to M6 only

source [file dirname [info script]]/setup.tcl
read_layout 6_1_groute
set_layers
define_scenes
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_mode_constraints

detailed_route -output_drc $reports/6_2_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(ROUTE_SEED) -verbose 1
save_layout 6_2_route

# ASAP7 has no antenna rules, so this reports none.
check_antennas -report_file $reports/6_2_antenna.rpt
