# Router commands of the top's ECO stage (flow/mxu/eco.tcl), which sources
# this file. laypnr's finish_route mends the markers that detailed_route
# left and returns how many remain; repair_routed_timing repairs setup,
# hold and the slew and capacitance limits on extracted wires, reroutes and
# extracts again, and takes back a round that made things worse.
# save_snapshot and restore_snapshot keep and restore the design in memory.

# Mending runs again while it gains, at most three times.
proc mend_markers {} {
    set left [finish_route]
    for {set pass 1} {$pass < 3 && $left > 0} {incr pass} {
        set again [finish_route]
        if {$again >= $left} {
            return $again
        }
        set left $again
    }
    return $left
}

# The extra rounds include turns on the limits, which keep a 10% margin,
# since sign-off's extraction read three pins over the slew limit that the
# flow had met. Routing in all rounds together is held to 40 minutes.
proc repair_extracted {rules setup_margin hold_margin} {
    repair_routed_timing -rounds 3 -more_rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -route_args [list -droute_time_limit 2400] \
        -design_args [list -slew_margin 10 -cap_margin 10]
}

# A copy of the design from before the repair, to go back to
proc keep_layout {} {
    save_snapshot -replace before_repair
}

proc restore_layout {} {
    restore_snapshot before_repair
}

