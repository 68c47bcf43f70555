# Clock tree of the top, as in release 1.0, then the chains' last lockup
# latches on the clock of the tile that each feeds

source [file dirname [info script]]/../mxu/clock_tree.tcl
source [file dirname [info script]]/setup.tcl

# The clock-tree stage clocks each chain's last lockup latch from the leaf of
# the chain's last core flop and puts it there, often in the north margin,
# so its bit crossed the die to the first tile in the half cycle after the
# falling edge (-94 ps at 909 ps on the first global route). The latch now
# stands beside the tile's scan_in pin, just outside the tile's edge, and
# takes the tile's own clock branch, and repair's buffers between the two
# come out. The flop before it then has the full period and the latch's
# transparency. That flop's leaf is later than the tile's branch, so its new
# bit reaches the latch only after the latch has closed, and hold holds.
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
    set clock [$latch findITerm CLK]
    $clock disconnect
    $clock connect [[$tile findITerm clk] getNet]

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
    if {[$latch getGroup] ne "NULL"} {
        [$latch getGroup] removeInst $latch
    }
    join_region $latch
    puts "lockup latch [$latch getName]: beside [$tile getName]/[[$target getMTerm] getName], on the tile's clock"
}
if {[llength $lockup_buffers]} {
    remove_buffers {*}$lockup_buffers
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
