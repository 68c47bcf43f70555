# Repair and legal placement of the top

source [file dirname [info script]]/setup.tcl
read_layout 4_2_scan
read_constraints $::env(SDC_FILE)
set_layers

# Regions and channels
# The legalizer fences out every cell that is not a member, so repair's
# buffers on the spine's long buses were pushed out of the spine into the
# row channels, and the jogs to them and back filled the channels that the
# far tiles' wires need. Once placed, the regions are marked as suggestions,
# and repair's buffers join the region that they stand in, because the
# legalizer still keeps others out. The channels between the tile
# columns, where the far tiles' pin wires turn towards the spine, get
# placement blockages level with the tile rows, 2 um clear of the tiles and
# so of the taps, except beside the far tiles' two pin groups, where their
# row muxes and weight buffers stand (regions far_r*_c*).
set block [ord::get_db_block]
foreach group [$block getGroups] {
    [$group getRegion] setRegionType SUGGESTED
}
set tap_clearance [dbu 2.0]
foreach {west east} {0 1 2 3} {
    for {set row 0} {$row < 4} {incr row} {
        set box [[tile_at $row $west] getBBox]
        odb::dbBlockage_create $block [expr {[$box xMax] + $tap_clearance}] [expr {[$box yMin] + [dbu $::env(FAR_SOUTH_REACH)]}] \
            [expr {[[[tile_at $row $east] getBBox] xMin] - $tap_clearance}] [expr {[$box yMax] - [dbu $::env(FAR_NORTH_REACH)]}]
    }
}

# The row channels beside the near tiles, from the far tiles' column
# channel to 30 um short of the spine, are for the far tiles' wires alone.
# They get blockages too, and lose the taps inside them, which then have no
# cell to serve.
set spine_reach [dbu 30]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set routing_only {}
for {set row 0} {$row < 3} {incr row} {
    set bottom [[[tile_at $row 1] getBBox] yMax]
    set top [[[tile_at [expr {$row + 1}] 1] getBBox] yMin]
    lappend routing_only [list [[[tile_at $row 1] getBBox] xMin] $bottom \
        [expr {[[[tile_at $row 1] getBBox] xMax] - $spine_reach}] $top]
    lappend routing_only [list [expr {[[[tile_at $row 2] getBBox] xMin] + $spine_reach}] $bottom \
        [[[tile_at $row 2] getBBox] xMax] $top]
}
set removed_taps 0
foreach box $routing_only {
    lassign $box x1 y1 x2 y2
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $tap_master} continue
        set cell [$inst getBBox]
        if {[$cell xMin] >= $x1 && [$cell xMax] <= $x2 && [$cell yMin] >= $y1 && [$cell yMax] <= $y2} {
            odb::dbInst_destroy $inst
            incr removed_taps
        }
    }
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}
puts "routing only: [llength $routing_only] channel spans, $removed_taps taps taken out"
source [file dirname [info script]]/buses.tcl

# Signal wires are priced as on M6 and M7, where the long buses are meant to
# run. At the platform's mean of the signal layers, repair put 14,000
# buffers on the buses, which crowded the spine and the row channels.
# Extraction after routing has to confirm this estimate.
set_wire_rc -signal -layers $::env(LONG_WIRE_LAYERS)

# The repair leaves a port under case analysis unbuffered, and scan_en
# reaches every scan flop and clock gate of the top and all sixteen tiles.
# It is freed here so that it gets a buffer tree.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]

# a buffer at every port, test_mode among them, which is freed for it
unset_case_analysis [get_ports test_mode]
buffer_ports -buffer_cell $::env(PORT_BUFFER_CELL)
set_case_analysis 0 [get_ports test_mode]

estimate_parasitics -placement
repair_design
legalize

# The operand and weight buses to the far rows are long enough that slew
# repair alone leaves them slow, so setup is repaired here, with scan enable
# held low again as in functional mode. Sizing for setup leaves some buses
# over the slew limit, and the buffers that slew repair then adds cost setup
# again, so both run a second time.
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
estimate_parasitics -placement
repair_timing -setup
repair_design
repair_timing -setup
legalize
check_placement -verbose

save_layout 4_3_place
