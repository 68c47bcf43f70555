# Clock leaf, clock gates on the way to the clock port, arrivals and slew of every register of one top

source [file dirname [info script]]/flat_design.tcl

foreach corner {ss ff tt} {
    if {$corner ni $corners} {
        error "eco clocks: corner $corner is not loaded"
    }
}

# Clock roots
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] [get_name $clock]
    }
}
if {![dict size $clock_ports]} {
    error "eco clocks: no clock has a port"
}

# Clock sources of a net, walked back through buffers, inverters, clock
# gates and the ring clock mux, each as {port gates}. A mux input that ends
# at a port without a clock is its select and is dropped. Any other cell on
# the way stops the walk with an error.
set walked {}
proc net_sources {net} {
    set name [get_full_name $net]
    if {[dict exists $::walked $name]} {
        return [dict get $::walked $name]
    }
    set found {}
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $ports] + [llength $drivers] != 1} {
        error "eco clocks: net $name has [llength $ports] input ports and [llength $drivers] drivers"
    }
    if {[llength $ports]} {
        set port [get_full_name $ports]
        if {[dict exists $::clock_ports $port]} {
            set found [list [list $port {}]]
        }
    } else {
        set cell [get_cells -of_objects $drivers]
        set cell_name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set gate {}
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[string match ICG* $master]} {
            set gate [list $cell_name]
            set inputs [get_pins $cell_name/CLK]
        } elseif {![string match u_ring_clock_mux.* $cell_name] && ![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            error "eco clocks: the clock of $name comes from $cell_name ($master)"
        } elseif {[llength $inputs] != 1 && ![string match u_ring_clock_mux.* $cell_name]} {
            error "eco clocks: $cell_name ($master) has [llength $inputs] inputs"
        }
        foreach input $inputs {
            foreach branch [net_sources [get_nets -of_objects $input]] {
                lassign $branch port gates
                lappend found [list $port [concat $gate $gates]]
            }
        }
    }
    dict set ::walked $name $found
    return $found
}

# arrival of the rising edge as {early late}, over the clocks that reach the pin
proc rise_arrival {pin scene} {
    set text [sta::redirect_string_begin; report_arrival -scene $scene -digits 2 $pin; sta::redirect_string_end]
    set early {}
    set late {}
    foreach {match first last} [regexp -all -inline {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text] {
        lappend early $first
        lappend late $last
    }
    if {![llength $late]} {
        return {- -}
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

proc rise_slew {pin scene} {
    set text [sta::redirect_string_begin; report_slews -scenes $scene -digits 2 $pin; sta::redirect_string_end]
    if {![regexp {\^ [-\d.]+:([-\d.]+)} $text -> slew]} {
        return -
    }
    return $slew
}

# One line a register clock pin
set table [open $::env(CLOCK_TABLE) w]
puts $table "# register\tleaf\tports\tgates\tss_early\tss_late\tff_early\tff_late\ttt_slew"
set count 0
foreach pin [all_registers -clock_pins] {
    set register [get_full_name [get_cells -of_objects $pin]]
    set leaf [get_nets -quiet -of_objects $pin]
    if {![llength $leaf]} {
        puts $table "$register\t-\t-\t-\t-\t-\t-\t-\t-"
        continue
    }
    set ports {}
    set gates {}
    foreach branch [net_sources $leaf] {
        lassign $branch port through
        lappend ports $port
        lappend gates {*}$through
    }
    set ports [lsort -unique $ports]
    set gates [lsort -unique $gates]
    set fields [list $register [get_full_name $leaf] [expr {[llength $ports] ? [join $ports ,] : "-"}] \
        [expr {[llength $gates] ? [join $gates ,] : "none"}]]
    lappend fields {*}[rise_arrival $pin ss] {*}[rise_arrival $pin ff] [rise_slew $pin tt]
    puts $table [join $fields \t]
    incr count
}
close $table
puts "eco clocks: $count register clock pins of $top written to $::env(CLOCK_TABLE)"
if {$count == 0} {
    error "eco clocks: $top has no register"
}
