include = "signoff/mxu_tile_1100.limits.toml"
design = "designs/mxu_tile_1100.json"
name = "mxu_tile_1100"

[files]
synth = "build/mxu_tile_1100/synth/mxu_tile.v"
def = "build/mxu_tile_1100/6_final.def"
gds = "build/mxu_tile_1100/mxu_tile.gds"

# Port budgets of the tile partition, against the mean clock arrival at its
# registers. The first entry holds every port, and the later ones tighten it.
[[timing.port]]
name = "*"
input_ns = [0.05, 0.5]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "act_*"
input_ns = [0.05, 0.6]

[[timing.port]]
name = "wt_*"
input_ns = [0.05, 0.6]

[[timing.port]]
name = "scan_in*"
input_ns = [0.05, 0.6]
modes = ["func"]

[[timing.port]]
name = "scan_in*"
input_ns = [0.05, 5.0]
modes = ["shift", "capture"]

# scan_en is timed in capture alone, and gets half the test period
[[timing.port]]
name = "scan_en"
input_ns = [0.05, 5.0]
modes = ["capture"]

[[timing.port]]
name = "psum*"
output_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.5]
modes = ["shift", "capture"]

[[mode]]
name = "func"
sdc = ["constraints/mxu_tile_1100/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_tile/shift.sdc"]

# Capture times scan_en as an input of the test clock, with the scan and the
# functional inputs of every flop, so it gets the shift clock's entry.
[[mode]]
name = "capture"
sdc = ["constraints/mxu_tile/capture.sdc"]

[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# Chains are stitched after the first global placement. scan_en already gates
# the clock gates in the RTL, and the layout also takes it to every flop.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "scan chains are stitched into the placed netlist"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends in a lockup latch, open while the clock is low, that holds scan_out for half a cycle"

# The committed hand-off views must equal the copies that make views-1100
# packaged from this build.
[[rebuilt]]
committed = "views/mxu_tile_1100/*.lef"
built = "build/release/views/mxu_tile_1100/*.lef"

[[rebuilt]]
committed = "views/mxu_tile_1100/*.lib"
built = "build/release/views/mxu_tile_1100/*.lib"

[[rebuilt]]
committed = "views/mxu_tile_1100/*.sdc"
built = "build/release/views/mxu_tile_1100/*.sdc"

[[rebuilt]]
committed = "views/mxu_tile_1100/*.txt"
built = "build/release/views/mxu_tile_1100/*.txt"

# Faults of the own checks
# The stage rules would rebuild the routed tile from the flow scripts in a
# fault's copy, so the targets below hold its databases as they are.
[[fault]]
name = "tile_scan_swap_1100"
build = "python3 tests/faults/swap_scan_inputs.py build/mxu_tile_1100/mxu_tile.v 'product_data[321]$_DFF_P_' 'product_data[219]$_DFF_P_'"
command = "rm -f build/mxu_tile_1100/scan_shift/passed && make tile-1100-scan-shift"
says = "scan_shift: FAIL"

[[fault]]
name = "tile_chain_balance_1100"
build = "python3 tests/faults/unbalance_chains.py build/mxu_tile_1100/mxu_tile_chains.txt 15"
command = "make check-floorplan-1100-built"
needs = ["build/mxu_tile_1100/4_3_place.odb", "build/mxu_tile_1100/4_3_place.def", "build/mxu_tile_1100/mxu_tile_chains.txt"]
says = "check chain balance: FAIL"
