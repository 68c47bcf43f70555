# Clock slew and arrival at the blocks' clock pins, flat, at one corner

source [file dirname [info script]]/flat_design.tcl

if {[llength $corners] != 1} {
    error "the block clock pins are reported at one corner, not $corners"
}
set corner [lindex $corners 0]

set slews {}
set arrivals {}
foreach instance $blocks {
    set pin [get_pins [get_full_name $instance]/clk]
    set slew [get_property $pin slew_max]
    set arrival [get_property $pin arrival_max_rise]
    lappend slews $slew
    lappend arrivals $arrival
    puts [format "%s block clock pin %s %s slew %.1f ps arrival %.1f ps" $mode $corner [get_full_name $pin] $slew $arrival]
}
if {[llength $slews] == 0 || [tcl::mathfunc::max {*}$slews] <= 0} {
    error "no slew at the block clock pins"
}
puts [format "%s block clock pins %s: slew %.1f to %.1f ps, arrival %.1f to %.1f ps" $mode $corner \
    [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
