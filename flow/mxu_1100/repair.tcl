# Repair of the top after the clock tree, in every mode at SS and FF, as in release 1.0

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../mxu/repair.tcl
