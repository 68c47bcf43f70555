# Tile floorplan of the 1.1 GHz grade, on release 1.0's outline and pins

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan_swap.tcl
read_netlist $::env(NETLIST)
read_constraints $::env(SDC_FILE)

# The grade is a drop-in for release 1.0's tile, so the outline and every pin
# come from release 1.0's floorplan rather than from this netlist's area.
set source_def [open $::env(PIN_SOURCE_DEF)]
set text [read $source_def]
close $source_def
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> die_x die_y]} {
    error "no die area in $::env(PIN_SOURCE_DEF)"
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set side [expr {double($die_x) / $dbu}]
set margin $::env(CORE_MARGIN)
initialize_floorplan -die_area "0 0 $side [expr {double($die_y) / $dbu}]" \
    -core_area "$margin $margin [expr {$side - $margin}] [expr {double($die_y) / $dbu - $margin}]" \
    -site $::env(PLACE_SITE)
source $::env(TRACKS_TCL)
set_layers

# pins, shape for shape
set pin_pattern {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE \w+\s+\+ PORT\s+\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
set placed 0
foreach {match name layer x1 y1 x2 y2 x y} [regexp -all -inline -- $pin_pattern $text] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "release 1.0's pin $name is not a port of this netlist"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus FIRM
    incr placed
}
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
    error "placed $placed of $ports ports from $::env(PIN_SOURCE_DEF)"
}
puts "pins: $placed placed as in release 1.0, outline $side um"

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

swap_scan_flops $::env(SCAN_ENABLE) $::env(TIE_LOW_CELL)
global_connect_supplies
save_layout 2_floorplan
