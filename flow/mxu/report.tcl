# Extraction of the final top with the platform's rules, its SPEF and its
# timing at both corners

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/reports.tcl
read_layout 6_final

define_scenes
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$design.spef
read_spef $results/$design.spef
set ::clock_tree_built 1
read_mode_constraints
write_timing_summary $reports/6_final.txt
write_clock_summary $reports/6_final_clock.txt
