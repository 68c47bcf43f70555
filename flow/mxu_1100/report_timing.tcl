# Placed timing of the top at one corner with ideal clocks, by path group, as in release 1.0

source [file dirname [info script]]/../mxu/report_timing.tcl
