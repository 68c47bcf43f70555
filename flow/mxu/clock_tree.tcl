# Clock tree of the top: trunk to the rows, tile branches, leaf trees

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/reports.tcl
read_layout 4_3_place
set_layers

set db [ord::get_db]
set block [ord::get_db_block]

set trunk_master [$db findMaster $::env(CTS_ROOT_BUFFER)]
set branch_master [$db findMaster $::env(CLOCK_BRANCH_BUFFER)]

# A buffer at (x, y) um on the net `input`, driving a new net named after it
proc add_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    join_region $inst
    return $output
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Geometry
# Every tile's clock pin sits near the tile's south end, on the edge that
# faces the spine, so the four pins of a row lie on one line. The tree's
# centre is the middle of the four rows' pin lines, about 20 um south of the
# array's centre, which keeps the arms to the rows equal.
set spine_x [microns [expr {([[[tile_at 0 1] getBBox] xMax] + [[[tile_at 0 2] getBBox] xMin]) / 2}]]
for {set row 0} {$row < 4} {incr row} {
    set row_y($row) [lindex [pin_centre [[tile_at $row 1] findITerm clk]] 1]
}
set south_arm_y [expr {($row_y(0) + $row_y(1)) / 2}]
set north_arm_y [expr {($row_y(2) + $row_y(3)) / 2}]
set centre_y [expr {($south_arm_y + $north_arm_y) / 2}]
puts [format "clock tree: centre %.2f %.2f um, arms at %.2f and %.2f, rows at %.2f %.2f %.2f %.2f" \
    $spine_x $centre_y $south_arm_y $north_arm_y $row_y(0) $row_y(1) $row_y(2) $row_y(3)]

# Cells that pass the clock on: the clock gates and the clock mux. Returns
# the clock pins that the cell's outputs reach, and none for a register.
proc clock_loads {inst} {
    set loads {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "CLK"} {
                lappend loads $load
            }
        }
    }
    return $loads
}

# Sinks of clk by place
# Tiles go to their row's tile branch, and the clock mux of the ring flops
# to a branch of its own from row 0, beside which it stands. The top's other
# registers and clock gates go to the nearest row by height, the south
# margin to row 0 and the north margin to row 3. Every clock gate gets a
# branch of its own, which reaches its clock pin without a tree, because the
# trees behind the gates are the deepest of the top and differ in depth.
# Ungated registers are grouped in slices CLOCK_SLICE_WIDTH wide, because the
# south margin's span of 200 um gave one tree a spread of over 100 ps.
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
set gates 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        regexp {^u_tile_r(\d)_c(\d)} [$inst getName] -> row column
        dict lappend sinks tile_r${row}_c$column $iterm
        continue
    }
    if {[string match *u_ring_clock_mux* [$inst getName]]} {
        dict lappend sinks ring $iterm
        continue
    }
    lassign [pin_centre $iterm] x y
    set nearest 0
    for {set row 1} {$row < 4} {incr row} {
        if {abs($y - $row_y($row)) < abs($y - $row_y($nearest))} {
            set nearest $row
        }
    }
    if {$y < [microns [[[tile_at 0 1] getBBox] yMin]]} {
        set area south
    } elseif {$y > [microns [[[tile_at 3 1] getBBox] yMax]]} {
        set area north
    } else {
        set area spine_r$nearest
    }
    if {[llength [clock_loads $inst]]} {
        dict lappend sinks ${area}_gate[incr gates] $iterm
    } else {
        set slice [expr {round(($x - $spine_x) / $::env(CLOCK_SLICE_WIDTH)) + 5}]
        dict lappend sinks ${area}_flops$slice $iterm
    }
}
if {![dict exists $sinks ring]} {
    error "the clock mux of the ring flops is not on clk"
}

# Trunk
# clk runs unloaded up the spine from its pin to the centre, splits there
# into equal arms to the middle of rows 0 and 1 and of rows 2 and 3, and
# each arm's buffer drives equal wires to its two rows, where the branches
# start.
set root_y [expr {[microns [[$block getCoreArea] yMin]] + 1.0}]
set trunk [add_buffer clock_trunk_root $trunk_master $spine_x $root_y $clock_net]
set centre [add_buffer clock_trunk_centre $trunk_master $spine_x $centre_y $trunk]
set arm(0) [add_buffer clock_arm_south $trunk_master $spine_x $south_arm_y $centre]
set arm(1) $arm(0)
set arm(2) [add_buffer clock_arm_north $trunk_master $spine_x $north_arm_y $centre]
set arm(3) $arm(2)

# Branches
# Every tile gets a buffer of its own beside its clock pin, so that its pin
# sees the sharp edge that the tile was signed off with. With one buffer for
# a row's four tiles, the far tiles' pins, 60 um from the spine, saw up to
# 85 ps of slew at TT. Each group of the top's sinks gets a buffer that its
# leaf tree starts from. Pads below then line up every branch, the tiles'
# one by one.
set tile_master [$db findMaster $::env(CLOCK_TILE_BUFFER)]
set leaf_nets {}
set branches {}
set group_registers {}
dict for {group iterms} $sinks {
    set master $branch_master
    set branch_x $spine_x
    if {[regexp {^tile_r(\d)_c(\d)$} $group -> row column]} {
        lassign [pin_centre [lindex $iterms 0]] pin_x branch_y
        set tile_box [[[lindex $iterms 0] getInst] getBBox]
        if {$pin_x > [microns [expr {([$tile_box xMin] + [$tile_box xMax]) / 2}]]} {
            set branch_x [expr {[microns [$tile_box xMax]] + $::env(CLOCK_TILE_BUFFER_GAP)}]
        } else {
            set branch_x [expr {[microns [$tile_box xMin]] - $::env(CLOCK_TILE_BUFFER_GAP)}]
        }
        set master $tile_master
    } else {
        regexp {r(\d)} $group -> row
        if {[string match south* $group] || $group eq "ring"} {
            set row 0
        } elseif {[string match north* $group]} {
            set row 3
        }
        set branch_y [expr {$row_y($row) + 1.0}]
    }
    set net [add_buffer clock_branch_$group $master $branch_x $branch_y $arm($row)]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    dict set branches $group [list clock_branch_$group $row $branch_x]

    # The tiles' pins stand for their registers. A gate or the mux stands for
    # the registers behind it, and its output gets a tree.
    if {[string match tile_r* $group]} {
        dict set group_registers $group $iterms
    } elseif {[string match *_flops* $group]} {
        lappend leaf_nets [$net getName]
        dict set group_registers $group $iterms
    } else {
        foreach iterm $iterms {
            set loads [clock_loads [$iterm getInst]]
            dict lappend group_registers $group {*}$loads
            lappend leaf_nets [[[lindex $loads 0] getNet] getName]
        }
    }
}

# ring_clk reaches the clock mux from the south edge, a long wire that the
# tree builder buffers.
lappend leaf_nets [[[$block findBTerm ring_clk] getNet] getName]
global_connect_supplies

# Leaf trees
# The platform prices clock wire at about 51 ohm/um. The trees will run on
# M5, at about 19, and are sized for that.
define_scenes
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
read_mode_constraints
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $leaf_nets -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    {*}$::env(CTS_TOOL_ARGS)

# Tree buffers to their loads
# The tree builder keeps its new buffers out of the regions, which hold
# every register of the top, so leaves stood up to 55 um from their
# registers and slews at the registers reached 190 ps. Each buffer moves to
# the centre of its loads, the leaves first, and joins the region there
# when placed legally.
proc load_centre {inst} {
    set output [$inst findITerm Y]
    set xs {}
    set ys {}
    foreach load [[$output getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set tree_buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*]
for {set pass 0} {$pass < 4} {incr pass} {
    foreach name [lsort -decreasing $tree_buffers] {
        set inst [$block findInst $name]
        $inst setLocation {*}[load_centre $inst]
    }
}
puts "clock tree: [llength $tree_buffers] tree buffers moved to their loads"
legalize
estimate_parasitics -placement

# Late rising arrival at a pin, in the scene that times every clock path.
# Shift mode passes clk through the clock mux too.
set measure_scene shift_ss
proc arrival {pin} {
    with_output_to_variable text {report_arrival -scene $::measure_scene -digits 2 $pin}
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no clock arrival at $pin"
    }
    return $late
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Padding
# The tiles' registers see the clock TILE_CLOCK_INSERTION (at SS) after
# their pins, and every group of the top's registers should see it at the
# same time. Pads stand beside their branch's buffer, so that a far tile's
# pads do not drive its long wire. A branch within half a pad's delay of
# its goal gets no further pad, CLOCK_PAD_STEP until one pad is measured. The latest group sets the aim, and buffers go ahead of every
# other branch, the tiles' too, one at a time, until its mean arrival is
# within half a buffer of the aim. The tiles' pins stop at TILE_PIN_LIMIT,
# short of their budget of 320 ps, where the top's slowest gate would take
# them past it.
set register_group {}
dict for {group iterms} $group_registers {
    foreach iterm $iterms {
        dict set register_group $iterm $group
    }
}
set group_arrivals {}
foreach pin [lsort -unique [concat [all_registers -clock_pins] [get_pins u_tile_r*/clk]]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $register_group $iterm]} {
        dict lappend group_arrivals [dict get $register_group $iterm] [arrival $pin]
    }
}
set insertion $::env(TILE_CLOCK_INSERTION)
proc goal_offset {group} {
    expr {[string match tile_r* $group] ? $::insertion : 0}
}
set aim 0.0
dict for {group arrivals} $group_arrivals {
    set aim [expr {max($aim, [mean $arrivals] + [goal_offset $group])}]
}
puts [format "clock tree: registers aimed at %.1f ps at SS" $aim]

set pad_master $::env(CLOCK_PAD_BUFFER)
dict for {group arrivals} $group_arrivals {
    lassign [dict get $branches $group] branch row branch_x
    set goal [expr {$aim - [goal_offset $group]}]
    if {[string match tile_r* $group]} {
        set goal [expr {min($goal, $::env(TILE_PIN_LIMIT))}]
    }
    set head $branch
    set offset [expr {[mean $arrivals] - [arrival $branch/A]}]
    set count 0
    set step $::env(CLOCK_PAD_STEP)
    while 1 {
        set reached [expr {[arrival $branch/A] + $offset}]
        if {$reached >= $goal - $step / 2 || $count >= 40} break
        set before $reached
        set head [[insert_buffer -buffer_cell $pad_master -load_pins [get_pins $head/A] \
            -location [list [expr {$branch_x + 0.5}] [expr {$row_y($row) - 1.0}]] \
            -buffer_name clock_pad_$group -net_name clock_pad_$group] getName]
        join_region [[ord::get_db_block] findInst $head]
        estimate_parasitics -placement
        set step [expr {max([arrival $branch/A] + $offset - $before, 0.0)}]
        incr count
    }
    puts [format "clock tree: %-14s %4d sinks, %2d pad buffers, mean arrival %.1f ps" \
        $group [llength $arrivals] $count $reached]
}

# Scan chains by clock leaf
# Chains were stitched by place before the tree, so hops ran between leaf
# trees whose arrivals differ by up to 57 ps at FF, and the worst hold paths
# of the top were all such hops. Each chain keeps its flops, but its core
# part now walks one leaf net at a time, in snake order inside the leaf, and
# the leaves follow in order of falling arrival at FF. A hop between leaves
# then launches no earlier than it captures, so its hold needs no delay.
source [file dirname [info script]]/../common/scan_stitch.tcl
set measure_scene shift_ff
set flop_by_name {}
foreach inst [$block getInsts] {
    if {[string match $::env(SCAN_FLOPS) [[$inst getMaster] getName]]} {
        dict set flop_by_name [string map {\\ {}} [$inst getName]] $inst
    }
}

proc read_chain_file {path} {
    set file [open $path]
    set chains {}
    set headers {}
    set index ""
    foreach line [split [read $file] \n] {
        if {[regexp {^chain (\d+) } $line -> index]} {
            dict set chains $index {}
            dict set headers $index $line
        } elseif {$index ne "" && [regexp {^\d+ (\S+)$} $line -> flop]} {
            dict lappend chains $index $flop
        }
    }
    close $file
    list $chains $headers
}
lassign [read_chain_file $::env(PLACED_CHAIN_FILE)] placed_chains chain_headers

# A net that the move leaves without loads loses the buffers that repair put
# on it for the old hop. A flop is never removed, since its QN net can be
# empty for a moment while the chain is relinked.
proc reconnect {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set driver NULL
        set loads 0
        foreach other [$old getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return
        }
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        set old $next
    }
}

set strip [expr {$::env(SCAN_STRIP_HEIGHT) * [$block getDbUnitsPerMicron]}]
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pin_of [[sta::sta_to_db_pin $pin] getInst] $pin
}

set leaf_hops 0
set report [open $::env(CHAIN_FILE) w]
puts $report "# Scan chains of the top, stitched by placement and then ordered by clock leaf"
puts $report "#"
puts $report "# The scan flops have only QN, so a chain inverts once per flop. Each chain"
puts $report "# passes two lockup latches, open while the clock is low: one from the ring"
puts $report "# flops' tree to the core tree, and one before the first tile of its chain."
puts $report "# Inside the core part the flops of one clock leaf follow each other, and the"
puts $report "# leaves follow in order of falling clock arrival at FF."
puts $report "#"
puts $report "# chain INDEX IN OUT lockups LATCH LATCH length N parity P, then POSITION FLOP"
dict for {chain names} $placed_chains {
    set ring_latch [$block findInst scan_lockup_ring_$chain]
    set core_latch [$block findInst scan_lockup_core_$chain]
    set ring_end [[$ring_latch findITerm D] getNet]
    set ring_order {}
    set core_flops {}
    set in_ring 1
    foreach name $names {
        set flop [dict get $flop_by_name $name]
        if {$in_ring} {
            lappend ring_order $flop
            if {[[$flop findITerm QN] getNet] eq $ring_end} {
                set in_ring 0
            }
        } else {
            lappend core_flops $flop
        }
    }
    if {$in_ring} {
        error "chain $chain: no flop drives scan_lockup_ring_$chain"
    }

    # leaves by falling arrival, snake order inside each
    set leaves {}
    foreach flop $core_flops {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set ranked {}
    dict for {leaf flops} $leaves {
        set arrivals [lmap flop $flops {arrival [dict get $clock_pin_of $flop]}]
        lappend ranked [list $leaf [mean $arrivals]]
    }
    set order {}
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        set band [lmap flop [dict get $leaves [lindex $entry 0]] {list $flop {*}[inst_center $flop]}]
        lappend order {*}[lmap item [snake_order [lsort -integer -index 2 $band] $strip] {lindex $item 0}]
    }
    incr leaf_hops [expr {[dict size $leaves] - 1}]

    # SI of each core flop from the one before, and the core latch at the end
    set previous [[$ring_latch findITerm Q] getNet]
    foreach flop $order {
        reconnect [$flop findITerm SI] $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set last [lindex $order end]
    reconnect [$core_latch findITerm D] $previous
    reconnect [$core_latch findITerm CLK] [[$last findITerm CLK] getNet]
    $core_latch setLocation {*}[$last getLocation]
    $core_latch setPlacementStatus PLACED
    join_region $core_latch

    puts $report ""
    puts $report [dict get $chain_headers $chain]
    set position 0
    foreach flop [concat $ring_order $order] {
        incr position
        puts $report "$position [string map {\\ {}} [$flop getName]]"
    }
    puts "scan chain $chain: [llength $order] core flops on [dict size $leaves] clock leaves"
}
close $report
puts "scan chains: $leaf_hops hops between clock leaves"

legalize
check_placement -verbose
save_layout 5_1_cts

# latency and skew at every scene, with the tile pins' arrivals after them
estimate_parasitics -placement
set tile_lines {}
foreach scene [scene_names] {
    set measure_scene $scene
    set tile_arrivals [lmap tile [tiles] {arrival [get_full_name [get_pins [$tile getName]/clk]]}]
    lappend tile_lines [format "%s derated_tile_pin_min_ps %.1f" $scene [tcl::mathfunc::min {*}$tile_arrivals]]
    lappend tile_lines [format "%s derated_tile_pin_max_ps %.1f" $scene [tcl::mathfunc::max {*}$tile_arrivals]]
}
write_clock_summary $reports/5_1_clock.txt
set out [open $reports/5_1_clock.txt a]
puts $out [join $tile_lines \n]
close $out
