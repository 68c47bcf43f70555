# Tile timing repair after the clock tree, in both modes at both corners, as in release 1.0

source [file dirname [info script]]/../mxu_tile/repair.tcl
