# Clock slew at every register of both levels, flat, at one corner

source [file dirname [info script]]/flat_design.tcl

if {[llength $corners] != 1} {
    error "the clock slew is measured at one corner, not $corners"
}
set corner [lindex $corners 0]
set limit $::env(CLOCK_SLEW_LIMIT)

# register clock pins
set worst 0
set worst_pin ""
set count 0
set over 0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    incr count
    if {$slew > $limit} {
        incr over
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "%s clock slew %s: %d register clock pins, worst %.1f ps at %s, %d over %s ps" \
    $mode $corner $count $worst $worst_pin $over $limit]

# The blocks' clock pins carry the top's tree into each tile, whose own
# buffers sharpen the edge again. They are reported, and not held to the limit.
foreach instance $blocks {
    set pin [get_pins [get_full_name $instance]/clk]
    puts [format "%s block clock pin %s %.1f ps" $mode [get_full_name $pin] [get_property $pin slew_max]]
}

# A run with no register or no slew has measured nothing, and fails too.
if {$count == 0 || $worst <= 0 || $over > 0} {
    puts "FAIL flat clock slew $mode"
    exit 1
}
puts "PASS flat clock slew $mode"
