# Libraries and procedures of every tile stage

source [file dirname [info script]]/../common/setup.tcl
