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
save_layout 6_3_eco
