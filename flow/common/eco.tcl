# Markers mended and timing repaired on the routed layout of either level.
# The router's own commands come from ROUTE_MEND_TCL (mend_markers,
# repair_extracted, keep_layout and restore_layout).

source [file dirname [info script]]/reports.tcl
read_layout 6_2_route
set_layers
define_scenes
set ::clock_tree_built 1
read_mode_constraints
source $::env(ROUTE_MEND_TCL)

# Every mode of both levels holds scan_en by case analysis, so the repair
# would leave the long wires of its buffer tree alone, and sign-off once read
# 1.2 ns of slew there at the top. It is freed for the repair and for the
# limit checks. With no input delay on it, its paths stay untimed.
proc scan_enable_case {action} {
    foreach mode $::env(MODES) {
        set_mode $mode
        if {$action eq "free"} {
            unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
        } else {
            set_case_analysis [expr {$mode eq "shift"}] [get_ports $::env(SCAN_ENABLE)]
        }
    }
}

# Timing of every scene on freshly extracted wires, with scan_en held as in
# sign-off, and the slew and load limits with it free
proc extracted_figures {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::results/6_3_eco.spef
    write_spef $spef
    read_spef $spef
    scan_enable_case hold
    set figures {}
    foreach scene [scene_names] {
        dict set figures $scene setup_wns [worst_slack -max -scene $scene]
        dict set figures $scene setup_tns [total_negative_slack -max -scene $scene]
        dict set figures $scene hold_wns [worst_slack -min -scene $scene]
        dict set figures $scene hold_tns [total_negative_slack -min -scene $scene]
    }
    scan_enable_case free
    dict set figures limits slew [sta::max_slew_check_slack_limit]
    dict set figures limits cap [sta::max_capacitance_check_slack_limit]
    return $figures
}

# What a layout still lacks, each entry the lower the better. The misses
# are negative slack and broken limits. The shortfall sums the slack short
# of the ECO margins and the limits within the repair's 10% margin, and
# counts only while no miss grows.
proc misses {figures} {
    set setup 0.0
    set hold 0.0
    set tns 0.0
    dict for {scene values} [dict remove $figures limits] {
        set setup [expr {max($setup, -[dict get $values setup_wns])}]
        set hold [expr {max($hold, -[dict get $values hold_wns])}]
        set tns [expr {$tns - [dict get $values setup_tns] - [dict get $values hold_tns]}]
    }
    set limits [expr {-min([dict get $figures limits slew], [dict get $figures limits cap])}]
    lmap value [list $setup $hold $tns $limits] {format %.1f [expr {max($value, 0.0)}]}
}

proc shortfall {figures} {
    set setup 0.0
    set hold 0.0
    dict for {scene values} [dict remove $figures limits] {
        set setup [expr {max($setup, $::env(ECO_SETUP_MARGIN) - [dict get $values setup_wns])}]
        set hold [expr {max($hold, $::env(ECO_HOLD_MARGIN) - [dict get $values hold_wns])}]
    }
    set limits [expr {(0.1 - min([dict get $figures limits slew], [dict get $figures limits cap])) * 100.0}]
    format %.1f [expr {max($setup, 0.0) + max($hold, 0.0) + max($limits, 0.0)}]
}

set markers_before [mend_markers]
puts "eco: $markers_before markers after the first mending"

# Extraction refuses a layout with shorts, so timing before the repair is
# known only on a clean route.
set before {}
if {$markers_before == 0} {
    set before [extracted_figures]
}
scan_enable_case free

# The repair is kept only where it gains. A round that leaves more markers,
# or any miss larger, is taken back, because a clean route and met timing
# count for more than what it won elsewhere. Otherwise it must lower a
# miss, the markers or the shortfall. With markers before it, the marker
# count alone decides.
keep_layout
repair_extracted $::env(RCX_RULES) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
set markers_after [mend_markers]
puts "eco: $markers_after markers after the timing repair"
set after {}
if {$markers_after == 0} {
    set after [extracted_figures]
}
set kept 1
if {$markers_after > $markers_before} {
    set kept 0
} elseif {$before ne "" && $after ne ""} {
    set gained [expr {$markers_after < $markers_before}]
    foreach old [misses $before] new [misses $after] {
        if {$new > $old} {
            set kept 0
        } elseif {$new < $old} {
            set gained 1
        }
    }
    if {[shortfall $after] < [shortfall $before]} {
        set gained 1
    }
    set kept [expr {$kept && $gained}]
}
if {!$kept} {
    restore_layout
    set markers_after [mend_markers]
    set after {}
    if {$markers_after == 0} {
        set after [extracted_figures]
    }
    puts "eco: repair taken back, $markers_after markers"
} else {
    puts "eco: repair kept"
}
scan_enable_case hold
save_layout 6_3_eco

# Markers that are left go on to the final layout, where sign-off counts
# them.
set report [open $reports/6_3_eco.txt w]
puts $report "markers_before $markers_before"
puts $report "markers_after $markers_after"
puts $report "repair [expr {$kept ? "kept" : "taken back"}]"
foreach figure {setup_wns setup_tns hold_wns hold_tns} {
    foreach scene [scene_names] {
        set row "$scene ${figure}_ps"
        foreach figures [list $before $after] {
            append row " " [expr {$figures eq "" ? "-" : [format_ps [dict get $figures $scene $figure]]}]
        }
        puts $report $row
    }
}
foreach limit {slew cap} {
    set row "${limit}_limit_slack_share"
    foreach figures [list $before $after] {
        append row " " [expr {$figures eq "" ? "-" : [format %.3f [dict get $figures limits $limit]]}]
    }
    puts $report $row
}
close $report
