# Tile global placement, timing driven on the functional constraints, as in release 1.0

source [file dirname [info script]]/../mxu_tile/global_place.tcl
