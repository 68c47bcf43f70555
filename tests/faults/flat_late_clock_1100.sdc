# deliberate test bug: the core clock arrives 700 ps late at the block's pin, past the 590 ps insertion limit
set_clock_latency -source 700 [get_clocks clk]
