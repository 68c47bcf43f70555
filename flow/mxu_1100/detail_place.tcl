# Repair and legal placement of the top, as in release 1.0, then the
# operand buses by plan, and repair again around them

source [file dirname [info script]]/../mxu/detail_place.tcl

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/buses.tcl

estimate_parasitics -placement
repair_design
repair_timing -setup
legalize
check_placement -verbose

save_layout 4_3_place
