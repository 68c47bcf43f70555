# Mean clock arrival at each gated group of port and result registers of a
# top, as the grade's clock-tree and ECO stages measure it (make
# clock-reference-1100): in the tree stage's estimate, or on extracted
# wires where SPEF names them

source [file dirname [info script]]/../mxu/setup.tcl
source [file dirname [info script]]/setup.tcl
read_db $::env(LAYOUT)
set_layers
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
define_scenes
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_mode_constraints

foreach {group gate} $gated_groups {
    foreach scene {func_ss func_ff} {
        puts [format "clock reference %s %s %s %.1f ps" [file tail $::env(LAYOUT)] $group $scene [group_arrival $group $scene]]
    }
}
