# Picture of a saved stage of the top, drawn by OpenROAD from its DEF, as in release 1.0

source [file dirname [info script]]/../mxu/picture.tcl
