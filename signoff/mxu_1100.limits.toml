# Nephrite-MXU top level, 1.1 GHz grade (mxu_1100): release 1.1's top, closed at 909 ps
kind = "block"
kit = "asap7"
cells = 36000                  # ceiling: twice the planned 18,000 cells of the top's own logic

# core clock at 909 ps, ring clock asynchronous to it, and scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# port budgets, counted from the mean clock arrival at the registers
# tok_b_ready is combinational from tok_a_valid and both masks, so the feeder
# needs the readies 0.3 ns before its clock edge
[[timing.port]]
name = "tok_*_ready"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "tok_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "wt_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# neighbouring partitions drive and load every port alike
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# the 3% static drop is shared: 2% in the top grid, 1% inside each tile
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 512 MACs per cycle with non-colliding masks, from the sustained workload
[[goal]]
figure = "bench_macs_per_cycle"
min = 512

# fixed latency from token acceptance to segment sums
[[goal]]
figure = "bench_latency_cycles"
max = 10

# the square outline that 58% tile utilization, 12 um channels and the
# port and result margins give: 245.97 um a side
[[goal]]
figure = "die_area_um2"
max = 60502
