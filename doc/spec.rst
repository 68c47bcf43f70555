Nephrite-MXU specification
==========================

Nephrite-MXU is the expert-segmented INT8 matrix engine of an MoE inference
accelerator. It takes two streams of token beats, sends each beat's
activations to the tiles of the segments (experts) that the beat's mask names,
multiplies them by weights that stay in the tiles, and adds the tiles' partial
sums within each segment. Results leave at a fixed latency with no
backpressure, so a neighbouring accumulator can align them by tag.

The block is hardened in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one tile,
``mxu_tile``, placed sixteen times, and a top level, ``mxu``, which holds the
operand crossbar, the segmented reduction, the ports and the register ring.
There are no memories and no macros other than the tiles.

Sizes
-----

A tile is 8 K-lanes by ``COLUMNS`` output columns. ``COLUMNS`` is the size
of the design and may be 3 to 6. It is set by the macro ``MXU_COLUMNS`` in
``rtl/mxu_columns.vh``, 4 by default, which the top and every tile read, so
that no tile is given a parameter of its own. Widths below are given at
``COLUMNS`` = 4, the value in use (see `Choice of COLUMNS`_).

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Tile
     - 32 signed 8x8 multipliers, 4 adder trees of 8 terms
   * - Peak throughput
     - 128 MACs per cycle per column, 512 at ``COLUMNS`` = 4
   * - Partial sum
     - 19 bits (8 products of magnitude at most 2^14)
   * - Half-row sum, row sum
     - 20 and 21 bits, both reported as 21
   * - Weight beat
     - 64 x ``COLUMNS`` bits, so one beat always fills one tile's shadow set
   * - Weight half
     - 32 x ``COLUMNS`` bits
   * - Result slot
     - ``COLUMNS`` sums of 21 bits, a valid bit and an 8-bit tag

Tiles, segments and slots
-------------------------

Tiles are numbered by row r (0 at the south) and column c (0 far west, 1 near
west, 2 near east, 3 far east). Tile (r, c) has index 4r + c. It always takes
64-bit chunk c of a beat (bits ``[64c+63:64c]``), so a row holds a whole
256-bit beat. Each chunk carries eight signed INT8 activations, lane k in bits
``[8k+7:8k]`` of the chunk.

A segment is a half-row of two tiles or a whole row of four, chosen for each
row by the ``SEGMENT`` register. Half-row h = 2r (tiles c = 0 and 1) or
h = 2r + 1 (tiles c = 2 and 3). A half-row segment reports in slot h. A
whole-row segment reports in slot 2r, and slot 2r + 1 then stays invalid.

The ``MASK_MAP`` register gives, for each half-row h, the mask bit m(h) that
names it, so software can place experts freely. A whole-row segment uses the
entry of its west half, m(2r). Several segments may share a mask bit, in which
case a beat with that bit goes to all of them.

A segment is *live* when at least one of its tiles is enabled in
``TILE_ENABLE``. A disabled tile contributes zero to its segment's sums,
whatever its partial-sum register holds. A segment with no enabled tile is not
live: a beat that names it produces no result for it, and it takes no part in
the collision rule below.

Token ports and the collision rule
----------------------------------

Each token port (A and B) is valid/ready. A beat is accepted at a rising edge
of ``clk`` at which both ``valid`` and ``ready`` are high. A beat carries 256
bits of activations, an 8-bit segment mask and an 8-bit tag.

Let ``used`` be the set of mask bits that name at least one live segment. A and
B collide when ``|(tok_a_mask & tok_b_mask & used)``, that is, when some live
segment is named by both masks. Port A never waits for B: ``tok_a_ready``
comes from a register and is high whenever the core is running. Port B's ready
is low in any cycle in which ``tok_a_valid`` is high and the masks collide, so
B holds its beat and takes the next free cycle:

.. code-block:: text

   tok_a_ready = run
   tok_b_ready = run & ~(tok_a_valid & collide)

``run`` is a register, low during reset and while a configuration is loaded.
``tok_b_ready`` is therefore combinational from ``tok_a_valid`` and both masks,
and the feeder must not derive ``tok_a_valid`` from ``tok_b_ready``. Because A
and B never both reach one segment in one cycle, every live segment named by an
accepted beat gets exactly one operand.

A beat that names no live segment is still accepted and counted, and produces
no result. An empty mask is legal.

Example: with all rows as half-row segments and the identity map, A with mask
``0x03`` and B with mask ``0x0C`` are both accepted in one cycle, and slots 0,
1 (from A) and 2, 3 (from B) report with their tags eight cycles later. If B's
mask is ``0x06`` instead, B's ready is low in that cycle and B is accepted in
the next cycle in which A does not collide with it.

Pipeline and latency
--------------------

Edges are counted from the acceptance edge, which is edge 1. A beat accepted at
edge n has its sums on ``res_*`` in the cycle that follows edge n + 7, and the
accumulator samples them at edge n + 8, so the latency is 8 cycles against the
limit of 10. The latency is the same for both ports and every slot, and does
not depend on traffic.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Work
   * - 1
     - top, south
     - port registers (A, B), per-tile select and valid, slot valid, source and tags
   * - 2
     - tile
     - operand register, after the spine run and the row mux
   * - 3
     - tile
     - product registers
   * - 4
     - tile
     - adder tree, partial-sum register (tile output)
   * - 5
     - top, spine at the row
     - partial-sum capture, disabled tiles forced to zero
   * - 6
     - top, spine at the row
     - half-row sums, each of two side-by-side tiles
   * - 7
     - top, spine at the row
     - slot sums, the two halves added for a whole-row segment
   * - 8
     - top, north
     - result registers, driving ``res_*``

Stage 7 was added after layout, as described under RTL changes called for by
the layout. The two cycles of margin left under the limit are kept for long
paths that later layouts may show. A stage added ahead of the multipliers must be added to the
weight path as well, so that the swap boundary below does not move. Every stage
used is recorded in this table.

Results
-------

There are eight result slots. Slot s has ``res_valid[s]``, its tag in
``res_tag[8s+7:8s]`` and its sum for column j in
``res_sum[(s*COLUMNS + j)*21 + 20 : (s*COLUMNS + j)*21]``. A slot is valid for
one cycle for each accepted beat that names its live segment. Its tag is that
beat's tag, and its sum for column j is

.. code-block:: text

   sum over enabled tiles t of the segment, over lanes k = 0..7 of
       act(t, k) * w_active(t, k, j)

where act(t, k) is lane k of the chunk that tile t takes. Arithmetic is exact
two's-complement integer with no rounding or saturation. A half-row sum is
sign-extended to 21 bits. While ``res_valid[s]`` is low, the tag and sums of
slot s hold the values of its last valid result. Before the first valid result
after a reset they are undefined. There is no backpressure: the accumulator
must take every valid slot.

Weights
-------

Each tile has two weight sets of 8 x ``COLUMNS`` signed bytes: a shadow set,
which the weight port writes, and an active set, which the multipliers use.
Weight w(k, j) for lane k and column j sits at bits ``[(k*COLUMNS + j)*8 +: 8]``
of a beat. The low half of a beat holds lanes 0 to 3 and the high half lanes 4
to 7.

The weight port is valid/ready with a beat of 64 x ``COLUMNS`` bits (256), a 4-bit tile index
``wt_tile`` and a swap flag ``wt_swap``. The beat register holds an accepted
beat for two cycles and sends its low half and then its high half over a
path of 32 x ``COLUMNS`` bits to the addressed tile, whose shadow set takes one half a cycle.
The port therefore accepts at most one beat every two cycles: ``wt_ready`` is
low in the cycle after an acceptance. Sixteen beats refill the array in 32
cycles.

For a beat accepted at edge W:

.. list-table::
   :header-rows: 1

   * - Edge
     - Work
   * - W
     - beat register loaded
   * - W + 1
     - low half written to the addressed tile's shadow set
   * - W + 2
     - high half written; the next beat may be accepted at this edge
   * - W + 3
     - if ``wt_swap`` was set: every tile of the addressed tile's segment
       copies its shadow set to its active set

Tokens accepted at edge W + 2 or later use the new weights in the swapped
segment, and tokens accepted at W + 1 or earlier use the old ones. The swap at
W + 3 copies the shadow set as it was before that edge, so the low half of a
following beat, written at the same edge, is not copied. The segment is the
one in force in the configuration at edge W + 3 (it cannot change in between,
see `Configuration transfer`_). Writes and swaps go on for disabled tiles.

A write to a shadow set never changes results. A swap in a segment that tokens
are using takes effect exactly at the boundary above, and is never partly
seen: all tiles of the segment swap at the same edge.

After ``rst_n`` the weight sets of every tile are undefined, including any
beat that was half written when the reset came. Software must write and swap
every tile that it uses before it sends tokens.

Configuration registers
-----------------------

The configuration (``SEGMENT``, ``MASK_MAP``, ``TILE_ENABLE``) lives in the
ring domain and is written over the register ring. The core works from its own
copy, which it replaces only when no beat is in flight. Register fields and
addresses are listed in the interface description.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The ring side and the core exchange configuration by a toggle handshake over
two-flop synchronisers:

1. The ring side starts a transfer when a configuration register has been
   written since the last transfer, when the core requests one, or when the
   ring side leaves reset, and no transfer is outstanding. It copies all three
   registers into a transfer register and flips its request toggle. The
   transfer register stays unchanged until the core acknowledges, so the core
   can copy it at any time in between.
2. When the core sees the synchronised request toggle change, it copies the
   transfer register into a staging register and clears ``run``. Both token
   readies and the weight ready fall after that edge.
3. The core waits seven cycles, so that every beat accepted before ``run``
   fell has passed the last stage that reads the configuration (the slot sums
   of stage 7, which read the row's whole-row bit from a copy one edge old),
   including a weight swap. The result registers of stage 8 read none.
4. The core loads the staged values into its configuration, flips its
   acknowledge toggle and sets ``run`` again, unless another request has
   arrived meanwhile, in which case it stages that one and waits again.

Every transfer carries all three registers, so a transfer is always complete.
Writes that arrive while a transfer is outstanding go out in the next one.

Software must know when new values are in force. The ``STATUS`` register's
``busy`` bit is set by every configuration write and clears only when the core
has acknowledged a transfer that carries the latest values. Software writes
the configuration, reads ``STATUS`` until ``busy`` is clear, and only then
starts tokens that need the new configuration. Tokens sent while ``busy`` is
set may be processed with the old or the new configuration, never a mixture
within one beat.

With the ring at 100 MHz, a transfer starts at most 3 ring cycles after the
write, and the core stops accepting for exactly 7 core cycles.

Counters
--------

Four 32-bit counters live in the core domain and wrap at 2^32:

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - ``COUNT_A``, ``COUNT_B``
     - beats accepted at port A or B
   * - ``COUNT_WEIGHT``
     - weight beats accepted
   * - ``COUNT_CONFLICT``
     - edges at which ``tok_a_valid``, ``tok_a_ready`` and ``tok_b_valid``
       are high and the masks collide, so B is held

They are cleared by ``rst_n`` and cannot be written. They are mirrored into the
ring domain continuously by a second toggle handshake: the core takes a
snapshot of all four, the ring side copies it into its mirror, acknowledges,
and the core takes the next. The loop keeps running through a core reset, so
the mirror shows the cleared counters soon after ``rst_n``. A ring read of a
counter returns the mirror at once, so it never waits. The value returned is
one that the counter held at some core edge in the 84 ns before the ring edge
at which the read beat is processed. The figure allows for both synchronisers
resolving one cycle late. The mirror is cleared by ``ring_rst_n``,
so in the first 100 ns after that reset ends a read may return zero instead.

Register ring
-------------

The ring runs on ``ring_clk`` and connects this block with the accelerator's
other nodes. It is valid/ready at every hop, with a registered ready, and
carries one beat per ring cycle. A beat holds a hop count, a done flag, a
write flag, an address and 32 bits of data.

The node has a two-entry buffer, so it passes one beat per cycle while the
next node takes one per cycle. A beat is acted on as it enters the buffer:

- done flag set: passed on unchanged;
- done flag clear, hop count nonzero: passed on with the count decremented;
- done flag clear, hop count zero: the beat is for this node. A write updates
  the register (writes to read-only or unmapped addresses are ignored), a read
  replaces the data field with the register's value (zero for an unmapped
  address), and in both cases the done flag is set.

Beats leave in the order they arrive, so a read after a write of the same
register returns the written value. The ring's master clears the done flag and
is responsible for the hop count.

Clocks, resets and modes
------------------------

``clk`` is the core clock (1.0 GHz). ``ring_clk`` (100 MHz) clocks only the
ring node and the ring side of the bridge, and is asynchronous to ``clk``.
Every signal between the two domains goes through a two-flop synchroniser, or
is held data qualified by a synchronised toggle.

Each reset is asynchronous at its pin and goes through a synchroniser of its
own domain. All flops use the synchronised reset synchronously, because no
ASAP7 scan flop has an asynchronous reset. The synchroniser has a tap one
stage ahead of the reset it gives the logic, and the port readies fall from
that tap, so every ready falls at least one edge before the logic is reset.
Beats accepted before the reset acts are dropped.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 4 cycles of the ring side's clock and 4 of ``clk``, with both clocks
       running
     - core pipeline, port and weight registers, result valids, counters, the
       core copy of the configuration and the core end of the configuration
       handshake
   * - ``ring_rst_n``
     - 4 cycles of the ring side's clock and 4 of ``clk``, with both clocks
       running
     - ring node buffer, configuration registers (to their defaults), counter
       mirror, the ring end of both handshakes

The ring side's clock is ``ring_clk`` in ``func`` and ``clk`` in the test
modes. In ``func`` the minimum is 4 x 10 ns + 4 x 1 ns = 44 ns. In ``shift``
and ``capture`` it is 8 cycles of ``clk``, which is 80 ns at 10 ns.

The minimum comes from the counter snapshot handshake. It is a loop of flops
in which only the ring side's mirror toggle has a reset, so the reset value
must travel once round the loop before the ring side leaves reset. Otherwise
the ring side takes an unknown snapshot toggle, and the loop keeps it
forever. We count the way round as follows:

1. The ring reset synchroniser acts within 3 ring-side edges of
   ``ring_rst_n`` falling, and the mirror toggle is cleared at the fourth.
2. The core's two-flop synchroniser passes the cleared toggle on, and the
   snapshot toggle follows it one edge later, which takes 3 edges of ``clk``.
3. The ring side's two-flop synchroniser brings the snapshot toggle back in
   2 ring-side edges. These fit inside the 3 edges that the ring reset
   synchroniser takes to release after ``ring_rst_n`` rises.

That gives 4 ring-side cycles and 3 cycles of ``clk``, and we add one cycle
of ``clk`` for the unknown phase between the clocks. The acknowledge of the
configuration handshake takes the same way round. ``rst_n`` alone needs only
its own synchroniser's 3 edges and one for the phase, but it is given the
same minimum so that one figure serves both resets, alone and together.

``rst_n`` alone. Token and weight readies fall within 3 core edges of ``rst_n``
falling, and the core pipeline is reset one edge later. While it is held, the
core's handshake flops follow the synchronised ring toggles, so that no old
request is taken as new when it ends. Its request for a transfer stands from
the start of the reset, and while the reset is held the core acknowledges
unread every transfer that reaches it. After the release it loads the first
transfer that arrives, which the ring side starts no earlier than the release,
so it carries every configuration write made before ``rst_n`` rose. The
readies then rise no later than
70 ns after ``rst_n`` rises, whatever number of transfers came before. The
figure allows for both synchronisers resolving one cycle late. The
ring side is not affected, and its registers and ``busy`` bit keep working.

``ring_rst_n`` alone. ``ring_in_ready`` falls within 3 ring edges of
``ring_rst_n`` falling, and ``ring_out_valid`` is low while the node is in
reset. The ring registers return to their defaults, and when the reset ends
the ring side starts a transfer, so the core takes the defaults by the drain
rule. ``ring_in_ready`` rises no later than 60 ns after ``ring_rst_n`` rises.
The core keeps running with its last configuration until that transfer
arrives, and its readies are back no later than 70 ns after the release.
Before the first ``ring_rst_n`` the ring outputs are undefined, so the ring
must be reset at power-up.

When both resets are low together for at least the minimum length, the
core's readies rise only once the ring side has left reset and a transfer of
the defaults has been loaded. If ``ring_rst_n`` falls only shortly before
``rst_n`` rises, the core can first load the configuration it had and then
the defaults, each by the drain rule.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held
   * - ``func``
     - ``clk`` 1.0 ns, ``ring_clk`` 10 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - ``clk`` 10 ns, ``ring_clk`` replaced by ``clk``
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - ``capture``
     - ``clk`` 10 ns, ``ring_clk`` replaced by ``clk``
     - ``test_mode`` = 1; ``scan_en`` timed as an input of ``clk``

In test mode a clock mux hands the ring flops to ``clk``, so one clock serves
every chain. Clock gates take ``scan_en`` as their test enable, so they are
transparent in shift. In capture mode the ring and core flops share one clock,
so the paths between them are real one-cycle paths, and they are timed for
setup and hold in that mode without the asynchronous bounds of ``func``.

``scan_en`` changes twice in every pattern, from shift to capture and back,
and drives the scan mux of every chain flop and the test enable of every
clock gate in both levels. Capture therefore times it as an input of ``clk``
rather than holding it, with an input delay of at most 5 ns and at least 0
against the mean clock arrival at the registers (at least 50 ps at a tile's
pin), so its whole buffer tree is timed for setup and hold at SS and FF with
the 5% OCV. The views carry its arcs, written with it free, beside the
functional arcs of every other pin.

Scan
----

Each tile has four chains of about 300 flops, balanced within 10%, each ending
in a lockup latch. The top has four chains of its own flops, balanced within
10%, with a lockup latch wherever a chain passes between the ring flops' tree
and the core tree. Block chain k runs from ``scan_in[k]`` through the top's
chain k and then chain k of every tile, in an order that follows the floorplan,
to ``scan_out[k]``. Chains are stitched after a first global placement, and the
chain definitions are handed off with the netlists.

Floorplan
---------

The outline is square. The tiles form a 4x4 array split by a vertical spine
that holds the top's logic. The spine is a channel between tiles, so it is
12 um wide like the others. West tiles are mirrored (MY), so every tile's
ports face the spine. From west to east the columns are: tile, 12 um channel,
tile, 12 um spine, tile, 12 um channel, tile. Rows are 12 um apart.

The south margin holds the port registers, the issue logic and the weight
port, the north margin holds the result registers, and the west margin holds
the ring node and the ring side of the bridge. Each spine row region sits level
with its tile row and reaches into the channels beside it.

The spine has about 770 vertical tracks on M3, M5 and M7, against about 1,300
north-south signals at row 3, so the long buses (operands, weights, results)
run on M7 over the near-tile columns, which the tiles leave free because they
route on M1 to M6 and have their supply pins on M6. A 44 um column gives about
680 M7 tracks. The buses drop into the spine through the horizontal channels
at each row.

A far tile (column 0 or 3) takes only its own 64-bit chunk of each operand
bus and the weight path, so its feeders are placed in the column channel
beside its pins rather than in the spine. Its 64 row muxes stand level with
its south pin group and one weight buffer a bit stands level with its north
pin group. Those buses run up the column channel from the south margin, where
each weight bit gets a root buffer for the channel at its foot, and only the
far tile's partial sums and a few controls cross the horizontal channels to
the spine. The near tiles get their row muxes and their weight buffers in
the spine. A first layout with every row mux and weight buffer in the spine
ended detailed routing with 2,225 violations and missed setup by 141 ps at
global route, because the spine carried all 512 operand bits and every weight
bit past each row.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derived from
   * - Tile side
     - 43.74 um
     - tile cell area with scan, port buffers and taps (about 1,100 um2) at 58% utilization
   * - Spine and channels
     - 12 um
     - the limit on channel width
   * - Margins
     - south 20 um, north 15 um, west and east to square the outline
     - port and result registers, ring node
   * - Die
     - about 246 x 246 um
     - 4 tiles and 3 channels each way, plus margins

Tile pins are all on the spine-facing edge (west on the unmirrored master), on
M4 and M6, in two groups near the edge's two ends, so that a far tile's wires
come out next to the horizontal channels.

Clock tree
----------

``clk`` enters at the south edge under the spine and runs, unloaded, to the
centre of the array. From there a balanced tree of equal arms reaches the four
rows, and branches of equal delay reach each row's four tile clock pins
through the channels. The top's own flops hang off the same tree at matching
depth. Every register then shares the path to the centre, planned at about
200 ps, so that 5% OCV costs about 35 ps of the 100 ps skew rather than 55.
Skew is the worst pair of flops at SS, the launch's late arrival against the
capture's early one, less the late minus early arrival at the pin where their
clock paths part. In the built trees they part at the trunk's centre buffer
after about 130 ps, and releases 1.0 and 1.1 miss the limit on that measure (the
README gives the figures).

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - Block clock pin to a tile's clock pin
     - 320 ps
   * - Tile clock pin to any tile flop
     - 230 ps
   * - Block clock pin to any flop
     - 590 ps
   * - Skew, tile and top nominal
     - 30 ps and 40 ps, 100 ps in all with OCV

Power grid
----------

Tiles carry M1 and M2 rails with straps on M5 and M6, and supply pins on M6.
The top carries an M8 and M9 mesh over the whole die, whose M8 straps lie above
the tiles' M6 straps and reach them through short M7 via stacks. The spine and
channels get M7 straps for the top's own cells, a pair every 4.6 um. The
top's rails reach M7 through single-cut stacks, so the spine rows, the
channels' feeders and the clock buffers need that pitch. M9 is a pair of
2 um straps every 8 um, the widest that the deck allows, so that two straps
of each net pass under every feed pad. The 3% static drop is shared,
1% inside the tile and 2% in the top's grid, at the activity of the sustained
workload and fed at the bump sites that the integration notes state.

Tile partition budgets
----------------------

The tile is timed alone with these port budgets, counted from the mean clock
arrival at its registers. They follow from the top's floorplan: an operand
leaves the south port register at edge 1 and crosses up to 300 um of spine and
channel before the tile's operand register takes it at edge 2, and a partial
sum travels at most one tile width back to the spine row.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (func)
   * - ``act_valid``, ``act_data``, ``wt_data``, ``wt_load``, ``wt_swap``
     - input, 600 ps max, 50 ps min
   * - ``enable``, ``rst``
     - input, 500 ps max, 50 ps min
   * - ``psum``
     - output, 550 ps max, 0 ps min
   * - ``scan_in``
     - input, 5 ns max in shift mode (600 ps in func, where it carries nothing)
   * - ``scan_out``
     - output, 4.5 ns max in shift mode (250 ps in func)

Each tile chain ends in a lockup latch that is open while the clock is low,
so ``scan_out`` changes at the falling edge in shift. Its budget is therefore
half a period less the latch's delay, which gives 4.5 ns at 100 MHz.

Timing views
~~~~~~~~~~~~

The top is timed with the tile's Liberty views, and the chip with the top's,
so every port arc of a view must agree with the timing of the netlist and
SPEF that are handed off with it. The views of both levels are therefore
written from sign-off's own extraction, which is also the SPEF that the
hand-off carries, and the top's views are written with the tile's views of
the same corner. ``make check-views`` times each level's hand-off netlist
with the hand-off SPEF of each corner, under the functional constraints that
the views are written from, with ideal input edges and the 4 fF output load.
An arc may differ from its view by at most 2 ps.

With the same netlist, parasitics and libraries, the view writer and the
check run the same timer, so only the reading of the tables is left:

- Setup and hold arcs are tabulated against the related and constrained
  slews. At ideal edges both are 0, which is an index of every table, so
  these arcs are read without interpolation. They agree within 0.9 ps (the
  top's setup arc of ``tok_b_mask[4]`` at SS).
- Clock-to-output and combinational arcs are tabulated against the total
  load of the output net, and the view gives each output pin the
  capacitance of the block's own wire to it (2.74 fF at the tile's
  ``psum[16]``, for example). The timer adds that capacitance to the 4 fF
  of the constraints, and the check reads the tables at the same point.
  Between load indices the delay is close to linear (3.39 to 3.36 ps/fF
  from 5.76 to 46.08 fF at ``psum[16]`` at SS), and these arcs agree within
  1.2 ps (``tok_b_ready`` of the top at TT).

Each arc is read one way or the other, so the larger figure bounds the
check, and the tolerance is that 1.2 ps rounded up to 2 ps, 0.2% of the core
period. The figures come from run top-15. A view that is written from
another extraction does not pass. The views of release 1.0, written from the
flow's extraction, read the top's hold arcs up to 13 ps optimistic against
sign-off's SPEF. The resets are left out, because their bounds are path
exceptions that a view does not carry.

Choice of COLUMNS
-----------------

The plan set ``COLUMNS`` to 4 and accepted 3 to 6 once trial synthesis had
counted cells, with about 22,000 cells per tile and 370,000 in all as the
estimate. Trial synthesis of the tile at the slow corner, before scan and
placement, gave:

.. list-table::
   :header-rows: 1

   * - ``COLUMNS``
     - Cells
     - Flops
     - Cell area (um2)
   * - 3
     - 4,799
     - 891
     - 674
   * - 4
     - 6,374
     - 1,166
     - 887
   * - 5
     - 7,739
     - 1,441
     - 1,100
   * - 6
     - 9,393
     - 1,716
     - 1,325

The estimate assumed far larger multipliers and adder trees than synthesis
builds from the ASAP7 full adders. ``COLUMNS`` = 6 came nearest the estimate,
and the design was first built at 6. The top then failed global route: each
tile had 386 pins on its spine-facing edge, against the 280 or so that the
12 um spine and channels were planned for, and the overflow in the spine
stood at 10,329 tracks after every floorplan fix. The same flow at
``COLUMNS`` = 4 overflowed by about 90 tracks. Because the channel width is a
limit and the cell counts are only an estimate, the design uses
``COLUMNS`` = 4, the plan's value. A tile then has 32 multipliers, and the
block peaks at 512 MACs per cycle, the figure that the requirements ask for.
The weight beat is 256 bits, sent as two halves of 128, the partial sums are
76 bits per tile and the result bus 672 bits. The block comes to far fewer
cells than the estimate (a tile synthesizes to 6,067 cells), and no logic is
added to close that gap.

RTL changes called for by the layout
------------------------------------

After commit 29e4188 (four columns a tile) the RTL changed once, because
sign-off of the top (run top-9) reported::

   fail setup/func/SS: -0.096194 ns (at least 0), u_spine_row_r0.captured[234]$_DFF_P_/QN
        to u_spine_row_r0.west_sum[18]$_DFF_P_/D; 161 of 12043 endpoints miss

Every failing endpoint was a spine row's sum register, behind the 21-bit sums
of four partial sums that a row formed in one cycle. Over four placements of
the same floorplan this path ranged from -43 to -204 ps at global route,
because its wires detour round the crowded spine. The half-row sums now form
stage 6 and the slot sums a new stage 7, which took one of the three spare
cycles and made the latency 8. Each adder then takes the partial sums of two
neighbouring tiles, or the two halves of one row, and no longer spans the row
in one cycle. The configuration drain stays at seven cycles, because stage 8
reads no configuration.

With this change both levels gave SIGNOFF PASS (run top-11, commit c7d60d1),
and the RTL is frozen from that commit on. Any later change needs a reason
from a report, a review or a failing test.

Release 1.1: the weight guard
-----------------------------

Everything above describes release 1.0, which stays as released. Release
1.1 changes only the top, and only as described here. The tile, the ports,
the latency and the floorplan are those of release 1.0.

In release 1.0 every tile's weight sets are undefined after ``rst_n``, and
software must write and swap each tile before it sends tokens. After a warm
reset of the core domain alone the ring configuration stays in force, so
``TILE_ENABLE`` can still name a tile whose weights were lost. That tile
then adds an undefined share into its segment's sum (X in four-state
simulation), and the accumulator partition adds it into live results.

Guard
~~~~~

In release 1.1 a tile adds zero to every sum until a swap has copied a
fully written shadow set into its active set since the last ``rst_n``. This
is the same zero that a disabled tile gives. The core keeps two bits per
tile, both cleared by the core's synchronised reset and left alone by the
ring reset. Both only rise between resets.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set at
     - Meaning
   * - ``shadow_defined[t]``
     - the edge at which the high half of a beat is written into tile t
       (W + 2 for a beat accepted at W)
     - tile t's shadow set holds a whole beat written since reset
   * - ``active_defined[t]``
     - the edge at which tile t copies its shadow set to its active set
       (W + 3), if ``shadow_defined[t]`` was set before that edge
     - tile t's active set holds defined weights

Both bits are set from the weight port's own strobe registers (``load_high``
and ``swap``), the same flops that drive the tiles' weight sets, so they
follow the swap wherever a later stage might move it. A beat that ``rst_n``
cuts after its low half leaves ``shadow_defined`` clear, and a swap of a
segment in which one tile was never written leaves that tile at zero while
its partners count.

Tile t's share of a beat's sum is zero unless the tile is enabled and its
active set was defined for that beat, with the boundary of the weights
themselves: tokens accepted at W + 1 or earlier see the old state, and
tokens accepted at W + 2 or later the new one.

Carry depth
~~~~~~~~~~~

The products of a beat accepted at edge 1 are registered at edge 3 from the
active set as it was before that edge, and the zero select feeds the capture
register at edge 5 (see `Pipeline and latency`_). In release 1.0's netlist
the path from the product registers to the capture register passes exactly
one more register, the tile's partial-sum register at edge 4. So
``active_defined`` is carried through two flops of the spine row, one
sampled with the product registers (``defined_product``) and one with the
partial-sum register (``defined_psum``), and ``defined_psum`` joins the
tile's enable ahead of the capture.

For example, take a swap beat for tile 5 accepted at W = 100, the first
since reset. The tile copies at edge 103 and ``active_defined[5]`` rises at
the same edge. A token accepted at 101 has its products registered at 103
from the old set, ``defined_product`` samples 0 at 103 and ``defined_psum``
gives 0 at 104, so the capture at 105 takes zero. A token accepted at 102
has its products registered at 104 from the new set, and the carry gives 1
at 105, so the capture at 106 takes the tile's sum.

The carry flops run on every edge, unlike the tile's gated product and
partial-sum registers. That is safe because a beat's products and partial
sum move on every edge too, with no stall between acceptance and capture.
They stand beside the tile's ``tile_enable_q`` flop in the spine row, and
one driven wire a tile brings ``active_defined`` from the weight port.
Row 0's spine strip has no free site of a flop's width (release 1.0 fills
it), so row 0's carry flops stand in the free rows of the south margin just
east of the spine's foot, about 20 um from their enable flops. The
long wire then ends at a flop. With the carry flops beside the weight port
instead, the wire came after them, ahead of the OR gate and the capture's
AND gates, and that path missed setup by 114 ps.

Register and mirror
~~~~~~~~~~~~~~~~~~~

A zeroed share still gives a wrong sum, so software must see which tiles are
guarded before it releases traffic. The sixteen ``active_defined`` bits are
read on the ring as ``ACTIVE_DEFINED`` (address 0x08, bit 4r + c for tile
(r, c)). They travel in the counter snapshot, which grows from 128 to 144
bits, and the ring side copies them into its own mirror with the counters.
A read therefore returns a value that the bits held within the counters' lag
bound, and zero in the first 100 ns after ``ring_rst_n``.

Clocking
~~~~~~~~

Every flop of the guard sits on a clock leaf with no clock gate between it
and the root. A flop on a gated leaf would miss its edges: the weight port's
beat register gate is closed while the core is in reset, so the synchronous
clear would never happen, and it opens only on acceptance, so a lone swap
beat at W would never clock W + 3. The carry flops would advance only when a
token passed. Each new flop, once placed, hangs on the ungated leaf with
room whose nearest sink stands nearest, within 45 um. Only leaves that
drive registers alone count, so that new load never delays a subtree. The
leaf keeps its wires, and only the branches to the new sinks are added,
because a leaf routed anew moved its arrival by 10 to 20 ps. A leaf takes
at most eight new sinks. The ungated leaves near the weight port and the
bridge drive 15 to 45 flops, so eight more change their own arrival by a
few ps and leave the other leaves alone. A spine row has only one to three small ungated leaves
(its ``tile_enable_q`` and ``whole_row_q`` flops). In rows 1 to 3 each
tile's carry flops stand beside its own ``tile_enable_q`` flop and share its
leaf. Row 0's carry flops, in the south margin, take that margin's ungated
leaves, which run within 10 ps of row 0's enable leaf at SS. Placed where
the router must make way at the spine's foot, they moved the south clock
arm's wires there and delayed every leaf below it by 6 to 8 ps (run
eco-8); placed 40 um north, they took row 1's small leaves and delayed them
by up to 16.4 ps (run eco-7).

Cost
~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Flops
     - Gates
   * - ``shadow_defined``, ``active_defined`` (weight port)
     - 32
     - 48, one complex gate per flop with the reset in it, and a buffer per
       tile that takes ``active_defined`` to its far loads
   * - carry and zero select (spine rows)
     - 32
     - 48, a driver for the long run north, an inverter between the carry
       flops and an OR gate ahead of each enable's existing inverter
   * - snapshot bits (bridge, core side)
     - 16
     - 18
   * - mirror (bridge, ring side)
     - 16
     - 19
   * - read of ``ACTIVE_DEFINED`` (ring node)
     - 0
     - 65, a decode of the beat, the two registers' load conditions and an
       OR into each of 32 data bits of the node's buffer
   * - reset copies
     - 0
     - 2

The ECO
~~~~~~~

Release 1.1 is made as a functional ECO on release 1.0's final top, as for
a block that the chip already holds. Release 1.0's RTL, bench and flow are
unchanged, so ``make`` still rebuilds release 1.0's routed top exactly. The
RTL and bench changes are patches in ``eco/``, which make applies to copies
under ``build/mxu_eco/src``. Synthesis of the patched RTL gives the reference
netlist of the equivalence checks and the names of the new registers, but no
cell of it is used. The layout stage (``flow/mxu_eco/eco.tcl``) reads release
1.0's final database and:

1. finds the logic that the guard joins by query (the weight port's
   ``load_high`` and ``swap`` flops, each spine row's ``tile_enable_q``
   flops, the bridge's snapshot and mirror flops and toggles, the ring
   node's buffer registers and the ring ports);
2. fixes in place every clock tree cell, the port registers and the tiles,
   and holds every other cell of release 1.0 where it is;
3. adds the cells of the table above beside the logic that they serve, as
   the gate-level form of the patched RTL, and moves the loads of each tile
   enable flop (its scan path aside) onto the new OR gate;
4. removes fill and places the new cells alone, with every cell of release
   1.0 held;
5. hangs each new flop, where it was placed, on the nearest ungated leaf of
   its clock with room, and stitches it into the top's chain that has the
   fewest new flops among those on that leaf, right after that chain's last
   flop on the leaf, so that the new shift hop launches and captures on one
   leaf. Where every chain on the leaf has its share, the flop joins the
   chain with the fewest after that chain's nearest flop, and the hold
   repair covers the hop. Each chain takes 24 of the 96 new flops;
6. reroutes incrementally only the nets whose pins changed (a clock leaf
   that only gained sinks keeps its wires, which the router extends), mends
   the router's markers, and repairs timing on extracted wires with every
   cell of release 1.0 held and dont_touch;
7. puts back every fill cell that no new cell covers, under its own name,
   and writes the chain definitions again.

The top's own scripts then fill, extract, write the GDS and the views, so
release 1.1 hands off the same set of views as release 1.0 (netlist, Liberty
at SS, TT and FF, SPEF, SDC, GDS, LEF and chain definitions). Its LEF has
release 1.0's outline and pins.

ECO targets
~~~~~~~~~~~

The ECO has its own sign-off configuration with the top's limits, and these
targets of its own, derived from the change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derived from
   * - cells added (fill aside)
     - 820
     - the 296 cells of the cost table, and up to 520 buffers of the repair
       on the nets that the new cells touch. The repair's share is not
       derived from the change but set from the first complete ECO run
       (run eco-7: 483 buffers), rounded up. It goes mostly to the sixteen
       long guard wires north and to the weight port's strobe nets, whose
       new loads stand up to 60 um from their drivers.
   * - nets rerouted
     - 4,700
     - the 470 nets whose pins change, and about nine neighbours for each
       that the router moves to make way (run eco-7: 4,421)
   * - cells moved
     - 0
     - every cell of release 1.0 is held during legalization
   * - cells resized
     - 0
     - no repair is needed at the timing of the first route (see the run record)
   * - added flops behind a clock gate
     - 0
     - the clocking rule above
   * - new sinks on one leaf
     - at most 8
     - the clocking rule above
   * - latest arrival of a leaf that gained sinks, against release 1.0
     - at most 9 ps later, at SS and at FF
     - release 1.0's flat skew at SS (81.1 ps in run top-14) leaves 18.9 ps
       of the 100 ps limit, and a move at the earliest and at the latest
       leaf could each widen it, so each leaf gets half
   * - clock slew at the sinks of those leaves, TT
     - at most 60 ps
     - the clock slew limit

Release 1.2: the 1.1 GHz grade
------------------------------

Release 1.2 is a faster grade of release 1.1's block. It has the same
function, ports, outline and abstract, and is closed with ``clk`` at 909 ps
(1.1 GHz) at SS, 0.63 V, 100 C. Releases 1.0 and 1.1 stay as released, and
``make`` still builds them as before.

.. list-table::
   :header-rows: 1

   * - Name
     - What it is
   * - ``mxu_tile_1100``
     - the grade's tile, signed off by ``signoff/mxu_tile_1100.toml`` with
       the locked limits of the same name
   * - ``mxu_1100``
     - the grade's top, signed off by ``signoff/mxu_1100.toml``, which places
       ``mxu_tile_1100``'s views in all sixteen tile places
   * - ``mxu_tile``, ``mxu``
     - the modules, whose names do not change
   * - ``clk``, ``ring_clk``, ``func``, ``shift``, ``capture``
     - the clocks and modes of release 1.0

The two grade names belong to the sign-off configurations and build folders
only. The netlists and views of the grade name the same modules as those of
release 1.0, so the chip's instance of the block does not change.

Targets
~~~~~~~

Only the core period changes. Every other limit of release 1.0 stays as it
is, in absolute terms.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Core clock ``clk`` in ``func``, SS, 0.63 V, 100 C
     - 909 ps (1.1 GHz)
   * - Clock uncertainty
     - 30 ps setup, 10 ps hold
   * - OCV
     - 5%, hold also at FF
   * - Token inputs (``tok_*``)
     - 0.4 ns input delay
   * - Weight port (``wt_*``)
     - 0.5 ns input and output delay
   * - Results (``res_*``)
     - 0.4 ns output delay
   * - Token readies (``tok_a_ready``, ``tok_b_ready``)
     - 0.3 ns output delay
   * - Ring ports
     - 5 ns each way
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
   * - Scan shift
     - 100 MHz
   * - Capture in test mode
     - ``clk`` at 10 ns, timed as in release 1.0
   * - Clock insertion, block pin to any flop
     - at most 590 ps
   * - Clock skew
     - 100 ps
   * - SLVT share
     - at most 32% of the cells of each level
   * - Static IR drop at the sustained workload
     - 1% in a tile, 2% in the top
   * - Scan chains
     - four a tile and four in the top, balanced within 10%
   * - Latency
     - 8 cycles, fixed (7.27 ns at 909 ps), against the limit of 10
   * - Throughput
     - 512 MACs per cycle with non-colliding masks
   * - Outlines
     - release 1.0's, 43.74 um square for the tile and 245.97 um square for
       the top

The port budgets stay in ns rather than scaling with the period, because
the neighbours' launch flops and the wires outside the block do not get
faster with our clock. The neighbours keep their share of each port path,
and the block gives up the whole 91 ps from its own share. For example, the
combinational path from ``tok_a_valid`` and both masks to ``tok_b_ready``
keeps 909 - 400 - 300 - 30 = 179 ps, where it had 270 ps at 1.0 GHz.

The tile's port budgets (see `Tile partition budgets`_) were checked afresh
at 909 ps against the worst flat paths across the tile boundary, by class
and tile position (tile-position record of run grade-11). With release
1.0's split, the worst crossbar path keeps +238.7 ps flat and +154.7 ps on
the top's own timing, and the worst reduction path +358.7 ps flat, while
the tile's own worst path is inside it (multiplier stage, +25.4 ps at
sign-off). Moving the split would take margin from the tile, which has the
least, for paths that do not need it, so the grade keeps release 1.0's
split and each level's sign-off sees its share. The worst flat path of the
grade lies in the top alone (see `Margins at 909 ps`_).

Drop-in terms
~~~~~~~~~~~~~

The grade goes into the chip in place of release 1.1 with no change to the
chip's floorplan or clock tree. These equal release 1.0's:

- the tile's outline and pins
- the top's outline, pins and pin order
- the tiles' places and orientations
- the mean clock arrival at the port and result registers, within 10 ps at
  SS and at FF

The last term keeps the chip's clock balance. The block's sign-off counts
the port budgets from its own mean arrival, so it cannot see a shift of the
whole block. If the grade clocked its port registers 40 ps earlier than
release 1.0, the token and weight inputs would lose 40 ps of margin in the
chip and the accumulator 40 ps of hold on ``res_*``, and the block's
sign-off would not show it. The grade's LEF of each level is checked against release 1.0's
outline and pins, and the tile-position record is measured again on the
grade's top.

Sources and flow
~~~~~~~~~~~~~~~~

The grade is built from release 1.1's sources as they are: ``rtl/`` with
``eco/rtl.patch`` and ``tb/`` with ``eco/tb.patch``. No RTL or bench change
is made for the grade, so it closes in synthesis and layout alone. The weight guard is synthesized afresh with the rest of the
top instead of being added by ECO as in release 1.1, and the pipeline is
the one in `Pipeline and latency`_.

The configuration drain stays 7 cycles, because stage 8 reads no
configuration (see `Configuration transfer`_). At 909 ps the core stops
accepting for 6.4 ns during a transfer. The reset minima are given in cycles
of each clock, so they scale with the period. In ``func`` the minimum is now
4 x 10 ns + 4 x 0.909 ns = 43.6 ns, and the 44 ns of release 1.0 still
covers it.

The grade's steps live in stage and constraint files of its own
(``flow/mxu_tile_1100``, ``flow/mxu_1100``, ``constraints/mxu_tile_1100``
and ``constraints/mxu_1100``). They run the released scripts unchanged where
those serve, and add the grade's steps after them, such as the 909 ps
constraints, operand repeaters placed by plan, buffer trees by spine row and
each lockup latch placed beside the ``scan_in`` pin that it feeds. A
released script that must change anyway is changed only where the release
run shows releases 1.0 and 1.1 rebuilt equal to their hand-off manifests,
dates aside.

Closing at 909 ps
~~~~~~~~~~~~~~~~~

At 909 ps every full-cycle path needs 91 ps more than at 1.0 GHz, and a
half-cycle path 45.5 ps. We take it from threshold voltage before cell size.
SLVT cells have the footprint of the RVT ones, so a swap costs no area,
while an upsized cell does. Vt swaps come first, and a cell is upsized only
where a swap is not enough. The tile keeps release 1.0's outline, and its
utilization is held to release 1.0's floorplan bounds.

SLVT cells are faster at FF too, so they take hold margin as well as giving
setup margin. Hold is repaired after the swaps, at both levels at FF. The
tile's hold at FF was +10.4 ps at 1.0 GHz (run top-14), the thinnest hold
margin of the block.

The 32% SLVT limit is read at each level. We plan a tile at up to 32% and
the top at up to 15%. The sixteen tiles hold about three quarters of the
block's cells, so this split gives about 28% over the block. Release 1.1
has 6.44% SLVT over the block (run top-17).

Power and IR drop
~~~~~~~~~~~~~~~~~

The plan estimated the grade from release 1.1's figures. Power at TT on
the sustained workload rises by the frequency ratio plus the leakage of the
SLVT cells: release 1.1's 89.72 mW (run top-20) becomes 98.7 mW by the
ratio alone, and about 100 mW with the leakage. The top's static drop
rises with it, from 1.33% of its 2% (VDD, run top-20) to about 1.5%. The
power grid stays as in release 1.0.

Sign-off measured the grade on the final layout (run grade-11), the top
with every tile counted at its own run's power:

.. list-table::
   :header-rows: 1

   * - Figure, TT, sustained workload
     - Release 1.1 (run top-20)
     - Release 1.2 (run grade-11)
   * - Power of the block
     - 89.72 mW
     - 97.91 mW (tile 4.25 mW each)
   * - Static IR drop, top, against 2%
     - 1.33% (VDD)
     - 1.37%
   * - Static IR drop, tile, against 1%
     - 0.26% (release 1.0's tile)
     - 0.36%

Power rose by 9.1%, close to the frequency ratio of 10%, and the top's
leakage at TT is 0.04 mW. The grid needed no change.

Margins at 909 ps
~~~~~~~~~~~~~~~~~

The plan's margins, read again from the grade's own runs. Every full-cycle
path needs 91 ps more at 909 ps than at 1.0 GHz, and a half-cycle path
45.5 ps. The trial is the first route of the top with release 1.0's stage
scripts at 909 ps (run grade-3, global route, the top's own timing) and the
tile synthesized for 909 ps (grade-1). The last column is the final
layout (grade-11, and the tile of grade-8), at sign-off where it says so.

.. list-table::
   :header-rows: 1

   * - Path, SS
     - 1.0 GHz
     - Plan at 909 ps, same layout
     - Trial at 909 ps
     - Final at 909 ps
   * - tile, multiplier stage
     - +36.6 ps (sign-off)
     - about -55 ps
     - +14.3 ps placed, +26.6 ps routed
     - +25.4 ps (sign-off)
   * - top, near-west crossbar (r3_c1)
     - +49.3 ps over 647 um (release 1.1, flat)
     - about -42 ps
     - +147.1 ps
     - +238.7 ps over 463 um (flat); +168.7 ps on the top's own timing
   * - top, core reset to the tiles
     - about +32 ps
     - about -59 ps
     - +168.7 ps
     - +289.0 ps
   * - top, weight half select to row 3
     - +21.5 ps (release 1.1, sign-off)
     - about -59 ps
     - +58.4 ps (weight bus to the tiles)
     - +114.9 ps
   * - lockup latch to ``u_tile_r0_c1/scan_in``, half cycle
     - +18.7 ps
     - about -27 ps
     - +4.6 ps
     - +182.1 ps
   * - ``tok_*`` to ``tok_b_ready``
     - 270 ps of budget
     - 179 ps of budget
     - -40.5 ps
     - met at sign-off; -8.2 ps on the flow's extraction
   * - spine rows' adders, and the inputs to the port registers
     - not named
     - not named
     - -110.7 ps (spine row 0), -41.2 ps (weight port)
     - met at sign-off; +2.2 ps (weight port) on the flow's extraction
   * - flat setup over both levels
     - +0.7 ps (release 1.1, flow's extraction)
     - about -90 ps
     - -7.5 ps (first routed top, grade-5a)
     - -9.3 ps, ``tok_b_ready`` from the masks (sign-off's extraction)

The trial showed the plan's named paths with margin once routed, and
named two classes that the plan had not: the spine rows' first-stage
adders, behind gated clock branches that arrive apart, and the inputs to
the port registers. Those and the plan's own steps closed in the layout
(runs record, 1.1 GHz grade). The flat path from the masks to
``tok_b_ready`` did not. Flat timing counts both of its budgets from one
reference register, derated late for the input and early for the output,
which takes 56 ps of the 179 ps, and its five SLVT gates and two port
buffers need 133 ps. The top's own sign-off meets it, and the miss stands
in ``signoff/pending``.
