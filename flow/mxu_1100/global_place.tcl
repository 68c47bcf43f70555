# Global placement of the top, timing driven on the functional constraints,
# as in release 1.0, then the registers that start tok_b_ready's paths
# beside its logic

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../mxu/global_place.tcl

# tok_b_ready is combinational from tok_a_valid, both masks and the issue
# logic's copy of the configuration, and the feeder keeps 300 ps of the
# period after it. Placement left some of those configuration registers
# (segment sizes, tile enables, part of the mask map) with the ring bridge
# in the west margin, up to 110 um from the pins, and the flat timing of
# the first routed top missed by 10.9 ps from segment[0] to tok_b_ready.
# Every register that starts a path of the cone and stands more than
# 30 um from the cone's centre moves to that centre, and legal
# placement then spreads them beside it. Their other loads, the tiles'
# enables and the spine rows' segment selects among them, lie towards the
# spine as well.
set block [ord::get_db_block]
lassign [combinational_cone [[$block findBTerm tok_b_ready] getNet]] cone starts
set sum_x 0.0
set sum_y 0.0
foreach inst $cone {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {round($sum_x / [llength $cone])}]
set centre_y [expr {round($sum_y / [llength $cone])}]
set reach [dbu 30.0]
set moved 0
foreach inst $starts {
    lassign [$inst getLocation] x y
    if {abs($x - $centre_x) + abs($y - $centre_y) > $reach} {
        $inst setLocation $centre_x $centre_y
        incr moved
    }
}
puts [format "tok_b_ready cone: %d cells about (%.1f, %.1f), %d of its %d start registers moved there" \
    [llength $cone] [microns $centre_x] [microns $centre_y] $moved [llength $starts]]

# A start register whose output also runs far beyond the cone, as each tile
# enable does to its tile, drives the cone alone, and a buffer beside it
# takes the other loads. In grade-8 the far load of tile_enable[0] cost its
# path to tok_b_ready 150 ps before the cone's first gate.
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set split 0
foreach inst $starts {
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }
    if {$output eq ""} continue
    set net [$output getNet]
    set others {}
    set inside 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[$iterm getInst] in $cone} {
            incr inside
        } else {
            lappend others $iterm
        }
    }
    if {!$inside || ![llength $others]} continue
    set name "[string map {\\ {} . _ [ _ ] _ $ _} [$inst getName]]_far"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect $net
    set far_net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $far_net
    foreach iterm $others {
        $iterm disconnect
        $iterm connect $far_net
    }
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr split
}
puts "tok_b_ready cone: $split start registers drive the cone alone, with a buffer for their other loads"

save_layout 4_1_global
