# Tile clock tree, as in release 1.0

source [file dirname [info script]]/../mxu_tile/clock_tree.tcl
