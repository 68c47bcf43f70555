# Clock skew with OCV across both levels, at one corner (FLAT_CORNERS)

source [file dirname [info script]]/flat_design.tcl

set report [open $::env(REPORT) w]
proc result {line} {
    puts $::report $line
    puts $line
}
if {[llength $corners] != 1} {
    error "flat skew: one corner a run, as the arrivals are read without a corner"
}
set corner [lindex $corners 0]
set clock [get_clocks $::env(SKEW_CLOCK)]

# Derated arrivals at every flop's clock pin
# The launch of a pair takes the late arrival and the capture the early one.
# The part of both paths up to the pin where they part is common, so its
# late minus early arrival is credited back, as the timer's own common-path
# pessimism removal does for one path. Latches and clock gates are left out.
set sinks [all_registers -edge_triggered -clock $clock -clock_pins]
if {[llength $sinks] == 0} {
    error "flat skew: no flop is clocked by [get_name $clock]"
}
proc arrivals {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e20 || abs($early) > 1e20} {
        error "flat skew: no rising arrival at [get_full_name $pin]"
    }
    return [list $late $early]
}

# Tree of the clock paths, one node a pin, from the clock port to each flop
# A flop whose latest clock comes from another clock's port (the ring flops
# behind the clock mux in func) is counted apart and left out.
set root [get_full_name [get_property $clock sources]]
if {[llength $root] != 1} {
    error "flat skew: [get_name $clock] has [llength $root] sources"
}
set nodes 0
set children(0) {}
set name(0) $root
set other_clock 0
foreach sink $sinks {
    set vertex [lindex [sta::Pin_vertices $sink] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} {
        error "flat skew: no clock path to [get_full_name $sink]"
    }
    set pins [lreverse [$path pins]]
    set start [get_full_name [lindex $pins 0]]
    if {$start ne $root} {
        if {[get_property [lindex $pins 0] direction] ne "input" || [llength [get_ports -quiet $start]] == 0} {
            error "flat skew: the clock path of [get_full_name $sink] starts at $start"
        }
        incr other_clock
        continue
    }
    set node 0
    foreach pin [lrange $pins 1 end] {
        set pin_name [get_full_name $pin]
        if {[get_property $pin direction] eq "output"} {
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match -nocase "INV*" $cell]} {
                error "flat skew: inverting cell $cell on the clock path at $pin_name"
            }
        }
        if {![info exists child($node,$pin_name)]} {
            incr nodes
            set child($node,$pin_name) $nodes
            lappend children($node) $nodes
            set children($nodes) {}
            set name($nodes) $pin_name
        }
        set node $child($node,$pin_name)
    }
    if {[llength $children($node)]} {
        error "flat skew: the clock path of [get_full_name $sink] runs on past it"
    }
    set leaf($node) 1
}

# Pairs by the pin where their paths part
# Each node keeps the latest late arrival and the earliest early arrival of
# the flops below it. At a node, the worst pair takes the late flop from one
# child and the early flop from another, less the node's own late minus
# early arrival.
set worst -1e30
set worst_pair {}
for {set node $nodes} {$node >= 0} {incr node -1} {
    if {[info exists leaf($node)]} {
        lassign [arrivals [get_pins $name($node)]] late early
        set max_late($node) [list $late $name($node)]
        set min_early($node) [list $early $name($node)]
        continue
    }
    set lates [lsort -real -decreasing -index 0 [lmap c $children($node) {list {*}$max_late($c) $c}]]
    set earlies [lsort -real -increasing -index 0 [lmap c $children($node) {list {*}$min_early($c) $c}]]
    set max_late($node) [lrange [lindex $lates 0] 0 1]
    set min_early($node) [lrange [lindex $earlies 0] 0 1]
    if {[llength $children($node)] < 2} {
        continue
    }
    if {$node == 0} {
        set credit 0.0
    } else {
        lassign [arrivals [get_pins $name($node)]] late early
        set credit [expr {$late - $early}]
    }
    foreach launch [lrange $lates 0 1] {
        foreach capture [lrange $earlies 0 1] {
            if {[lindex $launch 2] == [lindex $capture 2]} continue
            set skew [expr {[lindex $launch 0] - [lindex $capture 0] - $credit}]
            if {$skew > $worst} {
                set worst $skew
                set worst_pair [list [lindex $launch 1] [lindex $capture 1] $name($node) $credit]
            }
        }
    }
}
if {$worst_pair eq ""} {
    error "flat skew: no two flops part anywhere on the tree"
}

# Spread of the nominal arrivals, with the derates taken off
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set latest -1e30
set earliest 1e30
for {set node 1} {$node <= $nodes} {incr node} {
    if {[info exists leaf($node)]} {
        lassign [arrivals [get_pins $name($node)]] late early
        set latest [expr {max($latest, $late)}]
        set earliest [expr {min($earliest, $early)}]
    }
}

lassign $worst_pair launch capture common credit
result [format "%s skew %s %s %.1f ps with OCV, limit %s ps" $mode [get_name $clock] $corner $worst $::env(SKEW_LIMIT)]
result [format "%s skew %s %s: late launch %s, early capture %s, parting at %s with %.1f ps credited" \
    $mode [get_name $clock] $corner $launch $capture $common $credit]
result [format "%s skew %s %s: %d flops, nominal arrivals %.1f to %.1f ps (%.1f ps); %d flops on another clock's port left out" \
    $mode [get_name $clock] $corner [expr {[llength $sinks] - $other_clock}] $earliest $latest [expr {$latest - $earliest}] $other_clock]
close $report
if {$worst > $::env(SKEW_LIMIT)} {
    puts "FAIL flat skew $mode $corner: [format %.1f $worst] ps"
    exit 1
}
puts "PASS flat skew $mode $corner"
