Run top-22: the column count from one macro
============================================

Before this run ``rtl/mxu.v`` passed ``COLUMNS`` to each of its sixteen
``mxu_tile`` instances. The sign-off command's rule for a hardened block is
that its RTL is instantiated with no parameter override, so for both tiles
its design check (``bench/parameters``) failed, and its gate-level, power,
drop and mutant checks could not build their benches; they stood as
'tool:' rows in run top-21, and the tops' power and drop left the tiles
out.

The change
----------

``rtl/mxu_columns.vh`` defines ``MXU_COLUMNS`` as 4 unless it is already
defined. ``rtl/mxu_tile.v`` takes its ``COLUMNS`` default from it, and
``rtl/mxu.v`` has no parameter: it sizes ``wt_data`` and ``res_sum`` from the
macro and instantiates every tile without an override. Every reader of the
RTL gets the include folder: the design files of all five configurations
(``rtl``, or release 1.1's patched copy in ``build/mxu_eco/src/rtl``),
synthesis of every level, the four-state checks, the equivalence script
(the folder of each RTL file), the gate-level benches and the bench at
other widths, which now sets the macro instead of a parameter.

Synthesis
---------

Synthesis of the new text, with the include folder, gave every release's
netlist byte for byte, with the same register record:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Against the netlist its layout was built from
   * - tile (releases 1.0 and 1.1)
     - 6,067
     - equal
   * - release 1.0's top
     - 14,981
     - equal
   * - release 1.1's top (patched RTL)
     - 15,322
     - equal
   * - grade's tile
     - 6,067
     - equal
   * - grade's top
     - 15,160
     - equal

So the layouts now read the current RTL, and the copies of the top's text
as released, with ``eco/columns.patch`` taken out, are no longer built.
``make all top`` then ran synthesis alone: every later stage's stamp was
unchanged, and no layout stage ran again. ``eco/columns.patch`` stays in
the tree; it applies to the RTL of commit c468b36.

A fresh clone of commit b3e42fe, with an empty build folder, then rebuilt
every layout with ``make``, ``make top``, ``make eco``, ``make tile-1100``
and ``make top-1100`` in 64 minutes (8 threads). Each level's synthesized
and final netlist, final DEF, LEF, chains, SPEF and, where compared, its
SS Liberty view hashed equal to the working build's, for the tile, the
tops of releases 1.0 and 1.1, and the grade's tile and top.

Equivalence and benches
-----------------------

``make check-columns-equiv``, with the tile a box at its pins (its RTL is no
longer read):

.. code-block:: text

   release-1.0-synth: equivalent in 5 s
   release-1.0: equivalent in 11 s
   release-1.1: equivalent in 9 s
   release-1.2: equivalent in 16 s

``make check-columns-equiv-bad`` still finds release 1.0's final netlist
different from release 1.1's RTL. ``make columns-test``:

.. code-block:: text

   COLUMNS PASS at COLUMNS = 6: 36864 sums checked (768 products) from 768 tokens
   COLUMNS PASS at COLUMNS = 3: 9216 sums checked (384 products) from 384 tokens
   COLUMNS PASS at COLUMNS = 5: 25600 sums checked (640 products) from 640 tokens

``make columns-test-released`` puts the tile's text as released, with its
own default of four columns, under the same bench, which fails at six
columns ("tile 0 (r0 c0) w(0,4), lane 0: slot 0 column 4 sum 0, expected
-4224"). ``make check-tile-gatesim`` and ``check-tile-1100-gatesim`` (46
runs) passed, now under the current RTL; the four-state reset check, the
four-state bench of release 1.1 and their planted faults behaved as before,
and the tile's netlist is equivalent to its RTL (``make ci-equiv``).

Sign-off of the tiles
---------------------

Both tiles gave **SIGNOFF PASS** (29 checks passed; frozen, macros,
antenna, levels and record not applicable), with ``--record``, on the
files of commit 33471ba: their runs started a few minutes before that
commit was made, with every file that they read already as committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mxu_tile``
     - ``mxu_tile_1100``
   * - design
     - 14 of 14 items
     - 14 of 14 items
   * - gate-level bench
     - 22 of 22 items
     - 24 of 24 items
   * - setup, hold
     - +36.6 ps, +10.4 ps (FF)
     - +25.4 ps, +10.3 ps (FF)
   * - power (workload)
     - 3.85 mW
     - 4.25 mW
   * - static IR drop
     - 0.26%
     - 0.36%
   * - mutants, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%

The tile's survivors change only clock-gate enables: ``op_valid`` or
``prod_valid`` stuck at 1 (in the valid pipeline or in the product and
sum gates' enables) and ``rst`` stuck at 0 in the valid gate's enable. The
product and sum registers then load on more cycles than they need. The
tile has no valid output, and the top takes the tile's sums at the
latency that its own pipeline counts, so none of the bench's runs shows a
change at the block's ports; the tile's power would. The counts equal
those of release 1.0's tile (``mutants.rst``), and the locked bench has no
test for these survivors.

Sign-off of the tops
--------------------

The tops of releases 1.0 and 1.1 ran side by side (4 jobs each), the
grade's top once both were in their layout checks (6 jobs). Each levels
check now reads a tile's run that says PASS, and each top's power and
drop count the tiles' power from their views again:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mxu``
     - ``mxu_eco``
     - ``mxu_1100``
   * - verdict
     - OPEN: faults
     - OPEN: faults
     - OPEN: slack, faults
   * - setup at SS
     - +18.7 ps
     - +14.2 ps
     - +3.4 ps
   * - hold at FF, func
     - +18.9 ps
     - +18.7 ps
     - +9.7 ps
   * - hold at FF, capture (``scan_en``)
     - +12.9 ps
     - +3.6 ps
     - -4.0 ps (pending)
   * - power (of it the tiles)
     - 90.1 mW (61.6)
     - 89.7 mW (61.6)
     - 97.9 mW (67.9)
   * - static IR drop, VDD and VSS
     - 1.33%, 1.30%
     - 1.33%, 1.29%
     - 1.37%, 1.31%
   * - mutants, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - time
     - 70 min
     - 77 min
     - 54 min

The verdicts, and the grade's open items, as the runs printed them:

.. code-block:: text

   SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
   SIGNOFF PASS mxu_tile_1100: 29 passed; not applicable: frozen, macros, antenna, levels, record
   SIGNOFF OPEN mxu (not signed off): 30 passed; open: faults; not applicable: frozen, antenna, record
   SIGNOFF OPEN mxu_eco (not signed off): 31 passed; open: faults; not applicable: antenna, record
   SIGNOFF OPEN mxu_1100 (not signed off): 29 passed; open: slack, faults; not applicable: frozen, antenna, record

   OPEN  slack        53 of 54 items passed, 1270 s
           fail hold/capture/FF: -0.003995 ns (at least 0), scan_en to u_issue.tag_a_stage[3][6]$_DFF_P_/SE;
           9 of 18878 endpoints miss, by 0.0262 ns in all [open: ...]

The open items are those of run top-21 but the 'tool:' rows: the skew
faults of releases 1.0 and 1.1, whose own skew check fails without them
(109.1 and 110.5 ps at SS on sign-off's extraction, rerun here), and the
grade's ``scan_en`` hold and flat fault. The power and drop figures equal
those of run top-20, before the override.

The own checks, on sign-off's views, gave the figures of run top-21.
``make -k checks checks-eco check-lef-pins``: every check passes but the
skew checks of releases 1.0 (109.1 ps) and 1.1 (108.7 ps on the flow's
extraction, which the ECO checks read by default; 110.5 ps on sign-off's).
``make -k checks-1100``: every check passes but flat setup (-9.3 ps at SS;
hold +4.2 ps at FF, skew 86.9 ps at SS and 58.4 ps at FF).
