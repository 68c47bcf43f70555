# Mean clock arrival at the top's port and result registers, flat over both levels

source [file dirname [info script]]/flat_design.tcl

if {$::env(CLOCKS) ne "propagated"} {
    error "port arrival: the clock arrival needs propagated clocks"
}
set clock $::env(ARRIVAL_CLOCK)

# Register sets
# Port registers are the ones that take the token and weight inputs from
# the pins: the data registers of both token ports, and the weight port's
# beat register (beat, beat_tile, beat_swap), its busy flag and its low-half
# loads, which take wt_valid and wt_tile through the accept. The weight
# port's later stages (high_phase, load_high, swap and the guard bits) take
# no pin and are left out. Result registers are all those of the result
# block, which drive res_valid, res_tag and res_sum.
set register_sets {
    port {u_port_a.data_q* u_port_b.data_q* u_weight_port.beat* u_weight_port.busy* u_weight_port.load_low*}
    result {u_result.res_valid* u_result.g_slot*.tag* u_result.g_slot*.sum*}
}

# Rising arrival midway between early and late, with the constraints' derates
proc rise_arrival {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($::clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "port arrival: no rising arrival of $::clock at [get_full_name $pin] at $corner"
    }
    expr {($early + $late) / 2.0}
}

# register clock pins of each set
foreach {name patterns} $register_sets {
    set members($name) {}
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set register [get_full_name [get_cells -of_objects $pin]]
    foreach {name patterns} $register_sets {
        foreach pattern $patterns {
            if {[string match $pattern $register]} {
                lappend members($name) $pin
                break
            }
        }
    }
}

# Means by corner and set
set table [open $::env(ARRIVALS) w]
puts $table "corner\tset\tregisters\tmean_ps"
foreach corner $corners {
    foreach {name patterns} $register_sets {
        set count [llength $members($name)]
        if {$count == 0} {
            error "port arrival: no $name registers in $top"
        }
        set sum 0.0
        foreach pin $members($name) {
            set sum [expr {$sum + [rise_arrival $pin $corner]}]
        }
        set mean($corner,$name) [expr {$sum / $count}]
        set registers($corner,$name) $count
        puts $table [format "%s\t%s\t%d\t%.3f" $corner $name $count $mean($corner,$name)]
        puts [format "%s clock arrival %s %s: mean %.1f ps over %d registers" $mode $corner $name $mean($corner,$name) $count]
    }
}
close $table

if {![info exists ::env(REFERENCE_ARRIVALS)]} {
    exit 0
}

# Against the reference
# Every corner and set of this run must have its row in the reference table.
set channel [open $::env(REFERENCE_ARRIVALS)]
set lines [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel
foreach line $lines {
    lassign [split $line \t] corner name count value
    set reference($corner,$name) [list $count $value]
}
set bound $::env(ARRIVAL_BOUND)
set failures {}
foreach corner $corners {
    foreach {name patterns} $register_sets {
        if {![info exists reference($corner,$name)]} {
            error "port arrival: $::env(REFERENCE_ARRIVALS) has no row for $corner $name"
        }
        lassign $reference($corner,$name) reference_count reference_mean
        set difference [expr {$mean($corner,$name) - $reference_mean}]
        set verdict PASS
        if {abs($difference) > $bound} {
            set verdict FAIL
            lappend failures "$corner $name"
        }
        puts [format "%s clock arrival %s %s registers: %.1f ps over %d, reference %.1f ps over %d, difference %+.1f ps, bound %s ps" \
            $verdict $corner $name $mean($corner,$name) $registers($corner,$name) $reference_mean $reference_count $difference $bound]
    }
}
if {[llength $failures]} {
    puts "FAIL clock arrival: [join $failures {, }]"
    exit 1
}
puts "PASS clock arrival"
