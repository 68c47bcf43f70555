Integration notes
=================

``mxu`` is a hard block of 245.97 x 245.97 um in ASAP7 that holds sixteen
``mxu_tile`` instances in a 4x4 array, split by a spine with the crossbar and
the segmented reduction. These notes are for the owner of the accelerator's
top level, who places the block, feeds its clock and power, configures it
over the register ring and tests it.

Every measured figure below comes from run top-14 (commit 2ead678), the
clean ``make signoff`` with ``--record`` in the run table.
``make integration-figures`` measures them again from the final views in
``build/`` and the sign-off outputs in ``build/signoff/``, and writes them to
text files in ``build/checks/integration/``. It fails if an input is missing
or a value cannot be read, so after a rebuild of the layout the tables here
are refreshed from its output.

Placement and pins
------------------

The block is placed unrotated, with the token, weight and clock pins on the
south edge facing the token feeder and the weight banks, the result slots on
the north edge facing the accumulator partition, and the ring on the west
edge. Positions are along the edge from the die's lower left corner, as the
block's LEF gives them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - Layers
     - Position (um)
   * - south
     - ``clk``, ``ring_clk``
     - 2
     - M3
     - 121.51 to 122.95
   * - south
     - ``rst_n``
     - 1
     - M5
     - 121.64
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 10
     - M3, M5, M7
     - 121.74 to 122.83
   * - south
     - token port A (``tok_a_*``)
     - 274
     - M3, M5, M7
     - 89.36 to 124.06
   * - south
     - token port B (``tok_b_*``)
     - 274
     - M3, M5, M7
     - 124.19 to 157.31
   * - south
     - weight port (``wt_*``)
     - 263
     - M3, M5, M7
     - 73.81 to 173.68, between the token pins
   * - north
     - results (``res_*``)
     - 744
     - M3, M5, M7
     - 73.02 to 172.88
   * - west
     - ``ring_rst_n``
     - 1
     - M4
     - 35.82
   * - west
     - ring (``ring_in_*``, ``ring_out_*``)
     - 100
     - M4, M6
     - 35.98 to 47.82

The LEF obstructs M1 to M7 over 97% of the die and M8 and M9 over 98%, so the
chip must not route any signal over the block. The only shapes that the chip
may connect to over the block are the supply straps on M9 (see `Power`_).

Clock
-----

``clk`` runs unloaded from its pin to the centre of the tile array and is
balanced from there to every flop of both levels. Every tile has a clock
buffer of its own beside its clock pin, and the tiles' clock pins see 19 to
20 ps of slew at TT. The table gives the rising arrival at the clock pins of
the 23,422 core flops, timed flat over both levels' final netlists and
parasitics in ``func``, without derating, and the latest arrival with the 5%
OCV of the constraints. The specification's limits are 590 ps insertion and
100 ps skew.

.. list-table:: Insertion of ``clk``, run top-14 (ps)
   :header-rows: 1

   * - Corner
     - Earliest
     - Mean
     - Latest
     - Latest with OCV
   * - SS
     - 389.3
     - 409.3
     - 454.5
     - 477.2
   * - TT
     - 289.5
     - 305.7
     - 334.4
     - 351.1
   * - FF
     - 232.1
     - 247.0
     - 267.6
     - 281.0

The port budgets count from the mean arrival, so the feeder and accumulator
partitions must clock their port registers at the mean. For example, if the
chip's tree reaches the block's ``clk`` pin at time T, the feeder's
registers should be clocked at T + 409.3 ps at SS and T + 247.0 ps at FF.

The block was timed with a ``BUFx2_ASAP7_75t_R`` driver on every input pin,
which gives ``clk`` an input slew of 19.9 ps at SS, 13.2 ps at TT and
9.7 ps at FF. The chip's clock driver must give an edge at least as fast, or
the insertion grows.

``ring_clk`` is asynchronous to ``clk`` and reaches only the 330 flops of the
ring node and the ring side of the bridge, in the west margin, through the
clock mux that passes it in ``func``. It needs no balancing with any other
partition.

.. list-table:: Insertion of ``ring_clk`` in ``func``, run top-14 (ps)
   :header-rows: 1

   * - Corner
     - Pin slew
     - Earliest
     - Mean
     - Latest
     - Latest with OCV
   * - SS
     - 108.9
     - 220.4
     - 223.3
     - 225.4
     - 236.7
   * - TT
     - 69.0
     - 152.7
     - 154.9
     - 156.7
     - 164.5
   * - FF
     - 47.7
     - 115.0
     - 116.9
     - 118.6
     - 124.5

Power
-----

The block's grid ends in an M8 and M9 mesh over the whole die. Its supply
pins are 31 VDD and 31 VSS straps on M9, 2 um wide, alternating at 8 um. The
chip feeds them only through pads on M9, 16 um squares on a 40 um grid
centred on the die, with VDD and VSS alternating by row, so that two straps
of each net pass under every pad. That gives 28 VDD pads and 21 VSS pads,
with the outer rows overhanging the die by 5 um. The block's drop was
computed with power entering at these pads alone, and a denser pattern only
lowers it.

The power is the sign-off's figure for the final netlists with their
parasitics at TT (0.7 V) in ``func`` at 1 GHz, on the testbench's sustained
workload. The sign-off configuration of the top names no mode or corner for
power, so these defaults apply. The activity is counted over the whole
workload run, 4,383.37 ns or 4,383 core cycles from the start of reset. That
run includes the bench's measured window from 191.5 to 4,191.5 ns, in which
the block keeps 512 MACs per cycle. Each tile is counted at its own sign-off
figure of 3.853 mW.

.. list-table:: Power at TT, run top-14 (mW)
   :header-rows: 1

   * - Part
     - Internal
     - Switching
     - Leakage
     - Total
   * - Top's own cells
     - 15.84
     - 12.58
     - 0.03
     - 28.45
   * - Sixteen tiles
     - 32.75
     - 28.81
     - 0.09
     - 61.64 (68.4%)
   * - Block
     - 48.59
     - 41.39
     - 0.12
     - 90.10

The static drop limit of 3% per rail is shared, 1% inside each tile and 2% in
the top's grid. The two drops add, because each tile's grid is fed through
the top's.

.. list-table:: Static IR drop at the sustained workload, run top-14
   :header-rows: 1

   * - Rail
     - Tile
     - Top
     - Tile plus top
     - Limit
   * - VDD
     - 0.26% (1.84 mV)
     - 1.33% (9.32 mV)
     - 1.59%
     - 3%
   * - VSS
     - 0.26% (1.83 mV)
     - 1.30% (9.13 mV)
     - 1.56%
     - 3%

Resets, configuration and weights
---------------------------------

Both resets are asynchronous and active low, and each goes through a
synchroniser of its own domain. Both clocks must run during and after either
reset. The minimum length is 4 cycles of the ring side's clock and 4 cycles
of ``clk`` (specification, section Clocks, resets and modes). The ring side's
clock is ``ring_clk`` in ``func`` and ``clk`` in the test modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Minimum reset
   * - ``func``
     - ``clk`` 1 ns, ``ring_clk`` 10 ns
     - 4 x 10 ns + 4 x 1 ns = 44 ns
   * - ``shift``, ``capture``
     - ``clk`` 10 ns for both sides
     - 8 x 10 ns = 80 ns

At power-up both resets are held low together for at least the minimum. The
ring must be reset at power-up, because its outputs are undefined before the
first ``ring_rst_n``. After the release ``ring_in_ready`` rises within 60 ns,
and the token and weight readies rise within 70 ns, once the core has loaded
the default configuration from the ring side.

The configuration (``SEGMENT``, ``MASK_MAP``, ``TILE_ENABLE``) is written
over the ring. The core takes a new configuration only between beats, by
stopping its readies for 7 core cycles. Software writes the registers, reads
``STATUS`` until ``busy`` is clear, and only then sends tokens that need the
new configuration. Register addresses and fields are in the interface
description.

After ``rst_n`` the weights of every tile are undefined, including any beat
that was half written when the reset came. Software must reload them before
the first token: one weight beat per tile, with ``wt_swap`` set on the beats
that complete a segment, so that every tile of the segment copies its shadow
set to its active set. Sixteen beats refill the array in 32 cycles.

In release 1.1 a tile whose weights were not loaded since ``rst_n`` adds
zero to every sum instead of an undefined share, and the ring register
``ACTIVE_DEFINED`` (0x08) shows which tiles are loaded. Boot code, and the
recovery after a warm reset of the core alone, loads every tile that
``TILE_ENABLE`` names, reads ``ACTIVE_DEFINED`` until those tiles' bits are
set, and only then releases traffic. For 89 ns after ``rst_n`` falls a read
can still return the bits from before the reset, so recovery code reads the
register only after that. A zeroed share still gives a wrong sum, so the
register must be checked, not only the results.

Test
----

The block has full scan through four chains, ``scan_in[k]`` to
``scan_out[k]``, which the chip connects to its tester or its own test
controller. ``test_mode`` is held high for the whole test, so the clock mux
hands the ring flops to ``clk`` and one clock serves every chain.
``ring_clk`` is then ignored and should be held low.

.. list-table::
   :header-rows: 1

   * - Step
     - ``test_mode``
     - ``scan_en``
     - Clock
   * - shift
     - 1
     - 1
     - ``clk`` at up to 100 MHz
   * - capture
     - 1
     - 0
     - ``clk`` pulses, 10 ns period

In shift the clock gates take ``scan_en`` as their test enable and are
transparent. In capture they follow their functional enables. Both resets
are ordinary inputs of ``clk`` in test mode and are held high while
shifting.

``scan_en`` is an input of ``clk`` like the other ports. The tester or the
chip's test controller may change it from 0 to 5 ns after the mean clock
arrival at the block's registers (see `Clock`_), at both its changes, and
the block's own tree then reaches every scan mux and clock gate before the
next edge. The Liberty views carry its setup and hold arcs against ``clk``,
which the chip's test-mode timing should use; they also give arcs against
``ring_clk``, which reaches the ring flops only in ``func``.

Each tile chain ends in a lockup latch that is open while ``clk`` is low, so
``scan_out`` changes after the falling edge of ``clk``, and the tester gets
4.5 ns of the second half of the cycle. Each of the top's chains passes two more lockup
latches, one from the ring flops' tree to the core tree and one before its
first tile. The scan flops have only an inverted output, so a chain inverts
once per flop. The chain definition files, which the hand-off carries, give
every flop's position and each chain's parity, and patterns must be built
from them.

Block chain k runs through the top's chain k and then chain k of all sixteen
tiles, in floorplan order. After the clock tree the top's chains are relinked
by clock leaf, and inside the top the flops follow the clock tree rather than
the placement. Balance is the longest chain over the shortest, less one,
against the specification's 10%.

.. list-table:: Scan chains, run top-14
   :header-rows: 1

   * - Chains
     - Lengths (flops)
     - Balance
   * - each tile's four
     - 291, 292, 291, 292
     - 0.3%
   * - the top's own four
     - 1,273, 1,275, 1,273, 1,275
     - 0.2%
   * - the block's four
     - 5,929, 5,947, 5,929, 5,947
     - 0.3%

Every one of the block's 23,752 flops is on a chain. The final netlists hold
207 latches that are not, listed below. Counting them, the scan ratio is
23,752 of 23,959 storage cells (99.14%).

.. list-table:: Latches left off the chains, run top-14
   :header-rows: 1

   * - Level
     - Cells
     - Count
     - Reason
   * - tile
     - ``scan_lockup_0`` to ``scan_lockup_3``
     - 4 a tile, 64 in all
     - lockup latches that hold each chain's last bit for half a cycle
   * - tile
     - clock gates ``u_gate_active``, ``u_gate_operand``, ``u_gate_product``,
       ``u_gate_psum``, ``u_gate_shadow_high``, ``u_gate_shadow_low``,
       ``u_gate_valid``
     - 7 a tile, 112 in all
     - the enable latch of a clock gate, transparent in shift and tested in
       capture through the flops that it clocks
   * - top
     - ``scan_lockup_ring_0`` to ``_3``, ``scan_lockup_core_0`` to ``_3``
     - 8
     - lockup latches between the ring and core trees and before the tiles
   * - top
     - clock gates of the token ports (2), result slots (8), spine rows (12)
       and weight port (1)
     - 23
     - as for the tile's clock gates

Ports
-----

Budgets count from the mean clock arrival at the block's registers (see
`Clock`_), and the neighbouring partition owns the rest of the period. Every
port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.

``tok_b_ready`` is combinational from ``tok_a_valid`` and both masks. The
feeder must not derive ``tok_a_valid`` from ``tok_b_ready``, or a loop forms
between the two partitions.

The slacks below come from the top's final netlist with its parasitics and
the tile's Liberty view of each corner, under the block's constraints of each
mode, as the sign-off times it. Each cell gives SS then FF. The shift and
capture modes gave the same slack for every group, so they share one column,
but for ``scan_en``, which shift holds high and capture times.

.. list-table:: Worst port slack, run top-14 (ps, SS / FF)
   :header-rows: 1

   * - Ports
     - Budget (func, test)
     - Setup, func
     - Hold, func
     - Setup, test
     - Hold, test
   * - ``tok_*`` inputs
     - 400 ps input delay
     - 26.4 / 137.2
     - 51.2 / 23.1
     - 9,026.2 / 9,137.1
     - 51.1 / 23.0
   * - ``tok_a_ready``, ``tok_b_ready``
     - 300 ps output delay
     - 26.4 / 137.2
     - 51.2 / 23.1
     - 9,026.2 / 9,137.1
     - 51.1 / 23.0
   * - ``wt_*`` inputs
     - 500 ps input delay
     - 44.5 / 255.6
     - 86.3 / 24.8
     - 9,044.0 / 9,255.1
     - 86.6 / 25.1
   * - ``wt_ready``
     - 500 ps output delay
     - 235.0 / 335.1
     - 107.4 / 55.6
     - 9,235.3 / 9,335.5
     - 107.0 / 55.1
   * - ``res_*``
     - 400 ps output delay
     - 309.9 / 443.4
     - 50.7 / 14.9
     - 9,310.2 / 9,443.8
     - 50.2 / 14.4
   * - ``ring_*`` inputs
     - 5 ns
     - 3,827.9 / 4,424.3
     - 141.1 / 60.2
     - 3,810.1 / 4,415.9
     - 112.8 / 36.9
   * - ``ring_*`` outputs
     - 5 ns
     - 4,760.9 / 4,872.1
     - 111.2 / 47.9
     - 4,730.7 / 4,849.6
     - 91.5 / 40.1
   * - ``scan_in``
     - 400 ps, 5 ns
     - 26.3 / 263.0
     - 302.2 / 185.2
     - 4,615.0 / 4,796.8
     - 90.2 / 35.3
   * - ``scan_out``
     - 100 ps, 4.5 ns
     - 151.9 / 256.5
     - 576.3 / 531.4
     - 252.3 / 356.9
     - 5,075.8 / 5,030.9
   * - ``rst_n``
     - 1 ns bound, 5 ns
     - 731.5 / 874.8
     - not timed
     - 4,659.6 / 4,825.0
     - 124.4 / 39.2
   * - ``ring_rst_n``
     - 1 ns bound, 5 ns
     - 741.5 / 880.7
     - not timed
     - 4,660.8 / 4,825.3
     - 122.1 / 40.8
   * - ``scan_en``
     - held low, 5 ns in capture
     - not timed (held low)
     - not timed (held low)
     - 3,327.2 / 4,113.0 (capture, run top-21)
     - 48.4 / 12.9 (capture, run top-21)

In ``func`` each reset pin is bounded to 1 ns into the first stage of its
synchroniser and has no hold check, because it is asynchronous. The chip's
constraints should keep these bounds, because the block's Liberty views give
the resets plain setup arcs in their place. The ring crossings inside the
block are bounded by path exceptions, which a timing model does not carry,
and they do not reach a port.

Tile positions
--------------

Each of the sixteen tile positions has a crossbar path of its own, from a
token port register in the south margin to the tile's operand register, and
a reduction path, from the tile's partial-sum register to the capture
register of its spine row. The tile-position record of run top-15 (run
record Hand-off corrections of release 1.1, section Tile-position record,
kept in ``runs/tile_record.csv``) gives the worst path of each kind at every
position, with its setup slack at SS, hold slack at FF, start and end points
and the routed length of its own wires, and every position meets timing.
The far positions (columns 0 and 3) have the longer reduction paths, up to
216 um and down to +427 ps, while in rows 1 to 3 the near positions have
the longest and slowest crossbar paths, down to +57.8 ps over 647 um at
r3_c1. These paths lie inside the block and need nothing from the chip.
Release 1.1's record, measured again on the changed top (run eco-10, kept
in ``runs/tile_record_eco.csv``), is within 10 ps of release 1.0's at every
position, with +49.3 ps at r3_c1 the thinnest.

Hand-off views
--------------

``make release`` builds every view of both levels and packages them into
``build/release/handoff``, with a manifest of every file. The table says
which target makes each one.

.. list-table::
   :header-rows: 1

   * - View
     - Made by
   * - GDS of ``mxu_tile``
     - ``make gds``
   * - LEF and netlist of ``mxu_tile``
     - ``make views``
   * - Scan chain definitions of ``mxu_tile``
     - ``make views``
   * - SDC of each level and mode
     - ``constraints/``
   * - GDS of ``mxu``, with the tile's layout in all sixteen places
     - ``make top-gds``
   * - LEF, netlist and block chain definitions of ``mxu``
     - ``make top-views``
   * - SPEF of both levels at SS, TT and FF
     - ``make extraction``
   * - Liberty of both levels at SS, TT and FF
     - ``make views-tile``, ``make views-mxu``

The SPEF is sign-off's own extraction of each level, from a run of its
parasitics check alone, and the Liberty views are written from that SPEF,
so that a timing run on the views sees the same wires as one on the netlist
and SPEF. Each Liberty view is written in a session of its own with one
corner's cell libraries, the top's with the tile's view of that corner,
from the functional constraints without the port drivers. An output pin of
a view carries the capacitance of the block's own wire to it, which the
chip's timer adds to the load of the net that the pin drives.

The 1.1 GHz grade
-----------------

Release 1.2 is a faster grade of release 1.1's block, closed with ``clk`` at
909 ps (1.1 GHz) at SS (specification, section Release 1.2: the 1.1 GHz
grade). Its function, ports, pins, registers, resets and boot sequence are
those of release 1.1, so the placement, power feed, test connections and
software steps above apply to it unchanged. The measured figures above are
those of releases 1.0 and 1.1, not of the grade.

The chip changes only the views. The modules keep their names (``mxu`` and
``mxu_tile``), so the chip's instance and netlist reference stay as they
are, and the grade's views take the place of release 1.1's:

.. list-table::
   :header-rows: 1

   * - View
     - Grade
   * - LEF of both levels
     - release 1.0's outline, pins and pin order
   * - Liberty of both levels
     - SS, TT and FF, written from the 909 ps functional constraints
   * - Netlists and SPEF of both levels
     - SPEF at SS, TT and FF
   * - SDC
     - ``func`` at 909 ps, ``shift`` and ``capture`` as in release 1.0
   * - Scan chain definitions
     - the tile's chains and the block's chains
   * - GDS
     - the grade's top, with the grade's tile in all sixteen places

The LEF, Liberty, SDC and chain views are committed in
``views/mxu_tile_1100/`` and ``views/mxu_1100/``. The grade's hand-off
folder carries all of them with the GDS, netlists and SPEF, and a manifest
of every file, as for the earlier releases.

The feeder, the weight banks and the accumulator partition share the
balanced clock with the block, so they must close at 909 ps too. The port
budgets are unchanged in ns (see `Ports`_), because the neighbours' launch
flops and wires do not get faster with the clock. Each neighbour keeps its
share of every port path, and the block takes the 91 ps that the period
loses from its own share.

The mean clock arrival at the block's port and result registers is kept
within 10 ps of release 1.0's at SS and at FF, so the chip's clock balance
holds. The feeder and accumulator clock their port registers as they do for
release 1.0 (see `Clock`_), and the chip's clock tree needs no change for
the grade. ``ring_clk`` stays at 100 MHz and needs no balancing.

The reset minimum is 4 cycles of the ring side's clock and 4 of ``clk``, so
in ``func`` it falls to 4 x 10 ns + 4 x 0.909 ns = 43.6 ns, and a reset of
44 ns, as for release 1.0, still covers it. A configuration load stops the
readies for 7 core cycles, 6.4 ns at 909 ps. Scan shift at up to 100 MHz
and capture pulses at 10 ns are as for release 1.0.
