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

The design is **not signed off**. The tile gives SIGNOFF PASS at its own
level. The top is routed to GDS and its whole sign-off run has been made, in
all three modes, and gives SIGNOFF FAIL: its route keeps 53 router markers in
the spine (14 shorts in LVS, 14 spacing faults in DRC), setup misses by 96 ps
in the spine rows' adders and hold by 12 ps at FF, slew limits break on data
nets and clock leaves, and the IR drop is 6.44% against 2%. Every miss has a
row with its figure in `signoff/pending`.

Figures come from `make signoff` in a clean checkout of commit 352f5f4 (run
top-9 in `runs/`), which rebuilt both levels from RTL to GDS and ran both
sign-off runs and the own checks. Later commits fix three of the top's
failures that did not need a new layout (see Open) and change documents.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz, SS, 5% OCV, 30 ps setup uncertainty | tile: setup +36.6 ps (sign-off); top: -96 ps at SS in 161 spine-row adder paths (sign-off) | top-9 |
| Hold, SS, TT and FF | 10 ps uncertainty | tile: +10.4 ps at FF (sign-off); top: -12 ps at FF on 6 scan inputs (sign-off) | top-9 |
| Throughput, non-colliding masks | 512 MACs per cycle | 512 MACs per cycle (bench, at the ports) | top-9 sign-off bench |
| Latency, acceptance to segment sums | at most 10 cycles | 8 cycles, fixed | bench of the sign-off run after the row-sum split |
| Clock insertion, pin to any flop | 590 ps | tile alone 160 ps mean at SS; block pin to any flop of both levels 607 ps at SS, 374 ps at FF (flat timing) | top-9 |
| Clock skew, nominal | 100 ps | tile alone 14 ps; both levels 201 ps at SS, 134 ps at FF (flat timing, spread of nominal arrivals) | top-9 |
| Clock slew at the registers, TT | 60 ps (sign-off) | tile met; top 199 ps, 2,591 of 4,400 pins over | top-9 |
| SLVT share | at most 32% of cells | tile 7.5%, top 7.0%, block 7.4% | top-9 |
| Static IR drop | 3% in all: 1% tile, 2% top | tile 0.26%; top 6.44% VDD, 4.97% VSS at the feed pads | top-9 |
| Tile utilization | 58% | 59.6% routed | top-9 |
| Channels between tiles | at most 12 um | 11.99 um between columns, 11.94 um between rows | top-9 |
| Scan | 4 chains a tile and 4 in the top, within 10% | tile 291 to 292 flops a chain, top 1,097 to 1,099, block chains 5,753 to 5,771 through all 16 tiles; shift simulation of the routed netlists passes | top-9 |
| Routing, DRC and LVS | clean | tile clean; top 53 router markers, 14 spacing faults in DRC, 14 shorts in LVS | top-9 |
| Cells | about 22,000 a tile, 370,000 in all (estimates) | tile 6,067 synthesized, 6,725 placed; top 14,529 synthesized, 42,929 after global route | top-9 |

## What is closed and what is open

Closed:

- Specification, interface, review table (with the review of the far tiles'
  feeders) and integration notes (`doc/`).
- RTL of both levels at full size, a reference model, and a self-checking
  testbench of eleven runs that pass in the sign-off bench check at both
  levels, with 100% line and branch coverage and the mutant bars met.
- The tile: SIGNOFF PASS in every mode and corner, rebuilt from a clean
  checkout, and a scan shift simulation through its four routed chains.
- The top's floorplan with the far tiles' feeders in the column channels,
  root buffers for their weight bits, constraints in three modes, scan,
  clock tree, routing to GDS and an ECO stage on the routed layout.
- The top passes, in its whole sign-off run, the checks lock, design, size,
  structure, placement, grid, macros, parasitics, corners, bench, coverage,
  power, constrained, exceptions, sdc, gatesim, mutants, levels and goals,
  and crossings, rtl and equiv after the configuration fix of commit
  a535730, re-run on the same layout. Its block scan shift simulation
  (46,200 bits through the four chains of about 5,760 flops that run through
  the top and all sixteen tiles), four-state reset check, tile-position
  record and SLVT share pass too.

Open:

- The spine rows' adders (captured to west_sum and east_sum) miss setup by
  up to 96 ps, and by 43 to 204 ps at global route from one placement to the
  next, because their wires detour round the crowded spine. The plan keeps
  three spare pipeline cycles for such paths; splitting the row sums over one
  of them is the RTL change that these runs call for (specification, section
  RTL changes called for by the layout). It was not made in this pass, so the
  RTL is not yet frozen.
- The top's detailed route keeps markers in the spine (53 after the ECO),
  which give 14 shorts in LVS and 14 spacing faults in DRC, and slew breaks
  on 561 pins at SS.
- Clock slew at TT (199 ps against 60) on the leaf nets below the spine
  rows' clock gates, and the result registers' clock 75 ps after the mean
  (limit 50).
- The top's IR drop, 6.44% on VDD against 2%, worst in the column channels,
  whose grid was planned for routing only and now feeds the far tiles'
  feeders.
- Fixed after run top-9, without a new layout of the top: the tile's abstract
  (end-of-line markers at every tile pin in sign-off's routing check; the
  same routed top passes that check with the new abstract), the
  clock-domain crossings of the ring bridge and the resets (entries added to
  `signoff/mxu.toml`), and the first tile's rewired scan input (held low in
  the equivalence checks). A whole run of the top at the latest commit has
  not been made.
- Flat timing across both levels repeats the top's setup and hold misses,
  and reads 607 ps of insertion (limit 590) and 201 ps of nominal skew
  (limit 100) from the same slow clock leaves.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD, KLayout, Verilator and the tools listed in `tools/README.rst`,
which also says which tool runs each step.

| Command | Does |
|---|---|
| `make ci` | the test command: model tests, lock, design, bench and mutants at both levels, the tile flow through global placement with its checks, equivalence, early sign-off checks, floorplan and scan check |
| `make` | the tile from RTL to GDS, views and scan shift simulation |
| `make top` | the top to GDS, views, extraction (refused while the route has shorts), block scan shift simulation and picture |
| `make signoff` | both levels from RTL to GDS, their whole sign-off runs and the own checks (`scripts/checks.mk`) |
| `make signoff-tile`, `make signoff-mxu` | the whole sign-off run of one level |
| `make checks-placed` | the own checks on the placed design |

`make signoff` in a clean checkout of commit 352f5f4 took 140 minutes on 8
threads for both flows and both whole sign-off runs (with 8 and 4 jobs). It
gave SIGNOFF PASS for the tile and SIGNOFF FAIL for
the top with the misses listed above; its step order then stopped before the
top's views and the own checks, which were run with `make -k top checks` in
the same checkout in under a minute, apart from the top's own extraction,
which refuses a layout with shorts (commit a535730 makes `make signoff` run
every step).

`build/` is a scratch folder and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `tb/` | the testbench |
| `model/` | the reference model and the generator of its replay case |
| `tests/cases/` | inputs that the project writes itself |
| `constraints/` | SDC of each level and mode |
| `flow/` | layout scripts by level and stage |
| `scripts/` | own checks, GDS merge, scan shift simulation, CI |
| `signoff/`, `designs/` | sign-off configurations, design files and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, pictures and recorded sign-off figures |
| `tools/` | everything that names the team's tools |
