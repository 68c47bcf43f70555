# deliberate test bug: 20% of on-chip variation on every cell and wire, four times the 5% of the skew limit
set_timing_derate -early 0.80 -cell_delay
set_timing_derate -late 1.20 -cell_delay
set_timing_derate -early 0.80 -net_delay
set_timing_derate -late 1.20 -net_delay
