# Top ECO on the routed layout, as in release 1.0

source [file dirname [info script]]/../mxu/eco.tcl
