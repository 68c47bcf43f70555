# deliberate test bug: 900 ps of setup uncertainty on the core clock, so every tile position has negative slack
set_clock_uncertainty -setup 900 [get_clocks clk]
