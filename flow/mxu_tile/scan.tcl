# Tile scan chains, stitched by the first global placement

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan_stitch.tcl
read_layout 4_1_global

stitch_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_FLOPS) $::env(LOCKUP_CELL) $::env(SCAN_STRIP_HEIGHT) $::env(CHAIN_FILE)
global_connect_supplies

save_layout 4_2_scan
