# Fill, final database and netlist of the top. Extraction and timing are a
# stage of their own (report.tcl), so that a layout that extraction refuses
# still reaches its GDS and the sign-off command, which reports it.

source [file dirname [info script]]/setup.tcl
read_layout 6_3_eco

# Every row is filled, and the taps stay where they are.
filler_placement $::env(FILL_CELLS)
global_connect_supplies
check_placement -verbose
save_layout 6_final

# The hand-off netlist leaves out the cells that have no logic.
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $results/$design.v
