# Tile global placement, timing driven on the functional constraints

source [file dirname [info script]]/setup.tcl
read_layout 3_pdn
read_constraints $::env(SDC_FILE)
set_layers

global_placement -timing_driven -density $::env(PLACE_DENSITY)
global_connect_supplies

save_layout 4_1_global
