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
