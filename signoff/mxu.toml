include = "signoff/mxu.limits.toml"
design = "designs/mxu.json"

# A top of this size runs past the default time-outs of the layout checks.
patience = 3

[files]
synth = "build/mxu/synth/mxu.v"
def = "build/mxu/6_final.def"
gds = "build/mxu/mxu.gds"

# Feed pads of the integration notes: 16 um squares on a 40 um grid centred on
# the die, VDD and VSS alternating by row. Each point is an M9 strap of the
# pad's net under the pad's centre line. The mesh has a VDD and VSS pair every
# 20 um centred on each pad column, so all 49 pads feed the grid. The outer
# ring of pads overhangs the 246 um die by 5 um and still covers both straps.
[power]
sources.VDD = [["M9", 1.385, 2.985], ["M9", 41.385, 2.985], ["M9", 81.385, 2.985], ["M9", 121.385, 2.985], ["M9", 161.385, 2.985], ["M9", 201.385, 2.985], ["M9", 241.385, 2.985],
               ["M9", 1.385, 82.985], ["M9", 41.385, 82.985], ["M9", 81.385, 82.985], ["M9", 121.385, 82.985], ["M9", 161.385, 82.985], ["M9", 201.385, 82.985], ["M9", 241.385, 82.985],
               ["M9", 1.385, 162.985], ["M9", 41.385, 162.985], ["M9", 81.385, 162.985], ["M9", 121.385, 162.985], ["M9", 161.385, 162.985], ["M9", 201.385, 162.985], ["M9", 241.385, 162.985],
               ["M9", 1.385, 242.985], ["M9", 41.385, 242.985], ["M9", 81.385, 242.985], ["M9", 121.385, 242.985], ["M9", 161.385, 242.985], ["M9", 201.385, 242.985], ["M9", 241.385, 242.985]]
sources.VSS = [["M9", 4.585, 42.985], ["M9", 44.585, 42.985], ["M9", 84.585, 42.985], ["M9", 124.585, 42.985], ["M9", 164.585, 42.985], ["M9", 204.585, 42.985], ["M9", 244.585, 42.985],
               ["M9", 4.585, 122.985], ["M9", 44.585, 122.985], ["M9", 84.585, 122.985], ["M9", 124.585, 122.985], ["M9", 164.585, 122.985], ["M9", 204.585, 122.985], ["M9", 244.585, 122.985],
               ["M9", 4.585, 202.985], ["M9", 44.585, 202.985], ["M9", 84.585, 202.985], ["M9", 124.585, 202.985], ["M9", 164.585, 202.985], ["M9", 204.585, 202.985], ["M9", 244.585, 202.985]]

# The top's own flops join the chains after the first global placement,
# between scan_in and the first tile, and scan_en then reaches them too.
[[inserted]]
hold = { scan_en = 0, "u_tile_r0_c1/scan_in" = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "the top's scan flops are stitched into the placed netlist ahead of the tiles' chains, so the first tile's scan_in, which the RTL takes from the scan_in port, comes from the top's last lockup latch; with scan_en low no scan input is read"

# Clock-domain crossings of the ring bridge and the two resets, as the
# specification's sections on configuration transfer, counters and resets
# describe them
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.acknowledge_toggle_q", "u_ring_bridge.mirror_toggle_q", "u_ring_bridge.request_level_q", "u_ring_bridge.request_toggle_q", "u_ring_bridge.snapshot_toggle_q"]
reason = "the bridge's handshake toggles and request level, each into a two-stage synchroniser of the other clock"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.stage_first"]
reason = "asynchronous ring reset into the ring clock's reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.stage_first"]
reason = "asynchronous core reset into the core clock's reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset_sync.delayed_n"]
reason = "the ring side's synchronised reset reaches the core side of the bridge through a synchroniser of the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.transfer_data_q"]
to = ["u_ring_bridge.staged_config_q"]
reason = "the transfer register holds still until the core acknowledges, and the core stages it only on a new synchronised request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.counter_snapshot_q"]
to = ["u_ring_bridge.mirror_a", "u_ring_bridge.mirror_b", "u_ring_bridge.mirror_conflict", "u_ring_bridge.mirror_weight"]
reason = "the counter snapshot holds still after its toggle, and the ring side loads its mirrors only on a new synchronised snapshot toggle"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each of the top's chains passes a lockup latch, open while the clock is low, from the ring flops' tree to the core tree and another before its first tile"

[[macro]]
name = "mxu_tile"
lef = "build/mxu_tile/mxu_tile.lef"
gds = "build/mxu_tile/mxu_tile.gds"
lib = { slow = "build/mxu_tile/mxu_tile_ss.lib", typical = "build/mxu_tile/mxu_tile_tt.lib", fast = "build/mxu_tile/mxu_tile_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mxu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu/shift.sdc"]

# Capture times the paths between the ring and core flops, which share clk in
# test mode, so its clock gets the shift entry's period and uncertainty.
[[mode]]
name = "capture"
sdc = ["constraints/mxu/capture.sdc"]

[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# Port budgets in the test modes and for the scan ports, which the locked
# limits leave out. Test modes keep the functional budgets, in ns, against a
# 10 ns clock. scan_out leaves a lockup latch at the falling edge in shift.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "tok_*_ready"
modes = ["shift", "capture"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "tok_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "wt_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "res_*"
modes = ["shift", "capture"]
output_ns = [0.0, 0.4]

# In the test modes the resets are timed as ordinary inputs of clk.
[[timing.port]]
name = "rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
