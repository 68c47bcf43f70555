# Power grid of the top

source [file dirname [info script]]/setup.tcl
read_layout 2_floorplan

global_connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# The tile's supply straps, read from its abstract: offset from the tile's
# origin, width and pitch of the first two straps of each net on M6
set tile_master [[ord::get_db] findMaster mxu_tile]
foreach net {VDD VSS} {
    set bottoms {}
    foreach pin [[$tile_master findMTerm $net] getMPins] {
        foreach box [$pin getGeometry] {
            if {[[$box getTechLayer] getName] eq $::env(TILE_SUPPLY_LAYER)} {
                lappend bottoms [$box yMin]
                set strap_width [microns [$box getDY]]
            }
        }
    }
    set bottoms [lsort -integer -unique $bottoms]
    if {[llength $bottoms] < 2} {
        error "mxu_tile has fewer than two $net straps on $::env(TILE_SUPPLY_LAYER)"
    }
    set strap($net) [microns [lindex $bottoms 0]]
    set strap_pitch [microns [expr {[lindex $bottoms 1] - [lindex $bottoms 0]}]]
}
set strap_first [expr {$strap(VDD) < $strap(VSS) ? "POWER" : "GROUND"}]
set strap_offset [expr {min($strap(VDD), $strap(VSS))}]
set strap_spacing [expr {abs($strap(VSS) - $strap(VDD)) - $strap_width}]
puts [format "tile straps: %.3f um wide, %.3f um apart, pitch %.3f um, first %s at %.3f um" \
    $strap_width $strap_spacing $strap_pitch $strap_first $strap_offset]

# Channel centres, from the placed tiles. Columns and rows repeat at one
# pitch, so straps at a whole fraction of it land in every channel. pdngen
# counts a strap's offset from the core's corner to the strap's centre line.
set core [[ord::get_db_block] getCoreArea]
set column_pitch [microns [expr {[[[tile_at 0 1] getBBox] xMin] - [[[tile_at 0 0] getBBox] xMin]}]]
set row_pitch [microns [expr {[[[tile_at 1 0] getBBox] yMin] - [[[tile_at 0 0] getBBox] yMin]}]]
set column_channel [microns [expr {([[[tile_at 0 0] getBBox] xMax] + [[[tile_at 0 1] getBBox] xMin]) / 2 - [$core xMin]}]]
set row_channel [microns [expr {([[[tile_at 0 0] getBBox] yMax] + [[[tile_at 1 0] getBBox] yMin]) / 2 - [$core yMin]}]]

# Core grid: rails for the top's cells, M7 straps in the spine and channels
# (a pair at each channel's centre and at the same pitch over the margins),
# and the M8 and M9 mesh over the whole die. M7 is laid at twice that
# density. The rails reach M7 through single-cut stacks, and with one pair a
# channel the column channels' feeders and clock buffers drew 25 mV through
# one stack a rail, and the spine rows 18 mV.
set m7_width 0.288
set m7_spacing 0.288
set m7_pitch [expr {$column_pitch / 12}]
set m7_offset [expr {fmod($column_channel - ($m7_width + $m7_spacing) / 2, $m7_pitch)}]
set m8_width 1.6
set m8_spacing 1.6
set m8_pitch [expr {$row_pitch / 6}]
set m8_offset [expr {fmod($row_channel - ($m8_width + $m8_spacing) / 2, $m8_pitch)}]

# M9 takes power from the feed pads, 16 um squares on a 40 um grid centred on
# the die. A pair every 8 um, one of them centred on each pad column, puts
# two straps of each net under every pad whichever net its row carries. The
# straps are as wide as the deck allows (2 um), because M9 spreads the
# current of each pad across the die.
set m9_width 2.0
set m9_spacing 1.6
set m9_pitch 8.0
set die_centre [microns [expr {([[[ord::get_db_block] getDieArea] xMin] + [[[ord::get_db_block] getDieArea] xMax]) / 2}]]
set m9_offset [expr {fmod($die_centre - [microns [$core xMin]] - ($m9_width + $m9_spacing) / 2, $m9_pitch)}]
puts [format "M9 pairs every %.1f um, VDD at %.3f um, VSS at %.3f um from the die centre" \
    $m9_pitch [expr {-($m9_width + $m9_spacing) / 2}] [expr {($m9_width + $m9_spacing) / 2}]]

define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

# ASAP7's deck wants wider cut spacing on V6 to V8 than pdngen gives by
# default, so every connection above M5 gets an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tile grid: M8 straps right above the tile's M6 straps, joined to the M9
# mesh. pdngen joins two parallel straps only through a strap that crosses
# them, so M7 straps are drawn across each tile at the stack pitch and taken
# out again after pdngen. That leaves short via stacks from M6 to M8, and
# the rest of M7 over the tiles to the buses.
set stack_pitch 7.5
set stack_width 0.288
define_pdn_grid -name tiles -macro -cells mxu_tile -voltage_domains CORE -starts_with $strap_first
add_pdn_stripe -grid tiles -layer M7 -width $stack_width -spacing $stack_width -pitch $stack_pitch \
    -offset [expr {$stack_pitch / 2}]
add_pdn_stripe -grid tiles -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [expr {$strap_offset + $strap_width / 2}]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid tiles -layers {M8 M9} -cut_pitch 0.114

pdngen

# M7 straps over the tiles out, their vias kept
set removed 0
foreach net {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            foreach tile [tiles] {
                set outline [$tile getBBox]
                if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax]
                    && [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
puts "M7 straps taken out over the tiles: $removed"

save_layout 3_pdn
