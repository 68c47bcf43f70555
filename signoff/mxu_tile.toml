include = "signoff/mxu_tile.limits.toml"
design = "designs/mxu_tile.json"

[files]
synth = "build/mxu_tile/synth/mxu_tile.v"
def = "build/mxu_tile/6_final.def"
gds = "build/mxu_tile/mxu_tile.gds"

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
sdc = ["constraints/mxu_tile/func.sdc"]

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

# Faults of the own checks
# The stage rules would rebuild the routed tile from the flow scripts in a
# fault's copy, so -o holds its databases as they are. The shift test reruns
# only once its pass mark is removed. Past 3 GB the faults check's copy of
# the project leaves out built files over 1 MB, so each fault names those
# that its command reads.
[[fault]]
name = "tile_scan_swap"
build = "python3 tests/faults/swap_scan_inputs.py build/mxu_tile/mxu_tile.v 'product_data[321]$_DFF_P_' 'product_data[219]$_DFF_P_'"
command = "rm -f build/mxu_tile/scan_shift/passed && make scan-shift -o build/mxu_tile/6_final.odb -o build/mxu_tile/4_2_scan.odb"
needs = ["build/mxu_tile/4_2_scan.odb", "build/mxu_tile/4_3_place.odb", "build/mxu_tile/4_3_place.def",
    "build/mxu_tile/6_final.odb", "build/mxu_tile/mxu_tile.v", "build/mxu_tile/mxu_tile_chains.txt"]
says = "scan_shift: FAIL"

[[fault]]
name = "tile_chain_balance"
build = "python3 tests/faults/unbalance_chains.py build/mxu_tile/mxu_tile_chains.txt 15"
command = "make check-floorplan -o build/mxu_tile/4_3_place.odb -o build/mxu_tile/4_2_scan.odb"
needs = ["build/mxu_tile/4_2_scan.odb", "build/mxu_tile/4_3_place.odb", "build/mxu_tile/4_3_place.def",
    "build/mxu_tile/6_final.odb", "build/mxu_tile/mxu_tile.v", "build/mxu_tile/mxu_tile_chains.txt"]
says = "check chain balance: FAIL"

# The committed hand-off views must equal the copies that make views-tile
# packaged from this build.
[[rebuilt]]
committed = "views/mxu_tile/*.lef"
built = "build/release/views/mxu_tile/*.lef"

[[rebuilt]]
committed = "views/mxu_tile/*.lib"
built = "build/release/views/mxu_tile/*.lib"

[[rebuilt]]
committed = "views/mxu_tile/*.sdc"
built = "build/release/views/mxu_tile/*.sdc"

[[rebuilt]]
committed = "views/mxu_tile/*.txt"
built = "build/release/views/mxu_tile/*.txt"
