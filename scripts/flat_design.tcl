# Both levels linked flat, with their parasitics and one mode's constraints, at SS and FF or the corners of FLAT_CORNERS

set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)
set mode $::env(MODE)
set corners {ss ff}
if {[info exists ::env(FLAT_CORNERS)]} {
    set corners $::env(FLAT_CORNERS)
}

# libraries by corner
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}

# netlists
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $top

set blocks [get_cells -quiet -filter "ref_name == $block" *]
if {[llength $blocks] == 0} {
    error "$top holds no instance of $block"
}

# Parasitics
# Each entry is a corner, a level (top or block) and a SPEF file. A block's
# file is read once for every instance of it.
if {$::env(PARASITICS) ne "none"} {
    foreach {corner level spef} $::env(PARASITICS) {
        if {$corner ni $corners} {
            error "unknown corner $corner in PARASITICS"
        }
        switch $level {
            top {
                read_spef -corner $corner $spef
            }
            block {
                foreach instance $blocks {
                    read_spef -corner $corner -path [get_full_name $instance] $spef
                }
            }
            default {
                error "unknown level $level in PARASITICS"
            }
        }
    }
}

# Constraints
# The sign-off procedures that the SDC sources count port budgets from the mean
# clock arrival only when clock_tree_built is set, so it is set for
# propagated clocks. The mean is then taken over the registers of both levels.
if {$::env(CLOCKS) ni {propagated ideal}} {
    error "CLOCKS must be propagated or ideal"
}
set clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
read_sdc $::env(SDC_FILE)
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}
