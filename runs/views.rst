Hand-off views and the view check (views-1)
===========================================

We packaged the hand-off views of both levels from the build of commit
0783ae5 (run top-12) and checked every port arc of the six Liberty views
against the timing of the extracted netlists. The views in ``views/`` come
from that build and must be made again from the final build
(``make views-update``) before they are committed.

Release
-------

``make release`` writes both levels' GDS, LEF, Liberty at SS, TT and FF,
netlists, SPEF at each corner, the SDC of every mode and the scan chain
definitions into ``build/release/handoff``, with ``manifest.csv``. The SPEF
of each corner is sign-off's extraction of the level. Its SS, TT and FF
files are byte for byte the same, because the kit has one set of extraction
rules, and they differ from the flow's own SPEF:

.. list-table::
   :header-rows: 1

   * - Level
     - Flow SPEF
     - Sign-off SPEF
   * - ``mxu_tile``
     - 5.8 pF, 1,921 kohm
     - 5.2 pF, 1,961 kohm
   * - ``mxu``
     - 109.0 pF, 18,601 kohm
     - 102.3 pF, 18,866 kohm

The SDC files in ``constraints/`` source the sign-off command's helper for
the port budgets, which the chip's flow does not have. The released SDC is
written from each level's final database with that helper's result in place
(each budget's reference pin), so it stands alone. The tile's comes from its
final stage, the top's from ``scripts/release_sdc.tcl``.

The working tree held tile changes that were not yet committed, whose new
ECO stage would have rebuilt the tile, so this run kept the built files as
they were:

.. code-block:: text

   make -o build/mxu_tile/6_final.odb -o build/mxu/6_final.odb ... THREADS=4 release
   make ... views-update
   manifest: 25 files of mxu_tile and mxu in build/release/handoff/manifest.csv
   make: Nothing to be done for 'release'.

The second line is a repeated ``make release``. ``signoff run --only
rebuilt`` passed at both levels against the new ``[[rebuilt]]`` entries (7
and 8 views).

View check
----------

``make check-views`` times each level's sign-off netlist with sign-off's
SPEF of the corner under the functional constraints without port drivers,
with zero input arrivals and no uncertainty, as the views are written. Check
arcs keep the 5% derates and delay arcs leave them out, which is how the
view writer treats them. Every arc of the view is looked up at ideal input
edges and the 4 fF load.

.. list-table:: Worst difference, view less netlist (ps)
   :header-rows: 1

   * - Level, corner
     - Setup
     - Hold
     - Clock to output
     - tok_b_ready
     - Arcs
   * - ``mxu_tile`` SS
     - +4.2
     - +3.8
     - +10.2
     - none
     - 1,128
   * - ``mxu_tile`` TT
     - -2.7
     - +2.5
     - +6.4
     - none
     - 1,128
   * - ``mxu_tile`` FF
     - -1.8
     - +1.9
     - +4.1
     - none
     - 1,128
   * - ``mxu`` SS
     - +12.1
     - -11.0
     - -12.2
     - -4.2
     - 6,720
   * - ``mxu`` TT
     - +9.3
     - -11.0
     - -9.4
     - -3.3
     - 6,720
   * - ``mxu`` FF
     - +8.0
     - -10.1
     - -8.4
     - -2.7
     - 6,720

Every corner passed at 15 ps. Each view's arcs and the netlist's arcs
matched one for one, apart from ``rst_n`` and ``ring_rst_n``, which are not
compared. A first run measured the top's inputs against ``clk`` alone and
found the 16 arcs of ``scan_in`` to ``ring_clk`` missing, because the top's
chains pass the ring flops. Inputs are now timed against every clock.

Timed at SS with the flow's SPEF instead, the check arcs agree within 0.8 ps and
the clock-to-output arcs read up to 10.8 ps low in the view, which is the
load interpolation. The rest of the differences above is the change of
extractor. At the top it is one-sided: the views give the hold arcs about
5 ps less than sign-off's wires (11 ps at ``tok_b_mask[1]``) and the
clock-to-output arcs about 4 ps less, so timing from the top's views reads
hold and output paths slightly optimistic. The top's own hold at FF signed
off at +0.8 ps on its own extraction, so this matters to the chip owner's
margins, not to the block's sign-off.

``make check-views-bad`` moves the rising setup arc of ``act_valid`` in a
copy of the tile's SS view by 60 ps, and the check fails on that arc alone:

.. code-block:: text

   over: setup act_valid to clk rise, view 149.65, netlist 89.49, allowed 15.00 ps
   view check mxu_tile SS, edited: FAIL, 1128 arcs, 1 over the tolerance

Not checked: the clock tree arcs and the minimum period of the views, the
shift and capture modes, and the arcs at slews and loads other than those
of the constraints.

Run top-14
----------

The views of run top-14 (commit 2ead678), with the new clock tree of the
top, passed at every corner too (``make check-views`` in that run's
checkout). The largest differences, view less netlist:

.. code-block:: text

   view check mxu SS: hold 1724 arcs, worst -13.02 ps at tok_a_mask[2] fall
   view check mxu SS: clock_to_out_max 1602 arcs, worst -11.10 ps at wt_ready rise
   view check mxu_tile SS: clock_to_out_max 160 arcs, worst +10.00 ps at psum[11] fall
   PASS: view check

The committed views in ``views/`` come from that build, and both sign-off
runs of top-14 compared them with the ones just built (``rebuilt``, 7 and
8 items).

With ``FINAL_VIEWS=flow`` the check reads the flow's netlists and SPEF, from
which the views are written. On the build of top-12 the top's setup and hold
arcs then agreed within 0.6 ps. This is the form that sign-off's faults
check runs, since its copies leave out the sign-off folders (fault
``view_arc_shift``).
