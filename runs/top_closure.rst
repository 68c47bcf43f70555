Top level: routing closure
==========================

Run top-6 (commit 118f67a) ended detailed routing with 2,225 violations in
the spine, where every row mux and weight buffer of all sixteen tiles stood
and all 512 operand bits and every weight bit ran past each row. Three runs
closed the route and a scripted ECO stage then repaired timing and limits on
the routed layout. Figures are at SS for setup and FF for hold unless a line
says otherwise.

Far tiles fed from the column channels (top-7)
----------------------------------------------

A far tile (column 0 or 3) takes only its own 64-bit chunk of each operand
and the weight path. Commit 9e835c6 put its 64 row muxes and one weight
buffer a bit into the column channel beside its pins, in regions level with
its two pin groups, and opened the channel's placement blockage there. Only
its partial sums and a few controls still cross the row channels.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-6
     - top-7
   * - Setup at global route
     - -141 ps (TNS -1.43 ns)
     - -43.4 ps (TNS -0.07 ns)
   * - Router's estimate of first-pass violations
     - 43,303, 8.7 a net
     - 24,491, 4.1 a net
   * - Detailed route
     - 2,225
     - 1,506

The violations left were in the spine at y = 50 to 60 um and 160 to
170 um, level with the near tiles' weight pins, where each row's weight
buffers stood in the spine's middle and sent every bit to both edges.

Trials that were not kept
-------------------------

Each was judged at global route or by the router's estimate, and two went
through detailed route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Why it was dropped
   * - Detailed route continued on top-6's result for 40 minutes
     - 992 markers at its start, then 2,500 to 3,000 for every pass
     - not converging, stopped
   * - Placement density capped at 50% and 65% over the spine
     - legal placement failed (24,501 sites short) at both caps
     - the legalizer treats the capped area as blocked
   * - Two sites of padding for every cell in the spine
     - estimate 15,914 violations, setup -191 ps at global route
     - the row adders spread out and lost 150 ps
   * - Sink clusters of at most 16 registers within 12 um
     - 12,166 hold buffers at global route, against 3,892
     - the deeper leaf trees came later than the tiles' registers
   * - Near tiles' weight buffers split to the two spine edges
     - detailed route clean, but setup -602 ps once routed
     - the buffer columns at the edges split the row adders

Root buffers at the column channels' feet (top-8)
-------------------------------------------------

A review of top-7 found that only the last weight buffer stood beside each
far tile: repair fed the four of a column from the spine's trunk at row 0,
so about 100 of the 128 far weight bits of each side crossed row channel
0-1, which the far tiles' partial sums need. Commit 4e618db gave each bit a
root buffer of its own at the foot of each column channel, in the south
margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-7
     - top-8
   * - Tracks over 115% of what detailed routing can fill
     - 21,799 on 5% of the die
     - 15,775 on 4% of the die
   * - Router's estimate of first-pass violations
     - 24,491, 4.1 a net
     - 12,355, 2.7 a net
   * - Setup at global route
     - -43.4 ps
     - -67.7 ps
   * - Detailed route
     - 1,506 violations, stopped after 6 rounds
     - 0 violations after 9 minutes

Extracted, the routed top of top-8 met timing across both levels before any
repair (flat timing of both netlists with their own parasitics): setup
+2.6 ps at SS, hold +3.0 ps at FF, insertion 479 ps at SS, and 84 ps of
nominal skew at SS. Global route had priced the spine's detours at -68 ps.

ECO on the routed top
---------------------

The ECO stage (``flow/mxu/eco.tcl``) mends the router's markers and repairs
setup, hold and the slew and capacitance limits on extracted wires, with
each round's routes redone and a round that makes things worse taken back.
It left no marker on top-8 and ended at:

.. code-block:: text

   func_ss setup_wns_ps 13.4
   func_ss hold_wns_ps 28.4
   func_ff hold_wns_ps 7.2
   shift_ss setup_wns_ps 255.2
   capture_ff hold_wns_ps 7.2
   cells 41711

On top-7's layout, which still had 1,506 markers, the same stage ended with
61 markers and -3.8 ps of setup, so top-8's clean route is what it needed.
The stage also takes back a repair that leaves more markers than it found
(commit 52a0919), which top-8's run did not need.

Preview sign-off of top-8
-------------------------

A partial sign-off run of top-8 (slack, electrical, clocks, parasitics,
corners, placement, routing, grid) found four faults that the flow's own
reports did not show:

.. code-block:: text

   fail FF: 1838 of 36578 loaded nets have no or partial parasitics
   fail port_buffers: 40 ports meet logic with no buffer or pad between
   fail hold/func/FF: -0.001971 ns ... to u_spine_row_r3.west_sum[76]$_DFF_P_/SI
   fail slew/func/TT: 126.35 ps (at most 60), u_spine_row_r3.captured[303]$_DFF_P_/CLK; 1254 of 4400 pins over
   fail rules/Lef58EolKeepOut/M6: 6589 ... _04393_ and inst:u_tile_r0_c0 at 61.167 25.472 um

The 1,838 nets were exactly those that the scripts had named after the
buffers driving them (weight-bus and clock-tree buffers). The top had never
buffered its ports. Commit 352f5f4 renamed the nets, added port buffers and
raised the ECO's hold margin to 20 ps. The end-of-line markers (11,197 on M4
and M6) sat at every tile pin: the tile's abstract kept each pin's own wire
stub as an obstruction, so the top's wire ending on the pin met its own net
as a foreign shape. Commit e42c885 moves those stubs into the pins; judged
again with that abstract, the same routed top passed the routing check (6 of
6 items).

Clean rebuild and whole sign-off (top-9)
----------------------------------------

``make signoff`` in a clean checkout of commit 352f5f4 rebuilt both levels
from RTL and ran both whole sign-off runs. The tile gave SIGNOFF PASS again
(27 checks, figures as recorded in ``signoff.csv``). The top's placement came
out differently with the port buffers: setup at global route was -187 ps,
detailed route stopped at 86 violations ("the count no longer falls"), and
the ECO ended with 53 markers, setup -127.6 ps and hold -13.8 ps in the
flow's own extraction.

The top's whole sign-off run, in all three modes, then read:

.. code-block:: text

   FAIL  crossings    3 of 4 items passed
           fail unlisted/func: 180 crossings with no [[crossing]] entry: ...
   FAIL  lvs          6 of 7 items passed
           fail shorts: 14 shorts: _01527_ to weight_bus_r0_spine_1080_out, ...
   FAIL  rtl          4 of 6 items passed
           fail macros: 4 of 3264 macro inputs differ from the RTL: u_tile_r0_c1/scan_in[0], ...
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   10 of 19 items passed
           fail slew/func/SS: 561 pins over; worst rebuffer66699/A 1.239 ns (at most 0.32)
   FAIL  slack        47 of 54 items passed
           fail setup/func/SS: -0.096194 ns ... u_spine_row_r0.captured[234]$_DFF_P_/QN to u_spine_row_r0.west_sum[18]$_DFF_P_/D; 161 of 12043 endpoints miss
           fail hold/func/FF: -0.01204 ns ... to u_spine_row_r3.captured[261]$_DFF_P_/SI; 6 of 12035 endpoints miss
   FAIL  clocks       12 of 18 items passed
           fail port_skew/func/SS/clk: 0.075366 ns (at most 0.05) ...; 184 of 1645 port registers over
           fail slew/func/TT: 199.38 ps (at most 60), u_spine_row_r3.captured[303]$_DFF_P_/CLK; 2591 of 4400 pins over
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 6.4364 % (at most 2), 45.1 mV at rebuffer66595 (71.442, 63.99)
   FAIL  routing      4 of 23 items passed
           fail rules/Lef58EolKeepOut/M6: 6546 ... _04393_ and inst:u_tile_r0_c0 at 61.167 25.472 um
   PASS  gatesim      22 of 22 items passed

Lock, design, size, structure, placement, grid, macros, corners, bench,
coverage, power, constrained, exceptions, sdc, mutants, levels and goals
passed too. DRC on the merged GDS found 14 spacing faults, all in the spine
at the router markers and none at the tile pins:

.. code-block:: text

   FAIL  drc          3 of 5 items passed
           fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' at (132.29, 17.77) in mxu, ...
           fail rule/M5.S.2: 8 of 'Min. vertical spacing between M5 : 40nm' at (118.86, 61.77) in mxu, ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for mxu: run once with --record, and commit it
   SIGNOFF FAIL mxu (not signed off): 19 passed; failed: equiv, rtl, crossings, routing, ir, drc, lvs,
   slack, clocks, electrical, record

The whole ``make signoff`` took 8,428 s (140 minutes) on 8 threads.

The crossings, rtl and equiv failures were in the configuration: the ring
bridge's crossings had no entries, and the first tile's scan input, which
the RTL takes from the port, comes from the top's last lockup latch after
stitching. With the entries and the scan input held low as scan_en is
(commit a535730), the same layout passed crossings (10 of 10), rtl (6 of 6)
and equiv (6 of 6). The end-of-line markers at the tile pins are those that
the abstract of commit e42c885 removes.

The own checks on the same views (``make -k top checks``):

.. code-block:: text

   scan_shift: 4 chains, 46200 bits checked, 0 wrong
   XCHECK PASS (RTL and final netlists)
   total 143035 10526 33906 98603 0.0736 pass   (SLVT share)
   func insertion clk ss 607.1 ps (earliest 358.2 ps), limit 590 ps
   func skew clk ss 201.1 ps (nominal arrivals 377.0 to 578.2 ps), limit 100 ps
   FAIL flat timing func: setup at ss, hold at ff, insertion at ss, skew at ss, skew at ff
   PASS tile record, 32 paths

What is left is in the layout, and ``signoff/pending`` lists it with these
figures. The spine rows' adders, whose 21-bit sums of four partial sums fit
one cycle only with short wires, set the top's setup: -43, -68, -187 and
-204 ps at global route over four placements of the same floorplan. The
plan keeps three spare pipeline cycles for such paths, and splitting the
row sums over one of them is the change that these runs call for in the
RTL; it was not made in this pass. The slow clock leaves and the hold
misses sit in the same crowded spine rows, and the IR drop in the column
channels, whose grid was planned for routing alone.

Run top-10: the row-sum split and the tree buffers
---------------------------------------------------

Run top-10 is commit 6c215b0, built in the clean checkout of top-9 with its
tile kept (the tile's layout had not changed) and signed off whole. Four
changes went into it, each from a line of top-9's reports:

- The spine rows' sums split over two stages (latency 8), for the setup
  miss of -96 ps on ``captured`` to ``west_sum``.
- The tree builder's buffers moved to the centre of their loads. The
  builder keeps new cells out of the regions, and every register of the top
  stands in one, so leaves had stood up to 55 um from their registers, in
  clusters at the channel corners. One 10 um row segment in column channel
  0-1 held thirteen clock buffers that drew 0.37 mA, which was top-9's worst
  IR point (45 mV), and its leaves gave the 199 ps clock slews at TT.
- M7 straps twice as dense in the column channels and margins, M9 as a 2 um
  pair every 8 um (the deck's M9.W.5 allows 2 um at most), and feed points
  along both straps of each net under every pad (``scripts/feed_points.py``).
  Trials on top-9's routed database, with top-9's power figures, read 3 to
  3.7% of drop for these against 6.44% as built.
- scan_en freed from case analysis in the ECO's repair. Every mode holds it
  constant, so the routed repair had never seen its buffer tree, whose long
  wires gave the 561 slew misses (1.24 ns at a scan_en buffer).

The clock tree's report before and after the move of its buffers, on the
same placement, with slews estimated at SS:

.. list-table::
   :header-rows: 1

   * - After the tree
     - Leaves where the builder put them
     - Leaves at their loads
   * - Register clock pins over 85 ps at SS
     - 1,788 of 5,120
     - 0 (the 16 tile pins read 83 to 113 ps)
   * - Latest derated arrival at SS
     - 509 ps
     - 416 ps

The detailed route then ended with no violation after 35 s (top-9: 86
markers after 40 minutes), and the ECO with no marker. Sign-off:

.. code-block:: text

   PASS  slack        setup/func/SS 0.026302 ns ... u_issue.tag_b_stage[7][0]$_DFF_P_/QN to u_result.g_slot[0].tag[0]$_DFF_P_/D
                      hold/func/FF 0.017404 ns ... to u_spine_row_r0.east_half[80]$_DFF_P_/SI
   PASS  electrical   slew/func/SS: 0 pins over; worst load_slew59810/A 0.3058 ns (at most 0.32)
   PASS  clocks       slew/func/TT 31.31 ps (at most 60), 0 of 5104 pins over
                      port_skew/func/SS/clk 0.023542 ns (at most 0.05)
   PASS  routing, drc (0 violations), lvs
   OPEN  ir           drop/VDD: 2.6421 % (at most 2), 18.5 mV at load_slew60766 (127.224, 30.51)
                      drop/VSS: 2.2693 % (at most 2), 15.9 mV at _17240_ (118.53, 30.78)
   FAIL  levels       mxu_tile: build/signoff/mxu_tile/report.json says PASS, but changed since: rtl/mxu_issue.v, rtl/mxu_spine_row.v, rtl/mxu.v
   SIGNOFF FAIL mxu (not signed off): 21 passed; failed: routing, drc, lvs, slack, clocks, electrical, levels; open: ir, record

Routing, DRC, LVS, slack, clocks and electrical failed only on their
pending rows, which nothing failed any more. The levels failure is the
tile's run, made before the RTL change. The own checks on its views
passed: flat timing setup +23.0 ps at SS and hold +10.4 ps at FF across
both levels, insertion 480 ps at SS (limit 590), nominal skew 72 ps at SS
and 49 ps at FF (limit 100), SLVT 6.2% of the block's cells.

Every point over 14 mV of drop lay in the spine, which had kept one M7
pair so that its tracks stayed free. On top-10's routed database the two
pairs on either side read 1.33% (VDD) and 1.21% (VSS), and the detailed
route had room to spare, so the spine got them too (commit c7d60d1). That
changes the grid under the placement, so the layout was rebuilt whole for
run top-11.

Run top-11: sign-off pass
-------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit
c7d60d1 rebuilt both levels from RTL to GDS and ran both whole sign-off
runs and the own checks in 5,710 s (95 minutes) on 8 threads:

.. code-block:: text

   SIGNOFF PASS mxu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   PASS  ir           drop/VDD 1.378 % (at most 2), 9.65 mV at _17314_ (123.984, 30.51)
                      drop/VSS 1.268 % (at most 2), 8.88 mV
   PASS  slack        setup 0.018398 ns at SS, hold 0.000792 ns at FF
   PASS  clocks       clock slew 35.5 ps at TT, port skew 21 ps
   SIGNOFF PASS mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Record was not compared because the run wrote its figures to
``runs/signoff.csv``, which is committed from this run. The own checks:

.. code-block:: text

   scan_shift: 4 chains, 47608 bits checked, 0 wrong
   XCHECK PASS (RTL and final netlists)
   total 141553 9054 33744 98755 0.0640 pass   (SLVT share)
   func insertion clk ss 461.1 ps (earliest 347.4 ps), limit 590 ps
   func skew clk ss 73.5 ps (nominal arrivals 365.6 to 439.2 ps), limit 100 ps
   func insertion clk ff 275.5 ps, skew 48.6 ps
   PASS flat timing func, PASS flat timing shift, PASS tile record, 32 paths

Hold at FF passes by 0.8 ps, the thinnest margin of the run; the ECO's own
extraction read +2.4 ps against its aim of 20.

Clock slew through the hierarchy
--------------------------------

The tiles were signed off with a buffer driving their clock pin, while in
the block one buffer drives each row's four tiles. The flat clock slew check
(``make check-clock-slew``), added after run top-11, read that run's final
netlists and TT parasitics of both levels:

.. code-block:: text

   func clock slew tt: 23824 register clock pins, worst 35.4 ps at u_spine_row_r1.captured[9]$_DFF_P_/CLK, 0 over 60 ps
   PASS flat clock slew func

The tiles' clock pins see 56.6 to 84.7 ps, and each tile's root buffer
sharpens the edge again. With a 90 ps edge annotated at one register inside
``u_tile_r3_c3`` (``make check-clock-slew-bad``) the check fails at that pin.

Run top-12: the rebuild repeats
-------------------------------

``make signoff`` without ``--record`` in a clean checkout of commit 0783ae5,
which adds the top's Liberty views and the flat clock slew check to run
top-11's flow and design, took 6,139 s (102 minutes) on 8 threads. Both
levels rebuilt to the same figures, and sign-off's record check compared
them with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan_shift: 4 chains, 47608 bits checked, 0 wrong
   PASS flat timing func
   PASS flat timing shift
   func clock slew tt: 23824 register clock pins, worst 35.4 ps at u_spine_row_r1.captured[9]$_DFF_P_/CLK, 0 over 60 ps

Every own check passed, with the flat figures of run top-11 to the tenth of
a picosecond, so the flow with its pinned thread count gives the same
layout from the same commit.

Run top-13: tile clock buffers and chains by clock leaf
-------------------------------------------------------

Two thin spots of top-11 and top-12 pointed at the clock tree. Each row's
four tiles shared one branch buffer at the spine, so the far tiles' clock
pins, about 60 um away, saw slow edges. And the worst hold paths at FF were
all scan hops, launched and captured on different leaf trees. The 40 worst
of top-12, read flat at FF in shift mode, had the capture clock 26 to 57 ps
after the launch clock, for example:

.. code-block:: text

   0.8  u_spine_row_r1.captured[87]   -> captured[245]   launch 217.5  capture 274.8 ps
   1.3  u_spine_row_r2.east_half[16]  -> captured[281]   launch 225.5  capture 260.4 ps
   2.2  u_port_a.data_q[27]           -> u_weight_port.beat[51]   launch 228.2  capture 259.1 ps

The first one runs between two leaves of the spine row's capture gate: its
root drives ten leaves, one of them 60 um away, and the leaf of
``captured[245]`` comes 37 ps later than that of ``captured[87]``. The ECO's
hold repair had stopped gaining on these ends, because every buffer it adds
on a hop also adds to the setup path of the same flop in func mode.

The clock tree stage now does two more things (``flow/mxu/clock_tree.tcl``):

- Every tile has a buffer of its own (``CLOCK_TILE_BUFFER``) 1.6 um outside
  its clock pin, fed from its row's arm and padded on its own, with the pads
  beside the buffer. The first trial put the buffers 1.5 um from the pin
  centre, just inside the 1.08 um strip that the regions keep clear, and the
  legaliser moved four of them 40 um away. The padding step starts at one
  pad's measured delay (40 ps at SS), so a tile within 20 ps of its goal gets
  no pad.
- After padding, each chain keeps its flops, but its core part is relinked
  one clock leaf at a time, snake order inside a leaf, and the leaves follow
  in order of falling arrival at FF. A hop between leaves then launches no
  earlier than it captures. The stage writes the final chain file, and the
  scan stage's file becomes ``mxu_chains_placed.txt``. There are 231 hops
  between leaves in the four chains.

The trial (top-13) ran in a scratch clone on the working tree ahead of
commit 005f857, from the clock tree on, with the tile of top-12, and the
sign-off's timing checks alone (``--only corners,parasitics,slack,clocks,electrical``):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-12
     - top-13
   * - Hold at FF, top (sign-off)
     - +0.8 ps
     - +18.9 ps
   * - Setup at SS, top (sign-off)
     - +18.4 ps
     - +18.7 ps
   * - Hold at FF at global route
     - -23.5 ps
     - +7.3 ps
   * - Clock slew at the registers, TT (sign-off)
     - 35.5 ps
     - 28.6 ps
   * - Port skew (sign-off)
     - 21 ps
     - 17.5 ps
   * - Tile clock pin slew, SS / TT / FF (flat)
     - 81-109 / 57-85 / 44-74 ps
     - 28-29 / 19-20 / 15-16 ps
   * - Tile clock pin arrival, SS (flat)
     - 248-289 ps
     - 266-285 ps
   * - Insertion, SS / FF (flat)
     - 461.1 / 275.5 ps
     - 477.2 / 281.0 ps
   * - Skew, SS / FF (flat)
     - 73.5 / 48.6 ps
     - 81.1 / 43.6 ps
   * - Hold at FF (flat, both levels)
     - +0.8 ps (top)
     - +10.4 ps (inside the tiles)

The tiles' pins now see the edge of a buffer right beside them, sharper than
the BUFx2 that the tile was signed off with. The tiles' arrivals lie within
19 ps of each other at SS, where one row's tiles spread by up to 41 ps
before. Skew at SS rose by 7.6 ps, still 19 ps inside its limit. With
sharper edges the tiles' inner trees are faster than the 180 ps that the
top's aim assumes (``TILE_CLOCK_INSERTION``), so the tiles' registers sit a
little earlier against the top's. At FF skew fell by 5 ps.

Flat hold at FF is now set inside the tiles: the worst 22 paths are one
scan hop repeated in all sixteen tiles (``product_data[305]`` to
``product_data[261]``, +10.4 ps, the tile's own sign-off figure) and the
next one of the tile's chains. The top's own worst, +18.9 ps, lies at the
ECO's hold margin of 20 ps, which the repair reaches on extracted wires.

Run top-14: the clean sign-off of the closure
---------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit
2ead678, which holds the changes of top-13, the tile's ECO stage, the new
reset minimum and bench, the committed views and the planted faults, took
6,161 s (103 minutes) and ended with exit 0:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  faults       2 of 2 items passed
   SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
   PASS  rebuilt      8 of 8 items passed
   PASS  slack        54 of 54 items passed          (setup +18.7 ps SS, hold +18.9 ps FF)
   PASS  clocks       18 of 18 items passed          (clock slew 28.6 ps TT, port skew 17.5 ps)
   PASS  ir           2 of 2 items passed            (1.33% VDD, 1.30% VSS)
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed            (die 60,501.2 um2)
   PASS  faults       8 of 8 items passed, 60 s
   SIGNOFF PASS mxu: 31 passed; not applicable: frozen, antenna, record

The top came out as in top-13 to the tenth of a picosecond, and the tile as
in tile-3. The own checks:

.. code-block:: text

   scan_shift: 4 chains, 47608 bits checked, 0 wrong
   XCHECK PASS (RTL and final netlists)
   total 142897 9157 34159 99581 0.0641 pass   (SLVT share)
   func insertion clk ss 477.2 ps (earliest 354.7 ps), limit 590 ps
   func skew clk ss 81.1 ps (nominal arrivals 373.3 to 454.5 ps), limit 100 ps
   func insertion clk ff 281.0 ps, skew 43.6 ps
   func hold ff 10.4 ps (flat)
   func clock slew tt: 23824 register clock pins, worst 28.6 ps, 0 over 60 ps
   PASS tile record, 32 paths
   PASS chain balance of the tile, top and block chains, 0.3% apart at most

The run wrote ``runs/signoff.csv``, which the release run compares.
