# Extraction of the final top, its SPEF and timing, as in release 1.0

source [file dirname [info script]]/../mxu/report.tcl
