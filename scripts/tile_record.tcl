# Worst crossbar and reduction paths of every tile position, with the routed length of their nets

source [file dirname [info script]]/flat_design.tcl

proc cells_named {patterns} {
    set found {}
    foreach pattern $patterns {
        set found [concat $found [get_cells -quiet $pattern]]
    }
    return $found
}

proc worst_path {from to side corner} {
    set worst {}
    foreach path [find_timing_paths -from $from -to $to -path_delay $side -corner $corner -group_path_count 1] {
        if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

proc path_nets {path} {
    set nets {}
    foreach point [get_property $path points] {
        set net [get_property [get_property $point pin] net]
        if {$net ne {} && [get_full_name $net] ni $nets} {
            lappend nets [get_full_name $net]
        }
    }
    return $nets
}

# Driver and load pins of each wire that a path crosses, in order
proc path_hops {path} {
    set hops {}
    set last {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$last ne {} && [get_property $last direction] eq "output" && [get_property $pin direction] eq "input"} {
            lappend hops [list [get_full_name $last] [get_full_name $pin]]
        }
        set last $pin
    }
    return $hops
}

# Wire length of one net statement of a DEF, in database units. Points
# after ROUTED, FIXED, COVER or NEW form one wire each, a star repeats the
# last coordinate, and RECT patches and VIRTUAL jumps add no length.
proc wire_length {statement} {
    set tokens [regexp -all -inline {\S+} $statement]
    set length 0
    set routing 0
    set last {}
    set jump 0
    for {set i 0} {$i < [llength $tokens]} {incr i} {
        set token [lindex $tokens $i]
        if {$token in {ROUTED FIXED COVER NEW}} {
            set routing 1
            set last {}
        } elseif {$token eq "+"} {
            set routing 0
        } elseif {$token eq "RECT"} {
            incr i 6
        } elseif {$token eq "VIRTUAL"} {
            set jump 1
        } elseif {$token eq "(" && $routing} {
            set x [lindex $tokens [incr i]]
            set y [lindex $tokens [incr i]]
            while {[lindex $tokens $i] ne ")"} {
                incr i
            }
            if {$last ne {}} {
                lassign $last last_x last_y
                if {$x eq "*"} {
                    set x $last_x
                }
                if {$y eq "*"} {
                    set y $last_y
                }
                if {!$jump} {
                    incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
                }
            }
            set last [list $x $y]
            set jump 0
        }
    }
    return $length
}

# Routed length in microns of the named nets of one DEF
proc routed_lengths {def_file names} {
    set channel [open $def_file]
    set text [read $channel]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
        error "$def_file has no UNITS line"
    }
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    if {$start < 0 || $end < 0} {
        error "$def_file has no NETS section"
    }
    set lengths [dict create]
    foreach statement [split [string range $text $start $end] ";"] {
        if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
            continue
        }
        set name [string map {\\ {}} $name]
        if {$name in $names} {
            dict set lengths $name [expr {double([wire_length $statement]) / $units}]
        }
    }
    return $lengths
}

# Start and end registers
set port_registers [cells_named {u_port_a.data_q* u_port_b.data_q* u_port_a/data_q* u_port_b/data_q*}]
if {[llength $port_registers] == 0} {
    error "no port registers found in $top"
}

# Worst paths by position
set rows {}
set failures {}
foreach instance [lsort [lmap cell $blocks {get_full_name $cell}]] {
    if {![regexp {_r(\d+)_c(\d+)$} $instance -> row column]} {
        error "$instance is not named by its position"
    }
    set position r${row}_c${column}
    set operands [cells_named [list $instance/op_data*]]
    set sums [cells_named [list $instance/psum_data*]]
    set captures [cells_named [list u_spine_row_r$row.captured* u_spine_row_r$row/captured*]]
    foreach {kind from to} [list crossbar $port_registers $operands reduction $sums $captures] {
        if {[llength $from] == 0 || [llength $to] == 0} {
            error "$position $kind: no start or end registers"
        }
        set setup [worst_path $from $to max ss]
        set hold [worst_path $from $to min ff]
        if {$setup eq {} || $hold eq {}} {
            lappend failures "$position $kind: no path"
            continue
        }
        set setup_slack [get_property $setup slack]
        set hold_slack [get_property $hold slack]
        if {$setup_slack < 0 || $hold_slack < 0} {
            lappend failures "$position $kind: negative slack"
        }
        lappend rows [list $position $kind $setup_slack $hold_slack [path_nets $setup] \
            [get_full_name [get_property $setup startpoint]] [get_full_name [get_property $setup endpoint]] \
            [get_full_name [get_property $hold startpoint]] [get_full_name [get_property $hold endpoint]] \
            [path_hops $setup]]
    }
}

# Routed lengths
# A net inside a block is looked up in the block's DEF under its local name.
set lengths [dict create]
if {$::env(LENGTH_DEFS) ne "none"} {
    set wanted [dict create top {} block {}]
    foreach row $rows {
        foreach net [lindex $row 4] {
            if {[regexp {^(u_tile_r\d+_c\d+)/(.*)$} $net -> instance local]} {
                dict lappend wanted block $local
            } else {
                dict lappend wanted top $net
            }
        }
    }
    foreach {level def_file} $::env(LENGTH_DEFS) {
        dict set lengths $level [routed_lengths $def_file [lsort -unique [dict get $wanted $level]]]
    }
}

# Table
set table [open $::env(RECORD) w]
puts $table "position,path,setup_slack_ss_ps,hold_slack_ff_ps,net_length_um,nets,startpoint,endpoint,hold_startpoint,hold_endpoint"
foreach row $rows {
    lassign $row position kind setup_slack hold_slack nets startpoint endpoint hold_startpoint hold_endpoint
    set length -
    if {$::env(LENGTH_DEFS) ne "none"} {
        set length 0.0
        foreach net $nets {
            set level top
            set local $net
            if {[regexp {^u_tile_r\d+_c\d+/(.*)$} $net -> local]} {
                set level block
            }
            if {![dict exists $lengths $level $local]} {
                lappend failures "$position $kind: net $net is not in the $level DEF"
                continue
            }
            set wire [dict get $lengths $level $local]
            if {$wire == 0} {
                lappend failures "$position $kind: net $net has no routed wire"
            }
            set length [expr {$length + $wire}]
        }
        set length [format %.1f $length]
    }
    puts $table [format "%s,%s,%.1f,%.1f,%s,%d,%s,%s,%s,%s" $position $kind $setup_slack $hold_slack $length \
        [llength $nets] $startpoint $endpoint $hold_startpoint $hold_endpoint]
    puts [format "%-7s %-9s setup %7.1f ps  hold %7.1f ps  net length %s um" $position $kind $setup_slack $hold_slack $length]
}
close $table

# Wires of each worst setup path, for the routed length of the path itself
# A wire that crosses a tile's edge is measured in two parts, in the top's
# database up to the tile's pin (u_tile_r1_c1/*) and in the tile's from its
# port (*), and a wire inside a tile in the tile's database by local names.
if {[info exists ::env(WIRE_REQUESTS)]} {
    set requests(top) [open $::env(WIRE_REQUESTS).top w]
    set requests(block) [open $::env(WIRE_REQUESTS).block w]
    foreach row $rows {
        lassign $row position kind
        set index 0
        foreach hop [lindex $row 9] {
            lassign $hop driver load
            set key "$position $kind [incr index]"
            set driver_tile [regexp {^(u_tile_r\d+_c\d+)/(.*)$} $driver -> driver_instance driver_local]
            set load_tile [regexp {^(u_tile_r\d+_c\d+)/(.*)$} $load -> load_instance load_local]
            if {$driver_tile && $load_tile} {
                if {$driver_instance ne $load_instance} {
                    error "$key: a wire from $driver_instance straight to $load_instance"
                }
                puts $requests(block) "$key\t$driver_local\t$load_local"
            } elseif {$driver_tile} {
                puts $requests(block) "$key out\t$driver_local\t*"
                puts $requests(top) "$key\t$driver_instance/*\t$load"
            } elseif {$load_tile} {
                puts $requests(top) "$key\t$driver\t$load_instance/*"
                puts $requests(block) "$key in\t*\t$load_local"
            } else {
                puts $requests(top) "$key\t$driver\t$load"
            }
        }
    }
    close $requests(top)
    close $requests(block)
}

if {[llength $failures]} {
    puts "FAIL tile record:\n  [join $failures "\n  "]"
    exit 1
}
puts "PASS tile record, [llength $rows] paths"
