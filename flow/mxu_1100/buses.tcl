# Operand buses: a buffer beside each row's mux, in a chain up the spine or
# the column channel

# Every operand bit leaves its port register in the south margin for the
# four row muxes of one tile column. Left to repair, its repeaters were
# legalized out of the spine and the margin into the column channels, and
# the near-west bits ran some 470 um before their last repeater against
# about 200 um of Manhattan distance. Each bit therefore gets what the
# weight bus has, a buffer beside each row's mux, in the spine for a near
# column and in the column channel for a far one. The four form a chain up
# the spine or the channel, each driving its row's mux and the next row's
# buffer. A near bit's chain starts at a root buffer beside its register,
# and a far bit's at a buffer at the foot of its column channel. Repair's
# buffers on these nets are taken out first. The row and foot buffers join
# the region they stand in and are kept from repair, and the root buffers
# are left to repair, which sizes them. With all row buffers on one net from
# the root, or a foot buffer driving the four muxes itself, inputs 150 to
# 190 um out went over the slew limit at sign-off.
set block [ord::get_db_block]
set bus_master [[ord::get_db] findMaster $::env(BUS_BUFFER)]
set west_foot [expr {([[[tile_at 0 0] getBBox] xMax] + [[[tile_at 0 1] getBBox] xMin]) / 2}]
set east_foot [expr {([[[tile_at 0 2] getBBox] xMax] + [[[tile_at 0 3] getBBox] xMin]) / 2}]
set foot_y [expr {[[[tile_at 0 0] getBBox] yMin] - [dbu 4.0]}]

# The tile whose act_data pin a row mux drives, through any buffers, as
# {row column}, or nothing
proc mux_tile {inst} {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock] && [string match act_data* [[$iterm getMTerm] getName]]
                && [regexp {^u_tile_r(\d)_c(\d)$} [$load getName] -> row column]} {
                return [list $row $column]
            }
            if {![$iterm isOutputSignal] && [string match BUF* [[$load getMaster] getName]]} {
                set tile [mux_tile $load]
                if {$tile ne ""} {
                    return $tile
                }
            }
        }
    }
    return {}
}

# Repair's buffers come out of every operand net first. The database keeps
# the brackets of a register's name escaped.
set operand_drivers {}
set removed {}
foreach inst [$block getInsts] {
    if {[regexp {^u_port_[ab]\.data_q\\\[\d+\\\]} [$inst getName]]} {
        set output [$inst findITerm QN]
        lappend operand_drivers $output
        lappend removed {*}[lindex [loads_through_buffers [$output getNet]] 1]
    }
}
if {[llength $removed]} {
    remove_buffers {*}$removed
}

set operand_buffers 0
set protected {}
proc bus_buffer {name net iterms x y} {
    set master $::bus_master
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    join_region $buffer
    incr ::operand_buffers
    return $name
}

foreach driver $operand_drivers {
    set net [$driver getNet]
    set muxes {}
    foreach iterm [lindex [loads_through_buffers $net] 0] {
        set tile [mux_tile [$iterm getInst]]
        if {$tile ne ""} {
            dict lappend muxes $tile $iterm
        }
    }
    if {![dict size $muxes]} {
        error "operand net [$net getName] reaches no row mux"
    }
    set bit [string map {\\ {} . _ [ _ ] _ $ _} [[$driver getInst] getName]]
    set rows {}
    set far_column ""
    dict for {tile iterms} $muxes {
        lassign $tile row column
        if {$column == 0 || $column == 3} {
            set far_column $column
        }
        dict set rows $row $iterms
    }

    # The chain starts at a buffer at the foot of a far bit's column
    # channel, or at a root beside a near bit's register.
    if {$far_column ne ""} {
        set x [expr {$far_column == 0 ? $west_foot : $east_foot}]
        set name [bus_buffer operand_bus_foot_${bit} $net {} $x $foot_y]
        lappend protected $name
    } else {
        lassign [[$driver getInst] getLocation] x y
        set name [bus_buffer operand_bus_root_${bit} $net {} $x $y]
    }
    set chain [[$block findInst $name] findITerm Y]
    foreach row [lsort -integer [dict keys $rows]] {
        set iterms [dict get $rows $row]
        lassign [[[lindex $iterms 0] getInst] getLocation] x y
        set name [bus_buffer operand_bus_r${row}_${bit} [$chain getNet] $iterms $x $y]
        lappend protected $name
        set chain [[$block findInst $name] findITerm Y]
    }
}
set_dont_touch [get_cells $protected]
puts "operand bus: [llength $removed] repair buffers taken out, $operand_buffers row, root and foot buffers"
