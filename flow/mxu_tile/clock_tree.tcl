# Tile clock tree

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/reports.tcl
read_layout 4_3_place
set_layers
define_scenes

# The platform prices clock wire at about 51 ohm/um. The trunks will run on
# M5, at about 19, and the tree is sized for that.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
read_mode_constraints

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) {*}$::env(CTS_TOOL_ARGS)
global_connect_supplies
detailed_placement
check_placement -verbose
save_layout 5_1_cts

# latency and skew at every scene
estimate_parasitics -placement
write_clock_summary $reports/5_1_clock.txt
