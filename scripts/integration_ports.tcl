# Worst slack of each port group of the top, in one mode at SS and FF

set mode $::env(MODE)
set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}

read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)
foreach corner $corners {
    read_spef -corner $corner $::env([string toupper $corner]_SPEF)
}

# Budgets count from the mean clock arrival only with clock_tree_built set.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set report [open $::env(REPORT) w]
set groups {
    token_inputs   from {tok_a_valid tok_a_data[*] tok_a_mask[*] tok_a_tag[*] tok_b_valid tok_b_data[*] tok_b_mask[*] tok_b_tag[*]}
    token_readies  to   {tok_a_ready tok_b_ready}
    weight_inputs  from {wt_valid wt_data[*] wt_tile[*] wt_swap}
    weight_ready   to   {wt_ready}
    results        to   {res_valid[*] res_tag[*] res_sum[*]}
    ring_inputs    from {ring_in_valid ring_in_data[*] ring_out_ready}
    ring_outputs   to   {ring_in_ready ring_out_valid ring_out_data[*]}
    scan_in        from {scan_in[*]}
    scan_out       to   {scan_out[*]}
    scan_en        from {scan_en}
    rst_n          from {rst_n}
    ring_rst_n     from {ring_rst_n}
}

# A group without a timed path of a kind reads "untimed".
foreach {group side patterns} $groups {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
        error "no port matches $group"
    }
    foreach corner $corners {
        foreach {check delay} {setup max hold min} {
            set worst ""
            foreach path [find_timing_paths -$side $ports -path_delay $delay -corner $corner -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst eq ""} {
                set line "$mode $group $corner $check untimed"
            } else {
                set line [format "%s %s %s %s %.1f ps" $mode $group $corner $check $worst]
            }
            puts $report $line
            puts $line
        }
    }
}
close $report
