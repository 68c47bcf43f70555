# Queries of the grade's own steps. Each released stage script brings the
# libraries and the top's queries with it, so this file only adds to them.

# The loads of a net, seen through the buffers that repair put on it.
# Returns the non-buffer input pins and the buffers passed.
proc loads_through_buffers {net} {
    set pins {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && [string match BUF* [$master getName]] && ![$inst isDoNotTouch]} {
            lappend buffers [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lassign [loads_through_buffers [$output getNet]] more_pins more_buffers
                    lappend pins {*}$more_pins
                    lappend buffers {*}$more_buffers
                }
            }
        } else {
            lappend pins $iterm
        }
    }
    list $pins $buffers
}

