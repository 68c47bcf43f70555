Integration notes
=================

These notes are for the owner of the accelerator's top level, who places the
block, feeds its clock and power, and connects its ports to the token feeder,
the weight banks, the accumulator partition and the register ring.

Clock
-----

``clk`` enters on the south edge under the spine. Inside the block it runs
unloaded to the centre of the tile array and is balanced from there to every
flop, so the insertion delay from the ``clk`` pin to any flop is at most
590 ps at the slow corner, and the skew at most 100 ps with 5% OCV. The feeder
and accumulator partitions must be balanced to the same insertion delay, and
the port budgets below assume that they are. ``ring_clk`` is asynchronous to
``clk`` and only reaches the ring node and the ring side of the bridge, in the
west margin.

Port budgets
------------

The budgets are the time that the block's own logic may use, counted from the
mean clock arrival at the block's registers. The neighbouring partition owns
the rest of the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Inside the block
     - Left to the neighbour
   * - ``tok_*`` inputs
     - 600 ps after a 400 ps input delay
     - 400 ps
   * - ``tok_a_ready``, ``tok_b_ready``
     - 700 ps before a 300 ps output delay
     - 300 ps
   * - ``wt_*`` inputs, ``wt_ready``
     - 500 ps
     - 500 ps
   * - ``res_*``
     - 600 ps before a 400 ps output delay
     - 400 ps
   * - ``ring_*``
     - 5 ns each way at 100 MHz
     - 5 ns

``tok_b_ready`` is combinational from ``tok_a_valid`` and both masks. The
feeder must not derive ``tok_a_valid`` from ``tok_b_ready``, or a loop forms
between the two partitions. Every port is timed with a ``BUFx2_ASAP7_75t_R``
driver and a 4 fF load.

Power
-----

The block's grid ends in an M8 and M9 mesh over the whole die. The chip
connects to it only at feed pads on M9, and the block's static IR drop of 2%
in the top grid is computed with power entering there alone. The pads are
16 um squares on a 40 um grid, VDD and VSS alternating by row, so each rail
has a pad every 40 um along a row and every 80 um across rows. The M9 mesh
puts two straps of each net under every pad, and the pad is taken to contact
them along the whole length that it covers. A denser pattern only lowers the
drop. Inside each tile a further 1% is allowed, so the
whole block stays within 3% at the sustained-workload activity.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
   * - GDS of ``mxu_tile``
     - ``make gds``
   * - LEF, netlist, SPEF and Liberty at SS, TT and FF of ``mxu_tile``
     - ``make views``
   * - Scan chain definitions of ``mxu_tile``
     - ``make views``
   * - SDC of each level and mode
     - ``constraints/``
   * - GDS of ``mxu``, with the tile's layout in all sixteen places
     - ``make top-gds``
   * - LEF, netlist, SPEF and block chain definitions of ``mxu``
     - ``make top-views``
   * - Liberty of ``mxu`` at SS, TT and FF
     - ``make top-libs``

Each Liberty view is written in a session of its own with one corner's cell
and tile libraries, from the functional constraints without the port drivers.
The ring crossings inside the block are bounded by path exceptions, which a
timing model does not carry, and they do not reach a port. The reset inputs
get plain setup arcs to the clocks that they reach, in place of the 1 ns
bounds of the block's own constraints, so those bounds should be kept in the
chip's constraints.

Scan
----

The block has four scan chains, ``scan_in[k]`` to ``scan_out[k]``. Chain k
runs through the top's own chain k and then chain k of every tile. Shift runs
at up to 100 MHz with ``test_mode`` and ``scan_en`` high, and capture with
``test_mode`` high and ``scan_en`` low, on ``clk`` alone.
