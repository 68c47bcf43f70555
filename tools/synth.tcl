# Synthesis of one block at the slow corner (gatesyn script)

set top    $::env(DESIGN)
set result $::env(SYNTH_DIR)
file mkdir $result/reports

# libraries and layers
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
flow_source $::env(SET_RC_TCL)
set_thread_count $::env(THREADS)

# cells
set_dont_use $::env(DONT_USE_CELLS)

# sources: every folder of RTL_INCLUDE_DIRS is searched for included files,
# and COLUMNS, where given, sets the macro MXU_COLUMNS that the top and every
# tile read
set options {}
foreach dir $::env(RTL_INCLUDE_DIRS) {
    lappend options -include $dir
}
if {[info exists ::env(COLUMNS)] && $::env(COLUMNS) ne ""} {
    lappend options -define MXU_COLUMNS=$::env(COLUMNS)
}
read_rtl -top $top {*}$options {*}$::env(RTL_FILES)
if {$::env(RESET_INPUTS) ne ""} {
    set_reset_inputs $::env(RESET_INPUTS)
}

# Registers keep the names and polarity of the RTL. Without this, registers
# that are constant or equal from reset on are dropped or joined, which the
# sign-off RTL check cannot follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# An always-enabled clock gate would be removed otherwise.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort $::env(SYNTH_EFFORT) -stages $result/stages

write_netlist $result/$top.v
write_register_record $result/$top.registers.tsv
report_results > $result/reports/results.txt
report_cell_usage -flat > $result/reports/cells.txt
report_checks -path_count 4 > $result/reports/checks.txt
report_self_check > $result/reports/self_check.txt

# cell count, area and threshold mix
set cells [get_cells *]
set area 0.0
array set flavour {L 0 R 0 SL 0}
foreach cell $cells {
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> vt]} {
        incr flavour($vt)
    }
}
set count [llength $cells]
set summary [open $result/reports/summary.txt w]
puts $summary [format "cells %d" $count]
puts $summary [format "area_um2 %.2f" $area]
foreach vt {L R SL} {
    puts $summary [format "%svt_share %.4f" [string tolower $vt] [expr {double($flavour($vt)) / $count}]]
}
close $summary
