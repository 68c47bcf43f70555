# Functional constraints of the top of release 1.1: release 1.0's, and the
# weight guard's crossing. Time in ps.

source constraints/mxu/func.sdc

# Guard bits of the snapshot into the ring's mirror. They leave with the
# counters at one core edge and are bounded as the counters are (5000 ps,
# half a ring period ahead of the synchronized toggle).
set guard_snapshot_from [get_cells u_ring_bridge.counter_snapshot_q*]
set guard_mirror_to [get_pins u_ring_bridge.mirror_defined*/D]
set_max_delay 5000 -ignore_clock_latency -from $guard_snapshot_from -to $guard_mirror_to
# held data across the crossing, no hold check
set_false_path -hold -from $guard_snapshot_from -to $guard_mirror_to
