Nephrite-MXU interface
======================

This is what a user sees at the ports and registers of ``mxu``. It is meant to
be complete enough to verify the block from. Widths are given for
``COLUMNS`` = 4, the value in use, with the general form where it differs.
``COLUMNS`` is set by the macro ``MXU_COLUMNS`` in ``rtl/mxu_columns.vh``, 4 by
default, which the top and every tile read; ``mxu`` has no parameter. Function
and timing behind these tables are described in the specification.

Ports of mxu
------------

All ports except the resets and the clocks are synchronous to the clock named
in the last column. Budgets count from the mean clock arrival at the block's
registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Budget (func)
     - Clock
   * - ``clk``
     - in
     - 1
     - south
     - 1.0 GHz
     -
   * - ``ring_clk``
     - in
     - 1
     - south
     - 100 MHz
     -
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous, active low
     -
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - asynchronous, active low
     -
   * - ``tok_a_valid``, ``tok_a_data``, ``tok_a_mask``, ``tok_a_tag``
     - in
     - 1, 256, 8, 8
     - south
     - 0.4 ns
     - ``clk``
   * - ``tok_a_ready``
     - out
     - 1
     - south
     - 0.3 ns
     - ``clk``
   * - ``tok_b_valid``, ``tok_b_data``, ``tok_b_mask``, ``tok_b_tag``
     - in
     - 1, 256, 8, 8
     - south
     - 0.4 ns
     - ``clk``
   * - ``tok_b_ready``
     - out
     - 1
     - south
     - 0.3 ns
     - ``clk``
   * - ``wt_valid``, ``wt_data``, ``wt_tile``, ``wt_swap``
     - in
     - 1, 64 x ``COLUMNS`` (256), 4, 1
     - south
     - 0.5 ns
     - ``clk``
   * - ``wt_ready``
     - out
     - 1
     - south
     - 0.5 ns
     - ``clk``
   * - ``res_valid``
     - out
     - 8
     - north
     - 0.4 ns
     - ``clk``
   * - ``res_tag``
     - out
     - 64
     - north
     - 0.4 ns
     - ``clk``
   * - ``res_sum``
     - out
     - 8 x 21 x ``COLUMNS`` (672)
     - north
     - 0.4 ns
     - ``clk``
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - west
     - 5 ns
     - ``ring_clk``
   * - ``ring_in_ready``
     - out
     - 1
     - west
     - 5 ns
     - ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - west
     - 5 ns
     - ``ring_clk``
   * - ``ring_out_ready``
     - in
     - 1
     - west
     - 5 ns
     - ``ring_clk``
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - south
     - static in func
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - south
     - shift mode
     - ``clk``

Bit fields of the token and result ports:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - Activation lane k of chunk c (tile column c)
     - ``tok_*_data[64c + 8k + 7 : 64c + 8k]``, signed
   * - Mask bit m
     - ``tok_*_mask[m]`` names every live segment whose map entry is m
   * - Weight w(k, j) in a weight beat
     - ``wt_data[(k*COLUMNS + j)*8 + 7 : (k*COLUMNS + j)*8]``, signed
   * - Tile index
     - ``wt_tile`` = 4r + c
   * - Slot s valid, tag
     - ``res_valid[s]``, ``res_tag[8s + 7 : 8s]``
   * - Slot s, column j sum
     - ``res_sum[(s*COLUMNS + j)*21 + 20 : (s*COLUMNS + j)*21]``, signed

Handshakes
----------

A transfer on a valid/ready port happens at a rising edge of its clock at
which valid and ready are both high. A source must hold valid and its data
until the transfer. ``tok_a_ready``, ``wt_ready`` and ``ring_in_ready`` come
from registers. ``tok_b_ready`` is combinational from ``tok_a_valid``,
``tok_a_mask`` and ``tok_b_mask`` and may change within a cycle. ``res_valid``
has no ready. ``ring_out_valid`` holds its beat until ``ring_out_ready`` is
high.

Ring beat
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:0]``
     - data
   * - ``[37:32]``
     - register address
   * - ``[38]``
     - write (1) or read (0)
   * - ``[46:39]``
     - hop count
   * - ``[47]``
     - done flag

A beat with the done flag clear and hop count zero is for this node. It is
written or read and leaves with the done flag set. A beat with the flag clear
and a nonzero count leaves with the count decremented. A beat with the flag
set leaves unchanged. A beat can leave at the ring edge after the one at which it
entered, and beats never overtake each other.

Registers
---------

Registers are 32 bits wide. Bits not listed read as zero and ignore writes.
Addresses not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``SEGMENT``
     - RW
     - 0x0
     - bit r (r = 0..3): row r is one four-tile segment; 0 gives two half-row segments
   * - 0x01
     - ``MASK_MAP``
     - RW
     - 0xFAC688
     - bits [3h+2:3h] (h = 0..7): the mask bit that names half-row h; the reset value maps half-row h to bit h
   * - 0x02
     - ``TILE_ENABLE``
     - RW
     - 0xFFFF
     - bit 4r + c: tile (r, c) is enabled
   * - 0x03
     - ``STATUS``
     - RO
     - 0x0
     - bit 0 ``busy``: a configuration write is not yet in force in the core
   * - 0x04
     - ``COUNT_A``
     - RO
     - 0
     - beats accepted at port A, modulo 2^32
   * - 0x05
     - ``COUNT_B``
     - RO
     - 0
     - beats accepted at port B, modulo 2^32
   * - 0x06
     - ``COUNT_WEIGHT``
     - RO
     - 0
     - weight beats accepted, modulo 2^32
   * - 0x07
     - ``COUNT_CONFLICT``
     - RO
     - 0
     - edges at which B was held by a collision with an accepted A beat, modulo 2^32

The configuration registers take effect in the core only through a transfer
(see the specification). A read returns the ring-side register, which can be
ahead of the core. Counter reads return the ring-side mirror, which lags the
core by at most 84 ns. The figure allows for both synchronisers resolving one
cycle late.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A and B name one live segment in one cycle
     - A is accepted; ``tok_b_ready`` is low, B holds its beat, and ``COUNT_CONFLICT`` counts the edge
   * - A and B name disjoint live segments
     - both are accepted in the same cycle and report in their own slots at the same edge
   * - A or B names a segment that is not live (all its tiles disabled)
     - no result for that segment and no collision on it; the beat is accepted and counted
   * - Two segments share one mask bit
     - a beat with that bit reports in both slots
   * - Weight write to a tile's shadow set while tokens use the tile
     - results do not change; the shadow set is not used until a swap
   * - Weight swap while tokens use the segment
     - tokens accepted at W + 2 or later (W: the swap beat's acceptance edge) use the new set, earlier ones the old
   * - Weight beat with swap followed at once by a beat for the same tile
     - the swap copies the first beat completely; the second beat's low half is not included
   * - Weight write or swap to a disabled tile
     - carried out as for an enabled tile
   * - Configuration write during traffic
     - beats accepted before the core stops accepting use the old configuration and those after it the new; no beat sees a mixture; ``busy`` stays set until the new values are in force
   * - Two configuration writes in successive ring cycles
     - the core may load the first alone and then both, never the second without the first; ``busy`` clears only when both are in force
   * - Ring write then read of one register
     - the read returns the written value (beats are handled in ring order)
   * - Counter read while the counter counts
     - a value the counter held within the 84 ns before the read (the figure allows for both synchronisers resolving one cycle late; zero is also allowed in the first 100 ns after ``ring_rst_n``)
   * - ``rst_n`` during a token, weight or configuration transfer
     - beats already accepted are dropped; no port accepts while the core is in reset; the core reloads the full configuration from the ring before its readies rise
   * - ``ring_rst_n`` during a ring beat or configuration transfer
     - beats still in the node when the reset acts, within 3 ring edges of the fall, are dropped, and until then the node passes beats as usual; the registers return to their defaults, which the core then loads
   * - ``rst_n`` between the two halves of a weight beat
     - the weights of every tile are undefined afterwards and must be reloaded (in release 1.1 they read as zero, see below)

Reset timing
------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Readies fall
     - Readies rise after release
   * - ``rst_n``
     - 4 cycles of the ring side's clock and 4 of ``clk`` (44 ns in ``func``)
     - within 3 ``clk`` edges
     - ``tok_a_ready``, ``tok_b_ready`` and ``wt_ready`` within 70 ns
   * - ``ring_rst_n``
     - 4 cycles of the ring side's clock and 4 of ``clk`` (44 ns in ``func``)
     - ``ring_in_ready`` within 3 ``ring_clk`` edges
     - ``ring_in_ready`` within 60 ns; the core readies fall for the reload of defaults and are back within 70 ns

Both clocks must run during and after either reset. In test mode the ring
side runs on ``clk``, so the minimum is 8 cycles of ``clk`` (80 ns at 10 ns).
The other bounds then count in cycles of ``clk``, with both synchronisers
resolving one cycle late as in ``func``: the counter mirror lags by at most 12
cycles, the counters and ``ACTIVE_DEFINED`` may read zero for 13 cycles after
``ring_rst_n`` rises, the token and weight readies are back within 19 cycles
after either reset rises, and ``ring_in_ready`` within 6.

Test mode
---------

With ``test_mode`` high, the ring node and the ring side of the bridge are
clocked by ``clk`` instead of ``ring_clk``, which is then ignored. The ring
ports are then synchronous to ``clk`` and behave as in functional mode, so a
tester can reach the registers at the scan clock. ``scan_en`` high turns every
register into a shift stage, and the ports' behaviour is then undefined. After ``rst_n`` software
must write and swap the weights of every tile it uses before it sends tokens.

Release 1.1
-----------

Release 1.1 keeps every port, handshake, timing and register of release 1.0
and adds one read-only register and the weight guard. What differs is
listed here, and everything else above holds for both releases.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x08
     - ``ACTIVE_DEFINED``
     - RO
     - 0x0
     - bit 4r + c: tile (r, c)'s active weight set was loaded by a swap of a
       fully written shadow set since ``rst_n``; while it is clear the tile
       adds zero to every sum

``ACTIVE_DEFINED`` is read from a mirror that lags the core by at most
84 ns, as the counters are (the figure allows for both synchronisers
resolving one cycle late), and reads zero in the first 100 ns after
``ring_rst_n``. A write to it is ignored. Software loads every tile that it
enables, reads ``ACTIVE_DEFINED`` until the bits of those tiles are set, and
only then sends tokens. For 89 ns after ``rst_n`` falls a read can still
return the bits from before the reset, so recovery code reads the register
only after that.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome in release 1.1
   * - Tokens sent after ``rst_n`` before any weight load
     - every valid slot's sum is zero, with no unknown bit, and ``ACTIVE_DEFINED`` reads zero
   * - First swap after ``rst_n``, beat accepted at W
     - tokens accepted at W + 1 or earlier get zero from the swapped tiles, tokens accepted at W + 2 or later their sums
   * - Swap of a segment in which a tile's shadow set was never written since ``rst_n``
     - that tile stays at zero and its bit clear, and its partners count
   * - ``rst_n`` alone after weights were loaded, in traffic or between the two halves of a beat
     - every tile adds zero and every bit is clear until its tile is written and swapped again
   * - ``ring_rst_n`` alone
     - the guard is unchanged; ``ACTIVE_DEFINED`` may read zero for up to 100 ns
   * - Disabled tile with defined weights
     - adds zero while disabled and its sum once enabled; its bit stays set
   * - Swap beat alone, or beats back to back
     - each tile's bit follows its own swap, as the weights do
