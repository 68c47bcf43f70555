# Clock tree of the top, as in release 1.0, then the chains' last lockup
# latches on the clock of the tile that each feeds, and the gated port
# registers on release 1.0's arrival

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../mxu/clock_tree.tcl

# The clock-tree stage clocks each chain's last lockup latch from the leaf of
# the chain's last core flop and puts it there, often in the north margin,
# so its bit crossed the die to the first tile in the half cycle after the
# falling edge (-94 ps at 909 ps on the first global route). The latch now
# stands beside the tile's scan_in pin, just outside the tile's edge, on
# the leaf of the top register nearest to it, whose arrival is about that
# of the tile's own registers, and repair's buffers between it and the pin
# come out. The flop before it keeps the full period and the latch's
# transparency. On the tile's own branch instead, the latch was 175 ps
# ahead of every register and broke the 100 ps skew of the block.
set lockup_buffers {}
foreach latch [$block getInsts] {
    if {![string match scan_lockup_core_* [$latch getName]]} continue
    lassign [loads_through_buffers [[$latch findITerm Q] getNet]] pins buffers
    set target ""
    foreach iterm $pins {
        if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        error "[$latch getName] drives no tile scan_in pin"
    }
    lappend lockup_buffers {*}$buffers
    set tile [$target getInst]
    set tile_box [$tile getBBox]
    set pin_box [$target getBBox]
    set width [[$latch getMaster] getWidth]
    set y [expr {([$pin_box yMin] + [$pin_box yMax] - [[$latch getMaster] getHeight]) / 2}]
    if {[$pin_box xMin] - [$tile_box xMin] < [$tile_box xMax] - [$pin_box xMax]} {
        set x [expr {[$tile_box xMin] - [dbu 1.5] - $width}]
    } else {
        set x [expr {[$tile_box xMax] + [dbu 1.5]}]
    }
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    set clock [$latch findITerm CLK]
    $clock disconnect
    $clock connect [nearest_register_clock $x $y]
    if {[$latch getGroup] ne "NULL"} {
        [$latch getGroup] removeInst $latch
    }
    join_region $latch
    puts "lockup latch [$latch getName]: beside [$tile getName]/[[$target getMTerm] getName], on [[$clock getNet] getName]"
}
if {[llength $lockup_buffers]} {
    remove_buffers {*}$lockup_buffers
}

# Port registers on release 1.0's clock. The grade's netlist places the
# weight port's beat registers a little apart from release 1.0's, and on
# the first tree at 909 ps they came 24 ps later at SS than release 1.0's
# did, which put the mean arrival at the port registers of the final layout
# 11.6 ps from release 1.0's, past the 10 ps that the drop-in allows. Each
# gated group of port registers therefore gets the clock gate threshold
# that brings its mean arrival at SS nearest to release 1.0's, on release
# 1.0's own tree in this stage's estimate (make clock-reference-1100). The
# ECO stage aims the port and result groups again on extracted wires.
set release_tree_arrival {
    u_port_a.data_q* 368.9
    u_port_b.data_q* 364.9
    u_weight_port.beat* 371.2
}
estimate_parasitics -placement
dict for {group reference} $release_tree_arrival {
    lassign [aim_clock_gate $group [dict get $gated_groups $group] $reference] master arrival
    puts [format "clock gate of %s: %s, %.1f ps at SS, release 1.0 %.1f ps" $group $master $arrival $reference]
}

legalize
check_placement -verbose
save_layout 5_1_cts

# the clock report again, with the tile pins' arrivals, as the tree now stands
estimate_parasitics -placement
set tile_lines {}
foreach scene [scene_names] {
    set measure_scene $scene
    set tile_arrivals [lmap tile [tiles] {arrival [get_full_name [get_pins [$tile getName]/clk]]}]
    lappend tile_lines [format "%s derated_tile_pin_min_ps %.1f" $scene [tcl::mathfunc::min {*}$tile_arrivals]]
    lappend tile_lines [format "%s derated_tile_pin_max_ps %.1f" $scene [tcl::mathfunc::max {*}$tile_arrivals]]
}
write_clock_summary $reports/5_1_clock.txt
set out [open $reports/5_1_clock.txt a]
puts $out [join $tile_lines \n]
close $out
