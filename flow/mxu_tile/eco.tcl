# Tile ECO on the routed layout

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/eco.tcl
