# Constraints of every mode of a final layout, written whole with the
# reference pins of the port budgets resolved

source flow/$::env(DESIGN)/setup.tcl
read_layout 6_final

define_scenes
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_mode_constraints
foreach mode $::env(MODES) {
    write_sdc -mode $mode $::env(OUTPUT_DIR)/${design}_$mode.sdc
}
