# Tile floorplan and scan flop swap

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan_swap.tcl
read_netlist $::env(NETLIST)
read_constraints $::env(SDC_FILE)

# Outline from the synthesized area. The scan swap after the floorplan grows
# every flop, and taps and port buffers come before placement, so all of
# these are counted in now.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [master_area $master]}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set scan_growth [expr {$scan_growth + [master_area [$db findMaster $twin]] - [master_area $master]}]
    }
}
set ports [expr {[llength [all_inputs -no_clocks]] + [llength [all_outputs]]}]
set port_buffers [expr {$ports * [master_area [$db findMaster $::env(PORT_BUFFER_CELL)]]}]
set utilization $::env(TILE_UTILIZATION)
set area [expr {$cell_area + $scan_growth + $port_buffers}]

# Each row gets a tap at both ends and about one every TAP_DISTANCE between.
set tap_master [$db findMaster $::env(TAP_CELL)]
set row_height [expr {double([$tap_master getHeight]) / $dbu}]
set estimate [expr {sqrt($area / $utilization)}]
set taps [expr {$estimate / $row_height * (2 + $estimate / $::env(TAP_DISTANCE))}]
set tap_area [expr {$taps * [master_area $tap_master]}]

set grid $::env(OUTLINE_GRID)
set core [expr {$grid * round(sqrt(($area + $tap_area) / $utilization) / $grid)}]
puts [format "outline: cells %.1f um2, scan growth %.1f, port buffers %.1f, taps %.1f, %.0f%% gives a core of %.3f um" \
    $cell_area $scan_growth $port_buffers $tap_area [expr {100 * $utilization}] $core]

# The core sits a little inside the outline, so the rails and straps end
# short of the edge and no signal pin there can touch them.
set margin $::env(CORE_MARGIN)
set side [expr {$core + 2 * $margin}]
initialize_floorplan -die_area "0 0 $side $side" -core_area "$margin $margin [expr {$side - $margin}] [expr {$side - $margin}]" \
    -site $::env(PLACE_SITE)
source $::env(TRACKS_TCL)
set_layers

# Pins face the spine on the west edge, in two groups near its ends so that a
# far tile's wires leave through the channels above and below it. The weight
# ports form the north group. Operands, control, scan and partial sums form the
# south group, which is about as large.
set north [lmap port [get_ports wt_*] {get_name $port}]
set south {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_name $port] ni $north} {
        lappend south [get_name $port]
    }
}
set span [expr {$side * $::env(PIN_GROUP_SHARE)}]
set corner $::env(PIN_CORNER_GAP)
set_io_pin_constraint -pin_names $south -region left:$corner-[expr {$corner + $span}]
set_io_pin_constraint -pin_names $north -region left:[expr {$side - $corner - $span}]-[expr {$side - $corner}]
place_pins -hor_layers $::env(PIN_LAYERS)
puts "pins: [llength $south] south, [llength $north] north"

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

swap_scan_flops $::env(SCAN_ENABLE) $::env(TIE_LOW_CELL)
global_connect_supplies
save_layout 2_floorplan
