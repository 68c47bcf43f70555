# Scan chains of the top, stitched by the first global placement, as in release 1.0

source [file dirname [info script]]/../mxu/scan.tcl
