# Routed length from a driver pin to one load pin, over the net's own wires in one level's final database

read_db $::env(LAYOUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Each wire segment and via of the router is a path of its own in the
# database, so the graph is built from coordinates. A node is a point on one
# layer. A segment joins its two ends, and is cut at every node that lies
# inside it, because another segment may end there. A via joins the same
# point on its two layers.
proc wire_graph {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set segments {}
    set vias {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set point [$path cget -point]
        set last [list [$point getX] [$point getY] [[$path cget -layer] getName]]
        while {[$iterator getNextShape $shape]} {
            set point [$shape cget -point]
            set next [list [$point getX] [$point getY] [[$shape cget -layer] getName]]
            if {[[$shape cget -shape] isVia]} {
                lappend vias [list $last $next]
            } elseif {$next ne $last} {
                lappend segments [list $last $next]
            }
            set last $next
        }
    }

    # points by layer, for the cuts
    set points [dict create]
    foreach segment $segments {
        foreach node $segment {
            dict set points [lindex $node 2] [lrange $node 0 1] 1
        }
    }
    foreach via $vias {
        foreach node $via {
            dict set points [lindex $node 2] [lrange $node 0 1] 1
        }
    }

    set edges [dict create]
    set total 0
    foreach segment $segments {
        lassign $segment from to
        lassign $from x1 y1 layer
        lassign $to x2 y2
        set total [expr {$total + abs($x2 - $x1) + abs($y2 - $y1)}]
        set stops [list [list $x1 $y1]]
        foreach point [dict keys [dict get $points $layer]] {
            lassign $point x y
            if {($x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2)) ||
                ($y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2))} {
                lappend stops [list $x $y]
            }
        }
        lappend stops [list $x2 $y2]
        set stops [lsort -unique -command [list along $x1 $y1] $stops]
        for {set i 1} {$i < [llength $stops]} {incr i} {
            lassign [lindex $stops $i-1] xa ya
            lassign [lindex $stops $i] xb yb
            add_edge edges [list $xa $ya $layer] [list $xb $yb $layer] [expr {abs($xb - $xa) + abs($yb - $ya)}]
        }
    }
    foreach via $vias {
        add_edge edges {*}$via 0
    }
    return [list $edges $total]
}

proc along {x0 y0 a b} {
    lassign $a xa ya
    lassign $b xb yb
    set da [expr {abs($xa - $x0) + abs($ya - $y0)}]
    set db [expr {abs($xb - $x0) + abs($yb - $y0)}]
    expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}
}

proc add_edge {edges_name a b length} {
    upvar $edges_name edges
    dict lappend edges $a [list $b $length]
    dict lappend edges $b [list $a $length]
}

# Pin shapes of an instance pin or a port, as layer and box in database units
proc pin_shapes {terminal} {
    set shapes {}
    if {[$terminal getTypeName] eq "dbBTerm"} {
        foreach pin [$terminal getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        return $shapes
    }
    set transform [[$terminal getInst] getTransform]
    foreach pin [[$terminal getMTerm] getMPins] {
        foreach box [$pin getGeometry] {
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            lappend shapes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $shapes
}

# Nodes of the graph on a pin's shapes, and how far the nearest node lies
# from them where none does
proc pin_nodes {edges terminal} {
    set found {}
    set nearest {}
    set gap {}
    foreach node [dict keys $edges] {
        lassign $node x y layer
        foreach shape [pin_shapes $terminal] {
            lassign $shape shape_layer x1 y1 x2 y2
            set distance [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
            if {$distance == 0 && $layer eq $shape_layer} {
                lappend found $node
            }
            if {$gap eq {} || $distance < $gap} {
                set gap $distance
                set nearest $node
            }
        }
    }
    if {[llength $found]} {
        return [list $found 0]
    }
    return [list [list $nearest] $gap]
}

# Shortest wire from any of the sources to any of the targets (Dijkstra)
proc shortest {edges sources targets} {
    set distance [dict create]
    set open [dict create]
    foreach node $sources {
        dict set distance $node 0
        dict set open $node 0
    }
    set done [dict create]
    while {[dict size $open]} {
        set best {}
        dict for {node length} $open {
            if {$best eq {} || $length < $best_length} {
                set best $node
                set best_length $length
            }
        }
        dict unset open $best
        dict set done $best 1
        if {$best in $targets} {
            return $best_length
        }
        foreach neighbour [dict get $edges $best] {
            lassign $neighbour next length
            if {[dict exists $done $next]} continue
            set through [expr {$best_length + $length}]
            if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
                dict set distance $next $through
                dict set open $next $through
            }
        }
    }
    return {}
}

# An end is a port (its name), an instance pin (instance/pin), the port on
# the net of the other end (*), or the pin of a block instance that is on
# the net of the other end (instance/*).
proc find_terminal {name} {
    set block [ord::get_db_block]
    if {$name eq "*"} {
        return *
    }
    if {![regexp {^(.*)/([^/]+)$} $name -> instance pin]} {
        set port [$block findBTerm $name]
        if {$port eq "NULL"} {
            error "no port $name"
        }
        return $port
    }
    # The timer drops the escapes of bus brackets in names that the database keeps.
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
    }
    if {$inst eq "NULL"} {
        error "no instance $instance"
    }
    if {$pin eq "*"} {
        return $inst
    }
    set terminal [$inst findITerm $pin]
    if {$terminal eq "NULL"} {
        error "no pin $name"
    }
    return $terminal
}

proc terminal_name {terminal} {
    if {[$terminal getTypeName] eq "dbBTerm"} {
        return [$terminal getName]
    }
    return "[[$terminal getInst] getName]/[[$terminal getMTerm] getName]"
}

# the pin of a block instance on the given net
proc pin_on_net {inst net} {
    set found {}
    foreach terminal [$inst getITerms] {
        if {[$terminal getNet] eq $net} {
            lappend found $terminal
        }
    }
    if {[llength $found] != 1} {
        error "[$inst getName] has [llength $found] pins on [$net getName]"
    }
    lindex $found 0
}

proc port_on_net {net} {
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
        error "[$net getName] has [llength $ports] ports"
    }
    lindex $ports 0
}

# centre of a pin's shapes, in microns
proc location {terminal} {
    set box [$terminal getBBox]
    format "%.2f %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

# Requests
# One line a hop: a key, the driver and the load, separated by tabs.
set requests [open $::env(REQUESTS)]
set output [open $::env(LENGTHS) w]
puts $output "key\tdriver\tload\tnet\tpath_um\tnet_um\tgap_um\tdriver_at\tload_at"
set graphs [dict create]
set failures 0
while {[gets $requests line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] key driver_name load_name
    set driver [find_terminal $driver_name]
    set load [find_terminal $load_name]
    if {$driver eq "*"} {
        set driver [port_on_net [$load getNet]]
    } elseif {[$driver getTypeName] eq "dbInst"} {
        set driver [pin_on_net $driver [$load getNet]]
    }
    if {$load eq "*"} {
        set load [port_on_net [$driver getNet]]
    } elseif {[$load getTypeName] eq "dbInst"} {
        set load [pin_on_net $load [$driver getNet]]
    }
    set net [$driver getNet]
    if {$net eq "NULL" || $net ne [$load getNet]} {
        error "[terminal_name $driver] and [terminal_name $load] are not on one net"
    }
    set net_name [$net getName]
    if {![dict exists $graphs $net_name]} {
        dict set graphs $net_name [wire_graph $net]
    }
    set graph [dict get $graphs $net_name]
    if {$graph eq {}} {
        puts "path wires: $net_name has no routed wire"
        incr failures
        continue
    }
    lassign $graph edges total
    lassign [pin_nodes $edges $driver] sources driver_gap
    lassign [pin_nodes $edges $load] targets load_gap
    set length [shortest $edges $sources $targets]
    if {$length eq {}} {
        puts "path wires: no wire joins [terminal_name $driver] to [terminal_name $load] on $net_name"
        incr failures
        continue
    }
    set gap [expr {max($driver_gap, $load_gap)}]
    puts $output [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%s\t%s" $key [terminal_name $driver] [terminal_name $load] $net_name \
        [expr {double($length) / $units}] [expr {double($total) / $units}] [expr {double($gap) / $units}] \
        [location $driver] [location $load]]
}
close $requests
close $output

if {$failures} {
    error "path wires: $failures hops could not be measured"
}
puts "path wires: [dict size $graphs] nets of [$block getName] measured"
