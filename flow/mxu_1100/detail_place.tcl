# Repair and legal placement of the top, as in release 1.0, then the
# operand buses by plan, and repair again around them

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../mxu/detail_place.tcl

source [file dirname [info script]]/buses.tcl

# Slew repair keeps a fifth of each limit in hand here. With none, sign-off
# read up to 11 pins over the limit on the spine's long nets to the north
# margin, which the flow's extraction had just within it.
estimate_parasitics -placement
repair_design -slew_margin 20
repair_timing -setup
legalize
check_placement -verbose

save_layout 4_3_place
