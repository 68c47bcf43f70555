# Tile fill, final database, extraction and sign-off timing at both corners

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/reports.tcl
read_layout 6_3_eco

# Every row is filled, and the taps stay where they are.
filler_placement $::env(FILL_CELLS)
global_connect_supplies
check_placement -verbose
save_layout 6_final

# The hand-off netlist leaves out the cells that have no logic.
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $results/$design.v

# extraction with the platform's rules
define_scenes
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$design.spef
read_spef $results/$design.spef
set ::clock_tree_built 1
read_mode_constraints
write_sdc -mode func $results/${design}_func.sdc
write_sdc -mode shift $results/${design}_shift.sdc
write_timing_summary $reports/6_final.txt
write_clock_summary $reports/6_final_clock.txt
