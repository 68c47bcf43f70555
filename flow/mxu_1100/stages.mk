# The top of the 1.1 GHz grade (mxu_1100): release 1.1's RTL (release 1.0's
# with eco/rtl.patch) through release 1.0's top stages in a build folder of
# its own, with clk at 909 ps in the functional constraints and the grade's
# tile as its hardened block. Shift and capture keep release 1.0's
# constraints. Each target runs the top's own stage rules with the grade's
# folder, stage scripts, constraints and tile views.

TOP_1100 = mxu_1100
TOP_1100_RESULTS = build/$(TOP_1100)
TOP_1100_ARGS = $(TILE_1100_ARGS) TOP_RESULTS=$(TOP_1100_RESULTS) TOP_STAGES=flow/$(TOP_1100) \
    TOP_SETUP="$(COMMON) flow/mxu/setup.tcl flow/$(TOP_1100)/setup.tcl" \
    TOP_FUNC_SDC=constraints/$(TOP_1100)/func.sdc TOP_RTL="$(ECO_SYNTH_RTL)" \
    TOP_FLOORPLAN_FILES="flow/$(TOP_1100)/floorplan.tcl flow/mxu/pins.tcl flow/mxu/regions.tcl flow/common/scan_swap.tcl" \
    TILE_LEF=$(TILE_1100_RESULTS)/mxu_tile.lef TILE_SS_LIB=$(TILE_1100_RESULTS)/mxu_tile_ss.lib \
    TILE_TT_LIB=$(TILE_1100_RESULTS)/mxu_tile_tt.lib TILE_FF_LIB=$(TILE_1100_RESULTS)/mxu_tile_ff.lib \
    TILE_GDS=$(TILE_1100_RESULTS)/mxu_tile.gds TILE_CHAINS=$(TILE_1100_RESULTS)/mxu_tile_chains.txt \
    TILE_NETLIST=$(TILE_1100_RESULTS)/mxu_tile.v
TOP_1100_MAKE = $(MAKE) --no-print-directory $(TOP_1100_ARGS)

.PHONY: top-1100 top-1100-place top-1100-groute top-1100-route tile-1100-views
# The tile's views come from its own make first, since the top's rules
# would build them with release 1.0's constraints.
tile-1100-views: $(TILE_1100_PINS)
	+$(TILE_1100_MAKE) views

# through placement, with placed timing at SS and the checks of every mode
top-1100-place: tile-1100-views eco-sources
	+$(TOP_1100_MAKE) top-timing top-checks

# through global route
top-1100-groute: tile-1100-views eco-sources
	+$(TOP_1100_MAKE) top-groute

# through the routed database and its ECO
top-1100-route: tile-1100-views eco-sources
	+$(TOP_1100_MAKE) top-eco

# GDS, views, Liberty, extraction, block scan shift and picture
top-1100: tile-1100-views eco-sources
	+$(TOP_1100_MAKE) top

# Release 1.0's mean clock arrival at the gated groups of port registers,
# on its clock tree in the tree stage's estimate and on its final layout's
# extracted wires: the figures that the grade's clock-tree and ECO stages
# aim those groups at
.PHONY: clock-reference-1100
clock-reference-1100: $(TOP_RESULTS)/5_1_cts.odb $(TOP_FINAL) $(TOP_SPEF)
	@env $(TOP_STAGE_ENV) LAYOUT=$(TOP_RESULTS)/5_1_cts.odb CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) \
	    $(PNR_RUN) flow/$(TOP_1100)/clock_reference.tcl | grep '^clock reference'
	@env $(TOP_STAGE_ENV) LAYOUT=$(TOP_FINAL) SPEF=$(TOP_SPEF) CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) \
	    $(PNR_RUN) flow/$(TOP_1100)/clock_reference.tcl | grep '^clock reference'

# The whole sign-off run of each level of the grade; the top's levels check
# reads the tile's run, so it follows signoff-tile-1100.
.PHONY: signoff-tile-1100 signoff-mxu-1100
signoff-tile-1100: tile-1100 views-1100
	signoff run signoff/$(TILE_1100).toml --out build/signoff/$(TILE_1100) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-mxu-1100: top-1100 views-1100
	signoff run signoff/$(TOP_1100).toml --out build/signoff/$(TOP_1100) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Small picture of the grade's final top for runs/
.PHONY: picture-1100
picture-1100: $(TOP_1100_RESULTS)/6_final.def
	env PICTURE_DEF=$< PICTURE=runs/mxu_1100.png PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LEFS=$(TILE_1100_RESULTS)/mxu_tile.lef \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/picture.tcl > build/picture_1100.log 2>&1
