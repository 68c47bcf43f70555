# LEF or Liberty view of a routed block, at the corner of the libraries read

source [file dirname [info script]]/setup.tcl
read_layout $::env(STAGE)

if {$::env(VIEW) eq "lef"} {
    # Shapes are kept as drawn within EDGE_DETAIL of the outline, where the
    # top's wires reach the pins, and each layer is closed over the rest.
    write_abstract_lef -bloat_factor 0 -edge_detail $::env(EDGE_DETAIL) $::env(OUTPUT)

    # The writer merges each pin with its own wire into the obstructions.
    # Within the edge band, shapes on a pin's layer that overlap or touch the
    # pin, directly or through one another, are that pin's own wire: they
    # move from the obstructions into the pin, so that the top's wire, which
    # ends on the pin, does not see its own net as a foreign shape at its end.
    set file [open $::env(OUTPUT)]
    set lines [split [read $file] \n]
    close $file
    set obstruction_start [lsearch -regexp $lines {^\s*OBS\s*$}]
    if {$obstruction_start < 0} {
        error "abstract: the LEF has no obstructions"
    }
    if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} [join $lines \n] -> width height]} {
        error "abstract: the LEF has no SIZE"
    }
    set band [expr {$::env(EDGE_DETAIL) + 0.001}]
    proc in_band {rect width height band} {
        lassign $rect x1 y1 x2 y2
        expr {$x2 <= $band || $x1 >= $width - $band || $y2 <= $band || $y1 >= $height - $band}
    }
    proc touching {a b} {
        lassign $a a1 b1 a2 b2
        lassign $b x1 y1 x2 y2
        expr {$a1 <= $x2 && $a2 >= $x1 && $b1 <= $y2 && $b2 >= $y1}
    }

    # pins: name, layer and rectangle, and the line of that rectangle
    set pins {}
    set pin ""
    set layer ""
    for {set index 0} {$index < $obstruction_start} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
        if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
            continue
        }
        regexp {^\s*LAYER\s+(\S+)} $line -> layer
        if {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
            lappend pins [list $pin $layer [list $x1 $y1 $x2 $y2] $index]
        }
    }

    # obstruction rectangles by layer
    set obstructions {}
    set layer ""
    foreach line [lrange $lines $obstruction_start+1 end] {
        regexp {^\s*LAYER\s+(\S+)} $line -> layer
        if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
            lappend obstructions [list $layer [list $x1 $y1 $x2 $y2]]
        }
    }

    # each pin's own wire, grown through touching shapes in the band
    set owner [lrepeat [llength $obstructions] -1]
    set in_band_shapes {}
    set index 0
    foreach shape $obstructions {
        if {[in_band [lindex $shape 1] $width $height $band]} {
            dict lappend in_band_shapes [lindex $shape 0] $index
        }
        incr index
    }
    set pin_index 0
    foreach pin $pins {
        lassign $pin name layer rect
        set candidates [expr {[dict exists $in_band_shapes $layer] ? [dict get $in_band_shapes $layer] : {}}]
        set frontier [list $rect]
        while {[llength $frontier]} {
            set grown {}
            foreach index $candidates {
                if {[lindex $owner $index] >= 0} continue
                set shape_rect [lindex $obstructions $index 1]
                foreach edge $frontier {
                    if {[touching $shape_rect $edge]} {
                        lset owner $index $pin_index
                        lappend grown $shape_rect
                        break
                    }
                }
            }
            set frontier $grown
        }
        incr pin_index
    }

    # pins with their wires, then the obstructions that are left
    set additions {}
    set moved 0
    set index 0
    foreach shape $obstructions {
        set pin_of [lindex $owner $index]
        if {$pin_of >= 0} {
            dict lappend additions [lindex [lindex $pins $pin_of] 3] [lindex $shape 1]
            incr moved
        }
        incr index
    }
    set kept {}
    for {set index 0} {$index < $obstruction_start} {incr index} {
        set line [lindex $lines $index]
        lappend kept $line
        if {[dict exists $additions $index]} {
            regexp {^(\s*)} $line -> indent
            foreach rect [dict get $additions $index] {
                lappend kept [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$rect]
            }
        }
    }
    lappend kept [lindex $lines $obstruction_start]
    set layer ""
    set index 0
    foreach line [lrange $lines $obstruction_start+1 end] {
        if {[regexp {^\s*RECT\s} $line]} {
            if {[lindex $owner $index] < 0} {
                lappend kept $line
            }
            incr index
            continue
        }
        lappend kept $line
    }
    set file [open $::env(OUTPUT) w]
    puts -nonewline $file [join $kept \n]
    close $file
    puts "abstract: [expr {[llength $obstructions] - $moved}] obstruction shapes, $moved moved into [dict size $additions] pins as their own wire"
    exit
}

# The views are written from the constraints without set_driving_cell,
# because the timing model would count the driver's delay into every arc
# and the top already drives each port itself.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] \n]
close $source
set sdc [file rootname $::env(OUTPUT)].sdc
set derived [open $sdc w]
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $derived $line
    }
}
close $derived

set_wire_values
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $sdc
set library [file rootname [file tail $::env(OUTPUT)]]
write_timing_model -library_name $library -cell_name $design $::env(OUTPUT)

# scan_en's setup and hold arcs for the test modes
# The functional constraints hold scan_en low, so the model above has no arc
# for it. A second model is written with scan_en free, and its scan_en pin
# takes the place of the first one's. Every other arc stays as written with
# scan_en low, since with it free the scan inputs would get arcs to the scan
# muxes that the functional mode never uses.
proc group_end {text start} {
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" {incr depth}
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return $index
                }
            }
        }
    }
    error "abstract: a group at $start does not end"
}
proc group_at {text head} {
    set start [string first $head $text]
    if {$start < 0} {
        error "abstract: no $head in the model"
    }
    return [list $start [group_end $text $start]]
}
unset_case_analysis [get_ports scan_en]
set free_model [file rootname $::env(OUTPUT)]_scan_en.lib
write_timing_model -library_name $library -cell_name $design $free_model
set file [open $::env(OUTPUT)]
set model [read $file]
close $file
set file [open $free_model]
set free [read $file]
close $file
file delete $free_model

# The two models number their table templates apart, so the templates of
# the new pin come along under names of their own.
lassign [group_at $free {pin("scan_en")}] free_first free_last
set pin [string range $free $free_first $free_last]
set arcs [regexp -all {timing\s*\(} $pin]
if {$arcs == 0} {
    error "abstract: scan_en has no arc with scan_en free"
}
set templates {}
foreach name [lsort -unique [regexp -all -inline {template_[0-9]+} $pin]] {
    lassign [group_at $free "lu_table_template($name)"] first last
    set template [string range $free $first $last]
    lappend templates [string map [list "($name)" "(scan_en_$name)"] $template]
    set pin [regsub -all "\\($name\\)" $pin "(scan_en_$name)"]
}
lassign [group_at $model {pin("scan_en")}] first last
set model [string replace $model $first $last $pin]
set last_template [string last "lu_table_template(" $model]
if {$last_template < 0} {
    error "abstract: the model has no table template"
}
set insert [expr {[group_end $model $last_template] + 1}]
set model [string replace $model $insert $insert "[string index $model $insert]  [join $templates "\n  "]\n"]
set file [open $::env(OUTPUT) w]
puts -nonewline $file $model
close $file
puts "abstract: scan_en carries $arcs timing groups, [llength $templates] table templates"
