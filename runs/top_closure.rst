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
