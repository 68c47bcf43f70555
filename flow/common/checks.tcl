# CI checks of a placed stage

source [file dirname [info script]]/setup.tcl
read_layout $::env(STAGE)
set block [ord::get_db_block]
set failures 0

proc verdict {name ok detail} {
    puts "check $name: [expr {$ok ? {pass} : {FAIL}}] $detail"
    if {!$ok} {
        incr ::failures
    }
}

# Constraints of one mode. A name that matches nothing stops the read, and
# every finding of check_setup counts, not only unconstrained endpoints.
set mode $::env(MODE)
if {[catch {read_constraints $::env(SDC_FILE)} message]} {
    verdict "$mode constraints read" 0 $message
} else {
    verdict "$mode constraints read" 1 $::env(SDC_FILE)
    set_wire_values
    utl::teeStringBegin
    check_setup -verbose
    set findings [string trim [utl::teeStringEnd]]

    # A tile's views carry the arcs of scan_en for the test modes, written
    # with it free, and every other arc as written with it low. Its tie in
    # func and shift, which the timer warns of at the views' pins, therefore
    # hides nothing. The warning passes only if it names the scan_en pin of
    # every block instance and nothing else.
    set blocks 0
    foreach inst [$block getInsts] {
        incr blocks [[$inst getMaster] isBlock]
    }
    set kept {}
    foreach line [split $findings \n] {
        if {[regexp {STA-3793\].*unseen here: (.*?)(?: and (\d+) more)?\.?$} $line -> names more]} {
            set names [split [string map {", " ,} $names] ,]
            set others [lsearch -all -inline -not -regexp $names {^[^/]+/scan_en$}]
            set count [expr {[llength $names] + ($more eq "" ? 0 : $more)}]
            if {[llength $others] == 0 && $count == $blocks} {
                puts "check $mode: $count tied scan_en pins of block views, as written"
                continue
            }
        }
        lappend kept $line
    }
    set findings [string trim [join $kept \n]]
    set unconstrained 0
    regexp {There (?:are|is) (\d+) unconstrained endpoint} $findings -> unconstrained
    verdict "$mode unconstrained endpoints" [expr {$unconstrained == 0}] $unconstrained
    verdict "$mode check_setup" [expr {$findings eq ""}] [lindex [split $findings \n] 0]
}

# Macros must be placed, fixed and inside the core.
set core [$block getCoreArea]
set macros 0
set illegal {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    if {![$inst isFixed] || !$inside} {
        lappend illegal [$inst getName]
    }
}
verdict "macros" [expr {[llength $illegal] == 0}] "$macros macros, [llength $illegal] illegal $illegal"

# Every supply pin of every cell is on a supply net, and each grid is whole.
# Cells stand on rows only once they are legalized, so before that the grid
# is checked as drawn and the cells by their connections alone.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 10} {
                puts "  supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
verdict "cell supply pins" [expr {$open == 0}] "$open unconnected"
set grid_options [expr {$::env(LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net {*}$grid_options} message]}]
    verdict "power grid $net" $ok [expr {$ok ? "connected" : $message}]
}

if {$failures} {
    puts "FAIL: $failures checks of $::env(STAGE) in $mode mode"
    exit 1
}
puts "PASS: every check of $::env(STAGE) in $mode mode"
