# Flat timing across both levels, and clock insertion through the hierarchy

source [file dirname [info script]]/flat_design.tcl

set report [open $::env(REPORT) w]
set failures {}

proc result {line} {
    puts $::report $line
    puts $line
}

proc captured {command} {
    sta::redirect_string_begin
    uplevel 1 $command
    sta::redirect_string_end
}

# Worst slack by corner
# A slack beyond 1e20 means that nothing was timed there, which fails too.
foreach corner $corners {
    foreach {side check} {max setup min hold} {
        set slack [worst_slack -$side -corner $corner]
        result [format "%s %s %s %.1f ps" $mode $check $corner $slack]
        if {$slack < 0 || $slack > 1e20} {
            lappend failures "$check at $corner"
            puts $report [captured {report_checks -path_delay $side -corner $corner -group_path_count 3 -sort_by_slack -slack_max 0 -digits 1}]
        }
    }
}

# Cells of every block
# A block instance without cells was linked as an empty box, and the figures
# above would leave it out.
set block_cells 0
foreach instance $blocks {
    set cells [llength [get_cells -quiet [get_full_name $instance]/*]]
    if {$cells == 0} {
        lappend failures "[get_full_name $instance] is empty"
    }
    incr block_cells $cells
}
result [format "%s blocks %d with %d cells, registers in all %d" $mode [llength $blocks] $block_cells \
    [llength [all_registers -edge_triggered]]]

# Clock insertion
# Insertion is the latest late arrival at any register clock pin, derates
# included. Skew has a run of its own (flat_skew.tcl).
proc rise_latency {clock corner} {
    set latency [captured {report_clock_latency -clock $clock -corner $corner -digits 2}]
    puts $::report $latency
    set rise [string range $latency [string first "rise -> rise" $latency] [string first "fall -> fall" $latency]]
    if {![regexp -line {^ *(-?[0-9.]+) +(-?[0-9.]+) latency$} $rise -> earliest latest]} {
        error "no rise latency for $clock at $corner in the report"
    }
    return [list $earliest $latest]
}

set clock $::env(INSERTION_CLOCK)
if {$clock eq ""} {
    result "$mode clock insertion: not asked for in this mode"
} elseif {$::env(CLOCKS) eq "ideal"} {
    result "$mode clock insertion: not measured, clocks are ideal"
} else {
    foreach corner $corners {
        lassign [rise_latency $clock $corner] earliest latest
        result [format "%s insertion %s %s %.1f ps (earliest %.1f ps), limit %s ps" \
            $mode $clock $corner $latest $earliest $::env(INSERTION_LIMIT)]
        if {$latest > $::env(INSERTION_LIMIT)} {
            lappend failures "insertion at $corner"
        }
    }
}

close $report
if {[llength $failures]} {
    puts "FAIL flat timing $mode: [join $failures {, }]"
    exit 1
}
puts "PASS flat timing $mode"
