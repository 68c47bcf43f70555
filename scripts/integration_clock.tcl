# Clock arrival at the registers of both levels, flat, at one corner

source [file dirname [info script]]/flat_design.tcl

if {[llength $corners] != 1} {
    error "clock arrivals are measured at one corner, not $corners"
}
set corner [lindex $corners 0]
set report [open $::env(REPORT) w]

proc result {line} {
    puts $::report $line
    puts $line
}

# Rising arrival at every edge-triggered register of a clock, in ps
# all_registers ignores case analysis, so it gives the ring flops behind the
# clock mux to clk too. They are taken off clk's list, because ring_clk is
# the one that reaches them in func.
set ring_pins {}
foreach pin [all_registers -clock ring_clk -edge_triggered -clock_pins] {
    dict set ring_pins [get_full_name $pin] 1
}

proc arrivals {clock} {
    set values {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {$clock ne "ring_clk" && [dict exists $::ring_pins [get_full_name $pin]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival > 1e20} {
            error "no arrival at [get_full_name $pin]"
        }
        lappend values $arrival
    }
    if {[llength $values] == 0} {
        error "no register is clocked by $clock"
    }
    return $values
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Pin slew from the driving cell of the constraints
foreach clock {clk ring_clk} {
    result [format "%s pin_slew %s %.1f ps" $clock $corner [get_property [get_ports $clock] slew_max]]
}

# Latest arrival with the derates of the constraints
foreach clock {clk ring_clk} {
    set late($clock) [tcl::mathfunc::max {*}[arrivals $clock]]
}

# Nominal arrivals
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock {clk ring_clk} {
    set values [arrivals $clock]
    result [format "%s registers %s %d" $clock $corner [llength $values]]
    result [format "%s earliest %s %.1f ps" $clock $corner [tcl::mathfunc::min {*}$values]]
    result [format "%s mean %s %.1f ps" $clock $corner [mean $values]]
    result [format "%s latest %s %.1f ps" $clock $corner [tcl::mathfunc::max {*}$values]]
    result [format "%s latest_derated %s %.1f ps" $clock $corner $late($clock)]
}

close $report
