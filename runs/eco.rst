Release 1.1 ECO runs
=====================

The weight guard went into release 1.0's final top (the rebuild of top-15)
as a scripted ECO, ``flow/mxu_eco/eco.tcl``. Each run below reads the same
start layout and changes only what the script adds, so the runs differ only
by the script. Runs eco-1 to eco-6 were made with working copies of the
script, and eco-10 with the committed one. Figures are the flow's own timing
on its extraction, SS for setup and FF for hold, worst over the three
modes.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Route
     - Setup (ps)
     - Hold (ps)
     - Kept
   * - top-15
     - release 1.0, the start layout
     - clean
     - +13.7
     - +16.6
     - \-
   * - eco-1
     - first full script: new nets may climb over the near tiles
     - about 400 shorts on one M7 track, not closing after 16 iterations
     - \-
     - \-
     - no
   * - eco-2
     - near tiles closed to the ECO's global route, 2 um pin strip left open
     - clean
     - -11.5
     - -5.1
     - no
   * - eco-3
     - reset copy from the nearest net of the reset's buffer tree, repair
       on extracted wires with release 1.0 dont_touch
     - clean
     - +4.2
     - +15.5
     - no
   * - eco-4
     - leaf reach and chain fallback, guard flops at the weight port's
       centre, carry flops beside the weight port
     - clean
     - -114.1 before repair, -29.3 after
     - +18.0
     - no
   * - eco-5
     - every net that only gains pins keeps its wires
     - 10 to 150 markers after 60 iterations
     - \-
     - \-
     - no
   * - eco-6
     - carry flops beside each tile's enable flop, clock leaves keep their
       wires
     - 7 markers, clean after a second route
     - -3.8
     - +17.2
     - no
   * - eco-7
     - leaves chosen after placement and driving registers alone, a buffer
       for each guard bit's far loads, repair kept by misses and limits
     - clean
     - +8.1
     - +16.1
     - no
   * - eco-8
     - row 0's carry flops aimed just below the spine strip, in the south
       margin, each carry flop on its enable flop's leaf
     - clean
     - +0.5
     - +14.6
     - no
   * - eco-9
     - eco-8 with the router told to route every clock net first and to
       move its wires last
     - clean
     - +0.5
     - +14.6
     - no
   * - eco-10
     - row 0's carry flops aimed at the free rows of the south margin east
       of the spine's foot, every new flop on the nearest ungated leaf
     - clean
     - +1.1
     - +18.2
     - yes

eco-1: the global route of the ECO saw only its own nets, and sent the
long guard wires north over tile r0_c2, where M1 to M6 belong to the tile
and M7 to the buses. The detailed router could not move the bus wires that
held the one M7 track left there::

   violation type: Short
   	srcs: net:eco_guard_net_136 net:net59860
   	bbox = (132.9920, 77.4930) - (133.0240, 77.5360) on Layer M7

The ECO now closes the near tiles to its global route on every layer, apart
from a 2 um strip along their pins.

eco-2: setup failed on the reset tree, whose root net had the new reset
buffer on it and was routed anew (``u_core_reset_sync.delayed_n`` to
``u_tile_r3_c2/rst``, -11.5 ps), and hold failed where the new snapshot flops
hung on a leaf 78 ps later than the guard flops that feed them (-5.1 ps at
FF). The reset copy now comes from the nearest net of the reset's buffer
tree, and a repair on extracted wires follows the route, with every cell and
net of release 1.0 dont_touch.

eco-3 closed in the flow, but the ECO clock check found nine leaves over its
bounds, and the flat clock slew at TT was 211.9 ps: the snapshot flops had
taken leaves of the north result registers, 300 um away, because the leaves
near the bridge belonged to chains that already had their share. The flat
skew at SS was 111.9 ps. A leaf must now have a sink within reach of the
flop, and a flop whose leaf has no chain with room joins the emptiest chain
after that chain's nearest flop.

eco-4 moved the carry flops beside the weight port, where ungated leaves
are many. The long wire north then came after the carry flops, ahead of the
OR gate and the capture's AND gates, and the repair could not close it. The
carry flops went back to the rows, beside each tile's own enable flop.

eco-5 kept the wires of every net that only gained pins, to spare the clock
leaves their reroute (routed anew they moved by 10 to 20 ps). The router did
not close. Only clock leaves keep their wires now, and the stage routes up
to twice more when markers are left (eco-6 needed one more route).

eco-6 missed setup by 3.8 ps on ``u_weight_port.active_defined[15]`` to
``u_spine_row_r3.defined_product[3]``: the guard flop's own output carried
45 fF at 704 ps of slew to the bridge and the long driver. A buffer beside
each guard flop now takes its far loads. The repair was also taken back
there, because it cost 0.4 ps of setup while it cleared every slew and
capacitance limit, so it is now kept when no miss grows and one shrinks.

eco-7 (the committed script)::

   eco: fixed in place 440 clock tree cells, 1585 port registers and 16 tiles
   eco: new cells 8.2 um from their aim on average, 63.3 um at most
   eco: 24 new flops follow a flop of another leaf in their chain
   eco: new flops on 19 leaves, at most 8 a leaf
   eco: 470 nets to route, 155 with wires before, 144 of them losing a pin
   eco: 0 markers after the route
   eco: worst setup and hold slack before the repair 6.8 and 18.8 ps, limit slack share -1.150
   eco: worst setup and hold slack after the repair 8.1 and 18.8 ps, limit slack share 0.219, 0 markers

What eco-7 left open, and eco-8 to eco-10
-----------------------------------------

The ECO clock check failed its per-leaf bound on eco-7, on two small leaves
of spine row 1, which took eight new sinks each::

   leaf clknet_0_clock_branch_spine_r1_flops4_out sinks 1+8 ss 405.8 to 465.9 ps (was 449.5, +16.4)
   leaf clknet_0_clock_branch_spine_r1_flops5_out sinks 5+8 ss 408.2 to 464.0 ps (was 453.1, +10.9)

Row 0's eight carry flops had been aimed at their enable flops, in the
spine strip beside tile row 0. Release 1.0 fills that strip: in the rows
measured (20 to 24.6 um) no free run is longer than 1.24 um, and the
legalizer found room for none of the eight flops there. It keeps a
cell inside the region that it joins, so the flops went to the region's
other box, the channel 40 um north, where row 1's leaves were nearest, and
row 1's own carry flops then took row 1's other leaf.

eco-8 aimed row 0's carry flops at the top of the south margin right below
the strip, and hung every carry flop on its own enable flop's leaf. Row 0's
leaf then moved +16.6 ps, and every leaf of the south arm moved 6 to 12 ps,
those that gained no sink too. A path report of one register of each kind,
against release 1.0, put the step on one net: the south clock arm's output
(``clock_arm_south_out``) gave its loads 6 ps more delay. Its wires had
been moved at the spine's foot, the most crowded place of the die (up to
136% of the tracks near 119.7, 29.6 um in the ECO's global route), which
the new carry wires crossed. 40 clock nets had other wires than in release
1.0, about 20 of them nets that gained no sink.

eco-9 repeated eco-8 with the router told to route every net of the clock
tree first and to move its wires last. The same 40 clock nets changed and
the slack was the same to 0.1 ps, so that setting was taken out again.

eco-10 aims row 0's carry flops at the free rows of the south margin 10 um
east of the strip and 2 um below the margin's top edge, away from the foot,
and every new flop again takes the nearest ungated leaf with room. Row 0's
carry flops took the south margin's leaves, which run within 10 ps of row
0's enable leaf. The script's report::

   eco: fixed in place 440 clock tree cells, 1585 port registers and 16 tiles
   eco: new cells 6.5 um from their aim on average, 51.5 um at most (eco_guard_67)
   eco: 26 new flops follow a flop of another leaf in their chain
   eco: new flops on 20 leaves, at most 8 a leaf
   eco: 473 nets to route, 157 with wires before, 144 of them losing a pin
   eco: 0 markers after the route
   eco: worst setup and hold slack before the repair 8.2 and 18.9 ps, limit slack share -2.547
   eco: worst setup and hold slack after the repair 1.1 and 18.2 ps, limit slack share 0.220, 0 markers

Where eco-10 put the new cells (``make picture-eco-spine``, from the final
DEFs of release 1.0 and eco-10; each mark is 1.2 um wide, far wider than
its cell): red the 96 flops, orange the 200 gates, blue the 488 buffers of
the repair, over the outlines of the near tiles and the inner edges of the
far ones. The weight port's guard flops and row 0's carry flops stand in
the south margin below the spine, the other rows' carry flops beside their
enable flops in the channels between tile rows, and the repair's buffers
along the long guard wires north and in the south margin.

.. image:: mxu_eco_spine.png

The repair cleared every slew and capacitance limit at the cost of 7.1 ps
of the flow's setup slack, which the stage's rule allows (no miss grows).
The ECO clock check on eco-10 (``make check-eco-clocks``)::

   eco clocks: 96 added flops traced to their clock ports, 0 behind a clock gate, 0 untraced
   leaf clknet_leaf_3_clock_branch_south_flops5_out sinks 26+8 ss 399.2 to 456.5 ps (was 448.9, +7.6) skew 2.1 ff 242.3 to 276.6 ps (was 271.9, +4.7) skew 2.2 tt slew 27.0 ps
   PASS eco clocks: 96 added flops on 20 leaves, arrival moved 7.6 ps at most (bound 9.0), cap 8, slew limit 60.0 ps

The other leaves that gained sinks moved 1.4 to 7.4 ps at SS, with 7.8 to
31.5 ps of clock slew at TT. Release 1.0's own checks on eco-10's top, on
the flow's extraction: flat timing setup +0.7 ps at SS and hold +10.7 ps at
FF, insertion 474.6 ps and skew 81.3 ps at SS (release 1.0: 80.2 ps),
flat clock slew 31.5 ps, chain balance 0.2% and 0.3%, the four-state
benches and netlist check, and the SLVT share pass. Sign-off's own
timing on eco-10 (``--only slack``, in the working build) read setup
+14.2 ps and hold +16.4 ps, and its frozen and goals items read 784 cells
added (488 of them buffers of the repair), none moved, removed or resized,
and 4,649 nets rerouted. The tile-position record
(``runs/tile_record_eco.csv``) was written from eco-10 and sign-off's
extraction of it.

Sign-off of eco-7 (run top-16)
------------------------------

This run judged eco-7, which eco-10 replaced.


``make signoff-eco SIGNOFF_ARGS=--record`` ran in the working build of commit
65dd02a, after ``make signoff-tile`` and ``make signoff-mxu`` had given
SIGNOFF PASS for the tile and release 1.0's top there. The ECO's run::

   PASS  frozen       7 of 7 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 797 s
   PASS  slack        54 of 54 items passed, 1173 s
   PASS  drc          3 of 3 items passed, 3975 s
   PASS  mutants      2 of 2 items passed, 3985 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR faults       1 of 2 items passed, 18 s
           error eco_guard_flop_gated: the command fails without the fault: make[1]: *** [scripts/eco_checks.mk:60: check-eco-clocks] Error 1
   SIGNOFF FAIL mxu_eco (not signed off): 31 passed; failed: faults; not applicable: antenna, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0's top (top-16)
     - Release 1.1's top (top-16)
   * - Setup slack, SS (ps)
     - +18.7
     - +15.7
   * - Hold slack, FF (ps)
     - +18.9
     - +18.7
   * - Clock slew at TT (ps)
     - 28.6
     - 32.6
   * - Port skew (ps)
     - 17.5
     - 19.1
   * - Static IR drop (%)
     - 1.33
     - 1.32
   * - Cells added, moved, resized
     - \-
     - 779, 0, 0
   * - Nets rerouted
     - \-
     - 4,421

The faults check fails because the ECO clock check fails on the design
itself (the two leaves above), so its planted fault cannot show a change.
The fault's own message was seen by hand with ``make check-eco-clocks-bad``.
Both stand in ``signoff/pending``. The own checks of release 1.0 on the
changed top pass: flat timing (setup +7.7 ps at SS, hold +10.7 ps at FF,
insertion 474.2 ps, skew 80.8 ps), flat clock slew (33.8 ps), the tile
record (every position, +53.5 ps at r3_c1 the thinnest), chain balance
(0.2% and 0.3%), the four-state netlist check, the SLVT share (6.4%), the
four-state bench of the guard and the LEF check. These read the flow's
extraction, not sign-off's, apart from the tile record.
