Runs
====

One row for each run that decided something. Setup and hold are the worst
slack at SS and FF with the flow's own timing unless the row says sign-off.
Area is the die area. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - tile-1
     - bc69923
     - placement
     - +39.4
     - 0
     - +39.3 (SS, ideal clocks)
     - \-
     - \-
     - 2,744
   * - tile-2
     - 03763b6
     - routed, signed off
     - +46.2 (sign-off)
     - 0
     - +8.9 (sign-off, FF)
     - 0
     - 0
     - 2,858
   * - top-1
     - 8acb561 with the RTL of ba5a6ca
     - placement
     - -4,316
     - \-
     - \-
     - \-
     - \-
     - 80,832
   * - top-2
     - ba5a6ca
     - placement
     - -19.0
     - -33.7
     - -7.5 (SS, ideal clocks)
     - \-
     - \-
     - 80,832
   * - top-3
     - 8acb561
     - placement
     - -7.0
     - -7.0
     - -7.8 (SS, ideal clocks)
     - \-
     - \-
     - 80,832

   * - top-4 (``COLUMNS`` = 6)
     - fcde233
     - global route
     - +18.8
     - 0
     - -44.5 (SS), -60.7 (FF)
     - 10,329
     - \-
     - 80,832
   * - top-5 (``COLUMNS`` = 4, scratch clone)
     - fcde233 with four columns
     - global route
     - \-
     - \-
     - \-
     - about 90
     - \-
     - about 60,500
   * - tile-3 (``COLUMNS`` = 4)
     - 29e4188
     - routed, signed off
     - +36.6 (sign-off)
     - 0
     - +10.4 (sign-off, FF)
     - 0
     - 0
     - 1,913
   * - top-6 (``COLUMNS`` = 4)
     - 118f67a
     - detailed route, not clean
     - -141 (global route)
     - -1,430
     - -0.2 (SS), -0.5 (FF) at global route
     - 2 edges
     - 2,225 (router)
     - 60,501
   * - top-7
     - 9e835c6
     - detailed route, not clean
     - -43.4 (global route)
     - -70
     - +0.1 (FF) at global route
     - 8 edges at first route
     - 1,506 (router)
     - 60,501
   * - top-8 (scratch build)
     - 4e618db
     - ECO, clean route
     - +13.4 (ECO, extracted)
     - 0
     - +7.2 (FF, ECO)
     - 0
     - 0 (router); 11,197 end-of-line markers at tile pins in sign-off's routing check
     - 60,501
   * - top-9 (clean checkout, ``make signoff``)
     - 352f5f4
     - routed, GDS, whole sign-off (FAIL)
     - -96 (sign-off, SS)
     - -6,338
     - -12 (sign-off, FF)
     - 6 edges at first route; 86 markers at detailed route
     - 53 (router, after the ECO); 14 shorts in LVS
     - 60,501
   * - top-10 (clean checkout of top-9, tile kept)
     - 6c215b0
     - routed, GDS, whole sign-off (FAIL: IR 2.64%)
     - +26.3 (sign-off, SS)
     - 0
     - +17.4 (sign-off, FF)
     - 1 edge at first route; 0 at detailed route
     - 0 (router, sign-off's deck)
     - 60,501
   * - top-11 (clean checkout, ``make signoff``)
     - c7d60d1
     - routed, GDS, whole sign-off (PASS)
     - +18.4 (sign-off, SS)
     - 0
     - +0.8 (sign-off, FF)
     - 4 edges at first route; 0 at detailed route
     - 0 (router, sign-off's deck)
     - 60,501
   * - top-12 (clean checkout, ``make signoff``, record compared)
     - 0783ae5
     - routed, GDS, views, whole sign-off (PASS)
     - +18.4 (sign-off, SS)
     - 0
     - +0.8 (sign-off, FF)
     - 4 edges at first route; 0 at detailed route
     - 0 (router, sign-off's deck)
     - 60,501
   * - tile-4 (copy of the build, working tree ahead of d069908)
     - d069908
     - routed, ECO stage, views (the layout of tile-3 unchanged)
     - +27.0 (flow)
     - 0
     - +10.7 (flow, FF)
     - 0
     - 0
     - 1,913
   * - top-13 (scratch clone, from the clock tree on)
     - 005f857
     - routed, GDS, sign-off timing checks only (PASS)
     - +18.7 (sign-off, SS)
     - 0
     - +18.9 (sign-off, FF)
     - 2 edges at first route; 0 at detailed route
     - 0 (router)
     - 60,501
   * - top-14 (clean checkout, ``make signoff`` with ``--record``)
     - 2ead678
     - routed, GDS, views, whole sign-off (PASS)
     - +18.7 (sign-off, SS)
     - 0
     - +18.9 (sign-off, FF)
     - 2 edges at first route; 0 at detailed route
     - 0 (router, sign-off's deck)
     - 60,501
   * - release-1.0 (``signoff run --release`` at both levels in top-14's build)
     - 77bd4d4
     - whole sign-off with the release bars (PASS at both levels)
     - +18.7 (sign-off, SS)
     - 0
     - +18.9 (sign-off, FF)
     - as top-14
     - 0 (sign-off's deck)
     - 60,501
   * - top-15 (rebuild of release 1.0 with ``make top``, sign-off's extraction alone)
     - 33951b0
     - routed, GDS, views; hand-off views, record and view check
     - +13.7
     - 0
     - +16.6 (FF)
     - 2 edges at first route; 0 at detailed route
     - 0 (router)
     - 60,501

   * - eco-7 (release 1.1: the weight guard by ECO on top-15's final top)
     - 851c0cd
     - routed, GDS, views
     - +8.1
     - 0
     - +16.1 (FF)
     - \-
     - 0 (router)
     - 60,501
   * - top-16 (sign-off runs of the tile, release 1.0's top and eco-7, in the working build)
     - 65dd02a
     - signed off: tile and release 1.0's top; ECO as in ``eco.rst``
     - +18.7 (sign-off, release 1.0's top)
     - 0
     - +18.9 (sign-off, FF)
     - \-
     - 0
     - 60,501
   * - eco-8 (row 0's carry flops below the spine strip, each carry flop on its enable's leaf)
     - working copy of edc998f
     - routed, GDS, views
     - +0.5
     - 0
     - +14.6 (FF)
     - \-
     - 0 (router)
     - 60,501
   * - eco-9 (eco-8 with the clock nets routed first)
     - working copy of edc998f
     - routed, GDS, views
     - +0.5
     - 0
     - +14.6 (FF)
     - \-
     - 0 (router)
     - 60,501
   * - eco-10 (row 0's carry flops east of the spine's foot)
     - 038f670
     - routed, GDS, views; sign-off's slack, frozen and goals checks alone
     - +1.1 (flow); +14.2 (sign-off)
     - 0
     - +18.2 (flow, FF); +16.4 (sign-off, FF)
     - \-
     - 0 (router)
     - 60,501
   * - top-17 (release run of release 1.1: a clean checkout's record pass, then release runs)
     - 9979122, then 8df0448 and 3eb9913
     - record pass: tile and release 1.1's top signed off, release 1.0's top short of its faults check; release runs: all three signed off (``release_1_1.rst``)
     - +14.2 (sign-off, release 1.1's top); +18.7 (release 1.0's top)
     - 0
     - +16.4 (sign-off, FF)
     - \-
     - 0
     - 60,501
   * - top-18 (clean checkout's record pass, stopped)
     - a94abcd
     - tile signed off; release 1.0's top short of one planted fault, whose Liberty views ``make signoff`` built only after the run (``release_1_1.rst``)
     - +18.7 (sign-off, release 1.0's top)
     - 0
     - +18.9 (sign-off, FF)
     - \-
     - 0
     - 60,501
   * - top-19 (first release run of release 1.1: one clean checkout's record pass, then release runs)
     - 3e8a1ac
     - record pass and release runs: tile, release 1.0's top and release 1.1's top all signed off, lock compared (``release_1_1.rst``)
     - +14.2 (sign-off, release 1.1's top); +18.7 (release 1.0's top)
     - 0
     - +16.4 (sign-off, FF)
     - \-
     - 0
     - 60,501
   * - top-20 (release run of release 1.1, with the transfers run's new part: one clean checkout's record pass, then release runs)
     - ed71e59
     - record pass and release runs: tile, release 1.0's top and release 1.1's top all signed off, lock compared, figures as top-19 (``release_1_1.rst``)
     - +14.2 (sign-off, release 1.1's top); +18.7 (release 1.0's top)
     - 0
     - +16.4 (sign-off, FF)
     - \-
     - 0
     - 60,501
   * - top-21 (every release rebuilt in one working build after the COLUMNS, scan_en and skew changes, and signed off whole)
     - a4973dc (release 1.1's top again on 1349f83, the grade's on b3e0555)
     - all five configurations SIGNOFF OPEN: the tiles' 'tool:' rows, the tops' levels, the skew misses of releases 1.0 and 1.1, the grade's flat setup (``released_fixes.rst``)
     - +18.7 (sign-off, release 1.0's top)
     - 0
     - +12.9 (sign-off, FF, ``scan_en`` in capture)
     - \-
     - 0
     - 60,501
   * - top-22 (the column count from one macro; every configuration signed off again on the layouts of top-21)
     - 33471ba
     - both tiles SIGNOFF PASS; releases 1.0 and 1.1 SIGNOFF OPEN on their skew faults alone; the grade OPEN on its flat setup and ``scan_en`` hold (``columns_macro.rst``)
     - +18.7 (sign-off, release 1.0's top)
     - 0
     - +12.9 (sign-off, FF, ``scan_en`` in capture)
     - \-
     - 0
     - 60,501
   * - grade-1 (tile at 909 ps, synthesized for 909 ps)
     - 5ede27b
     - routed, ECO
     - +26.6
     - 0
     - +10.7 (FF)
     - \-
     - 0
     - 1,913
   * - grade-2 (top, released scripts at 909 ps)
     - working tree of 8c66105
     - placement
     - -522.6
     - -2,078
     - +17.4 (SS, ideal clocks)
     - \-
     - \-
     - 60,501
   * - grade-3 (top, ``scan_in`` on ``ring_clk``)
     - working tree of 8c66105
     - global route
     - -110.7
     - -720
     - -11.8 (FF)
     - 4 edges
     - \-
     - 60,501
   * - grade-4 (operand plan, first form)
     - working tree of 8c66105
     - detailed route, stopped
     - -93.7 (global route)
     - -1,787
     - -19.8 (FF)
     - 36 edges
     - 687 (router, iteration 7)
     - 60,501
   * - grade-5a (operand plan with roots, latches by their pins)
     - 8c66105
     - ECO, clean route
     - -5.8 (sign-off: slack met, 257 pins over the slew limit)
     - \-
     - +5.0 (FF)
     - 9 edges
     - 0
     - 60,501
   * - grade-5b (grade-5a without the operand plan)
     - 8c66105 with the plan left out
     - ECO, clean route
     - -4.3
     - \-
     - +5.5 (FF)
     - 70 edges
     - 0
     - 60,501
   * - grade-6 (roots left to repair, latches on a near leaf, clock gates aimed)
     - working tree of 0fbe266
     - ECO, clean route
     - -4.8 (sign-off: slack met, 17 pins over); flat -10.9
     - \-
     - +6.7 (FF)
     - 6 edges
     - 0
     - 60,501
   * - grade-7 (tok_b_ready's start registers beside its cone, chains up the spine)
     - working tree of 0fbe266
     - ECO, clean route
     - -12.6 (sign-off +13.8, 159 pins over); flat -15.7
     - \-
     - +8.0 (FF); +12.7 sign-off
     - 12 edges
     - 0
     - 60,501
   * - tile grade-8 (tile synthesized for release 1.0's period)
     - e77e9a6
     - routed, signed off
     - +25.4 (sign-off)
     - 0
     - +10.3 (sign-off, FF)
     - \-
     - 0
     - 1,913
   * - grade-8 (chained far bits, clock gates aimed again at the ECO)
     - working tree of e77e9a6
     - ECO, clean route
     - -5.2 (final); flat -7.0
     - \-
     - +4.7 (FF)
     - 9 edges
     - 0
     - 60,501
   * - grade-9 (the cone's start registers drive it alone)
     - working tree of 748179c
     - ECO, clean route
     - -8.3 (final; sign-off: slack met, 3 pins over); flat -10.1
     - \-
     - +6.8 (FF)
     - 12 edges
     - 0
     - 60,501
   * - grade-10 (30% of each slew limit in hand at placement)
     - working tree of 74bba1f
     - ECO, clean route
     - -17.3 (sign-off, ``wt_tile`` to the weight port; 3 pins over the slew limit)
     - \-
     - +6.3 (FF)
     - 14 edges
     - 0
     - 60,501
   * - grade-11 (grade-9's route, ECO again with slew headroom by threshold)
     - 74bba1f
     - final, sign-off: every check but the flat check's planted fault
     - +3.4 (sign-off); flat -9.3
     - 0
     - +9.7 (sign-off, FF); +4.2 flat
     - 12 edges
     - 0
     - 60,501
   * - grade-12 (grade-11's route, ``scan_en``'s hold in capture mended at the ECO)
     - 149b1dd
     - final, sign-off: every check but the flat check's planted fault
     - +3.4 (sign-off); flat -9.3
     - 0
     - +9.7 (sign-off, FF, every mode; ``scan_en`` +32.1 on the flow's extraction); +4.2 flat
     - 12 edges
     - 0
     - 60,501

Rows tile-1, tile-2 and top-1 to top-4 were built at ``COLUMNS`` = 6.

Records
-------

- ``tile.rst``: the tile from trial synthesis to its sign-off pass (tile-1, tile-2).
- ``top_placement.rst``: the top's first placements (top-1 to top-3).
- ``top_route.rst``: the top's clock tree, repair and global route at six
  columns, the move back to four, and the first detailed route of the top
  (top-4 to top-6, tile-3).
- ``top_closure.rst``: the far tiles' feeders, the root buffers, the trials
  that were not kept, the ECO stage and the sign-off runs of the top
  (top-7 to top-14).
- ``mutants.rst``: the survivors of the mutant runs and the tests that
  answered them.
- ``tile_eco.rst``: the tile's ECO stage (tile-4).
- ``faults.rst``: the planted fault of each own check.
- ``views.rst``: the hand-off views and the view check.
- ``release.rst``: the release run of release 1.0, with short sign-off
  excerpts, and ``release_manifest.csv``, its views' manifest.
- ``handoff.rst``: the hand-off corrections of release 1.1 on a rebuild of
  release 1.0 (top-15): the tile-position record and the near-west crossbar
  paths, the two extractions, and the view check before and after.

- ``eco.rst``: the weight guard's ECO on the final top, runs eco-1 to
  eco-10, and the sign-off of eco-7 (top-16).
- ``grade.rst``: the 1.1 GHz grade of release 1.2, from its trial at 909 ps
  to its sign-off runs (grade-1 to grade-12), and
  ``release_1_2_manifest.csv``, its hand-off's manifest from the working
  build (``make release-1.2``).
- ``released_fixes.rst``: run top-21, the changes to the released design
  (``COLUMNS`` at the tiles, ``scan_en`` timed in capture, skew with OCV,
  release 1.1's Liberty views) and the sign-off of every configuration.
- ``columns_macro.rst``: run top-22, the column count set by one macro
  that the top and every tile read, and the sign-off of every
  configuration with the tiles' gate-level, power, drop and mutant checks.
- ``release_1_1.rst``: the release runs of release 1.1 (top-17 to top-20),
  with short sign-off excerpts, and ``release_1_1_manifest.csv``, its hand-off's
  manifest as ``make release`` wrote it (``scripts/manifest.py``).

``tile_record.csv`` is the tile-position record. For each of the sixteen
positions it gives the worst crossbar and reduction path with setup slack at
SS, hold slack at FF, start and end points and routed length. It is written by
``make tile-record`` and names its run in its first line.
``tile_record_eco.csv`` is the same record of release 1.1's changed top,
written by ``make tile-record-eco``, and ``tile_record_1100.csv`` that of
the grade at 909 ps (``make tile-record-1100``, run grade-11).
``mxu_1100.png`` is the grade's final top (``make picture-1100``). ``mxu_eco.png`` is release 1.1's top.

``signoff.csv`` holds the figures of the last recorded sign-off run, written by
``signoff run --record``. ``mxu.png`` (the final top) and ``mxu_tile.png``
(the routed tile) are drawn by ``make pictures``, and ``mxu_routed.png`` (the
detailed route of top-6 with its violations) by ``make picture-routed``, all
with ``scripts/picture.tcl``. ``tile_record_r3_c1_crossbar.png`` (the nets
of r3_c1's worst crossbar path alone on the routed top of top-15) is drawn
by ``make picture-record-path`` with the same script.
