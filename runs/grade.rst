Release 1.2 runs: the 1.1 GHz grade
===================================

The grade is release 1.1's block closed with ``clk`` at 909 ps. Its tile
(``mxu_tile_1100``) and top (``mxu_1100``) run the released stage scripts
through wrappers in ``flow/mxu_tile_1100`` and ``flow/mxu_1100``, with
constraints at 909 ps, and add the grade's own steps after the released
ones. Figures below are the flow's own timing unless a row says sign-off:
placement with ideal clocks, global route on its wires, and the ECO and
final stages on the flow's extraction. Setup is at SS, hold at FF, worst
over the three modes.

Trial at 909 ps
---------------

Synthesis at 909 ps gave 6,295 cells for the tile (release 1.0: 6,067) with
9.6% SLVT, and 15,340 cells and 20,153 um2 for the top (release 1.1's
synthesis: 15,322 cells, 19,677 um2). The tile placed at +14.3 ps and
routed at +26.6 ps setup and +10.7 ps hold (grade-1), with 61.3% of its
rows filled against release 1.0's 59.6%. Its worst placed path was the
half-cycle path from a chain's lockup latch to ``scan_out``, and its
worst routed path the multiplier stage (``op_data`` to ``product_data``).

The top's first placement (grade-2) missed by 522.6 ps at four endpoints,
all from ``scan_in`` into ring flops. ``scan_in`` was timed against
``clk``, and one ring period is 11 core periods and 1 ps, so a ``clk``
launch at 9,999 ps met a ``ring_clk`` capture at 10,000 ps. Every chain
starts at ring flops, so the grade's constraints time ``scan_in`` against
``ring_clk``. The same clock pair gave the hop from each chain's ring
lockup latch into the first core flop 1 ps (flat -302.8 ps on a stand-in
top), and that hop is now bounded to one core period like the bridge's
crossings.

The next run (grade-3) kept the released scripts otherwise and reached
global route at -110.7 ps (TNS -720 ps, 55 endpoints) and -11.8 ps of
hold, with 4 overflowing edges. By class, as the route's own reports and
a session on its database gave them:

.. code-block:: text

   spine row 0, west_half to west_sum     -110.7  capture leaf 56 ps early, 5 hold buffers (145 ps)
   wt_tile to u_weight_port.load_low       -41.2  5 hold buffers on the input path
   tok_b_mask to u_port_b's clock gate     -42.3
   tok_b_mask to tok_b_ready               -40.5
   tok_a_mask to u_issue.valid_stage       -34.2
   lockup latch to u_tile_r0_c1/scan_in     +4.6  half cycle
   crossbar, worst position (r3_c2)        +97.1  r3_c1 +147.1
   core reset to the tiles                +168.7
   weight bus to the tiles                 +58.4

These are estimates of the route before detailed routing, about 100 ps
later on the clock leaves than the tree stage's. The top's release 1.0
layout met sign-off from a global route at -141 ps (top-6), so the
classes were read as the places to change rather than as final figures.

Operand buses and lockup latches
--------------------------------

grade-4 added the operand plan's first form: for every operand bit, repair's
buffers out, one buffer for each near row on the spine's centre line, one
at the foot of each far column channel, all kept from repair. It also
moved each chain's last lockup latch beside its tile's ``scan_in`` pin
after placement. The clock-tree stage puts the latch back beside the
chain's last core flop, often in the north margin, and clocks it from that
flop's leaf, so the latch's half cycle still crossed the die (-93.7 ps).
Global route ended at -93.7 ps with 36 overflowing edges, and r3_c1's
crossbar fell from +147 to +28.5 ps: the port registers (SDFHx1) now drove
the whole trunk up the spine through slow repair buffers. Detailed route did
not converge (687 markers after seven iterations, 480 of them three
``u_issue`` nets on one M7 track over tile r0_c2) and was stopped.

grade-5a put each row buffer beside its row's mux, gave every near bit a
root buffer beside its register, and moved the lockup step after the
clock tree, with the latch on the tile's own clock branch. grade-5b ran the
same scripts without the operand plan, from the same commit, as a control.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route setup (ps)
     - Hold (ps)
     - Overflowing edges
     - After the ECO (ps)
   * - grade-5a, operand plan
     - -19.6 (TNS -57)
     - -2.4
     - 9
     - -5.8 setup, +5.0 hold
   * - grade-5b, no operand plan
     - -55.1 (TNS -201)
     - -11.9
     - 70
     - -4.3 setup, +5.5 hold

The plan took the route from 70 overflowing edges to 9 and the global
route's TNS from -201 to -57 ps, so it stays. Sign-off's timing of
grade-5a passed every setup and hold item, but it found 257 pins over the
slew limit, nearly all row buffers' inputs: the root buffers were kept
from repair, and their nets up the spine went unbuffered. The flat check
over both levels read 204 ps of skew, because the latches on the tiles'
branches were clocked 175 ps ahead of every register, and the
clock-arrival check found the port registers 11.6 ps later at SS than
release 1.0's.

The cause of the last was one group. The weight port's 260 beat registers,
behind ``u_weight_port.u_gate_beat``, came 24 ps later on the grade's tree
than on release 1.0's in the tree stage's estimate (395.1 against 371.2
ps at SS), while the token ports' groups were within 4 ps. The tree stage
now picks, for each gated group of port registers, the clock gate's
threshold that brings the group nearest to release 1.0's figure, which
``make clock-reference-1100`` measures on release 1.0's tree. On that tree
an SLVT gate put the beat registers at 371.8 ps.

grade-6 left the root buffers to repair, put each latch on the leaf of the
nearest top flop, and chose the clock gates' thresholds. Sign-off's slack
passed again, 17 pins stayed over the slew limit (row buffers at the end of
a 150 um net from the root), and the flat check and the clock-arrival
check gave:

.. code-block:: text

   func setup ss -10.9 ps                 u_ring_bridge.segment[0] to tok_b_ready
   func hold ff +6.7 ps
   func skew clk ss 92.9 ps (nominal arrivals 364.5 to 457.5 ps), limit 100 ps
   PASS clock arrival ss port registers: 404.2 ps, reference 408.7 ps, difference -4.4 ps
   PASS clock arrival ss result registers: 393.4 ps, reference 401.3 ps, difference -7.9 ps

The segment sizes, tile enables and part of the mask map start paths of
``tok_b_ready``'s cone, and placement had left them with the ring bridge
in the west margin, up to 110 um from the pins. grade-7 moved every
register that starts a path of that cone and stands more than 30 um from
its centre to the centre after global placement, and chained each near
bit's row buffers up the spine from the root, each driving its row's mux
and the next row's buffer. The flat path from ``segment[0]`` went, but the
path from the masks fell to -15.7 ps, sign-off found 159 pins over the
slew limit (the far bits' foot buffers drove the four muxes up the channel
themselves), and the routed clock wires left every south register about
10 ps later than release 1.0's (port registers +11.3 ps at SS).

Tile at release 1.0's sizes
---------------------------

The floorplan check of the grade's placed tile failed its utilization, 60.1%
of the rows against release 1.0's 58% +- 2. Synthesis at 909 ps had sized
the tile's cells 2.8% larger than at 1.0 GHz. The grade's tile is therefore
synthesized for release 1.0's period, which gives release 1.0's netlist,
and the layout closes 909 ps by threshold swaps first, as the
specification asks. Against the 909 ps synthesis (grade-1):

.. list-table::
   :header-rows: 1

   * - Tile
     - Placed rows
     - SLVT placed
     - Setup, routed (ps)
     - Hold, routed (ps)
     - Sign-off
   * - synthesized for 909 ps (grade-1)
     - 60.1% (fails)
     - 12.0%
     - +26.6
     - +10.7
     - +39.9 setup, +10.5 hold, no record row yet
   * - synthesized for 1.0 GHz (tile grade-8)
     - 59.1%
     - 18.8%
     - +22.6
     - +10.6
     - SIGNOFF PASS: +25.4 setup, +10.3 hold

Closure of the top
------------------

grade-8 chained the far bits too, from the foot buffer through a buffer
beside each row's mux in the channel, aimed the readies 30 ps beyond their
budget in the layout stages, and aimed the gated port and result registers
again at the ECO stage, on its extraction, against release 1.0's final
layout. The port registers then came within 1 ps at SS, and the result
registers, now late by 10.8 ps, were added to the ECO's aim. grade-9 gave
every start register of ``tok_b_ready``'s cone a buffer for its loads
outside the cone (``tile_enable[0]`` had spent 150 ps on its far load
before the cone's first gate). Its sign-off timing passed every setup and
hold item, and three pins stayed over the slew limit, up to 7%.

grade-10 kept 30% of each slew limit in hand at placement instead of 20%.
It came out worse (setup -17.3 ps at sign-off from ``wt_tile`` to the
weight port, and still three pins over the slew limit), and was dropped.

grade-11 is grade-9's routed layout with the ECO stage run again. After its
repair the ECO now gives every net with a load within 10% of the slew limit
its driver at the fastest threshold of its footprint, which needs no new
route. On grade-9 the flow's extraction had 18 pins within that margin, up
to 362 ps against 320 ps, on long nets of single-size scan flops that the
repair may not resize. Nine drivers were swapped, and none was left within
10% of the limit. The clock gates' aim followed:

.. code-block:: text

   eco: 9 drivers of nets within 10% of the slew limit at the fastest threshold
   eco: clock gate of u_port_a.data_q* ICGx2_ASAP7_75t_R, 410.8 ps at SS and 245.2 ps at FF, release 1.0 411.5 and 247.0 ps
   eco: clock gate of u_weight_port.beat* ICGx2_ASAP7_75t_SL, 420.3 ps at SS and 253.3 ps at FF, release 1.0 407.2 and 244.8 ps
   PASS clock arrival ss port registers: 412.6 ps over 789, reference 408.7 ps over 789, difference +3.9 ps, bound 10 ps
   PASS clock arrival ss result registers: 400.6 ps over 744, reference 401.3 ps over 744, difference -0.7 ps, bound 10 ps

Classes at 909 ps on grade-11
-----------------------------

On the final layout, with the flow's extraction and the tiles timed by
their Liberty views, and flat over both levels in the tile-position record
(``runs/tile_record_1100.csv``, sign-off's extraction):

.. code-block:: text

   crossbar, worst position (top's own timing)     +154.7 ps  r0_c1; r3_c1 +168.7
   crossbar, flat (tile-position record)           +238.7 ps  r3_c1, 463 um of path (nets 604 um)
   reduction, flat                                 +358.7 ps  r1_c0
   lockup latch to u_tile_r0_c1/scan_in            +182.1 ps
   core reset to the tiles                         +289.0 ps
   weight half select (high_phase) to row 3        +114.9 ps
   weight inputs to u_weight_port.load_low           +2.2 ps
   tok_b_ready from the masks                        -8.2 ps  the flow's extraction; sign-off met
   flat setup over both levels                      -9.3 ps  tok_b_ready, sign-off's extraction

The near-west crossbar paths are shorter than release 1.1's (r3_c1 463 um
against 647 um, +238.7 ps at 909 ps against +49.3 ps at 1.0 GHz), but not
at their Manhattan length of roughly 200 to 250 um: their bits still run
from the port register's root buffer along the south margin before they
climb the spine.

The one miss is the flat path from the masks to ``tok_b_ready``. Flat
timing counts the input and the output budget from one reference register,
whose clock path is derated late for the one and early for the other with
no credit for their common path, which takes 56 ps of the 179 ps. The cone
of five SLVT gates and its two port buffers take 133 ps. Three attempts
each gained elsewhere and left this path between -7 and -11 ps: the cone's
start registers beside it (grade-7), the readies aimed 30 ps beyond their
budget in layout (grade-8), and the start registers' far loads buffered
apart (grade-9). The top's own sign-off meets the path. It stays open in
``signoff/pending``. A probe on grade-12's final layout, with wires
estimated from placement, took the port buffer off ``tok_b_ready``: its
AOI21x1 then drove the pin in 39.2 ps with 86 ps of slew, against about
40 ps through the gate and the buffer, so the path gained about 3 ps and
no layout run was made of it.

Sign-off and CI
---------------

The whole sign-off run of grade-11's top with the two pending rows gave
SIGNOFF OPEN, 30 checks passing and the faults check open on
``flat_late_clock_1100`` alone; the run without the rows gave SIGNOFF FAIL
on that item only. The tile's whole run gave SIGNOFF PASS. Excerpts:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN mxu_1100 (not signed off): 30 passed; open: faults; not applicable: frozen, antenna, record
   SIGNOFF PASS mxu_tile_1100: 29 passed; not applicable: frozen, macros, antenna, levels, record

A fresh clone of commit 74bba1f ran CI with an empty HOME and failed the
two grade lock steps: with no lock beside the clone a lock-only run judges
nothing, and such a run fails. They now run with the design check. A fresh
clone of commit 453d4c5 then passed all 15 steps in 37 minutes, with a
sign-off run sharing the machine.

``scan_en``'s hold in capture (grade-12)
----------------------------------------

Once capture timed ``scan_en`` (run top-21, ``runs/released_fixes.rst``),
sign-off read the grade's top 4.0 ps short of hold at FF at nine scan
selects of ``u_issue``'s tag stages. Every stage holds ``scan_en`` low in
capture, so that the layouts rebuild as built, and no repair saw these
paths. grade-12 is grade-11's routed layout with one step added at the end
of the grade's ECO stage (``flow/mxu_1100/eco.tcl``): ``scan_en`` is timed
there as sign-off times it, and each buffer of its tree that drives a scan
select or clock gate enable short of the ECO's 20 ps hold margin at FF gets
BUFx2 cells in front of its input, beside it, until the estimate meets the
margin. The new nets are routed incrementally and the layout extracted
again. In the flow's extraction 41 of the 79 loads of ``load_slew64056``
and 3 of the 9 of ``rebuffer64276`` were under the margin:

.. code-block:: text

   eco: 3 buffers ahead of load_slew64056, scan_en 27.4 ps at FF in the estimate
   eco: 2 buffers ahead of rebuffer64276, scan_en 27.1 ps at FF in the estimate
   eco: scan_en in capture at FF -6.3 ps before, 32.1 ps after, 5 buffers

The route stayed clean, and every other scene's worst setup and hold on
the flow's extraction is as before the step (``reports/6_3_scan_enable.txt``
against ``reports/6_3_eco.txt``). The top has 33,578 placed cells (33,573
before). Its LEF, SDC and chains are unchanged; its Liberty views change
with the extraction. The grade's own checks (``make -k checks-1100``) gave
the figures of run top-22 again, with flat setup still -9.3 ps.

The layout was first built with the step before its comments were
reworded and a check for an empty timing report added; the rebuild from
commit 149b1dd gave the same final DEF, netlist, SPEF, LEF and chains.
Sign-off of that layout, first with the pending row of the miss still
listed, passed the slack check's every item and failed only on that row::

   fail pending/hold/capture/FF: nothing fails under the pending row mxu_1100:slack:hold/capture/FF: remove the row
   SIGNOFF FAIL mxu_1100 (not signed off): 29 passed; failed: slack; open: faults; not applicable: frozen, antenna, record

With the row removed (commit 287d325), the whole run with ``--record``
gave SIGNOFF OPEN on the flat check's planted fault alone. Capture's worst
hold at FF is +9.7 ps, on the same ring-bridge registers as in func, and
no ``scan_en`` path is among its five worst. Setup (+3.4 ps), power
(97.91 mW) and drop (1.37%) are as in run top-22. Excerpts:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 823 s
   PASS  drc          3 of 3 items passed, 2824 s
   PASS  routing      6 of 6 items passed, 3295 s
   OPEN  faults       12 of 13 items passed, 61 s
   SIGNOFF OPEN mxu_1100 (not signed off): 30 passed; open: faults; not applicable: frozen, antenna, record

Not run: the release run of release 1.2, a clean checkout's ``make
signoff`` with all five configurations followed by ``signoff run
--release`` on each, and the comparison of releases 1.0 and 1.1 rebuilt
from it with their hand-off manifests.
