# Weight bus: one buffer a row for the near tiles, in the spine, and one
# for each far tile, in the column channel beside it

# Every weight bit reaches all sixteen tiles. Left to repair, its buffers
# scatter across the row channels and send bits from one side of the spine
# to the other, which filled the channels that the far tiles' wires need.
# Each bit therefore gets, in each row, one buffer in the spine level with
# the near tiles' weight pins, which drives those two tiles, and one buffer
# beside each far tile's weight pins in the column channel, so that a far
# tile's weights come down from M7 over its own column and stay out of the
# row channels and the spine. The buffers are kept from later repair, which
# may still buffer the wires behind them.
set bus_master [[ord::get_db] findMaster $::env(BUS_BUFFER)]
set spine_x [expr {([[[tile_at 0 1] getBBox] xMax] + [[[tile_at 0 2] getBBox] xMin]) / 2}]
set bus_buffers 0
set channel_offset [dbu 2.0]
set west_foot [expr {([[[tile_at 0 0] getBBox] xMax] + [[[tile_at 0 1] getBBox] xMin]) / 2}]
set east_foot [expr {([[[tile_at 0 2] getBBox] xMax] + [[[tile_at 0 3] getBBox] xMin]) / 2}]
set foot_y [expr {[[[tile_at 0 0] getBBox] yMin] - [dbu 4.0]}]
set far_inputs {}
set protected {}
foreach net [[ord::get_db_block] getNets] {
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] && [string match wt_data* [[$iterm getMTerm] getName]]} {
            regexp {^u_tile_r(\d)_c(\d)} [$inst getName] -> row column
            set side [expr {$column == 0 ? "west" : $column == 3 ? "east" : "spine"}]
            dict lappend loads ${row}_$side $iterm
        }
    }
    if {[dict size $loads] < 2} continue

    dict for {key iterms} $loads {
        lassign [split $key _] row side
        set heights [lmap iterm $iterms {
            set box [$iterm getBBox]
            expr {([$box yMin] + [$box yMax]) / 2}
        }]
        set y [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
        set name "weight_bus_r${row}_${side}_[incr bus_buffers]"
        set buffer [odb::dbInst_create [ord::get_db_block] $bus_master $name]
        [$buffer findITerm A] connect $net
        set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
        [$buffer findITerm Y] connect $output
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $output
        }
        switch $side {
            spine {set x [expr {$spine_x - [$bus_master getWidth] / 2}]}
            west {set x [expr {[[[tile_at $row 0] getBBox] xMax] + $channel_offset}]}
            east {set x [expr {[[[tile_at $row 3] getBBox] xMin] - $channel_offset - [$bus_master getWidth]}]}
        }
        $buffer setLocation $x [expr {$y - [$bus_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        join_region $buffer
        lappend protected $name
        if {$side ne "spine"} {
            dict lappend far_inputs $side [$buffer findITerm A]
        }
    }

    # Each column channel's four row buffers hang off a root buffer of
    # their own, at the channel's foot in the south margin. Left to repair,
    # they were fed from the spine's trunk at row 0, and most far weight
    # wires crossed the row channel that the far tiles' partial sums need.
    dict for {side inputs} $far_inputs {
        set name "weight_bus_root_${side}_[incr bus_buffers]"
        set root [odb::dbInst_create [ord::get_db_block] $bus_master $name]
        [$root findITerm A] connect $net
        set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
        [$root findITerm Y] connect $output
        foreach iterm $inputs {
            $iterm disconnect
            $iterm connect $output
        }
        set x [expr {$side eq "west" ? $west_foot : $east_foot}]
        $root setLocation [expr {$x - [$bus_master getWidth] / 2}] $foot_y
        $root setPlacementStatus PLACED
        join_region $root
        lappend protected $name
    }
    set far_inputs {}
}
set_dont_touch [get_cells $protected]
puts "weight bus: $bus_buffers row and root buffers"
