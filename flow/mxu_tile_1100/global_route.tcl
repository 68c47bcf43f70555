# Tile global route, with a last repair on its wires, as in release 1.0

source [file dirname [info script]]/../mxu_tile/global_route.tcl
