# Operand buses: one buffer a row in the spine for the near tiles, and one
# at the foot of each column channel for the far tiles

# Every operand bit leaves its port register in the south margin for the
# four row muxes of one tile column. Left to repair, its repeaters were
# legalized out of the spine and the margin into the column channels, and
# the near-west bits ran some 470 um before their last repeater against
# about 200 um of Manhattan distance. Each bit therefore gets what the
# weight bus has. A near column's bit gets, in each row, one buffer in the
# spine beside that row's mux, and a root buffer beside its register drives
# those four. A far column's bit gets one buffer at the foot of its column
# channel, which drives the four muxes up the channel.
# Repair's buffers on these nets are taken out first, and the new buffers
# are kept from repair and from the legalizer's later moves.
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
    lappend ::protected $name
    incr ::operand_buffers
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
    set far {}
    dict for {tile iterms} $muxes {
        lassign $tile row column
        if {$column == 0 || $column == 3} {
            lappend far {*}$iterms
            set far_column $column
            continue
        }
        lassign [[[lindex $iterms 0] getInst] getLocation] x y
        bus_buffer operand_bus_r${row}_${bit} $net $iterms $x $y
    }
    if {[llength $far]} {
        set x [expr {$far_column == 0 ? $west_foot : $east_foot}]
        bus_buffer operand_bus_foot_${bit} $net $far $x $foot_y
    } else {
        set rows {}
        foreach iterm [$net getITerms] {
            if {[string match operand_bus_r* [[$iterm getInst] getName]]} {
                lappend rows $iterm
            }
        }
        lassign [[$driver getInst] getLocation] x y
        bus_buffer operand_bus_root_${bit} $net $rows $x $y
    }
}
set_dont_touch [get_cells $protected]
puts "operand bus: [llength $removed] repair buffers taken out, $operand_buffers row, root and foot buffers"
