# Global placement of the top, timing driven on the functional constraints, as in release 1.0

source [file dirname [info script]]/../mxu/global_place.tcl
