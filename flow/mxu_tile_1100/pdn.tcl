# Tile power grid, as in release 1.0

source [file dirname [info script]]/../mxu_tile/pdn.tcl
