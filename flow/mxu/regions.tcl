# Regions of the top's own logic

set block [ord::get_db_block]
set core [$block getCoreArea]

# clear of the tiles by the floorplan's halo
set keep_x [dbu $halo_x]
set keep_y [dbu $halo_y]

proc box_of {row column} {
    [tile_at $row $column] getBBox
}

# The regions are inclusive: repeaters and clock buffers, which belong to no
# unit, may still go anywhere.
proc make_region {name boxes} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    odb::dbGroup_create $region $name
}

# Spine rows. Each holds its row's muxes, partial-sum capture and segment
# adders, level with its tiles. It takes the spine beside the row and the
# halves of the channels above and below it near the spine, because the far
# tiles' partial sums arrive along those channels.
set spine_west [expr {[[box_of 0 1] xMax] + $keep_x}]
set spine_east [expr {[[box_of 0 2] xMin] - $keep_x}]
# The channel parts reach 30 um to either side of the spine, not the whole
# width of the near tiles: the far tiles' pin wires turn into the channels
# next to the near tiles' outer edges and need that end of each channel for
# routing alone, where a first global route overflowed.
set channel_reach [dbu 30]
set near_west [expr {[[box_of 0 1] xMax] - $channel_reach}]
set near_east [expr {[[box_of 0 2] xMin] + $channel_reach}]
for {set row 0} {$row < 4} {incr row} {
    set bottom [[box_of $row 1] yMin]
    set top [[box_of $row 1] yMax]
    set boxes [list [list $spine_west $bottom $spine_east $top]]
    if {$row > 0} {
        set below [expr {($bottom + [[box_of [expr {$row - 1}] 1] yMax]) / 2}]
        lappend boxes [list $near_west $below $near_east [expr {$bottom - $keep_y}]]
    }
    if {$row < 3} {
        set above [expr {($top + [[box_of [expr {$row + 1}] 1] yMin]) / 2}]
        lappend boxes [list $near_west [expr {$top + $keep_y}] $near_east $above]
    }
    set group(spine_row_r$row) [make_region spine_row_r$row $boxes]
}

# Far tiles' feeders. A far tile (column 0 or 3) takes only its own 64-bit
# chunk of each operand and the weight path, so its row muxes and weight
# buffers stand in the column channel beside its pins, where those buses
# come down from M7 over its own column, and only its partial sums and a few
# controls cross the row channels to the spine. Each region has two boxes
# level with the tile's two pin groups: operands and partial sums near its
# south end, weights near its north end.
set far_south [dbu $::env(FAR_SOUTH_REACH)]
set far_north [dbu $::env(FAR_NORTH_REACH)]
foreach {column near} {0 1 3 2} {
    for {set row 0} {$row < 4} {incr row} {
        set far [box_of $row $column]
        set beside [box_of $row $near]
        if {$column == 0} {
            set x1 [expr {[$far xMax] + $keep_x}]
            set x2 [expr {[$beside xMin] - $keep_x}]
        } else {
            set x1 [expr {[$beside xMax] + $keep_x}]
            set x2 [expr {[$far xMin] - $keep_x}]
        }
        set group(far_r${row}_c$column) [make_region far_r${row}_c$column [list \
            [list $x1 [$far yMin] $x2 [expr {[$far yMin] + $far_south}]] \
            [list $x1 [expr {[$far yMax] - $far_north}] $x2 [$far yMax]]]]
    }
}

# South margin: port registers, issue logic, weight port, counters and the
# core side of the bridge, 100 um each way from the spine's centre, which is
# twice the span of the port pins
set centre [expr {($spine_west + $spine_east) / 2}]
set reach [dbu 100]
set group(south) [make_region south [list [list \
    [expr {$centre - $reach}] [$core yMin] \
    [expr {$centre + $reach}] [expr {[[box_of 0 1] yMin] - $keep_y}]]]]

# North margin: result registers, as wide as the south region
set group(north) [make_region north [list [list \
    [expr {$centre - $reach}] [expr {[[box_of 3 1] yMax] + $keep_y}] \
    [expr {$centre + $reach}] [$core yMax]]]]

# West margin: ring node and the ring side of the bridge, up to the top of
# tile row 1
set group(west) [make_region west [list [list \
    [$core xMin] [$core yMin] \
    [expr {[[box_of 0 0] xMin] - $keep_x}] [[box_of 1 0] yMax]]]]

# Units by region. Registers and instantiated cells keep their unit's name
# through synthesis. The bridge is split by clock, its ring side going west
# with the ring node. The core's copies of the segment sizes and tile enables
# feed both the issue logic and the spine rows, so they stay free and the
# placer puts them between the two.
set unit_regions {
    u_port_a south
    u_port_b south
    u_issue south
    u_weight_port south
    u_counters south
    u_core_reset_sync south
    u_result north
    u_ring_node west
    u_ring_reset_sync west
    u_ring_clock_mux west
    u_spine_row_r0 spine_row_r0
    u_spine_row_r1 spine_row_r1
    u_spine_row_r2 spine_row_r2
    u_spine_row_r3 spine_row_r3
}
set ring_register [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_ring_node.*] 0]
set ring_clock [[[$block findInst $ring_register] findITerm CLK] getNet]

set home {}
set unnamed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        regexp {^u_tile_r(\d)_c(\d)} [$inst getName] -> row column
        if {$column == 0 || $column == 3} {
            dict set home $inst far_r${row}_c$column
        } else {
            dict set home $inst spine_row_r$row
        }
        continue
    }
    if {[$master getType] ne "CORE"} continue
    set unit [lindex [split [$inst getName] .] 0]
    if {[regexp {^u_ring_bridge\.(?:segment|tile_enable)\W} [$inst getName]]} {
        continue
    }
    if {$unit eq "u_ring_bridge"} {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} {
            lappend unnamed $inst
        } elseif {[$clock getNet] eq $ring_clock} {
            dict set home $inst west
        } else {
            dict set home $inst south
        }
    } elseif {[dict exists $unit_regions $unit]} {
        dict set home $inst [dict get $unit_regions $unit]
    } else {
        lappend unnamed $inst
    }
}

# Logic that synthesis left without a name is placed by its connections.
# First, a cell whose loads all belong to one region joins it, repeated back
# from the loads, so that the row muxes and the adders go to the spine row
# whose tiles or registers they feed. A tile counts for its row, and a port
# for its edge.
proc port_region {name} {
    if {[string match res_* $name]} {
        return north
    }
    if {[string match ring_* $name]} {
        return west
    }
    return south
}

proc load_region {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || ![$other isInputSignal]} continue
            if {![dict exists $::home [$other getInst]]} {
                return ""
            }
            lappend found [dict get $::home [$other getInst]]
        }
        foreach port [$net getBTerms] {
            lappend found [port_region [$port getName]]
        }
    }
    set found [lsort -unique $found]
    expr {[llength $found] == 1 ? $found : ""}
}

set changed 1
while {$changed} {
    set changed 0
    set left {}
    foreach inst $unnamed {
        set name [load_region $inst]
        if {$name eq ""} {
            lappend left $inst
        } else {
            dict set home $inst $name
            set changed 1
        }
    }
    set unnamed $left
}

# The rest, whose loads lie in several regions, stay with their sources:
# each joins the region that drives most of its inputs. A shared inverter of
# a configuration bit so stays beside its register, and a cell behind a tile
# goes to the tile's row.
for {set pass 0} {$pass < 50 && [llength $unnamed]} {incr pass} {
    set found {}
    set left {}
    foreach inst $unnamed {
        set votes {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [dict exists $home [$other getInst]]} {
                    dict incr votes [dict get $home [$other getInst]]
                }
            }
            foreach port [$net getBTerms] {
                dict incr votes [port_region [$port getName]]
            }
        }
        if {[dict size $votes]} {
            set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $votes]]
            lappend found $inst [lindex $ranked 0]
        } else {
            lappend left $inst
        }
    }
    if {![llength $found]} break
    foreach {inst name} $found {
        dict set home $inst $name
    }
    set unnamed $left
}
if {[llength $unnamed]} {
    puts "regions: [llength $unnamed] cells reach no unit and stay free"
}

# Members, and the area that each region must hold. Repair and the clock
# tree add cells later, so a region that starts fuller than
# REGION_UTILIZATION stops the floorplan.
set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
foreach name [array names group] {
    set cell_area($name) 0.0
}
dict for {inst name} $home {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    $group($name) addInst $inst
    set cell_area($name) [expr {$cell_area($name) + [$master getWidth] * [$master getHeight] / $dbu_area}]
}
set overfull {}
foreach name [lsort [array names group]] {
    set box_area 0.0
    foreach box [[$group($name) getRegion] getBoundaries] {
        set box_area [expr {$box_area + double([$box dx]) * [$box dy] / $dbu_area}]
    }
    set share [expr {$cell_area($name) / $box_area}]
    puts [format "region %-13s %6d cells %8.1f um2 in %8.1f um2, %4.1f%%" $name \
        [llength [$group($name) getInsts]] $cell_area($name) $box_area [expr {100 * $share}]]
    if {$share > $::env(REGION_UTILIZATION)} {
        lappend overfull $name
    }
}
if {[llength $overfull]} {
    error "regions fuller than $::env(REGION_UTILIZATION): $overfull"
}
