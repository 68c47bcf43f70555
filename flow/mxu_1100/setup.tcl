# Settings and queries of the grade's own steps. Each released stage script
# brings the libraries and the top's queries with it, so this file only adds
# to them. The stages that place, repair and route source it first.

# The readies' aim beyond their budget, in ps (see constraints/mxu_1100/func.sdc)
set ::env(SDC_READY_MARGIN) 30

# The loads of a net, seen through the buffers that repair put on it.
# Returns the non-buffer input pins and the buffers passed.
proc loads_through_buffers {net} {
    set pins {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && [string match BUF* [$master getName]] && ![$inst isDoNotTouch]} {
            lappend buffers [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lassign [loads_through_buffers [$output getNet]] more_pins more_buffers
                    lappend pins {*}$more_pins
                    lappend buffers {*}$more_buffers
                }
            }
        } else {
            lappend pins $iterm
        }
    }
    list $pins $buffers
}


# The clock net of the top's flop nearest to a point, by the distance of
# its origin
proc nearest_register_clock {x y} {
    set best NULL
    set best_distance ""
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match SDFH* [$master getName]] && ![string match DFF* [$master getName]]} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best [$inst findITerm CLK]
            set best_distance $distance
        }
    }
    if {$best eq "NULL" || [$best getNet] eq "NULL"} {
        error "no clocked register near ($x, $y)"
    }
    $best getNet
}

# Mean clock arrival (ps) at the registers of a group at one scene, midway
# between early and late, as sign-off's port budgets take it
proc group_arrival {pattern scene} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [get_cells $pattern] -filter "is_register_clock"] {
        with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
        if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
        }
    }
    if {!$count} {
        error "no clock arrival at the registers of $pattern"
    }
    expr {$sum / $count}
}

# The gated groups of port and result registers, each with the clock gate
# in front of it
set gated_groups {
    u_port_a.data_q* u_port_a.u_gate_data.u_cell
    u_port_b.data_q* u_port_b.u_gate_data.u_cell
    u_weight_port.beat* u_weight_port.u_gate_beat.u_cell
}
for {set slot 0} {$slot < 8} {incr slot} {
    lappend gated_groups "u_result.g_slot\\\[$slot\\\].*" "u_result.g_slot\\\[$slot\\\].u_gate_slot.u_cell"
}

# The threshold of a group's clock gate, of the three with its footprint,
# that brings the group's mean arrival nearest to the figures given for SS
# and FF, or for SS alone. Leaves that threshold in place and returns it
# with the arrivals.
proc aim_clock_gate {group gate reference} {
    set inst [[ord::get_db_block] findInst $gate]
    if {$inst eq "NULL" || ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> base]} {
        error "no clock gate $gate in front of $group"
    }
    set scenes [lrange {func_ss func_ff} 0 [expr {[llength $reference] - 1}]]
    set best ""
    foreach threshold {R L SL} {
        $inst swapMaster [[ord::get_db] findMaster $base$threshold]
        set arrivals [lmap scene $scenes {group_arrival $group $scene}]
        set gap [tcl::mathfunc::max {*}[lmap arrival $arrivals wanted $reference {expr {abs($arrival - $wanted)}}]]
        if {$best eq "" || $gap < $best_gap} {
            lassign [list $threshold $gap $arrivals] best best_gap best_arrivals
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $base$best]
    list $base$best {*}$best_arrivals
}

# The combinational cone that drives a net, back to ports and registers.
# Returns its cells and the registers that start its paths.
proc combinational_cone {net} {
    set cells {}
    set starts {}
    set seen {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                dict set starts $inst 1
                continue
            }
            if {[dict exists $cells $inst]} continue
            dict set cells $inst 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend todo [$input getNet]
                }
            }
        }
    }
    list [dict keys $cells] [dict keys $starts]
}
