# Top ECO on the routed layout, as in release 1.0, then slew headroom by
# threshold, and the gated port and result registers on release 1.0's
# arrival on extracted wires

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../mxu/eco.tcl
set block [ord::get_db_block]

# Slew headroom on extracted wires. After its repair, grade-9 still had
# pins at SS up to 362 ps against the cells' limit of 320 ps, on long nets
# of single-size scan flops, which the repair may not resize, and sign-off
# read three of them over the limit. Every net with a load within 10% of the
# limit gets its driver at the fastest threshold of its footprint, which
# keeps every route as it is. Clock nets are left to the tree and to the aim
# below.
set_mode func
set_max_transition [expr {0.9 * 320}] [current_design]
with_output_to_variable slews {report_check_types -max_slew -violators -scenes func_ss}
set faster 0
foreach line [split $slews \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} continue
    set net [get_nets -of_objects [get_pins $pin]]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> base]} {
            $inst swapMaster [[ord::get_db] findMaster ${base}SL]
            incr faster
        }
    }
}
set_max_transition 320 [current_design]
puts "eco: $faster drivers of nets within 10% of the slew limit at the fastest threshold"

# The tree stage aims the gated groups of port registers at release 1.0's
# arrival in its own estimate, but the routed clock wires moved every south
# register of grade-7 about 10 ps later than release 1.0's, and the mean
# arrival at the port registers 11.3 ps, past the 10 ps that the drop-in
# allows; in grade-8 the result registers came 10.8 ps late. Each gated
# group of port and result registers therefore gets the clock gate
# threshold that brings its mean arrival at SS and at FF nearest to release
# 1.0's on its final layout (make clock-reference-1100), on the extraction
# that the ECO read last. A threshold swap keeps the cell's footprint and
# pins, so no wire moves.
set release_final_arrival {
    u_port_a.data_q* {411.5 247.0}
    u_port_b.data_q* {406.6 241.4}
    u_weight_port.beat* {407.2 244.8}
    u_result.g_slot\\\[0\\\].* {401.7 239.5}
    u_result.g_slot\\\[1\\\].* {399.8 239.1}
    u_result.g_slot\\\[2\\\].* {405.6 240.9}
    u_result.g_slot\\\[3\\\].* {393.7 234.5}
    u_result.g_slot\\\[4\\\].* {415.7 247.3}
    u_result.g_slot\\\[5\\\].* {394.6 235.2}
    u_result.g_slot\\\[6\\\].* {393.4 234.7}
    u_result.g_slot\\\[7\\\].* {405.6 241.1}
}
dict for {group reference} $release_final_arrival {
    lassign [aim_clock_gate $group [dict get $gated_groups $group] $reference] master ss ff
    puts [format "eco: clock gate of %s %s, %.1f ps at SS and %.1f ps at FF, release 1.0 %.1f and %.1f ps" \
        $group $master $ss $ff {*}$reference]
}

# scan_en's hold in capture
# Every stage holds scan_en low in capture, as when release 1.0's layouts
# were built (constraints/mxu/capture.sdc), so no repair saw its hold.
# Sign-off times it there, with a minimum input delay of zero at the mean
# clock arrival, and read nine scan selects of u_issue's tag stages 4.0 ps
# short at FF (runs top-21 and top-22): scan_en reaches them through two
# buffers in about 50 ps, and their clock, aimed at release 1.0's arrival,
# comes about 42 ps after the mean. Here scan_en is timed as sign-off times
# it, and each buffer of its tree that drives a scan select or clock gate
# enable short of the hold margin at FF gets buffers in front of its input,
# beside it, until the estimate meets the margin. Every load of that buffer
# then comes later by as much, which only capture sees, where scan_en has
# half the test period before the edge; shift and func hold it constant.
set scan_enable [get_ports $::env(SCAN_ENABLE)]
set_mode capture
unset_case_analysis $scan_enable
# the input delays of constraints/mxu/capture.sdc without SDC_SCAN_ENABLE_HELD
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 5000 $scan_enable
set_input_delay {*}$core -min 0 $scan_enable
set hold_margin $::env(ECO_HOLD_MARGIN)
set delay_buffer BUFx2_ASAP7_75t_R

# The worst hold slack at capture FF through scan_en, by the net that
# drives each endpoint
proc scan_enable_short {margin} {
    with_output_to_variable text {
        report_checks -path_delay min -through [get_ports $::env(SCAN_ENABLE)] -scene capture_ff \
            -group_path_count 100000 -endpoint_path_count 1 -format end -slack_max $margin
    }
    set short {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+\(\S+\)\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)} $line -> pin slack]} continue
        set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
        if {![dict exists $short $net] || $slack < [dict get $short $net]} {
            dict set short $net $slack
        }
    }
    return $short
}
proc scan_enable_worst {} {
    set short [scan_enable_short 1e9]
    if {![dict size $short]} {
        error "eco: no path from scan_en read from the timing report"
    }
    set worst 1e9
    dict for {net slack} $short {
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

set worst_before [scan_enable_worst]
global_route -start_incremental
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
    }
}
set added {}
set rerouted {}
dict for {net slack} [scan_enable_short $hold_margin] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "eco: [$net getName] of scan_en's tree has no driving cell"
    }
    set inst [$driver getInst]
    set input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    if {![string match BUF* [[$inst getMaster] getName]] || $input eq ""} {
        error "eco: [$inst getName] on scan_en's tree is no buffer"
    }
    dict set rerouted [[$input getNet] getName] 1
    lassign [$inst getLocation] x y
    set location [list [microns $x] [microns $y]]
    set count 0
    while {$slack < $hold_margin} {
        if {$count == 4} {
            error "eco: four buffers ahead of [$inst getName] leave scan_en [format %.1f $slack] ps short"
        }
        set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
        set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins $pin -location $location \
            -buffer_name scan_enable_hold -net_name scan_enable_hold]
        lappend added $buffer
        incr count
        set slack [dict get [scan_enable_short 1e9] $net]
    }
    puts [format "eco: %d buffers ahead of %s, scan_en %.1f ps at FF in the estimate" $count [$inst getName] $slack]
}

if {[llength $added]} {
    # Only the new cells move.
    foreach inst $placed {
        $inst setPlacementStatus LOCKED
    }
    legalize
    foreach inst $placed {
        $inst setPlacementStatus PLACED
    }
    foreach name [dict keys $rerouted] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $reports/6_3_congestion.rpt
    detailed_route -output_drc $reports/6_3_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(ROUTE_SEED) -verbose 1
    set markers [mend_markers]
    if {$markers > 0} {
        error "eco: $markers markers after routing scan_en's buffers"
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::results/6_3_eco.spef
    read_spef $::results/6_3_eco.spef
}
set worst_after [scan_enable_worst]
puts [format "eco: scan_en in capture at FF %.1f ps before, %.1f ps after, %d buffers" \
    $worst_before $worst_after [llength $added]]
if {$worst_after < 0} {
    error "eco: scan_en still misses hold in capture at FF by [format %.1f [expr {-$worst_after}]] ps"
}
set report [open $reports/6_3_scan_enable.txt w]
puts $report "capture_ff scan_en_hold_wns_ps [format_ps $worst_before] [format_ps $worst_after]"
puts $report "buffers [llength $added]"
set_case_analysis 0 $scan_enable
foreach scene [scene_names] {
    puts $report "$scene setup_wns_ps [format_ps [worst_slack -max -scene $scene]]"
    puts $report "$scene hold_wns_ps [format_ps [worst_slack -min -scene $scene]]"
}
close $report
save_layout 6_3_eco
