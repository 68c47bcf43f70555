# deliberate test bug: the core clock arrives 30 ps late at the block's pin, past the 10 ps bound on the mean arrival at the port and result registers
set_clock_latency -source 30 [get_clocks clk]
