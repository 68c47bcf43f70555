# Repair and legal placement of the top, as in release 1.0, then the
# operand buses by plan, and repair again around them

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../mxu/detail_place.tcl

source [file dirname [info script]]/buses.tcl

# Slew repair keeps a fifth of each limit in hand here. With none, sign-off
# read up to 11 pins over the limit on the spine's long nets to the north
# margin, which the flow's extraction had just within it.
estimate_parasitics -placement
repair_design -slew_margin 20
repair_timing -setup

# The clock-tree stage finds each chain's ring part by the flop that drives
# its ring lockup latch, so the buffers that slew repair put on that hop
# come out again.
set hop_buffers {}
foreach latch [$block getInsts] {
    if {![string match scan_lockup_ring_* [$latch getName]]} continue
    set net [[$latch findITerm D] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} break
        lappend hop_buffers [$driver getName]
        set net [[$driver findITerm A] getNet]
    }
}
if {[llength $hop_buffers]} {
    remove_buffers {*}$hop_buffers
}
puts "lockup latches: [llength $hop_buffers] buffers taken off the ring latches' inputs"
legalize
check_placement -verbose

save_layout 4_3_place
