# Weight guard of release 1.1, added to release 1.0's routed top. Each new
# cell and connection below is the gate-level form of the patched RTL, and
# the equivalence checks hold the result against that RTL.

source [file dirname [info script]]/../mxu/setup.tcl
source [file dirname [info script]]/../common/reports.tcl
read_db $::env(START_LAYOUT)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set existing [$block getInsts]
set start_names {}
foreach inst $existing {
    dict set start_names [$inst getName] 1
}
define_scenes
set_layers
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# M7 stays closed in the strips along the near tiles' spine edges, as in
# the top's own global route.
set strip $::env(SPINE_EDGE_STRIP)
for {set row 0} {$row < 4} {incr row} {
    set west [[tile_at $row 1] getBBox]
    set east [[tile_at $row 2] getBBox]
    set_global_routing_region_adjustment [list [expr {[microns [$west xMax]] - $strip}] [microns [$west yMin]] \
        [microns [$west xMax]] [microns [$west yMax]]] -layer M7 -adjustment 1.0
    set_global_routing_region_adjustment [list [microns [$east xMin]] [microns [$east yMin]] \
        [expr {[microns [$east xMin]] + $strip}] [microns [$east yMax]]] -layer M7 -adjustment 1.0
}

# The changed nets keep off the near tiles. Over them M1 to M6 belong to
# the tile and M7 to the buses, and a first ECO route that sent the long
# new nets north over a near tile ended with about 400 shorts on one M7
# track that did not clear. The strip along the tile's pins stays open.
set pin_strip $::env(ECO_PIN_STRIP)
for {set row 0} {$row < 4} {incr row} {
    set west [[tile_at $row 1] getBBox]
    set east [[tile_at $row 2] getBBox]
    set west_area [list [microns [$west xMin]] [microns [$west yMin]] [expr {[microns [$west xMax]] - $pin_strip}] [microns [$west yMax]]]
    set east_area [list [expr {[microns [$east xMin]] + $pin_strip}] [microns [$east yMin]] [microns [$east xMax]] [microns [$east yMax]]]
    foreach layer {M2 M3 M4 M5 M6 M7} {
        set_global_routing_region_adjustment $west_area -layer $layer -adjustment 1.0
        set_global_routing_region_adjustment $east_area -layer $layer -adjustment 1.0
    }
}
global_route -start_incremental

# Cells by name, and registers by their RTL name
set cell_named {}
set register_named {}
foreach inst $existing {
    set name [string map {\\ {}} [$inst getName]]
    dict set cell_named $name $inst
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> rtl_name]} {
        dict set register_named $rtl_name $inst
    }
}

proc register {name} {
    if {![dict exists $::register_named $name]} {
        error "eco: no register $name"
    }
    dict get $::register_named $name
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "eco: [$inst getName] has no output"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

# An input port drives only its port buffer, whose output is the signal
# that the logic reads.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: no port $name"
    }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        return [output_net [lindex $loads 0]]
    }
    return $net
}

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# New cells and nets
# Every net whose pins change is recorded, so that its old wires can be
# removed before the incremental route.
set new_cells {}
set targets {}
set new_flops {}
set touched_nets {}
set net_count 0

proc touch {net} {
    dict set ::touched_nets [$net getId] $net
}

# Every net whose pins change is routed anew, but for a clock leaf that
# only gains sinks: it keeps its wires and the router adds the branches.
# Routed anew, a leaf moved its arrival by 10 to 20 ps. A first ECO route
# that kept the wires of every net that only gained pins did not close (10
# to 150 markers after 60 iterations), where routing the data nets anew
# ends clean.
set opened_nets {}

proc add_net {} {
    incr ::net_count
    set net [odb::dbNet_create $::block eco_guard_net_$::net_count]
    touch $net
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        dict set ::opened_nets [[$iterm getNet] getId] [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc add_cell {name master_name near} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round([lindex $near 0])}] [expr {round([lindex $near 1])}]
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    dict set ::targets $name $near
    return $inst
}

# gate of one output, its inputs given as pin and net pairs
set gate_count 0
proc add_gate {master_name near inputs} {
    incr ::gate_count
    set inst [add_cell eco_guard_$::gate_count $master_name $near]
    foreach {pin net} $inputs {
        connect $inst $pin $net
    }
    set out [add_net]
    connect $inst Y $out
    return $out
}

# Registers take the names that synthesis gives them in the patched RTL.
set synthesized {}
set file [open $::env(ECO_REGISTERS)]
foreach line [split [read $file] \n] {
    set fields [split $line \t]
    if {[llength $fields] >= 3 && [lindex $fields 1] eq "kept"} {
        dict set synthesized [lindex $fields 0] [lindex $fields 2]
    }
}
close $file

proc add_flop {rtl_name near domain} {
    if {![dict exists $::synthesized $rtl_name]} {
        error "eco: synthesis of the patched RTL has no register $rtl_name"
    }
    set name [string map {[ \\[ ] \\]} [dict get $::synthesized $rtl_name]]
    set inst [add_cell $name $::env(ECO_FLOP) $near]
    connect $inst QN [add_net]
    lappend ::new_flops [list $inst $domain $near]
    return $inst
}

proc qn {inst} {
    pin_net $inst QN
}

# Buffer of a reset for the new loads, taken from the net of the reset's
# buffer tree whose driver stands nearest, so that the root and its long
# wires keep their load
proc reset_copy {register near} {
    set flop [register $register]
    set best [qn $flop]
    set best_distance [distance $near [centre [list $flop]]]
    set queue [list $best]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set out [output_net $inst]
            lappend queue $out
            set here [distance $near [centre [list $inst]]]
            if {$here < $best_distance} {
                set best $out
                set best_distance $here
            }
        }
    }
    add_gate $::env(ECO_BUFFER) $near [list A $best]
}

# Guard bits beside the weight port
# shadow_defined takes load_high, active_defined the swap strobe with
# shadow_defined as it was before that edge. Both clear on the core reset.
# They stand at the middle of the port's strobe flops, which spread along
# the whole south margin, because the ungated leaves gather there.
set weight_port [centre [lmap tile [lsearch -all -inline [dict keys $register_named] u_weight_port.load_high*] {register $tile}]]
set core_reset [reset_copy u_core_reset_sync.delayed_n $weight_port]
set active_defined {}
for {set tile 0} {$tile < 16} {incr tile} {
    set load_high [register u_weight_port.load_high\[$tile\]]
    set swap [register u_weight_port.swap\[$tile\]]
    set near $weight_port
    set shadow [add_flop u_weight_port.shadow_defined\[$tile\] $near core]
    set active [add_flop u_weight_port.active_defined\[$tile\] $near core]
    connect $shadow D [add_gate AOI21x1_ASAP7_75t_R $near [list A1 [qn $shadow] A2 [qn $load_high] B $core_reset]]
    connect $active D [add_gate AOI221x1_ASAP7_75t_R $near \
        [list A1 [qn $active] A2 [qn $swap] B1 [qn $active] B2 [qn $shadow] C $core_reset]]
    dict set active_defined $tile [add_gate $::env(ECO_BUFFER) $near [list A [qn $active]]]
}

proc scan_successor {flop} {
    set nets [list [qn $flop]]
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ([string match DLL* $cell] && $pin eq "D")} {
                lappend found $iterm
            } elseif {[string match BUF* $cell]} {
                lappend nets [output_net $inst]
            }
        }
    }
    if {[llength $found] != 1} {
        error "eco: [$flop getName] has [llength $found] scan successors"
    }
    lindex $found 0
}

# What a load serves, through any buffers: scan (a scan input or a lockup
# latch), logic, or both
proc load_kinds {iterm} {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ([string match DLL* $cell] && $pin eq "D")} {
        return scan
    }
    if {![string match BUF* $cell]} {
        return logic
    }
    set kinds {}
    foreach load [[output_net $inst] getITerms] {
        if {[$load isInputSignal]} {
            lappend kinds {*}[load_kinds $load]
        }
    }
    lsort -unique $kinds
}

# The loads of a net that serve logic alone. A repair buffer that feeds
# both the scan hop and logic stays on the scan hop, and its logic loads are
# taken from below it, so that no buffer of the chain is lost.
proc logic_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set kinds [load_kinds $iterm]
        if {$kinds eq "logic"} {
            lappend loads $iterm
        } elseif {$kinds ne "scan"} {
            lappend loads {*}[logic_loads [output_net [$iterm getInst]]]
        }
    }
    return $loads
}

# Carried guard and zero select beside each spine row
# Two flops follow the tiles' product and partial-sum registers. They stand
# beside the tile's enable flop, which is one of the few ungated sinks of a
# spine row, and the guard bit reaches them over one driven wire from the
# weight port. The select joins the tile's enable among the capture
# registers, ahead of their AND gates, on every load of the enable flop's
# output but its scan path. With the carry flops beside the weight port
# instead, the wire north came after them and missed setup by 114 ps.
# Row 0's spine strip has no free run of a flop's width beside its enable
# flops (release 1.0 fills it), and the legalizer keeps a cell in the region
# that it joins. Aimed at the strip, row 0's carry flops went to the strip's
# channel box 40 um north and hung on row 1's clock leaves (run eco-7);
# aimed at the south margin right below the strip, they crowded the foot of
# the spine, where the router then moved the south clock arm's wires and
# delayed every leaf below it by 6 to 8 ps at SS (run eco-8). They aim at
# the free rows of the south margin east of the foot instead, 10 um east of
# the strip and 2 um below the margin's top edge.
set south_top [[lindex [[[$block findGroup south] getRegion] getBoundaries] 0] yMax]
set strip_east [[lindex [[[$block findGroup spine_row_r0] getRegion] getBoundaries] 0] xMax]
set row0_aim [list [expr {$strip_east + 10 * $dbu}] [expr {$south_top - 2 * $dbu}]]
set moved_loads 0
for {set tile 0} {$tile < 16} {incr tile} {
    set row [expr {$tile / 4}]
    set column [expr {$tile % 4}]
    set enable [register u_spine_row_r$row.tile_enable_q\[$column\]]
    set first [expr {76 * $column}]
    set near [centre [lmap bit [list $first [expr {$first + 25}] [expr {$first + 50}] [expr {$first + 75}]] \
        {register u_spine_row_r$row.captured\[$bit\]}]]
    set beside_enable [centre [list $enable]]
    if {$row == 0} {
        set beside_enable $row0_aim
    }
    set product [add_flop u_spine_row_r$row.defined_product\[$column\] $beside_enable core]
    connect $product D [add_gate $::env(ECO_LONG_DRIVER) $weight_port [list A [dict get $active_defined $tile]]]
    set psum [add_flop u_spine_row_r$row.defined_psum\[$column\] $beside_enable core]
    connect $psum D [add_gate INVx1_ASAP7_75t_R $beside_enable [list A [qn $product]]]

    set loads [logic_loads [qn $enable]]
    if {![llength $loads]} {
        error "eco: tile_enable_q of tile $tile drives no logic"
    }
    set selected [add_gate OR2x2_ASAP7_75t_R $near [list A [qn $enable] B [qn $psum]]]
    foreach iterm $loads {
        set inst [$iterm getInst]
        connect $inst [[$iterm getMTerm] getName] $selected
        incr moved_loads
    }
}
puts "eco: zero select on $moved_loads loads of the sixteen tile enables"

# Snapshot of the guard bits beside the bridge
set snapshot_near [centre [lmap bit {96 104 112 120 127} {register u_ring_bridge.counter_snapshot_q\[$bit\]}]]
set toggle [qn [register u_ring_bridge.snapshot_toggle_q]]
set mirror_sync [qn [register u_ring_bridge.u_sync_mirror_toggle.stage_last]]
set free [add_gate XNOR2x1_ASAP7_75t_R $snapshot_near [list A $toggle B $mirror_sync]]
set busy [add_gate XOR2x1_ASAP7_75t_R $snapshot_near [list A $toggle B $mirror_sync]]
set snapshot {}
for {set tile 0} {$tile < 16} {incr tile} {
    set bit [expr {128 + $tile}]
    set flop [add_flop u_ring_bridge.counter_snapshot_q\[$bit\] $snapshot_near core]
    connect $flop D [add_gate AOI22x1_ASAP7_75t_R $snapshot_near \
        [list A1 $free A2 [dict get $active_defined $tile] B1 $busy B2 [qn $flop]]]
    dict set snapshot $tile $flop
}

# Mirror of the guard bits on the ring side
set mirror_near [centre [lmap bit {0 8 16 24 31} {register u_ring_bridge.mirror_conflict\[$bit\]}]]
set ring_reset [reset_copy u_ring_reset_sync.delayed_n $mirror_near]
set snapshot_new [add_gate XOR2x1_ASAP7_75t_R $mirror_near \
    [list A [qn [register u_ring_bridge.u_sync_snapshot_toggle.stage_last]] B [qn [register u_ring_bridge.mirror_toggle_q]]]]
set delayed_low [qn [register u_ring_bridge.ring_reset_delayed]]
set mirror_load [add_gate AND2x2_ASAP7_75t_R $mirror_near [list A $snapshot_new B $delayed_low]]
set mirror_hold [add_gate NAND2x1_ASAP7_75t_R $mirror_near [list A $snapshot_new B $delayed_low]]
set mirror {}
for {set tile 0} {$tile < 16} {incr tile} {
    set flop [add_flop u_ring_bridge.mirror_defined\[$tile\] $mirror_near ring]
    connect $flop D [add_gate AOI221x1_ASAP7_75t_R $mirror_near \
        [list A1 $mirror_load A2 [qn [dict get $snapshot $tile]] B1 $mirror_hold B2 [qn $flop] C $ring_reset]]
    dict set mirror $tile $flop
}

# Read of ACTIVE_DEFINED in the ring node
# A read of address 0x08 for this node returns zero in release 1.0, so the
# mirror bits are ORed into the beat wherever the head or the tail register
# takes a beat of such a read.
set node_near [centre [lmap bit {0 8 15} {register u_ring_node.head_data\[$bit\]}]]
set data {}
foreach bit {32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47} {
    dict set data $bit [port_net ring_in_data\[$bit\]]
}
set zeros {}
foreach {first second third} {47 46 45 44 43 42 41 40 39 38 37 36 34 33 32} {
    lappend zeros [add_gate NOR3x1_ASAP7_75t_R $node_near \
        [list A [dict get $data $first] B [dict get $data $second] C [dict get $data $third]]]
}
set in_ready [add_gate INVx1_ASAP7_75t_R $node_near [list A [qn [register u_ring_node.ring_in_ready]]]]
set upper [add_gate AND3x1_ASAP7_75t_R $node_near [list A [lindex $zeros 0] B [lindex $zeros 1] C [lindex $zeros 2]]]
set lower [add_gate AND4x1_ASAP7_75t_R $node_near \
    [list A [lindex $zeros 3] B [lindex $zeros 4] C [dict get $data 35] D [port_net ring_in_valid]]]
set read_hit [add_gate AND3x1_ASAP7_75t_R $node_near [list A $upper B $lower C $in_ready]]

set head_empty [qn [register u_ring_node.head_valid]]
set head_valid [add_gate INVx1_ASAP7_75t_R $node_near [list A $head_empty]]
set tail_valid [add_gate INVx1_ASAP7_75t_R $node_near [list A [qn [register u_ring_node.tail_valid]]]]
set out_ready [port_net ring_out_ready]
set out_stalled [add_gate INVx1_ASAP7_75t_R $node_near [list A $out_ready]]
set no_refill [add_gate NAND3x1_ASAP7_75t_R $node_near [list A $head_valid B $out_ready C $tail_valid]]
set head_free [add_gate OR2x2_ASAP7_75t_R $node_near [list A $out_ready B $head_empty]]
set head_takes [add_gate AND3x1_ASAP7_75t_R $node_near [list A $read_hit B $no_refill C $head_free]]
set tail_busy [add_gate AO21x1_ASAP7_75t_R $node_near [list A1 $head_valid A2 $out_stalled B $tail_valid]]
set tail_takes [add_gate AND2x2_ASAP7_75t_R $node_near [list A $read_hit B $tail_busy]]

for {set bit 0} {$bit < 16} {incr bit} {
    set head [register u_ring_node.head_data\[$bit\]]
    set tail [register u_ring_node.tail_data\[$bit\]]
    set value [add_gate INVx1_ASAP7_75t_R [centre [list $head $tail]] [list A [qn [dict get $mirror $bit]]]]
    foreach {flop takes} [list $head $head_takes $tail $tail_takes] {
        set near [centre [list $flop]]
        connect $flop D [add_gate AO21x1_ASAP7_75t_R $near [list A1 $value A2 $takes B [pin_net $flop D]]]
    }
}
puts "eco: [llength $new_flops] flops and [expr {[llength $new_cells] - [llength $new_flops]}] gates added"

# Clock tree
# Walked from both clock pins through buffers, inverters, the ring clock
# mux and clock gates. A net below a clock gate is gated, and a net below
# the mux belongs to the ring side.
set clock_net_kind {}
set clock_tree_cells {}
set queue [list [list [[$block findBTerm clk] getNet] 0 core] [list [[$block findBTerm ring_clk] getNet] 0 ring]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gated domain
    if {[dict exists $clock_net_kind [$net getId]]} continue
    dict set clock_net_kind [$net getId] [list $net $gated $domain]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set next_gated $gated
        set next_domain $domain
        if {[string match ICG* $cell]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            set next_gated 1
        } elseif {[string match u_ring_clock_mux* [$inst getName]]} {
            set next_domain ring
        } elseif {![regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            continue
        }
        dict set clock_tree_cells [$inst getName] $inst
        lappend queue [list [output_net $inst] $next_gated $next_domain]
    }
}
puts "eco: [dict size $clock_tree_cells] clock tree cells on [dict size $clock_net_kind] clock nets"

# Fixed in place: the clock tree, the port registers and the tiles
# A port register is a flop whose data input or output reaches a port
# through buffers and inverters alone.
proc port_registers {} {
    set found {}
    set seen {}
    set queue {}
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $::clock_net_kind [$net getId]]} {
            lappend queue $net
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[string match SDFH* $cell]} {
                if {[[$iterm getMTerm] getName] in {D QN}} {
                    dict set found [$inst getName] $inst
                }
            } elseif {[regexp {^(BUF|INV)} $cell]} {
                foreach other [$inst getITerms] {
                    set side [$other getNet]
                    if {$side ne "NULL" && [$side getSigType] eq "SIGNAL"} {
                        lappend queue $side
                    }
                }
            }
        }
    }
    dict values $found
}
set port_flops [port_registers]
set fixed [concat [dict values $clock_tree_cells] $port_flops [tiles]]
foreach inst $fixed {
    $inst setPlacementStatus FIRM
}
puts "eco: fixed in place [dict size $clock_tree_cells] clock tree cells, [llength $port_flops] port registers and [llength [tiles]] tiles"

# Legal placement of the new cells alone
# Fill leaves the rows, every cell of release 1.0 is held where it is, and
# the new cells go to the nearest free sites of their region.
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
}
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $targets [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
legalize

# The padding holds only for the legalizer. Release 1.0's own cells were
# checked without it, after their fill.
set_placement_padding -global -left 0 -right 0

# distance of each new cell from the place it was aimed at
set displacements {}
foreach inst $new_cells {
    set target [dict get $targets [$inst getName]]
    lappend displacements [list [$inst getName] [expr {[distance $target [$inst getLocation]] / $dbu}]]
}
set displacements [lsort -real -decreasing -index 1 $displacements]
set total 0.0
foreach entry $displacements {
    set total [expr {$total + [lindex $entry 1]}]
}
puts [format "eco: new cells %.1f um from their aim on average, %.1f um at most (%s)" \
    [expr {$total / [llength $displacements]}] [lindex $displacements 0 1] [lindex $displacements 0 0]]

# Scan chains of release 1.0, each as its ring part and core part
proc read_chains {path} {
    set file [open $path]
    set chains {}
    set index ""
    foreach line [split [read $file] \n] {
        if {[regexp {^chain (\d+) } $line -> index]} {
            dict set chains $index header $line
            dict set chains $index flops {}
        } elseif {$index ne "" && [regexp {^\d+ (\S+)$} $line -> flop]} {
            dict with chains $index {
                lappend flops $flop
            }
        }
    }
    close $file
    return $chains
}
set chains [read_chains $::env(START_CHAINS)]
set chain_of {}
set chain_position {}
dict for {index chain} $chains {
    set position 0
    foreach name [dict get $chain flops] {
        dict set chain_of $name $index
        dict set chain_position $name [incr position]
    }
}

# Clock leaves
# Every net of the walk that clocks registers and drives no clock tree cell
# or tile is a leaf, so that new load never delays a subtree. Each new flop,
# where it was placed, hangs on the ungated leaf of its side with room
# (ECO_LEAF_CAP new sinks a leaf) whose nearest sink is nearest, within
# ECO_LEAF_REACH. No chain takes more than a quarter of the new flops.
set leaves {}
dict for {id entry} $clock_net_kind {
    lassign $entry net gated domain
    if {$gated} continue
    set flops {}
    set drives_tree 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $clock_tree_cells [$inst getName]] || [[$inst getMaster] getName] eq "mxu_tile"} {
            set drives_tree 1
        } elseif {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend flops $inst
        }
    }
    if {$drives_tree || ![llength $flops]} continue
    dict set leaves $id [list $net $domain $flops]
}
puts "eco: [dict size $leaves] ungated clock leaves"

proc new_flops_in {chain} {
    expr {[dict exists $::chain_added $chain] ? [dict get $::chain_added $chain] : 0}
}
proc by_new_flops {a b} {
    expr {[new_flops_in $a] - [new_flops_in $b]}
}

set added_sinks {}
set chain_added {}
set chain_room [expr {([llength $new_flops] + [dict size $chains] - 1) / [dict size $chains]}]
set reach [expr {$::env(ECO_LEAF_REACH) * $dbu}]
set insert_after {}
set far_hops 0
foreach entry $new_flops {
    lassign $entry flop domain
    set near [$flop getLocation]

    # nearest ungated leaf with room, by its nearest sink
    set best ""
    set best_distance 0
    dict for {id leaf} $leaves {
        lassign $leaf net leaf_domain flops
        if {$leaf_domain ne $domain} continue
        if {[dict exists $added_sinks $id] && [dict get $added_sinks $id] >= $::env(ECO_LEAF_CAP)} continue
        set here [tcl::mathfunc::min {*}[lmap inst $flops {distance $near [$inst getLocation]}]]
        if {$here > $reach || ($best ne "" && $here >= $best_distance)} continue
        set best $id
        set best_distance $here
    }
    if {$best eq ""} {
        error "eco: no ungated $domain leaf with room within $::env(ECO_LEAF_REACH) um of [$flop getName] at\
            [lmap value [$flop getLocation] {expr {$value / $dbu}}] um"
    }
    lassign [dict get $leaves $best] net leaf_domain flops
    dict incr added_sinks $best
    connect $flop CLK $net

    # The chain with the fewest new flops among those on the leaf takes
    # it, after its last flop there. Where every chain on the leaf is
    # full, the chain with the fewest takes it after its own flop nearest
    # by place on the same side of the clock mux, and the hop between
    # leaves is left to the hold repair.
    set last {}
    foreach inst $flops {
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $chain_of $name]} continue
        set chain [dict get $chain_of $name]
        if {[new_flops_in $chain] >= $chain_room} continue
        if {![dict exists $last $chain] || [dict get $chain_position $name] > [dict get $chain_position [dict get $last $chain]]} {
            dict set last $chain $name
        }
    }
    if {[dict size $last]} {
        set chain [lindex [lsort -command by_new_flops [dict keys $last]] 0]
        set after [dict get $last $chain]
    } else {
        set chain [lindex [lsort -command by_new_flops [dict keys $chains]] 0]
        set after ""
        set after_distance 0
        dict for {id leaf} $leaves {
            lassign $leaf other_net other_domain others
            if {$other_domain ne $domain} continue
            foreach inst $others {
                set name [string map {\\ {}} [$inst getName]]
                if {![dict exists $chain_of $name] || [dict get $chain_of $name] != $chain} continue
                set here [distance $near [$inst getLocation]]
                if {$after eq "" || $here < $after_distance} {
                    set after $name
                    set after_distance $here
                }
            }
        }
        if {$after eq ""} {
            error "eco: chain $chain has no $domain flop for [$flop getName]"
        }
        incr far_hops
    }
    dict incr chain_added $chain
    dict lappend insert_after $after $flop
}
puts "eco: $far_hops new flops follow a flop of another leaf in their chain"
set leaf_lines {}
dict for {id count} $added_sinks {
    lappend leaf_lines "[[lindex [dict get $leaves $id] 0] getName] $count"
}
puts "eco: new flops on [dict size $added_sinks] leaves, at most $::env(ECO_LEAF_CAP) a leaf"

# Stitching
# A new flop takes the scan input that its successor read, so any hold
# buffer of the old hop stays in front of it, and its scan enable from the
# flop that it follows.
set stitched 0
dict for {index chain} $chains {
    set order {}
    foreach name [dict get $chain flops] {
        lappend order $name
        if {![dict exists $insert_after $name]} continue
        set previous [dict get $cell_named $name]
        set input [scan_successor $previous]
        foreach flop [dict get $insert_after $name] {
            connect $flop SI [$input getNet]
            connect $flop SE [pin_net $previous SE]
            connect [$input getInst] [[$input getMTerm] getName] [qn $flop]
            lappend order [string map {\\ {}} [$flop getName]]
            set previous $flop
            incr stitched
        }
    }
    dict set chains $index flops $order
}
if {$stitched != [llength $new_flops]} {
    error "eco: $stitched of [llength $new_flops] new flops stitched"
}

# chain definitions with the new flops
set report [open $::env(CHAIN_FILE) w]
puts $report "# Scan chains of the top of release 1.1: release 1.0's chains with the weight"
puts $report "# guard's flops, each after the last flop of its chain on its clock leaf."
puts $report "# Written by flow/mxu_eco/eco.tcl."
puts $report "#"
puts $report "# chain INDEX IN OUT lockups LATCH LATCH length N parity P, then POSITION FLOP"
dict for {index chain} $chains {
    set flops [dict get $chain flops]
    set length [llength $flops]
    set header [regsub {length \d+ parity \d+} [dict get $chain header] "length $length parity [expr {$length % 2}]"]
    puts $report ""
    puts $report $header
    set position 0
    foreach name $flops {
        puts $report "[incr position] $name"
    }
    puts "scan chain $index: $length flops"
}
close $report

# The guard's crossing exists now, so the constraints of release 1.1 apply.
set ::clock_tree_built 1
read_mode_constraints

# Incremental route
set rerouted 0
foreach net [dict values $touched_nets] {
    if {[dict exists $clock_net_kind [$net getId]] && ![dict exists $opened_nets [$net getId]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: [dict size $touched_nets] nets to route, $rerouted with wires before, [dict size $opened_nets] of them losing a pin"
global_route -end_incremental -congestion_report_file $reports/6_3_congestion.rpt
detailed_route -output_drc $reports/6_3_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(ROUTE_SEED) -verbose 1
source $::env(ROUTE_MEND_TCL)
set markers [mend_markers]
puts "eco: $markers markers after the route"

# The spine's crowded stretches can leave a few markers. The router then
# works on from what is left, at most twice more.
for {set pass 0} {$pass < 2 && $markers > 0} {incr pass} {
    detailed_route -output_drc $reports/6_3_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(ROUTE_SEED) -verbose 1
    set markers [mend_markers]
    puts "eco: $markers markers after another route"
}
if {$markers > 0} {
    error "eco: $markers markers left on the route"
}

# Timing repair on extracted wires
# Every cell of release 1.0 is dont_touch and still held in place, so the
# repair can only size the new cells and add buffers on the paths that they
# start or end. It is kept only if it lowers the worst miss without adding
# markers.
proc worst_misses {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::results/6_3_eco.spef
    read_spef $::results/6_3_eco.spef
    set setup 1e9
    set hold 1e9
    foreach scene [scene_names] {
        set setup [expr {min($setup, [worst_slack -max -scene $scene])}]
        set hold [expr {min($hold, [worst_slack -min -scene $scene])}]
    }
    set limits [expr {min([sta::max_slew_check_slack_limit], [sta::max_capacitance_check_slack_limit])}]
    list [format %.1f $setup] [format %.1f $hold] [format %.3f $limits]
}

# A repair is kept when no miss (negative slack, or a limit broken) grows
# and at least one shrinks.
proc repair_gains {before after} {
    set gained 0
    foreach old $before new $after {
        set old [expr {min(0.0, $old)}]
        set new [expr {min(0.0, $new)}]
        if {$new < $old} {
            return 0
        }
        if {$new > $old} {
            set gained 1
        }
    }
    return $gained
}
set before [worst_misses]
puts "eco: worst setup and hold slack before the repair [join [lrange $before 0 1] { and }] ps, limit slack share [lindex $before 2]"
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
set open_nets {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $clock_net_kind [$net getId]]} {
            dict set open_nets [$net getName] 1
        }
    }
}
unset_dont_touch [get_cells [lmap inst $new_cells {$inst getName}]]
unset_dont_touch [get_nets [dict keys $open_nets]]
keep_layout
repair_extracted $::env(RCX_RULES) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
set markers [mend_markers]
set after [worst_misses]
puts "eco: worst setup and hold slack after the repair [join [lrange $after 0 1] { and }] ps, limit slack share [lindex $after 2], $markers markers"
if {$markers > 0 || ![repair_gains $before $after]} {
    restore_layout
    set after $before
    puts "eco: repair taken back"
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Fill
# Release 1.0's cells are free to move again. Fill goes back where no new
# cell or repair buffer stands, under its own name, and only the gaps
# around them get new fill.
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set taken {}
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_kept 0
foreach entry $fill {
    lassign $entry name master location orient status
    lassign $location x y
    set right [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
                set clear 0
                break
            }
        }
    }
    if {!$clear} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr fill_kept
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect_supplies
puts "eco: [expr {[llength $fill] - $fill_kept}] of [llength $fill] fill cells gave way to new cells and buffers"
check_placement -verbose

save_layout 6_3_eco
set out [open $reports/6_3_eco.txt w]
puts $out "flops_added [llength $new_flops]"
puts $out "gates_added [expr {[llength $new_cells] - [llength $new_flops]}]"
puts $out "nets_touched [dict size $touched_nets]"
puts $out "select_loads_moved $moved_loads"
puts $out "cells_fixed [llength $fixed]"
puts $out "worst_slack_before_repair_ps [join $before { }]"
puts $out "worst_slack_after_repair_ps [join $after { }]"
foreach line $leaf_lines {
    puts $out "leaf $line"
}
close $out
