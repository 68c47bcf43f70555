# Tile detailed route, on M1 to M6 only, as in release 1.0

source [file dirname [info script]]/../mxu_tile/detail_route.tcl
