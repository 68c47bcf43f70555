# Detailed route of the top, signals up to M7, M8 and M9 left to the supply, as in release 1.0

source [file dirname [info script]]/../mxu/detail_route.tcl
