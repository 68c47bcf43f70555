# Power grid of the top, as in release 1.0

source [file dirname [info script]]/../mxu/pdn.tcl
