# Nephrite-MXU

Nephrite-MXU is an expert-segmented INT8 matrix engine for an MoE inference
accelerator, hardened in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), and in a
1.1 GHz grade (909 ps). Two token
ports feed 16 tiles of 8 K-lanes by 4 columns through an operand crossbar,
weights stay in the tiles, and a segmented reduction adds the partial sums of
2-tile or 4-tile segments into eight result slots, at a fixed latency of 8
cycles. The block is one tile (`mxu_tile`) placed sixteen times and a top
level (`mxu`) that holds the crossbar, the reduction, the ports and a register
ring on its own clock.

![Routed top level with its 4x4 array of tiles, spine and margins](runs/mxu.png)

## Status

Releases 1.0, 1.1 and 1.2. In run top-22, on commit 33471ba, both tiles
give **SIGNOFF PASS** and the three tops **SIGNOFF OPEN**
(`runs/columns_macro.rst`). The five runs were started with `--record` in
the working build, in the order that `make signoff` takes, on the layouts
of run top-21 (`runs/released_fixes.rst`), which rebuilt every release
after three changes to the released design:

- `COLUMNS` is set by the macro `MXU_COLUMNS` in `rtl/mxu_columns.vh`, 4 by
  default, which the top and every tile read. `mxu.v` has no parameter and
  instantiates every tile without one, as the sign-off command requires of
  a hardened block. Before, each tile was built at its own default of four
  columns whatever the top's width, so at 3, 5 or 6 columns weights landed
  in the wrong place and columns 4 and 5 read zero. `make columns-test`
  checks the top at 6, 3 and 5 columns, one weight byte and one activation
  lane at a time. At four columns synthesis of the current RTL gives every
  release's netlists byte for byte, so the layouts read it, and `make
  check-columns-equiv` proves it equal to each release's netlists. A fresh
  clone of commit b3e42fe rebuilt all five layouts with final netlists,
  DEF, LEF, chains and SPEF equal to the working build's.
  `eco/columns.patch`, the earlier form of this change, is no longer read by
  the build; it applies to the RTL of commit c468b36.
- `scan_en` is timed in capture as an input of `clk`, with 5 ns of the
  10 ns test period at both levels, and the Liberty views of every release
  carry its arcs. It meets with 3.3 ns of setup slack at SS and 12.9 ps of
  hold at FF on release 1.0's top, and 3.6 ps of hold on release 1.1's.
  On the grade's top it missed hold by 4.0 ps at FF in run top-22; the
  grade's ECO stage now puts buffers ahead of the short branches of its
  tree, and in run grade-12 every capture hold item met (+9.7 ps worst at
  FF, on other paths).
- Clock skew is measured with the 5% OCV, over every pair of flops with
  the common path credited (`make check-skew`). Releases 1.0 and 1.1 miss
  the 100 ps limit (109.1 and 110.5 ps at SS), and the grade meets it
  (86.9 ps).

In run grade-12, on commit 287d325, the grade's top was signed off again
with `--record` after its ECO stage mended `scan_en`'s hold in capture, and
stays **SIGNOFF OPEN** only on the planted fault of its own flat check,
which fails without the fault (flat setup -9.3 ps; `runs/grade.rst`). Its
figures in the table below come from that run where they say so.

Release 1.1's Liberty views of the top were also found written with the
slow corner's delays in every corner, and with the port drivers counted in;
they are corrected, and a view check of release 1.1 now passes.

What keeps each configuration open (`signoff/pending`):

- Releases 1.0 and 1.1 (`mxu`, `mxu_eco`): their skew faults alone. Both
  miss the skew limit with OCV in the own skew check, so its planted faults
  cannot show a change from pass to fail. Every sign-off check passes, the
  levels check on the tiles' runs among them, and the tops' power and drop
  count the tiles again: 90.1 mW and 1.33% at release 1.0's top, 89.7 mW
  and 1.33% at release 1.1's.
- The grade (`mxu_1100`) misses flat setup over both levels by 9.3 ps on
  `tok_b_ready` in the own flat check, whose planted fault therefore
  cannot show a change. Every other check passes in run grade-12, its
  slack and levels checks among them, and its power and drop count the
  tiles (97.9 mW, 1.37%).

Release 1.0 is the block that went to chip integration; it gave **SIGNOFF
PASS** in its release run on commit 77bd4d4 (`doc/release.rst`). Release 1.1
adds the weight guard by a functional ECO on release 1.0's final top
(`flow/mxu_eco/eco.tcl`, patches in `eco/`) and corrects release 1.0's
hand-off; it gave **SIGNOFF PASS** in its release run, top-20, on commit
ed71e59 (`runs/release_1_1.rst`). Release 1.2 is the 1.1 GHz grade of
release 1.1: the same function, ports, outline, pins and tile places, with
`clk` at 909 ps (`flow/mxu_tile_1100`, `flow/mxu_1100`, `runs/grade.rst`).
Its release run (a clean checkout's `make signoff`, then `signoff run
--release`) was not made, and top-21 and top-22 are working builds.

| Target | Limit | Release 1.0 (run top-22) | Release 1.1 top (run top-22) | Release 1.2 grade at 909 ps (runs top-22 and grade-12) |
|---|---|---|---|---|
| Core clock | 1.0 GHz, SS, 5% OCV, 30 ps setup uncertainty | tile +36.6 ps; top +18.7 ps at SS (sign-off) | +14.2 ps at SS (sign-off) | 909 ps: tile +25.4 ps, top +3.4 ps at SS (sign-off); flat -9.3 ps on `tok_b_ready`, **open** |
| Hold, SS, TT and FF | 10 ps uncertainty | tile +10.4 ps; top +12.9 ps at FF, `scan_en` in capture (+18.9 ps in func) (sign-off); +10.4 ps flat, inside the tiles | +3.6 ps at FF, `scan_en` in capture (+18.7 ps in func) at FF (sign-off); +10.7 ps flat (flow's extraction) | tile +10.3 ps; top +9.7 ps at FF in every mode, `scan_en` in capture included (sign-off, grade-12; -4.0 ps in top-22); +4.2 ps flat |
| Throughput, non-colliding masks | 512 MACs per cycle | 512 MACs per cycle (bench, at the ports) | 512 (bench) | 512 (bench at 909 ps) |
| Latency, acceptance to segment sums | at most 10 cycles | 8 cycles, fixed (bench) | 8 cycles (bench) | 8 cycles, 7.27 ns (bench) |
| Clock insertion, pin to any flop | 590 ps | 477 ps at SS, 281 ps at FF (flat timing over both levels) | 475 ps at SS, 280 ps at FF (flat, flow's extraction) | 476 ps at SS, 291 ps at FF (flat); port and result registers within 4.3 ps of release 1.0's mean arrival |
| Clock skew with 5% OCV, SS | 100 ps | **109.1 ps at SS, open**; 60.4 ps at FF; 80.8 ps of nominal spread (flat skew check) | **110.5 ps at SS, open**; 64.1 ps at FF (flat skew check) | 86.9 ps at SS, 58.4 ps at FF (flat skew check) |
| Clock slew at the registers, TT | 60 ps | 28.6 ps (sign-off); 28.6 ps through the hierarchy (flat) | 30.8 ps (sign-off); 31.5 ps (flat) | 27.0 ps (sign-off); 28.0 ps (flat) |
| SLVT share | at most 32% of cells | 6.4% of the block's cells | 6.4% | tile 14.7%, top 4.0%, block 12.3% |
| Static IR drop | 1% tile, 2% top | tile 0.26%; top 1.33% VDD, 1.30% VSS, with the tiles' power (sign-off) | top 1.33% VDD, 1.29% VSS (sign-off) | tile 0.36%; top 1.37% VDD, 1.31% VSS, with the tiles' power (sign-off) |
| Tile utilization | 58% | 59.6% routed | the tile of release 1.0 | 59.1% placed, 60.6% routed |
| Channels between tiles | at most 12 um | 11.99 um between columns, 11.94 um between rows | unchanged (frozen outline and tile places) | release 1.0's outline, pins and tile places |
| Scan | 4 chains a tile and 4 in the top, within 10% | chains within 0.3%; block chains through all 16 tiles; shift simulation of the routed netlists passes (47,608 bits) | top chains 1,297 to 1,299 (0.2%); block shift passes (47,800 bits) | chains within 0.3%; block shift passes (47,800 bits) |
| Routing, DRC and LVS | clean | both levels clean | clean | clean |
| Die (goal) | 1,914 um2 tile, 60,502 um2 top | 43.74 x 43.74 um = 1,913 um2; 245.97 x 245.97 um = 60,501 um2 | 60,501 um2, release 1.0's outline | 1,913 um2 and 60,501 um2, release 1.0's |
| Cells | about 22,000 a tile, 370,000 in all (estimates) | tile 6,067 synthesized; top 14,965 synthesized, 35,297 placed | 784 added (96 flops, 200 gates, 488 repair buffers), none moved, removed or resized; 4,649 nets rerouted (sign-off's goals) | tile 6,067 synthesized (release 1.0's netlist), 6,976 placed; top 15,144 synthesized, 33,578 placed (grade-12); 112,131 in all levels' logic |

## What is closed and what is open

Closed:

- Specification, interface, review table (with the review of the far tiles'
  feeders and of the first signed-off layout), integration notes and
  release notes (`doc/`).
- RTL of both levels at full size, a reference model, and a self-checking
  testbench of eleven runs that pass in the sign-off bench check at both
  levels and in four-state simulation, with 100% line and branch coverage
  and the mutant bars met at both levels (top: 30 of 30 caught over all
  modules, 17 of 20 in control logic; tile: 28 of 30 and 16 of 20; run
  top-22).
- `COLUMNS` reaches every tile through one macro: a bench of its own at 6,
  3 and 5 columns (`make columns-test`; `make columns-test-released` shows
  it failing on the tile's text as released), the equivalence of the
  current RTL with every release's netlists at four columns (`make
  check-columns-equiv`), and synthesis of the current RTL giving every
  release's netlists byte for byte.
- `scan_en` timed in capture at both levels with its budget in every
  sign-off configuration and its arcs in every release's views, which the
  view check compares (`make check-views-no-scan-en` shows it failing on a
  view without them).
- The tile: **SIGNOFF PASS** (run top-22), with its gate-level, power
  (3.85 mW), drop (0.26%) and mutant checks; rebuilt exactly, with a
  scripted ECO stage and a scan shift simulation through its four routed
  chains.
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
- Release 1.2's grade: specification section with its targets, drop-in
  terms and margins at 909 ps, review rows G1 to G9, integration notes and
  release notes; the grade's own stage and constraint files, which run the
  released scripts and add the operand buses by plan, the lockup latches by
  their tile pins, `tok_b_ready`'s start registers beside its logic, the
  clock gates' aim at release 1.0's arrival, the ECO's slew headroom and
  its buffers for `scan_en`'s hold in capture;
  its tile signed off (**SIGNOFF PASS**, runs grade-8 and top-22); its top passing
  every sign-off check but the planted fault of the flat check (run
  grade-12); its own
  checks (clock arrival against release 1.0, flat timing, clock slew, SLVT
  share, chains, block scan shift, four-state checks, tile-position record
  `runs/tile_record_1100.csv`, views, LEF of both levels against release
  1.0's), each with a planted fault; its views in `views/mxu_tile_1100/`
  and `views/mxu_1100/`, compared at every sign-off run.
- CI: `.ci/run` (which calls `make ci`) passed with an empty HOME in a
  fresh clone of commit 4966dfc, in about 20 minutes, with its ten steps (and
  before that on commit 074b272), with the grade's five steps on commit
  453d4c5 (all 15 passed), and with the bench at other widths and its
  failing run on the text as released on commit 8a1714f (all 17 passed, in
  26 minutes), and on commit 33471ba, with the column macro (all 17 passed,
  in about 35 minutes beside two sign-off runs), and on commit 2a31e24,
  after the grade's ECO step for `scan_en` (all 17 passed, in 27 minutes).
- The own checks: block scan shift simulation through the four chains that
  run through the top and all sixteen tiles, four-state reset check of the
  RTL and netlists, flat timing across both levels with insertion, skew
  with the 5% OCV over every pair of flops, the gate-level bench of every
  tile netlist,
  the tile-position record, the SLVT share, the clock slew at every
  register of both levels at TT, chain balance, and the Liberty views
  against their extracted netlists. Each has a planted fault that sign-off's
  faults check shows it catching.

Open:

- Clock skew with OCV of releases 1.0 and 1.1: 109.1 and 110.5 ps at SS
  against 100 ps. The clock paths of a spine-row flop and a tile flop part
  at the trunk's centre buffer after about 130 ps, not the 200 ps that the plan
  counted, so the OCV acts on about 320 ps on each side. The released
  layouts are kept; a tree that parts later would need a new clock stage
  and a new layout of both tops. Their skew faults stay open with them.
- Release 1.2 is not signed off on flat timing: the flat check over both
  levels misses by 9.3 ps at SS from the masks to `tok_b_ready`, and its
  planted fault cannot show a change while it fails (`signoff/pending`,
  `runs/grade.rst`).
- Release 1.2's top meets `scan_en`'s hold in capture only through the
  five buffers that its ECO stage puts ahead of two buffers of the tree
  (run grade-12). Every stage before it holds `scan_en` low in capture, as
  release 1.0's stages do, so the clock tree and the repair do not see
  those paths.
- Release 1.2's release run was not made: no clean checkout has rebuilt
  every release with `make signoff`, and `signoff run --release` was not
  run, which the open rows would refuse. In the working build of top-21
  `make release-1.0`, `make release` and `make release-1.2` rebuilt every
  hand-off: against the committed manifests only the Liberty views and the
  capture SDC (`scan_en`), release 1.1's corrected views, and the GDS and
  SPEF files, whose dates differ, hash otherwise; the GDS were not compared
  with their dates left out, since the old files are gone.
- The grade's thin margins: the top's setup +3.4 ps and hold +9.7 ps at
  sign-off, flat hold +4.2 ps inside the tiles, the weight port's inputs
  +2.2 ps on the flow's extraction; its near-west crossbar paths run 446 to
  463 um, short of their Manhattan length.
- CI time with the grade's steps: `.ci/run` passed all 15 steps with an
  empty HOME in a fresh clone of commit 453d4c5 in 37 minutes, while a
  sign-off run shared the machine (three jobs for each function check);
  alone it was not timed. The grade's steps add about 3 minutes of early
  checks and the grade tile's flow beside the 20 minutes of release 1.1's.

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
  condition stuck at either level stays inside the bench's 70 ns lag check
  in a zero-delay simulation; the core's tile enables not cleared by `rst_n`
  are never used before the next load; bit 27 of the conflict counter needs
  2^27 conflicts. The transfers run's new part runs only with a core slower
  than 5 ns (the bench runs it at 7 and 13 ns) and says so otherwise, and
  the project's four-state check of release 1.1 runs only the guard and
  resets runs; the transfers run passed there when run by hand.
- The tiles leave 2 of 30 and 4 of 20 mutants of sign-off's draw, each a
  clock-gate enable held open (`op_valid` or `prod_valid` stuck at 1, or
  `rst` stuck at 0 in the valid gate's enable). The product and sum
  registers then load more often than they need, which none of the
  bench's runs shows at the block's ports; only the tile's power would
  (`runs/columns_macro.rst`).
- Nominal skew at SS rose from 73.5 to 81.1 ps with the tiles' own clock
  buffers. Their sharper edge makes the tiles' inner trees faster than the
  180 ps that the top's padding assumes, so the tiles' registers sit a
  little early against the top's, and the worst pair with OCV is such a
  tile flop against a late spine-row flop.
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
- Release 1.1's top Liberty views, as handed off in its release run, were
  all written with the slow corner's delays, and with the port drivers
  counted into every arc (the view check read `res_sum[0]` clock-to-output
  593.6 ps in the SS view against 606.3 ps measured, and the fast view said
  0.63 V). They are corrected in `views/mxu_eco/`, and `make
  check-eco-views` passes at all three corners; the chip's copies of
  release 1.1 need the new views.
- The equivalence of the final netlists ties the tiles' `scan_in` pins low
  on both sides, since the stitched chains reach the tiles through the
  top's flops; the chains are covered by the scan shift simulation alone.
  `test_mode`'s clock mux, glitches and crossings are not proven there.
- The tops' Liberty views are written in `func`, so their `scan_en` arcs
  to the ring flops are against `ring_clk`, which clocks them only in
  `func`.
- The patched release 1.1 RTL uses `active_defined` ahead of its
  declaration (a synthesis warning, SV-003), in `eco/rtl.patch`, which is
  frozen.
- Cell counts are far below the estimates (6,067 a tile, about 131,000
  placed in all against 370,000). No logic was added to reach them.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD, KLayout, Verilator and the tools listed in `tools/README.rst`,
which also says which tool runs each step.

| Command | Does |
|---|---|---|
| `make ci` | the test command: model tests, lock, design, bench, coverage and mutants at both levels and for release 1.1's top, the bench at other widths, the tile flow through global placement with its checks, equivalence, early sign-off checks, floorplan and scan check; for the grade, lock and design, early checks of both levels and the floorplan check |
| `make` | the tile from RTL to GDS, views and scan shift simulation |
| `make top` | the top to GDS, views, Liberty at SS, TT and FF, extraction (refused while the route has shorts), block scan shift simulation and picture |
| `make eco` | release 1.1's top: the patched RTL and bench, their synthesis, the ECO stage on release 1.0's final top, fill, extraction, GDS, views, block scan shift and picture |
| `make signoff` | every level of the three releases from RTL to GDS, the five whole sign-off runs and the own checks of all three releases (`scripts/checks.mk`, `scripts/eco_checks.mk`, `scripts/checks_1100.mk`) |
| `make tile-1100`, `make top-1100` | the grade's tile and top to GDS, views and scan shift simulation, in `build/mxu_tile_1100` and `build/mxu_1100` |
| `make signoff-tile-1100`, `make signoff-mxu-1100` | the whole sign-off run of one level of the grade |
| `make checks-1100` | the grade's own checks, on sign-off's views (`FINAL_VIEWS=flow` for the flow's) |
| `make release-1.2` | the grade's hand-off in `build/release/handoff-1.2`, with its manifest and the LEF check of both levels against release 1.0 (`make views-1100` and `make views-update-1100` for the views) |
| `make clock-reference-1100` | release 1.0's clock arrival at the gated port and result registers, which the grade's clock gates are aimed at |
| `make signoff-tile`, `make signoff-mxu`, `make signoff-eco` | the whole sign-off run of one level or of release 1.1's top |
| `make checks-eco` | release 1.0's own checks on the changed top, the ECO clock check and the four-state bench of the guard |
| `make checks-placed` | the own checks on the placed design |
| `make release` | release 1.1's hand-off in `build/release/handoff`, with its manifest and the LEF check against release 1.0 (`make release-1.0` gives release 1.0's) |
| `make extraction` | sign-off's extraction of both levels alone, the SPEF that the hand-off ships |
| `make check-views` | the hand-off Liberty views against timing of the hand-off netlists and SPEF, arc by arc (`make check-eco-views` for release 1.1's top) |
| `make columns-test` | the top's bench at 6, 3 and 5 columns, set by the macro (`make columns-test-released` shows it failing on the tile's text as released) |
| `make check-columns-equiv` | the current RTL at four columns against the netlists of every release |
| `make check-tile-gatesim`, `make check-tile-1100-gatesim` | every bench run with each tile netlist in all sixteen places |
| `make check-skew` | clock skew with the 5% OCV over both levels (`check-eco-skew`, `check-1100-skew`) |
| `make tile-record RECORD_RUN=NAME` | the tile-position record, `runs/tile_record.csv` (`make tile-record-eco` for release 1.1, `make tile-record-1100` for the grade) |
| `make integration-figures` | the figures of the integration notes, from the build |

`make signoff` builds every layout and view first, then runs the two
tiles' sign-off side by side, then the two tops of releases 1.0 and 1.1
side by side (4 jobs each, about 28 GB of memory together), then the
grade's top, then the own checks. Before the grade was added, in a clean
checkout of commit ed71e59, it took 118 minutes and gave SIGNOFF PASS for
all three configurations and a pass of every own check (run top-20).
Release 1.0 alone, in a clean checkout of commit 2ead678, took 103 minutes
(run top-14). With the grade it was run whole in the working build of run
top-21, not from a clean checkout. In run top-22 the five runs, started by
hand in the same order, took 13 and 19 minutes (the tiles, side by side),
70 and 77 minutes (the tops of releases 1.0 and 1.1, side by side) and
54 minutes (the grade's top, beside the end of the other two).

`build/` is a scratch folder and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|---|
| `rtl/` | Verilog of both levels, one module per file, and the column count's macro (`mxu_columns.vh`) |
| `tb/` | the testbench |
| `eco/` | release 1.1's RTL and bench changes, as patches that make applies to copies; `columns.patch`, an earlier form of the column change, which the build no longer reads (it applies to the RTL of commit c468b36) |
| `model/` | the reference model and the generator of its replay case |
| `tests/cases/`, `tests/faults/` | inputs that the project writes itself, and the planted faults of the own checks |
| `constraints/` | SDC of each level and mode |
| `flow/` | layout scripts by level and stage |
| `scripts/` | own checks, GDS merge, scan shift simulation, release packaging, CI |
| `signoff/`, `designs/` | sign-off configurations, design files and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `views/` | the LEF, Liberty, SDC and chain views that the chip's flow reads, as `make release` builds them (`views/mxu_eco/` for release 1.1's top, `views/mxu_tile_1100/` and `views/mxu_1100/` for the grade) |
| `runs/` | run table, run records, pictures and recorded sign-off figures |
| `tools/` | everything that names the team's tools |
