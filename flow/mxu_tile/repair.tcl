# Tile timing repair after the clock tree, in both modes at both corners

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/reports.tcl
read_layout 5_1_cts
set_layers
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
define_scenes
estimate_parasitics -placement

# Port budgets count from the tree's mean arrival at the registers once the
# tree is built.
set ::clock_tree_built 1
read_mode_constraints

repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) {*}$::env(REPAIR_TOOL_ARGS)
global_connect_supplies
detailed_placement
check_placement -verbose
save_layout 5_2_repair

estimate_parasitics -placement
write_timing_summary $reports/5_2_repair.txt
write_clock_summary $reports/5_2_clock.txt
