# Tile repair and legal placement

source [file dirname [info script]]/setup.tcl
read_layout 4_2_scan
read_constraints $::env(SDC_FILE)
set_layers

# Port buffering and repair leave a port under case analysis alone, and
# scan_en reaches every scan flop and clock gate. It is freed here so that it
# gets a port buffer and a buffer tree.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]

# a buffer at every port that switches, scan_en among them
buffer_ports -buffer_cell $::env(PORT_BUFFER_CELL)

estimate_parasitics -placement
repair_design
global_connect_supplies
detailed_placement
check_placement -verbose

save_layout 4_3_place
