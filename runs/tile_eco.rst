Tile ECO stage (tile-4)
=======================

The tile now has the same scripted ECO stage on its routed layout as the top.
Stage 6_3_eco reads ``6_2_route``, mends the router's markers, and then
repairs setup, hold, slew and capacitance on extracted wires with the routes
redone. The fill stage reads ``6_3_eco``. Both levels source one script,
``flow/common/eco.tcl``, after their own setup file, and the tile's stage
scripts now source ``flow/mxu_tile/setup.tcl``, which holds nothing of the
tile's own yet.

The repair is kept only where it gains. We extract the mended route before
the repair and again after it. A repair that leaves more markers, or more
negative slack or a broken slew or load limit anywhere, is taken back to the
layout from before it. Otherwise it is kept only if it lowers one of these or
the shortfall, which sums the slack short of the ECO margins over every mode
and corner and the share of the limits within 10%.
When the mended route still has markers, extraction is refused, so the
marker count alone decides, as it did at the top before. Both tile modes
hold ``scan_en`` by case analysis, so it is freed for the repair and the
limit figures, as at the top, and held again for the timing figures.

The tile's margins are 10 ps for setup and hold, the same as the repair
after the tree. The top needs 20 ps of hold margin, but sign-off's
extraction read the tile's hold within 0.3 ps of the flow's.

Run
---

The run was made on the working tree ahead of its commit, on top of commit
5a3f7be, in a copy of the build folder
(``make RESULTS=<copy> final``, then ``views`` and ``gds`` in the same
folder). The new setup file is in every
stage's stamp, so the tile reran from its floorplan. Floorplan to GDS with
the views took 255 s on 8 threads.

The route came out with no markers, and the repair found nothing below its
margins, so the stage took it back and saved the routed layout unchanged:

.. code-block:: text

   eco: 0 markers after the first mending
   eco: 0 markers after the timing repair
   eco: repair taken back, 0 markers

``reports/6_3_eco.txt`` gives each figure before and after the stage:

.. code-block:: text

   markers_before 0
   markers_after 0
   repair taken back
   func_ss setup_wns_ps 27.0 27.0
   func_ff hold_wns_ps 10.7 10.7
   shift_ff hold_wns_ps 10.7 10.7
   slew_limit_slack_share 0.396 0.396
   cap_limit_slack_share 0.871 0.871

``6_3_eco.def`` is identical to ``6_2_route.def``, and the final DEF,
netlist, SPEF, LEF and Liberty views are identical to those of the current
build. The GDS differs only in header bytes, and KLayout compares its
geometry as equal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Current build (no ECO stage)
     - tile-4 (ECO stage)
   * - Setup at SS, flow (ps)
     - +27.0
     - +27.0
   * - Hold at SS, flow (ps)
     - +29.0
     - +29.0
   * - Hold at FF, flow (ps)
     - +10.7
     - +10.7
   * - Setup at SS and hold at FF, sign-off (ps)
     - +36.6 and +10.4
     - not run, same layout
   * - Cells, routed with taps
     - 7,121
     - 7,121
   * - Utilization, routed
     - 59.6%
     - 59.6%

To see the keep branch work, we ran the stage once more on a scratch copy
of the route with a 15 ps hold margin. The repair placed 137 hold buffers
and routed clean, hold at FF went from +10.7 to +15.2 ps, setup at SS from
+27.0 to +26.9 ps, and the stage kept it. That margin is not the tile's
setting.

Not checked
-----------

Sign-off and the scan shift simulation were not run on tile-4, since its
layout and netlist are those of the signed-off tile. The top's ECO stage
now runs the common script and has not been rerun. Its rule differs from
the old one in two ways: a repair that gains nothing against the route's
own extracted figures is taken back, and the timing after the stage is read
through ``write_spef`` and ``read_spef``. Its report is now
``reports/6_3_eco.txt`` with both columns, in place of
``6_3_eco_markers.txt``. The next ``make top`` will rerun it.
