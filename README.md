# Nephrite-MXU

Nephrite-MXU is an expert-segmented INT8 matrix engine for an MoE inference
accelerator, hardened in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Two token
ports feed 16 tiles of 8 K-lanes by 4 columns through an operand crossbar,
weights stay in the tiles, and a segmented reduction adds the partial sums of
2-tile or 4-tile segments into eight result slots, at a fixed latency of 8
cycles. The block is one tile (`mxu_tile`) placed sixteen times and a top
level (`mxu`) that holds the crossbar, the reduction, the ports and a register
ring on its own clock.

![Routed top level with its 4x4 array of tiles, spine and margins](runs/mxu.png)

## Status

Release 1.0 and release 1.1. Release 1.0 is the block that
went to chip integration: both levels gave **SIGNOFF PASS** in every mode
and corner in run top-14, a clean `make signoff SIGNOFF_ARGS=--record` of
commit 2ead678, and in the release run on commit 77bd4d4 (`runs/README.rst`,
`doc/release.rst`). Its RTL, bench and flow are frozen, and `make` still
rebuilds its layout exactly (run top-15).

Release 1.1 corrects release 1.0's hand-off (Liberty views written from the
SPEF that ships, and the committed tile-position record) and adds the
weight guard: a tile adds zero to every sum until its weights were loaded
and swapped since `rst_n`, and the ring register `ACTIVE_DEFINED` shows
which tiles are loaded. The guard is a functional ECO on release 1.0's
final top (`flow/mxu_eco/eco.tcl`, patches in `eco/`), with its own sign-off
configuration `signoff/mxu_eco.toml` (run eco-10, `runs/eco.rst`).

The release 1.1 figures below come from run top-20, the release run in one
clean clone of commit ed71e59 (`runs/release_1_1.rst`): `make signoff
SIGNOFF_ARGS=--record` rebuilt both releases from their sources and gave
**SIGNOFF PASS** for the tile, release 1.0's top and release 1.1's top, with
every own check passing, and `signoff run --release` then gave **SIGNOFF
PASS** on every configuration. `make release` built release 1.1's hand-off
(manifest in `runs/release_1_1_manifest.csv`). Sign-off's lock check ran in
each of these runs and passed. Commit ed71e59 adds a directed part to the
transfers run of release 1.1's bench (`runs/mutants.rst`); every figure
equals that of the release run top-19 on commit 3e8a1ac before it, and the
hand-off differs from top-19's only in the dates inside the GDS and SPEF
files. Commit cc66a7c, after that run, only restructures the bench's new
part (same printed output in every run; sign-off's function checks of
release 1.1's top passed on it, the full sign-off was not repeated).

| Target | Limit | Release 1.0 (run top-14) | Release 1.1 top (run top-20) |
|---|---|---|---|
| Core clock | 1.0 GHz, SS, 5% OCV, 30 ps setup uncertainty | tile +36.6 ps; top +18.7 ps at SS (sign-off) | +14.2 ps at SS (sign-off) |
| Hold, SS, TT and FF | 10 ps uncertainty | tile +10.4 ps; top +18.9 ps at FF (sign-off); +10.4 ps flat, inside the tiles | +16.4 ps at FF (sign-off); +10.7 ps flat (flow's extraction) |
| Throughput, non-colliding masks | 512 MACs per cycle | 512 MACs per cycle (bench, at the ports) | 512 (bench) |
| Latency, acceptance to segment sums | at most 10 cycles | 8 cycles, fixed (bench) | 8 cycles (bench) |
| Clock insertion, pin to any flop | 590 ps | 477 ps at SS, 281 ps at FF (flat timing over both levels) | 475 ps at SS, 280 ps at FF (flat, flow's extraction) |
| Clock skew, nominal | 100 ps | 81.1 ps at SS, 43.6 ps at FF (flat timing) | 81.3 ps at SS, 46.4 ps at FF (flat, flow's extraction) |
| Clock slew at the registers, TT | 60 ps | 28.6 ps (sign-off); 28.6 ps through the hierarchy (flat) | 30.8 ps (sign-off); 31.5 ps (flat) |
| SLVT share | at most 32% of cells | 6.4% of the block's cells | 6.4% |
| Static IR drop | 1% tile, 2% top | tile 0.26%; top 1.33% VDD, 1.30% VSS at the feed pads | top 1.33% VDD, 1.29% VSS |
| Tile utilization | 58% | 59.6% routed | the tile of release 1.0 |
| Channels between tiles | at most 12 um | 11.99 um between columns, 11.94 um between rows | unchanged (frozen outline and tile places) |
| Scan | 4 chains a tile and 4 in the top, within 10% | chains within 0.3%; block chains through all 16 tiles; shift simulation of the routed netlists passes (47,608 bits) | top chains 1,297 to 1,299 (0.2%); block shift passes (47,800 bits) |
| Routing, DRC and LVS | clean | both levels clean | clean |
| Die (goal) | 1,914 um2 tile, 60,502 um2 top | 43.74 x 43.74 um = 1,913 um2; 245.97 x 245.97 um = 60,501 um2 | 60,501 um2, release 1.0's outline |
| Cells | about 22,000 a tile, 370,000 in all (estimates) | tile 6,067 synthesized; top 14,965 synthesized, 35,297 placed | 784 added (96 flops, 200 gates, 488 repair buffers), none moved, removed or resized; 4,649 nets rerouted (sign-off's goals) |

## What is closed and what is open

Closed:

- Specification, interface, review table (with the review of the far tiles'
  feeders and of the first signed-off layout), integration notes and
  release notes (`doc/`).
- RTL of both levels at full size, a reference model, and a self-checking
  testbench of eleven runs that pass in the sign-off bench check at both
  levels and in four-state simulation, with 100% line and branch coverage
  and the mutant bars met (30 of 30 caught over all modules, 17 of 20 in
  control logic).
- The tile: SIGNOFF PASS in every mode and corner, rebuilt from a clean
  checkout, with a scripted ECO stage and a scan shift simulation through
  its four routed chains.
- The top's floorplan with the far tiles' feeders in the column channels,
  root buffers for their weight bits, constraints in three modes, scan
  relinked by clock leaf, a clock tree with a buffer beside every tile's
  clock pin, power grid fed at the feed pads, routing to GDS and an ECO
  stage on the routed layout.
- The RTL change that the layout called for: the spine rows' sums over two
  stages, which made the latency 8 (specification, section RTL changes
  called for by the layout).
- Hand-off views of both levels from `make release`, with a manifest, and
  the LEF, Liberty, SDC and chain views committed in `views/` and compared
  with the rebuilt ones at every sign-off run.
- The tile-position record, committed for release 1.0's layout
  (`runs/tile_record.csv`, run top-15) and for release 1.1's changed top
  (`runs/tile_record_eco.csv`, run eco-10); every position meets timing.
- Release 1.1's weight guard: specification section, interface outcomes,
  review rows E1 to E5, the reference model with release 1.0's behaviour
  still selectable, the RTL and bench patches (twelve runs, a new `guard`
  run among them, passing in the sign-off bench check and in four-state
  simulation), and the scripted ECO stage on release 1.0's final top with
  its own sign-off configuration, frozen table and goals. Every new flop is
  on an ungated clock leaf, the top's four chains take 24 new flops each,
  and the block scan shift through the changed chains passes (47,800 bits).
- Release 1.1's hand-off from `make release`, with the top's LEF checked
  against release 1.0's outline and pins, and its views committed in
  `views/mxu_eco/`.
- CI: `.ci/run` (which calls `make ci`) passed with an empty HOME in a
  fresh clone of commit 4966dfc, in about 20 minutes, with its ten steps (and
  before that on commit 074b272).
- The own checks: block scan shift simulation through the four chains that
  run through the top and all sixteen tiles, four-state reset check of the
  RTL and netlists, flat timing across both levels with insertion and skew,
  the tile-position record, the SLVT share, the clock slew at every
  register of both levels at TT, chain balance, and the Liberty views
  against their extracted netlists. Each has a planted fault that sign-off's
  faults check shows it catching.

Open:

- The thinnest margins of release 1.1's top: flat setup +0.7 ps at SS on
  the flow's extraction (+14.2 ps at sign-off), and 4,649 nets rerouted
  against the ECO's bound of 4,700.
- The thinnest margins of release 1.0: hold inside the tiles at FF
  (+10.4 ps, flat and at the tile's own sign-off) and IR drop at the top
  (1.33% of 2%).

Known weaknesses:

- Three mutants survive at the top. Two change nothing that the ports can
  show (the early hold tap of the core reset synchroniser, which matters
  only when two synchronisers resolve a cycle apart, and the core copy of
  the configuration loaded outside the drain end, which is read only while
  `run` is high). The third, bit 21 of the weight counter, needs 2^21
  weight beats, about 80 s of the RTL bench alone against the 40 s that all
  runs may take. Sign-off's mutant runs drop assertions in the RTL, so an
  assertion cannot catch them either (`runs/mutants.rst`). Release 1.1's
  top leaves the same three in sign-off's draw. Two further draws of it
  (seeds 2 and 3) left five more in seed 3: one, a transfer register that
  takes later writes, is now caught by the transfers run; the mirror's copy
  condition stuck at either level stays inside the 70 ns lag in a zero-delay
  simulation; the core's tile enables not cleared by `rst_n` are never used
  before the next load; bit 27 of the conflict counter needs 2^27
  conflicts. The transfers run's new part runs only with a core slower
  than 5 ns (the bench runs it at 7 and 13 ns) and says so otherwise, and
  the project's four-state check of release 1.1 runs only the guard and
  resets runs; the transfers run passed there when run by hand.
- Clock skew at SS rose from 73.5 to 81.1 ps with the tiles' own clock
  buffers. Their sharper edge makes the tiles' inner trees faster than the
  180 ps that the top's padding assumes, so the tiles' registers sit a
  little early against the top's. It is 19 ps inside the limit.
- The Liberty views of release 1.0 were written from the flow's
  extraction, which finds 6 to 10% more wire capacitance than sign-off's,
  and read the top's hold arcs up to 13 ps optimistic against the shipped
  SPEF. Release 1.1 writes them from sign-off's extraction, and they agree
  with the shipped netlist and SPEF within 1.2 ps (run top-15,
  `doc/release.rst`). The resets' arcs are not compared, because their
  bounds are path exceptions.
- The near-west tiles' crossbar paths run up to 647 um, behind a repeater
  chain that loops through both column channels (run top-15). They meet
  timing, with +57.8 ps at r3_c1 the thinnest.
- Cell counts are far below the estimates (6,067 a tile, about 131,000
  placed in all against 370,000). No logic was added to reach them.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD, KLayout, Verilator and the tools listed in `tools/README.rst`,
which also says which tool runs each step.

| Command | Does |
|---|---|
| `make ci` | the test command: model tests, lock, design, bench, coverage and mutants at both levels and for release 1.1's top, the tile flow through global placement with its checks, equivalence, early sign-off checks, floorplan and scan check |
| `make` | the tile from RTL to GDS, views and scan shift simulation |
| `make top` | the top to GDS, views, Liberty at SS, TT and FF, extraction (refused while the route has shorts), block scan shift simulation and picture |
| `make eco` | release 1.1's top: the patched RTL and bench, their synthesis, the ECO stage on release 1.0's final top, fill, extraction, GDS, views, block scan shift and picture |
| `make signoff` | both levels and the ECO from RTL to GDS, the three whole sign-off runs and the own checks of both releases (`scripts/checks.mk`, `scripts/eco_checks.mk`) |
| `make signoff-tile`, `make signoff-mxu`, `make signoff-eco` | the whole sign-off run of one level or of release 1.1's top |
| `make checks-eco` | release 1.0's own checks on the changed top, the ECO clock check and the four-state bench of the guard |
| `make checks-placed` | the own checks on the placed design |
| `make release` | release 1.1's hand-off in `build/release/handoff`, with its manifest and the LEF check against release 1.0 (`make release-1.0` gives release 1.0's) |
| `make extraction` | sign-off's extraction of both levels alone, the SPEF that the hand-off ships |
| `make check-views` | the hand-off Liberty views against timing of the hand-off netlists and SPEF, arc by arc |
| `make tile-record RECORD_RUN=NAME` | the tile-position record, `runs/tile_record.csv` (`make tile-record-eco` for release 1.1) |
| `make integration-figures` | the figures of the integration notes, from the build |

`make signoff` builds every layout and view first, then runs the tile's
sign-off, then the two tops' sign-off runs side by side (4 jobs each, about
28 GB of memory together), then the own checks. In a clean checkout of
commit ed71e59 it took 118 minutes and gave SIGNOFF PASS for all three
configurations and a pass of every own check (run top-20). Release 1.0
alone, in a clean checkout of commit 2ead678, took 103 minutes (run
top-14).

`build/` is a scratch folder and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `tb/` | the testbench |
| `eco/` | release 1.1's RTL and bench changes, as patches that make applies to copies |
| `model/` | the reference model and the generator of its replay case |
| `tests/cases/`, `tests/faults/` | inputs that the project writes itself, and the planted faults of the own checks |
| `constraints/` | SDC of each level and mode |
| `flow/` | layout scripts by level and stage |
| `scripts/` | own checks, GDS merge, scan shift simulation, release packaging, CI |
| `signoff/`, `designs/` | sign-off configurations, design files and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `views/` | the LEF, Liberty, SDC and chain views that the chip's flow reads, as `make release` builds them (`views/mxu_eco/` for release 1.1's top) |
| `runs/` | run table, run records, pictures and recorded sign-off figures |
| `tools/` | everything that names the team's tools |
