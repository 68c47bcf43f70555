# Global route of the top, judged by its overflow, with a repair on its wires, as in release 1.0

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../mxu/global_route.tcl
