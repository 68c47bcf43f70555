Hand-off corrections of release 1.1 (top-15)
============================================

Run top-15 is a rebuild of release 1.0 from commit 33951b0, from RTL to GDS
with ``make top``, in a build folder of its own. Every stage stamp of that
build hashed the same files as release 1.0, its LEF, SDC and chain views
equal the committed ones, and the flow's Liberty views equal those of
release 1.0 byte for byte, so the layout is release 1.0's. On that build we
made two corrections to the hand-off, without touching the layout: a
committed record of the worst crossbar and reduction path of every tile
position, with the routed length of each path, and Liberty views that agree
with the SPEF that ships.

The build's stamp of the tile's ECO stage carries a settings line of a later
Makefile, with the same inputs, so every make call here held the routed
databases with ``-o build/mxu_tile/6_3_eco.odb``. No layout stage ran.

Tile-position record
--------------------

``make tile-record RECORD_RUN=top-15`` writes ``tile_record.csv``. It times
both levels flat, on the hand-off netlists with sign-off's SPEF at SS and
FF, finds each position's worst crossbar path (port register to the tile's
operand register) and reduction path (partial-sum register to the spine
row's capture register) as the record check does, and then measures each
setup path's own routed length. For every wire of the path it walks the
net's routed segments and vias in the final database of its level, as a
graph, from the driver pin to the pin that the path takes next. A wire that
crosses a tile's edge is measured in the top's database up to the tile's pin
and in the tile's database from its port, and the two parts must meet at the
same pin. We measure in the database rather than from the SPEF, because the
resistor tree of a SPEF carries neither layer nor coordinates, so it gives
no length without an assumed resistance per micron. The whole routed length
of the same nets, which the record check adds up, stays beside it.

.. list-table:: Worst paths by position, run top-15 (setup at SS, hold at FF)
   :header-rows: 1

   * - Position
     - Crossbar setup (ps)
     - Crossbar hold (ps)
     - Crossbar path (um)
     - Whole nets (um)
     - Reduction setup (ps)
     - Reduction hold (ps)
     - Reduction path (um)
   * - r0_c0
     - +496.4
     - +53.5
     - 131.3
     - 138.6
     - +442.1
     - +82.5
     - 182.2
   * - r0_c1
     - +530.7
     - +55.2
     - 115.4
     - 122.4
     - +618.7
     - +44.5
     - 72.1
   * - r0_c2
     - +431.0
     - +58.4
     - 255.4
     - 256.9
     - +597.3
     - +42.5
     - 94.2
   * - r0_c3
     - +499.8
     - +52.7
     - 150.7
     - 188.4
     - +427.2
     - +79.8
     - 212.4
   * - r1_c0
     - +372.3
     - +86.7
     - 213.3
     - 224.4
     - +501.8
     - +60.2
     - 139.1
   * - r1_c1
     - +144.1
     - +103.0
     - 534.5
     - 600.0
     - +644.3
     - +44.5
     - 68.8
   * - r1_c2
     - +307.0
     - +105.4
     - 265.8
     - 303.5
     - +634.3
     - +43.3
     - 68.5
   * - r1_c3
     - +401.4
     - +88.7
     - 179.6
     - 191.2
     - +549.2
     - +58.9
     - 153.4
   * - r2_c0
     - +253.1
     - +106.0
     - 273.4
     - 295.0
     - +467.4
     - +64.5
     - 164.6
   * - r2_c1
     - +125.9
     - +132.2
     - 588.4
     - 600.1
     - +642.0
     - +43.9
     - 74.1
   * - r2_c2
     - +232.1
     - +128.0
     - 337.3
     - 396.2
     - +528.1
     - +42.3
     - 144.5
   * - r2_c3
     - +284.0
     - +108.6
     - 242.2
     - 292.8
     - +501.6
     - +66.1
     - 215.9
   * - r3_c0
     - +164.9
     - +121.4
     - 335.2
     - 338.9
     - +551.1
     - +60.9
     - 156.6
   * - r3_c1
     - +57.8
     - +161.9
     - 646.8
     - 659.7
     - +645.5
     - +43.2
     - 71.7
   * - r3_c2
     - +77.1
     - +146.8
     - 520.2
     - 540.1
     - +638.5
     - +43.0
     - 62.3
   * - r3_c3
     - +211.3
     - +136.3
     - 325.6
     - 328.0
     - +489.2
     - +59.1
     - 144.2

Every position meets timing on both paths. The slacks equal those of the
record check on the same build (r3_c1 +57.8 ps, r3_c3 +211.3 ps). The own
length is at most 18% shorter than the whole nets, so the near-west figures
are not an artefact of counting branches. Those paths really run 535 to
647 um on a 246 um die.

Why the near-west crossbar paths are the longest
------------------------------------------------

The worst crossbar path of r1_c1, r2_c1 and r3_c1 is the same operand bit,
``u_port_a.data_q[79]`` to ``act_data[15]``, and the three differ only in
their last branch. Its wires, from the path's own hops (top coordinates in
um, wire to the next pin):

.. code-block:: text

   u_port_a.data_q[79]   (97, 7)    south margin            14 um
   load_slew63561        (85, 9)                            74 um
   load_slew63379        (71, 69)   west column channel     62 um
   max_length63584       (126, 75)  spine, row channel 0/1  71 um
   max_length63585       (183, 65)  east column channel     22 um
   load_slew61176        (183, 43)                          25 um
   max_length63399       (181, 20)  south margin            81 um
   wire126483            (118, 20)  south margin           109 um
   wire136186            (72, 65)   west column channel      2 um
   wire133096            (71, 65)   west column channel      9 um
   max_length63400       (70, 71)   west column channel    54, 107 and 164 um
   row mux of r1_c1, r2_c1, r3_c1   spine, beside each tile

These ten repeaters form a chain in which each drives only the next, and
only the last one fans out, to the three near-west row muxes. From the port
register the chain climbs the west channel to row channel 0/1, crosses the
spine to the east channel, runs down that channel to the south margin, back
west along the margin and up the west channel once more, and only then turns
east into the spine. About 470 um of wire lie before the last repeater,
against roughly 200 um of Manhattan distance from the register to the r3_c1
mux. The router adds little of its own, and each wire is within 20 um of
the Manhattan distance between its two pins.

The repeaters are misplaced, and the stage DEFs show when. At placement the
chain already ran from (119, 19) east along the south margin to
``load_slew61176`` at (177, 19) and back to (127, 19), about 100 um out of
its way. The clock-tree stage's legalization then moved its
repeaters out of the spine and the south margin into the column channels:
``load_slew63379`` from (119, 19) to (72, 69), ``max_length63400`` from
(118, 64) to (72, 71), ``max_length63399`` from (127, 19) to (174, 40) and
``load_slew61176`` from (177, 19) to (183, 43). The repair after the tree
bridged the new gaps with ``max_length63584`` in the spine and
``max_length63585`` in the east channel, and the ECO added ``wire126483``,
``wire136186`` and ``wire133096``. That stage moved 125 of the top's cells by more than
40 um (up to 152 um), 118 of them repeaters, most of them from the spine
into a column channel.

.. image:: tile_record_r3_c1_crossbar.png
   :width: 450

The picture (``make picture-record-path``) draws the top-level nets of the
r3_c1 path alone on the routed top. From the port register in the south
margin the wire climbs the west column channel to row channel 0/1, crosses
it to the east column channel, comes down that channel and back west along
the south margin, climbs the west channel a second time, and only then runs
north on M7 over tiles r1_c1 and r2_c1 to the row mux beside r3_c1.

The near-east paths of rows 2 and 3 take similar loops (r3_c2, 520 um,
runs from the west channel to the spine and out to the east channel before
its mux). A far tile's row muxes stand in its own column channel, and its
worst path runs nearly straight up that channel (r3_c3, 326 um). The
near-west tiles' bit hangs on the longest loop, which makes them the longest
and slowest.

A later layout would remove the loops in two ways. The operand buses would
get what the weight bus already has in ``flow/mxu/buses.tcl``, a buffer at
the foot of each column channel for the far tiles and one in the spine for
each row of near tiles, placed by query and kept from repair and from the
legalizer's moves. And the clock-tree stage would take out the repeaters
that its legalization moves far and let the repair after the tree buffer
those nets afresh. The near-west paths would then come down to about their
Manhattan length, as the far tiles' paths already do. Both change the
layout, so they are not part of release 1.1.

Flow and sign-off extraction
----------------------------

The flow's SPEF comes from the router's own extractor (``extract_parasitics
-ext_model_file`` with the platform's ``rcx_patterns.rules``, in the tile's
final stage and in ``flow/mxu/report.tcl``). Sign-off's comes from OpenROAD's
OpenRCX with the same rules file, in a session that reads the layout from
the DEF, sets the via resistances of the cut layers (17.2 ohm on V1 to V3,
11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9) and chooses model 0 of
the rules, which is its only model. We ran sign-off's parasitics check alone
into a folder of its own and compared the files net by net:

.. list-table:: Extraction of run top-15, summed over all nets
   :header-rows: 1

   * - Level
     - Flow C
     - Sign-off C
     - Flow R
     - Sign-off R
   * - ``mxu_tile``
     - 5.81 pF
     - 5.23 pF (-10.0%)
     - 1,921 kohm
     - 1,961 kohm (+2.1%)
   * - ``mxu``
     - 112.5 pF
     - 105.5 pF (-6.3%)
     - 19,344 kohm
     - 19,623 kohm (+1.4%)

OpenRCX run by us on the flow's own final DEF with the same rules file, and
nothing else set, gave sign-off's capacitance on every one of the tile's
8,206 nets exactly, so neither the rules, the layer values nor the layout
differ. The router's extractor gave the same result with ``-cc_model 10
-context_depth 5`` (OpenRCX's defaults) and with a coupling threshold of
0.1 fF. The capacitance gap is therefore the router's extraction engine
itself. It is not uniform, and per net it ranges from 0.6 to 1.2 of the flow's
figure, with a median of 0.90 in the tile. The resistance differs by 1 to
2%. Sign-off sets the cut layers' resistances itself, and without them
OpenRCX gave the tile only 897 kohm, so vias carry more than half of it. The
router uses values of its own, and we did not split that gap further.

Because sign-off signs off on its own extraction and the hand-off ships it,
the Liberty views of both levels are now written from it too (``make
extraction``, then the views). The tile's own Liberty that the top's layout
stages read is unchanged, so the layout is not rebuilt.

View check before and after
---------------------------

Before is release 1.0's views against sign-off's SPEF, with release 1.0's
check and its tolerance of 15 ps. After is the views written from sign-off's
SPEF, with the check reading output arcs at the pin's own capacitance plus
the 4 fF load and a tolerance of 2 ps. The worst difference, view less
netlist, over all arcs (ps):

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Before
     - Arc
     - After
     - Arc
   * - ``mxu_tile`` SS
     - +10.22
     - clock to ``psum[11]``
     - +0.37
     - clock to ``psum[17]``
   * - ``mxu_tile`` TT
     - +6.39
     - clock to ``psum[11]``
     - +0.27
     - clock to ``scan_out[1]``
   * - ``mxu_tile`` FF
     - +4.11
     - clock to ``psum[11]``
     - +0.25
     - clock to ``psum[17]``
   * - ``mxu`` SS
     - -13.02
     - hold ``tok_a_mask[2]``
     - +1.18
     - clock to ``tok_b_ready``
   * - ``mxu`` TT
     - -12.23
     - hold ``tok_b_valid``
     - +1.22
     - clock to ``tok_b_ready``
   * - ``mxu`` FF
     - -10.86
     - hold ``tok_b_valid``
     - +0.56
     - clock to ``tok_b_ready``

Writing the views from sign-off's SPEF alone brought every hold arc within
0.01 ps and every setup arc within 0.9 ps, but left the delay arcs up to
9.8 ps low in the tile (``psum[16]``). These were not interpolation. The view
gives an output pin the capacitance of the block's own wire to it (2.74 fF
at ``psum[16]``), and its load index starts there. The timer adds that
capacitance to the net's load, so a one-cell netlist with the tile's view and
4 fF on ``psum[16]`` reads a load of 6.74 fF. The check looked the table up
at 4 fF alone. Read at 6.74 fF, the arc agrees within 0.25 ps. With that
fixed in ``scripts/view_check.py``, the tolerance is derived at 2 ps in the
specification (section Timing views).

``make check-views`` passes at 2 ps on the hand-off views, and so does
``make check-views FINAL_VIEWS=flow`` (the flow's views against the flow's
SPEF, the form that sign-off's fault copy runs), with at most 1.18 ps.
``make check-views-bad`` fails on the edited arc before and after. With
release 1.0's check and views it read the arc 60.16 ps off against 15 ps, and
now 60.07 ps against 2 ps, so a shift of a few picoseconds no longer passes:

.. code-block:: text

   over: setup act_valid to clk rise, view 149.56, netlist 89.49, allowed 2.00 ps
   view check mxu_tile SS, edited: FAIL, 1128 arcs, 1 over the tolerance

The same edit in a copy of the flow's SS view of the tile fails the check in
the ``FINAL_VIEWS=flow`` form too (fault ``view_arc_shift``).

Planted faults
--------------

Sign-off's faults check, run alone at both levels on this build, passed
every fault, ``record_tight_clock`` and ``view_arc_shift`` among them:

.. code-block:: text

   PASS  faults       8 of 8 items passed, 107 s     (mxu)
           pass record_tight_clock: the command exited with 2 and printed 'negative slack'
           pass view_arc_shift: the command exited with 2 and printed 'FAIL: view check'
   PASS  faults       2 of 2 items passed, 8 s       (mxu_tile)

Its copies leave out files over 1 MB once the project passes 3 GB. A first
run failed six faults so, because the copied build also held 1.4 GB of
folders that this branch does not make. The extraction run's folder does
not count, as a run with 3.3 GB in the build, that folder included, passed.

``make check-record-bad`` still fails with negative slack at every position,
and ``make check-record FINAL_VIEWS=flow`` with the constraints of
``tests/faults/record_tight_clock.patch`` fails with all 32 paths negative,
where the clean check passes. The table writer fails on a hop whose two parts
do not meet at one tile pin (seen with one part left out), and the wire
walker stops on a pin that the database does not hold.

What was run and what was not
-----------------------------

Run: ``signoff run --only parasitics`` at both levels into
``build/signoff-parasitics`` (34 s and 224 s), the Liberty views of both
levels from it, ``make check-views`` before and after, ``make
check-views-bad``, ``make check-views FINAL_VIEWS=flow``, ``make
tile-record``, ``make check-record-bad`` and the record fault by hand,
``make views-update`` and ``make release``. Against the manifest of release
1.0, the released LEF, SDC, chains and netlists are the same files, the GDS
files have the same sizes (a GDS carries the time it was written, so its
sha256 differs), and each SPEF is one byte
shorter, which is its date line, so the parasitics-only run gives the SPEF
of a whole run. The manifest of this build is not committed, because a
release run writes it.

Sign-off's ``rebuilt`` check, run alone, passed at both levels (7 and 8
items) with the new views committed.

Not run: a whole sign-off run of either level, and the flat timing, clock
slew and integration figures on this build. The top's sign-off configuration
still times the tiles with the views that the top's layout stages read,
which come from the flow's extraction. Against sign-off's extraction of the
tile their setup and hold arcs differ by at most 4.2 ps (release 1.0's
check on this build, at SS), so the top's signed-off slack rests on tile arcs that much apart
from the tile's shipped views.
