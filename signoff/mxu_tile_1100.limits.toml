# Nephrite-MXU tile, 1.1 GHz grade (mxu_tile_1100): the tile of release 1.0, closed at 909 ps
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the planned 22,000 cells of one tile

# 1.1 GHz functional clock (909 ps); scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# the 3% static drop is shared: 1% inside the tile, 2% in the top grid
[limits]
ir_drop_pct = 1.0

# tiles route and take supply on M1 to M6, so the top keeps M7 over them for its buses
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# release 1.0's outline, which 58% utilization gave: 43.74 um a side
[[goal]]
figure = "die_area_um2"
max = 1914
