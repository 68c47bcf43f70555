# Block scan chains: the top's own chain k, then chain k of every tile in, as in release 1.0

source [file dirname [info script]]/../mxu/chains.tcl
