# Scripted repair of the routed top: the markers that detailed routing left
# are mended, setup and hold are repaired on extracted wires with their
# routes redone, and the markers are mended once more. The router's own
# commands for these steps come from ROUTE_MEND_TCL, a file of the tool
# include, which defines mend_markers, repair_extracted, keep_layout and
# restore_layout.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/reports.tcl
read_layout 6_2_route
set_layers
define_scenes
set ::clock_tree_built 1
read_mode_constraints
source $::env(ROUTE_MEND_TCL)

set before [mend_markers]
puts "eco: $before markers after the first mending"

# Every mode holds scan_en by case analysis, so the repair left the long
# wires of its buffer tree alone, and sign-off still read 1.2 ns of slew
# there. It is freed for the repair. With no input delay on it, its paths
# stay untimed, and only its slew and load are repaired.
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
scan_enable_case free

# A repair that leaves more markers than it found is taken back, because a
# clean route counts for more than the slack that it won.
keep_layout
repair_extracted $::env(RCX_RULES) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
set left [mend_markers]
puts "eco: $left markers after the timing repair"
if {$left > $before} {
    restore_layout
    set left [mend_markers]
    puts "eco: repair taken back, $left markers"
}
scan_enable_case hold
save_layout 6_3_eco

# The stage is judged by its report, like global route: markers that are
# left go on to the final layout, where sign-off's own checks count them.
# Extraction refuses a layout with shorts, so timing is reported only on a
# clean one.
set report [open $reports/6_3_eco_markers.txt w]
puts $report "markers $left"
close $report
if {$left == 0} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_timing_summary $reports/6_3_eco.txt
}
