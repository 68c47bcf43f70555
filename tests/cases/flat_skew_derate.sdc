# Functional constraints of mxu with 20% of on-chip variation, four times the 5% of the limit
source $::env(BASE_SDC)
set_timing_derate -early 0.80 -cell_delay
set_timing_derate -late 1.20 -cell_delay
set_timing_derate -early 0.80 -net_delay
set_timing_derate -late 1.20 -net_delay
