# Tile repair and legal placement, as in release 1.0

source [file dirname [info script]]/../mxu_tile/detail_place.tcl
