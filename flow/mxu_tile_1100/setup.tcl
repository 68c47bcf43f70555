# Libraries and procedures of every stage of the grade's tile

source [file dirname [info script]]/../mxu_tile/setup.tcl
