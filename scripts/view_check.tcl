# Port arcs of one level's extracted netlist, timed as its Liberty views were written

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)

# The view writer reads the functional constraints without the port drivers.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] \n]
close $source
set derived [open $::env(DERIVED_SDC) w]
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $derived $line
    }
}
close $derived
set ::clock_tree_built 1
read_sdc $::env(DERIVED_SDC)

# Output delays and the inputs of combinational arcs take the first clock of
# PORT_CLOCKS (pattern, clock) whose pattern the port matches.
proc port_clock {name} {
    foreach {pattern clock} $::env(PORT_CLOCKS) {
        if {[string match $pattern $name]} {
            return $clock
        }
    }
    error "view check: port $name matches no pattern of PORT_CLOCKS"
}

set clock_sources {}
set periods {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
    dict set periods [get_name $clock] [get_property $clock period]
}
set inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_sources && $name ni $::env(SKIP_PORTS)} {
        lappend inputs $name
    }
}
set outputs [lmap port [all_outputs] {get_full_name $port}]

set out [open $::env(OUTPUT) w]
puts $out "kind,port,related,transition,value"
dict for {clock period} $periods {
    puts $out "period,$clock,,,$period"
}
foreach port $::env(SKIP_PORTS) {
    puts $out "skipped,$port,,,"
}

# The writer keeps each port's worst path and drops the port delays and the
# uncertainty. Check arcs keep the derates, delay arcs do not.
foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
}
set_clock_uncertainty 0 [all_clocks]

proc worst_path {args} {
    lindex [find_timing_paths {*}$args -group_path_count 1] 0
}

# setup and hold of every input against each clock in turn, from a zero arrival
proc input_checks {inputs} {
    foreach clock [all_clocks] {
        set period [dict get $::periods [get_name $clock]]
        foreach port $inputs {
            set_input_delay 0 -clock $clock [get_ports $port]
        }
        foreach port $inputs {
            foreach transition {rise fall} {
                set path [worst_path -${transition}_from [get_ports $port] -path_delay max -to $clock]
                if {$path ne ""} {
                    puts $::out "setup,$port,[get_name $clock],$transition,[expr {$period - [get_property $path slack]}]"
                }
                set path [worst_path -${transition}_from [get_ports $port] -path_delay min -to $clock]
                if {$path ne ""} {
                    puts $::out "hold,$port,[get_name $clock],$transition,[expr {-[get_property $path slack]}]"
                }
            }
        }
        foreach port $inputs {
            unset_input_delay -clock $clock [get_ports $port]
        }
    }
}
input_checks $inputs

# The views take the arcs of scan_en from a model written with it free.
unset_case_analysis [get_ports scan_en]
input_checks scan_en
set_case_analysis 0 [get_ports scan_en]

# clock to output, from the registers of each clock
unset_timing_derate
foreach port $outputs {
    set_output_delay 0 -clock [port_clock $port] [get_ports $port]
}
foreach clock [all_clocks] {
    foreach port $outputs {
        foreach transition {rise fall} {
            foreach {delay kind} {max clock_to_out_max min clock_to_out_min} {
                set path [worst_path -from $clock -${transition}_to [get_ports $port] -path_delay $delay]
                if {$path ne ""} {
                    puts $out "$kind,$port,[get_name $clock],$transition,[get_property $path arrival]"
                }
            }
        }
    }
}

# combinational arcs, from each input in an output's fanin
foreach port $inputs {
    set_input_delay 0 -clock [port_clock $port] [get_ports $port]
}
set combinational 0
foreach port $outputs {
    foreach start [get_fanin -to [get_ports $port] -startpoints_only] {
        set from [get_full_name $start]
        if {$from ni $inputs} continue
        foreach transition {rise fall} {
            foreach {delay kind} {max comb_max min comb_min} {
                set path [worst_path -from [get_ports $from] -${transition}_to [get_ports $port] -path_delay $delay]
                if {$path ne ""} {
                    puts $out "$kind,$port,$from,$transition,[get_property $path arrival]"
                    incr combinational
                }
            }
        }
    }
}
close $out
puts "view check: $::env(LEVEL) timed at [llength $inputs] inputs and [llength $outputs] outputs, $combinational combinational figures"
