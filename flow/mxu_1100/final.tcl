# Fill, final database and netlist of the top, as in release 1.0

source [file dirname [info script]]/../mxu/final.tcl
