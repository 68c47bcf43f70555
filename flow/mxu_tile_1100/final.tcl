# Tile fill, final database, extraction and sign-off timing at both corners, as in release 1.0

source [file dirname [info script]]/../mxu_tile/final.tcl
