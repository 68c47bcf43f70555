Runs on the released design: COLUMNS, scan_en and skew with OCV
================================================================

Run top-21 rebuilt every release in one working build and signed all five
configurations off whole with ``make signoff SIGNOFF_ARGS=--record``, after
three changes to the released design. Release 1.1's top was signed off a
second time after its views were corrected (below). Figures are sign-off's
unless a line says the flow's extraction.

COLUMNS at the tiles
--------------------

``rtl/mxu.v`` instantiated the sixteen tiles without a parameter override,
so each was built at its own default of four columns whatever the top's
``COLUMNS``. At six columns the tile's ``wt_data`` took the low 128 bits of
each 192-bit weight half and its 76-bit ``psum`` drove only part of its
114-bit slice, so columns 4 and 5 of every slot read zero. The top now
passes ``COLUMNS`` to every tile.

The new bench, ``tb/mxu_columns_tb.sv``, loads one nonzero weight byte at a
time into all sixteen tiles and sends one activation lane at a time:

.. list-table::
   :header-rows: 1

   * - RTL
     - Columns
     - Result
   * - current
     - 6, 5, 4, 3
     - pass: 36,864, 25,600, 16,384 and 9,216 sums checked
   * - as released
     - 6
     - fail: ``tile 8 (r2 c0) w(0,4), lane 0: slot 4 column 4 sum 0, expected -2176``
   * - as released
     - 4
     - pass

Synthesis of the top with the tile as a cell of its Liberty refused the
override (``'mxu_tile' has no parameter 'COLUMNS' that can be set``). With
the tile's text, or only its ports, among the sources it took the cell in
place of the text, but gave another netlist: 14,933 cells against the
released 14,981, the same with the released ``mxu.v``, while an unrelated
extra module changed nothing. A new netlist would mean new layouts of every
release, so the layouts are synthesized from the top's text as released
(``eco/columns.patch`` taken out of a copy). ``make check-columns-equiv``
then proves the current RTL at four columns equal to each release's netlist,
with the tile a box at its pins:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Verdict
     - Time
   * - release 1.0, synthesized
     - equivalent
     - 4 s
   * - release 1.0, final
     - equivalent
     - 8 s
   * - release 1.1, final
     - equivalent
     - 9 s
   * - release 1.2, final
     - equivalent
     - 13 s
   * - release 1.0, final, against release 1.1's RTL (planted)
     - different
     - 22 s

The final netlists' chains reach the tiles through the top's flops, so the
tiles' ``scan_in`` pins are tied low on both sides there, with ``scan_en``
held low.

Every release rebuilt exactly. Against the hand-off manifests:

.. list-table::
   :header-rows: 1

   * - Release
     - Final netlist
     - LEF and chains
   * - 1.0, tile and top
     - equal
     - equal to ``views/``
   * - 1.1, top
     - equal
     - equal to ``views/mxu_eco``
   * - 1.2, tile and top
     - equal
     - equal to ``views/mxu_1100``

scan_en
-------

Every mode held ``scan_en`` by case analysis, so its tree was never timed
and the views gave it no arc. Capture now times it as an input of ``clk``,
with an input delay of at most 5 ns and at least 0 against the mean clock
arrival (50 ps at a tile). The views take its arcs from a second model
written with it free in the same session, and every other arc from the
functional model.

The first rebuild read the new capture constraints in the top's clock
tree, repair and ECO stages. Its chains, relinked by clock leaf, then
differed from release 1.0's (``u_ring_bridge.tile_enable[10]`` where
``segment[0]`` stood), so the tree had come out otherwise. The stages now
hold ``scan_en`` in capture as when the layouts were built
(``SDC_SCAN_ENABLE_HELD``), and the tree and placement then matched a
rebuild of the released scripts line for line. Sign-off reads the new
constraints::

   mxu_tile setup/capture/SS 4.2459 ns (at least 0), scan_en to shadow_high[71]$_DFF_P_/SE
   mxu setup/capture/SS 3.3267 ns (at least 0), scan_en to u_tile_r3_c0/scan_en
   mxu hold/capture/FF 0.012896 ns (at least 0), scan_en to u_spine_row_r0.tile_enable_q[2]$_DFF_P_/SE
   mxu_eco hold/capture/FF 0.003617 ns (at least 0), scan_en to u_issue.tag_a_stage[7][5]$_DFF_P_/SE
   mxu_1100 hold/capture/FF -0.003995 ns (at least 0), scan_en to u_issue.tag_a_stage[3][6]$_DFF_P_/SE; 9 of 18878 endpoints miss, by 0.0262 ns in all

On the grade, ``scan_en`` leaves the port's buffer and one BUFx24 and
reaches ``u_issue.tag_a_stage[3][6]`` at 286.8 ps at FF, counted from the
mean arrival (235.7 ps), while that flop's clock, on a south branch that the
grade delays to meet release 1.0's arrival, comes at 277.6 ps and needs
13.2 ps of uncertainty and hold. The miss is on the pending list.

The router's timer warns that a view's ``scan_en`` pin, tied in func and
shift, may hide gates inside the model (STA-3793). The placed top's own
constraint check accepts that warning only for the scan_en pins of all
sixteen block instances.

Skew with OCV
-------------

The flat check took skew as the spread of nominal arrivals. The new check
builds the clock tree of every flop on ``clk`` from the timer's rising
arrival paths and takes the worst pair: the launch's late arrival, the
capture's early one, less the late minus early arrival where the two paths
part.

.. list-table::
   :header-rows: 1

   * - Release
     - SS, sign-off's extraction
     - SS, flow's
     - FF, sign-off's
     - Nominal spread at SS
   * - 1.0
     - 109.1 ps
     - 107.5 ps
     - 60.4 ps
     - 80.8 ps
   * - 1.1
     - 110.5 ps
     - 108.7 ps
     - 64.1 ps
     - 82.0 ps
   * - 1.2
     - 86.9 ps
     - 89.3 ps
     - 58.4 ps
     - 64.7 ps

Release 1.0's worst pair::

   func skew clk ss: late launch u_spine_row_r1.west_sum[82]$_DFF_P_/CLK, early capture u_tile_r3_c2/op_valid$_SDFF_PP0_/CLK, parting at clock_trunk_centre/Y with 13.1 ps credited

The paths part at the trunk's centre buffer after 131 ps of nominal delay,
not the 200 ps that the plan counted, so the OCV acts on about 320 ps on
each side. With 20% derates in place of 5% (the planted fault) the check
reads 199.8 ps. Releases 1.0 and 1.1 are on the pending list; their layouts
stay as released.

Release 1.1's Liberty views
---------------------------

The view environment of release 1.1's top carried the stages' two corners,
so all three Liberty views were written with the slow corner's delays (the
fast view said 0.63 V and 100 C), and its constraints, which source release
1.0's, brought back the port drivers. The first view check of release 1.1
failed at SS with 6,192 of 6,728 arcs over 2 ps (``res_sum[0]`` clock to
output 593.6 ps in the view, 606.3 ps measured); with one corner a session
and no drivers all three corners pass with none over.

Sign-off, run top-21
--------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Open
     - Setup, hold (ps)
   * - ``mxu_tile``
     - OPEN
     - design, mutants, gatesim, power, ir ('tool:')
     - +36.6 SS, +10.4 FF
   * - ``mxu_tile_1100``
     - OPEN
     - design, mutants, gatesim, power, ir ('tool:')
     - +25.4 SS, +10.3 FF
   * - ``mxu``
     - OPEN
     - levels (the tile's run), faults (skew)
     - +18.7 SS, +12.9 FF
   * - ``mxu_eco``
     - OPEN (second run)
     - levels (the tile's run), faults (skew)
     - +14.2 SS, +3.6 FF (capture)
   * - ``mxu_1100``
     - FAIL, then OPEN in a second run once the miss was listed
     - slack (``scan_en`` hold in capture, -4.0 ps at FF, on the pending list since), levels, faults (flat check)
     - +3.4 SS; -4.0 FF (capture), +9.7 FF (func)

The tiles' five open checks all stop on the same line::

   error synth/build: the bench does not build: %Error-PINNOTFOUND: rtl/mxu.v:377:10: Parameter not found: 'COLUMNS'

The tops' power and drop now leave the tiles out, since a tile's share
comes from its own run: release 1.0's top reads 28.5 mW and 1.27%, against
90.1 mW and 1.33% in top-20 on the same layout. The gate-level bench of
every tile netlist under the released text passed all 46 runs, and fails
on a netlist whose two-input ANDs are ORs.

Release 1.1's first run in top-21 failed its rebuilt check alone: its views
were corrected while it started. Its second run is the one above.

Not done: a release run from a clean checkout, ``signoff run --release``
(which the open rows refuse), the GDS compared with the released ones with
their dates left out (the old files are gone), any own stand-in for the
tiles' power, drop and mutants, and a new clock stage for the tops' skew.
