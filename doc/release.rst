Release 1.0
===========

Release 1.0 of Nephrite-MXU is the block as it goes to chip integration: the
top level ``mxu`` with sixteen ``mxu_tile`` instances, hardened in ASAP7 at
1.0 GHz, with the views that the chip's flow reads. Its figures come from run
top-14, a clean ``make signoff SIGNOFF_ARGS=--record`` of commit 2ead678, and
the release run, ``signoff run --release`` at both levels on commit
77bd4d4.

Contents
--------

.. list-table::
   :header-rows: 1

   * - View
     - ``mxu_tile``
     - ``mxu``
   * - GDS
     - ``mxu_tile.gds``
     - ``mxu.gds``, with the tile's layout in all sixteen places
   * - LEF abstract
     - ``mxu_tile.lef``
     - ``mxu.lef``
   * - Liberty
     - ``mxu_tile_ss.lib``, ``mxu_tile_tt.lib``, ``mxu_tile_ff.lib``
     - ``mxu_ss.lib``, ``mxu_tt.lib``, ``mxu_ff.lib``
   * - Gate-level netlist
     - ``mxu_tile.v``
     - ``mxu.v``
   * - SPEF
     - ``mxu_tile_ss.spef``, ``_tt``, ``_ff``
     - ``mxu_ss.spef``, ``_tt``, ``_ff``
   * - SDC
     - ``mxu_tile_func.sdc``, ``mxu_tile_shift.sdc``
     - ``mxu_func.sdc``, ``mxu_shift.sdc``, ``mxu_capture.sdc``
   * - Scan chains
     - ``mxu_tile_chains.txt``
     - ``mxu_block_chains.txt``

``make release`` builds them all into ``build/release/handoff`` from a clean
checkout, with ``manifest.csv`` (view, level, corner, size and sha256 of
each file), written by ``scripts/manifest.py``. The manifest of the release
run is ``runs/release_manifest.csv``. The LEF, Liberty, SDC and chain views
are also committed in ``views/``, and every sign-off run compares them with
the ones just built (``[[rebuilt]]`` in both configurations).

The SPEF files are the sign-off's own extraction, which the levels were
signed off with. The kit has one set of RC rules, so the three corners hold
the same wires. The SDC files are written from each level's final layout
and carry the port budgets as plain delays, so they need nothing beyond the
files themselves.

The Liberty views were checked arc by arc against the timing of their own
extracted netlists (``make check-views``, tolerance 15 ps, specification
section Timing views). On the views of run top-14 the largest
differences, view less netlist, were 13.0 ps on a hold arc of the top
(``tok_a_mask[2]`` at SS), 11.1 ps on a clock-to-output arc of the top
(``wt_ready``) and 10.0 ps on a clock-to-output arc of the tile (``psum``),
all at SS, and 6,720 arcs of the top and 1,128 of the tile passed at every
corner.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Core clock, setup at SS with 5% OCV
     - 1.0 GHz, 30 ps uncertainty
     - tile +36.6 ps, top +18.7 ps
     - top-14, sign-off
   * - Hold at SS, TT and FF
     - 10 ps uncertainty
     - tile +10.4 ps, top +18.9 ps at FF; +10.4 ps flat, inside the tiles
     - top-14, sign-off and flat timing
   * - Throughput and latency
     - 512 MACs per cycle, at most 10 cycles
     - 512 MACs per cycle, 8 cycles fixed
     - top-14, bench
   * - Clock insertion, pin to any flop
     - 590 ps
     - 477.2 ps at SS, 281.0 ps at FF
     - top-14, flat timing
   * - Clock skew, nominal
     - 100 ps
     - 81.1 ps at SS, 43.6 ps at FF
     - top-14, flat timing
   * - Clock slew at the registers, TT
     - 60 ps
     - 28.6 ps
     - top-14, sign-off and flat
   * - Port skew
     - sign-off's limit
     - tile 10.2 ps, top 17.5 ps
     - top-14, sign-off
   * - Static IR drop
     - 1% tile, 2% top, 3% together
     - tile 0.26%, top 1.33% VDD and 1.30% VSS
     - top-14, sign-off
   * - SLVT share
     - 32% of cells
     - 6.4%
     - top-14, own check
   * - Scan chains, balance
     - within 10%
     - 0.3% apart at most; shift of all four block chains passes (47,608 bits)
     - top-14, own checks
   * - Routing, DRC and LVS
     - clean
     - clean at both levels
     - top-14, sign-off
   * - Die area (goal)
     - 1,914 um2 tile, 60,502 um2 top
     - 1,913.2 um2, 60,501.2 um2
     - top-14, sign-off
   * - Power at the sustained workload, TT
     - none
     - 90.10 mW, of which the tiles 61.64 mW
     - top-14, sign-off
   * - Mutants
     - 26 of 30, 14 of 20
     - top 30 of 30 and 17 of 20; tile 28 of 30 and 16 of 20
     - top-14, sign-off
   * - Coverage
     - 90% of lines and branches
     - 100% and 100%
     - top-14, sign-off

Pending and known weaknesses
----------------------------

``signoff/pending`` is empty, and nothing that the sign-off command or the
own checks measure fails. The weaknesses that remain:

- Three mutants survive at the top: the early hold tap of the core reset
  synchroniser and the core configuration load condition, which no port
  can show, and bit 21 of the weight counter, which needs 2^21 weight
  beats (``runs/mutants.rst``).
- Clock skew at SS is 81.1 ps, 7.6 ps more than before the tiles had their
  own clock buffers, because the tiles' inner trees now run faster than the
  180 ps that the top's padding assumes.
- The top's Liberty hold arcs read up to 13 ps optimistic against
  sign-off's wires, inside the view check's 15 ps. The reset inputs' arcs
  are plain setup arcs, so the chip must keep their 1 ns bounds in its own
  constraints.
- The cell counts are far below the estimates, and no logic was added to
  reach them.

Changes since the first full pass
---------------------------------

Run top-11 (commit c7d60d1) was the first clean sign-off pass of both
levels. Since then:

- Every tile has its own clock buffer beside its clock pin, padded on its
  own, and the tiles' pins see 19 to 20 ps of slew at TT in place of 57 to
  85 ps (review C1).
- The top's chains are relinked by clock leaf after the clock tree, so a
  scan hop never captures later than it launches. Hold at FF at the top went
  from +0.8 to +18.9 ps (review C3).
- The reset minimum is given in cycles of each running clock, 44 ns in
  ``func`` and 80 ns in the test modes, and the bench applies it exactly.
  The testmode run now passes in four-state simulation too (review C2).
- The tile has a setup file and a scripted ECO stage of its own, shared
  with the top, which keeps a repair only where it gains (review C4).
- A shift inside the testmode run catches a mutant of the tiles' valid
  clock gate (review C5).
- The die_area_um2 goals of both levels are in the limits.
- ``make release``, the committed views, the view check, the chain balance
  check, a planted fault for every own check, and the completed integration
  notes.

Release 1.1
-----------

Release 1.1 keeps the layout of both levels as release 1.0 has it, and a
rebuild from commit 33951b0 gives the same layout (run top-15). It corrects
two parts of the hand-off.

- Timing views. Release 1.0's Liberty views were written from the flow's
  extraction, and its SPEF is sign-off's, whose extractor finds 6% (top) to
  10% (tile) less wire capacitance on the same layout and rules. The top's
  hold arcs then read up to 13 ps optimistic against the shipped SPEF, so a
  chip timed on the views could pass a hold path into ``tok_*`` that the
  SPEF fails. The Liberty views of both levels are now written from the
  shipped SPEF, which a run of sign-off's parasitics check alone writes
  (``make extraction``). The view check reads an output arc at the pin's
  own capacitance plus the port load, as the timer does, and its tolerance
  is 2 ps (specification, section Timing views). On run top-15 the views
  agree with the shipped netlist and SPEF within 1.2 ps at every corner,
  where those of release 1.0 differed by up to 13.0 ps. The GDS, LEF, SDC,
  chain views, netlists and SPEF are those of release 1.0.
- Tile-position record. The worst crossbar and reduction path of every
  tile position is committed in ``runs/tile_record.csv``, written by
  ``make tile-record`` from the shipped netlists and SPEF, with setup slack
  at SS, hold slack at FF, start and end points and the routed length of
  each path's own wires beside the whole length of its nets. Every position
  meets timing. The worst crossbar path is +57.8 ps at r3_c1 and the worst
  reduction path +427.2 ps at r0_c3.

The near-west crossbar paths run 535 to 647 um, because their operand bit
reaches the spine at the end of a repeater chain that loops through both
column channels and the south margin, after the clock-tree stage's
legalization moved its repeaters out of the spine. They meet timing. A later
layout would give the operand bits branch buffers placed by script, as the
weight bus has, and buffer afresh the nets whose repeaters the clock-tree
stage moves far. Both change the layout, so they are not part of this
release.

The weight guard
~~~~~~~~~~~~~~~~

Release 1.1 also changes the top's function, as a functional ECO on release
1.0's final top (specification, section Release 1.1: the weight guard). A
tile adds zero to every sum until a swap has copied a fully written shadow
set into its active set since ``rst_n``, and the ring register
``ACTIVE_DEFINED`` (0x08) shows which tiles are loaded. Ports, pins, the
outline, the tiles and the clock tree's cells and places are those of
release 1.0, and the latency stays 8 cycles. The chip's boot code must read
``ACTIVE_DEFINED`` before it releases traffic (integration notes, section
Resets, configuration and weights).

The tile's views are release 1.0's. The top's views are new: its GDS,
netlist, SPEF, Liberty at SS, TT and FF, SDC and block chains come from the
changed top (run eco-10, ``runs/eco.rst``), and its LEF keeps release 1.0's
outline and every pin shape, which ``make release`` checks against the
committed LEF of release 1.0 (``scripts/lef_pins.py``). The block chains are
24 flops longer each (5,953 and 5,971 flops). ``make release`` builds
release 1.1 into ``build/release/handoff`` and ``make release-1.0`` builds
release 1.0's hand-off, with the corrected Liberty and SPEF, into
``build/release/handoff-1.0``. The views that the chip's flow reads are
committed in ``views/mxu_eco/``.

What changes for the chip's owner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A new read-only ring register, ``ACTIVE_DEFINED`` at 0x08, one bit a
  tile (bit 4r + c), and tokens sent before a tile's first swap after
  ``rst_n`` give that tile's share as zero (interface, section Release 1.1).
- The top's views are delivered again: GDS, netlist, SPEF and Liberty at
  SS, TT and FF, SDC of the three modes, block chains and LEF. The tile's
  views are release 1.0's, with the corrected Liberty and SPEF.
- The top's four chains are 24 flops longer each (1,297 and 1,299 flops in
  the top, 5,953 and 5,971 through the block).
- Ports, pin shapes and order, the outline, the tiles' places and the
  clock tree's cells and places are release 1.0's.

Release 1.1 figures
~~~~~~~~~~~~~~~~~~~

From run top-20, the release run in a clean checkout of commit ed71e59
(``runs/release_1_1.rst``), whose figures equal those of top-19 on commit
3e8a1ac; the flat figures read the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1's top
     - Run
   * - Core clock, setup at SS with 5% OCV
     - 1.0 GHz, 30 ps uncertainty
     - +14.2 ps (release 1.0: +18.7 ps)
     - top-20, sign-off
   * - Hold at SS, TT and FF
     - 10 ps uncertainty
     - +16.4 ps at FF; +10.7 ps flat, inside the tiles
     - top-20, sign-off and flat timing
   * - Throughput and latency
     - 512 MACs per cycle, at most 10 cycles
     - 512 MACs per cycle, 8 cycles fixed
     - top-20, bench
   * - Clock insertion and skew, nominal
     - 590 ps, 100 ps
     - 474.6 ps and 81.3 ps at SS, 280.2 ps and 46.4 ps at FF
     - top-20, flat timing
   * - Clock slew at the registers, TT
     - 60 ps
     - 30.8 ps (sign-off), 31.5 ps (flat)
     - top-20
   * - Port skew
     - 50 ps
     - 19.4 ps
     - top-20, sign-off
   * - Static IR drop
     - 2% top
     - 1.33% VDD, 1.29% VSS
     - top-20, sign-off
   * - Power at the sustained workload, TT
     - none
     - 89.72 mW
     - top-20, sign-off
   * - The ECO's clock leaves
     - no added flop behind a gate, 8 sinks a leaf, 9 ps, 60 ps
     - 96 flops on 20 ungated leaves, 8 at most, 7.6 ps at most, 31.5 ps
     - top-20, own check
   * - Cells added, moved, resized; nets rerouted
     - 820, 0, 0; 4,700
     - 784 (96 flops, 200 gates, 488 repair buffers), 0, 0; 4,649
     - top-20, sign-off goals
   * - Scan chains, balance
     - within 10%
     - 0.2% and 0.3% apart; block shift passes (47,800 bits)
     - top-20, own checks
   * - Routing, DRC and LVS
     - clean
     - clean
     - top-20, sign-off

Pending and weaknesses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. Beside the weaknesses of release 1.0 above:

- The ECO's flat setup slack on the flow's extraction is +0.7 ps at SS
  (sign-off's extraction: +14.2 ps). The timing repair spent 7.1 ps of it
  to clear every slew and capacitance limit.
- The ECO's nets rerouted, 4,649, stand 51 under their bound, and its
  repair's share of cells was set from run eco-7 rather than derived
  (specification, section ECO targets).
- The router moves clock wires of release 1.0 near the ECO's nets: 52 of
  the 442 clock nets have other wires than in release 1.0, and the leaves
  below the south arm that gained one or two sinks arrive about 3.5 ps
  later (run eco-10).
- Sign-off's mutant draw of the changed top leaves release 1.0's three
  survivors. A further draw (seed 3) leaves four that no test at the ports
  within the specification was found to catch: the mirror's copy condition
  stuck at either level of its toggle, the core's tile enables not cleared
  by ``rst_n``, and bit 27 of the conflict counter. Its fifth, a transfer
  register that takes writes made after its transfer started, is caught by
  the transfers run since commit ed71e59 (``runs/mutants.rst``).

Release 1.2
-----------

Release 1.2 is a 1.1 GHz grade of release 1.1's block: the same function,
ports, outline and abstract, closed with ``clk`` at 909 ps at SS, every
other limit unchanged in absolute terms (specification, section Release
1.2: the 1.1 GHz grade). Its two levels are ``mxu_tile_1100`` and
``mxu_1100``, built by ``make tile-1100`` and ``make top-1100`` into
``build/mxu_tile_1100`` and ``build/mxu_1100`` from release 1.1's sources,
with stage and constraint files of their own that run the released scripts.
Releases 1.0 and 1.1 keep their own builds, scripts and views.

The grade's tile is release 1.0's synthesized netlist, closed at 909 ps by
threshold swaps in the layout, on release 1.0's outline and pin shapes. The
grade's top is release 1.1's RTL synthesized afresh at 909 ps, on release
1.0's floorplan, with these steps after the released ones:

- the operand buses by plan: a buffer beside every row's mux, chained up
  the spine or the column channel from a root beside the port register or
  a buffer at the channel's foot;
- each chain's last lockup latch beside the tile pin that it feeds, on the
  leaf of the nearest top flop;
- the registers that start ``tok_b_ready``'s paths beside its logic, their
  far loads buffered apart;
- the clock gates of the gated port and result registers at the threshold
  that keeps their mean arrival at release 1.0's, at the tree stage and
  again at the ECO on extracted wires;
- slew headroom at the ECO by threshold swaps of the drivers of nets near
  the limit;
- ``scan_en``'s hold in capture at the ECO: buffers ahead of each buffer of
  its tree that drives a scan select short of the hold margin at FF.

``make release-1.2`` builds the grade's hand-off into
``build/release/handoff-1.2`` with its manifest, after checking the LEF of
both levels against release 1.0's outline and pin rectangles. The views
that the chip's flow reads are committed in ``views/mxu_tile_1100/`` and
``views/mxu_1100/`` (integration notes, section The 1.1 GHz grade).

Release 1.2 figures
~~~~~~~~~~~~~~~~~~~

From run grade-11 in the working build of commit 74bba1f (``runs/grade.rst``),
with the tile of run grade-8, and for the top's sign-off, whose hold now
includes ``scan_en`` in capture, from run grade-12 on commit 287d325. The
flat figures read sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2
     - Run
   * - Core clock, setup at SS with 5% OCV
     - 909 ps, 30 ps uncertainty
     - tile +25.4 ps, top +3.4 ps
     - sign-off
   * - Hold at SS, TT and FF
     - 10 ps uncertainty
     - tile +10.3 ps, top +9.7 ps at FF in every mode, ``scan_en`` in capture included; +4.2 ps flat, inside the tiles
     - sign-off and flat timing
   * - Flat setup over both levels
     - met
     - -9.3 ps, ``tok_b_ready`` from the masks (pending)
     - flat timing
   * - Throughput and latency
     - 512 MACs per cycle, at most 10 cycles
     - 512 MACs per cycle, 8 cycles fixed
     - bench at 909 ps
   * - Clock insertion and skew, nominal
     - 590 ps, 100 ps
     - 476.4 ps and 64.7 ps at SS, 291.3 ps and 41.1 ps at FF
     - flat timing
   * - Mean clock arrival, port and result registers, against release 1.0
     - within 10 ps at SS and FF
     - ports +3.9 and +1.5 ps, results -0.7 and +4.3 ps (flow's extraction)
     - clock-arrival check
   * - Clock slew at the registers, TT
     - 60 ps
     - 27.0 ps (top's sign-off), 27.3 ps (tile's), 28.0 ps flat
     - sign-off and flat timing
   * - Port skew
     - 50 ps
     - 22.0 ps
     - sign-off
   * - SLVT share
     - 32% of each level's cells
     - tile 14.7%, top 4.0%, block 12.3%
     - own check
   * - Static IR drop
     - 1% tile, 2% top
     - 0.36% and 1.37%
     - sign-off
   * - Power at the sustained workload, TT
     - none
     - 97.91 mW
     - sign-off
   * - Tile utilization, placed
     - 58% +- 2
     - 59.1%
     - floorplan check
   * - Crossbar and reduction, every tile position
     - meet timing
     - crossbar +238.7 ps at r3_c1, reduction +358.7 ps at r1_c0
     - tile-position record (``runs/tile_record_1100.csv``)
   * - Scan chains, balance
     - within 10%
     - 0.2% and 0.3% apart; block shift passes (47,800 bits)
     - own checks
   * - Outline and pins
     - release 1.0's
     - 286 tile pins and 1,671 top pins, pin rectangles and outlines equal
     - LEF check
   * - Routing, DRC and LVS
     - clean
     - clean
     - sign-off

Pending and weaknesses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade is not signed off on flat timing. ``signoff/pending`` holds:

- ``flat-1100``: flat setup over both levels misses by 9.3 ps at SS on the
  path from the masks to ``tok_b_ready``. The flat check counts the input
  and output budgets from one tile register, derated late for the input
  and early for the output with no credit for their common clock path,
  which takes 56 ps of the 179 ps. The top's own sign-off meets the path.
  Three attempts missed (``runs/grade.rst``).
- ``mxu_1100:faults:flat_late_clock_1100``: that check's planted fault
  cannot show a change from pass to fail while the check fails without it.

Weaknesses:

- The top's setup margin at sign-off is +3.4 ps, and its hold at FF +9.7
  ps, the thinnest of the block; flat hold inside the tiles is +4.2 ps.
- ``scan_en``'s hold in capture is met by five buffers that the ECO puts
  ahead of two buffers of its tree (run grade-12). Every stage before it
  holds ``scan_en`` low in capture, as release 1.0's stages do, so the
  clock tree and the repair do not see those paths.
- The near-west crossbar paths run 446 to 463 um against roughly 200 to
  250 um of Manhattan distance. They meet timing with +238.7 ps at r3_c1.
- The weight port's inputs keep +2.2 ps on the flow's extraction.
- The mean clock arrival is held to release 1.0's by the thresholds of the
  clock gates alone. The 17 ungated port registers (``busy``, ``load_low``)
  arrived 12 to 14 ps later than release 1.0's in run grade-8.
- The release run from a clean checkout, in which releases 1.0 and 1.1
  are rebuilt and compared with their hand-off manifests, was not made for
  this release; the figures come from the working build.
- Sign-off's mutant draw of the grade's top leaves release 1.1's three
  survivors (30 of 30 and 17 of 20 caught), and that of its tile catches
  28 of 30 and 16 of 20, as release 1.0's tile.

Changes to every release's views
--------------------------------

Three changes to the released design apply to every release, and the last
two reach its views. Their layouts and netlists are unchanged: releases
1.0, 1.1 and 1.2 rebuilt with final netlists, LEF and chains equal to their
hand-off manifests (run top-21), and synthesis of the RTL with the column
macro gives every release's netlists byte for byte (run top-22).

- ``COLUMNS`` is set by the macro ``MXU_COLUMNS`` in ``rtl/mxu_columns.vh``,
  which the top and every tile read, and no tile takes a parameter. At four
  columns synthesis of the new text gives every release's netlists byte for
  byte, so the layouts read it, and ``make check-columns-equiv`` proves it
  equal to every release's netlists. The views are unchanged by it.
- ``scan_en`` is timed in capture as an input of ``clk`` with 5 ns of the
  test period. Every Liberty view of both levels gains its setup and hold
  arcs, and every top's capture SDC its input delays in place of its case
  analysis. The chip's test-mode timing should read the new views.
- Release 1.1's top Liberty views were written with the slow corner in
  every corner, and with the port drivers counted into every arc. The new
  ones are each of their own corner and pass the view check. The chip's
  copies of release 1.1's top views must be replaced.

Both tiles are signed off on these views (**SIGNOFF PASS**, run top-22,
with their gate-level, power, drop and mutant checks). The tops are not:
releases 1.0 and 1.1 miss the skew limit once it counts the 5% OCV, and the
grade misses flat setup (``signoff/pending``, README). The grade's miss of
``scan_en``'s hold in capture at FF (-4.0 ps in run top-22) is mended at its
ECO (run grade-12).
