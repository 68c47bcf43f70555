# Floorplan of the top: the tile array, spine, margins and rows, as in release 1.0

source [file dirname [info script]]/../mxu/floorplan.tcl
