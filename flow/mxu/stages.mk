# Stages of the top level (mxu) through placement, with the tile as a
# hardened block read from its LEF and its Liberty at SS

TOP = mxu
TOP_RESULTS = build/$(TOP)
TOP_LOGS = $(TOP_RESULTS)/logs
TOP_STAGES = flow/$(TOP)
TOP_FUNC_SDC = constraints/$(TOP)/func.sdc
TOP_SHIFT_SDC = constraints/$(TOP)/shift.sdc
TOP_CAPTURE_SDC = constraints/$(TOP)/capture.sdc
TOP_SETUP = $(COMMON) $(TOP_STAGES)/setup.tcl

TILE_LEF = build/mxu_tile/mxu_tile.lef
TILE_SS_LIB = build/mxu_tile/mxu_tile_ss.lib
TILE_CHAINS = build/mxu_tile/mxu_tile_chains.txt
TILE_NETLIST = build/mxu_tile/mxu_tile.v
TOP_LIBS = $(SS_LIBS) $(TILE_SS_LIB)
TOP_LEFS = $(CELL_LEFS) $(TILE_LEF)

.PHONY: top top-synth top-floorplan top-pdn top-scan top-place top-timing top-picture top-checks
top: top-timing top-picture top-checks

# tool run of the top with its log
define top_logged
	@mkdir -p $(TOP_LOGS)
	@echo "$(TOP) $(2)"
	@$(1) > $(TOP_LOGS)/$(2).log 2>&1 || { tail -40 $(TOP_LOGS)/$(2).log; exit 1; }
endef

# Every layout stage of the top reads the tile by its views, routes signals
# up to M7 and leaves M8 and M9 to the supply mesh.
TOP_MAX_ROUTING_LAYER = M7
TOP_PLACE_PADDING = 1
# A far tile's row muxes and weight buffers stand in the column channel
# beside it, this far (um) from its south and north ends.
TOP_FAR_SOUTH_REACH = 16
TOP_FAR_NORTH_REACH = 14
TOP_ENV = DESIGN=$(TOP) RESULTS=$(TOP_RESULTS) LIB_FILES="$(TOP_LIBS)" CELL_LEFS="$(TOP_LEFS)" \
    MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) PLACE_PADDING=$(TOP_PLACE_PADDING) \
    FAR_SOUTH_REACH=$(TOP_FAR_SOUTH_REACH) FAR_NORTH_REACH=$(TOP_FAR_NORTH_REACH)
TOP_LAYOUT_SETTINGS = $(LAYOUT_SETTINGS) $(TOP_MAX_ROUTING_LAYER) $(TOP_PLACE_PADDING) $(TOP_FAR_SOUTH_REACH) $(TOP_FAR_NORTH_REACH)

# Synthesis, with the tile as a cell of its Liberty. It gets 170 ps of setup
# margin on clk beyond the 30 ps of uncertainty, for the wires across the
# array that it cannot see. Without it the placed top missed by about 240 ps,
# on the weight bus to row 3 and in the adders of the spine rows.
TOP_RTL = rtl/cell_clock_gate.v rtl/cell_clock_mux.v rtl/cell_sync.v rtl/mxu_reset_sync.v \
    rtl/mxu_token_port.v rtl/mxu_issue.v rtl/mxu_weight_port.v rtl/mxu_spine_row.v rtl/mxu_result.v \
    rtl/mxu_counters.v rtl/mxu_ring_node.v rtl/mxu_ring_bridge.v rtl/mxu.v
TOP_RESET_INPUTS = rst_n ring_rst_n
TOP_NETLIST = $(TOP_RESULTS)/synth/$(TOP).v

# The top's text, and the folder of the column count's macro beside it with
# the headers there
TOP_SYNTH_RTL = $(TOP_RTL)
top_synth_include = $(patsubst %/,%,$(dir $(filter %/mxu.v,$(1))))
top_synth_headers = $(addprefix $(call top_synth_include,$(1))/,$(RTL_HEADER_NAMES))
TOP_WIRE_MARGIN = 170
TOP_SYNTH_SETTINGS = $(SYNTH_VERSION) $(THREADS) $(COLUMNS) $(SYNTH_EFFORT) $(DONT_USE_CELLS) $(TOP_RESET_INPUTS) $(TOP_WIRE_MARGIN)
# synthesis environment of a top: its RTL files and its result folder
top_synth_env = DESIGN=$(TOP) SYNTH_DIR=$(2) SYNTH_LIBS="$(TOP_LIBS)" CELL_LEFS="$(TOP_LEFS)" \
    RTL_FILES="$(1)" RTL_INCLUDE_DIRS="$(call top_synth_include,$(1))" SDC_FILE=$(TOP_FUNC_SDC) \
    SIGNOFF_SDC_DIR=/opt/signoff SYNTH_EFFORT=$(SYNTH_EFFORT) \
    COLUMNS=$(COLUMNS) RESET_INPUTS="$(TOP_RESET_INPUTS)" SDC_WIRE_MARGIN=$(TOP_WIRE_MARGIN)
TOP_SYNTH_ENV = $(call top_synth_env,$(TOP_SYNTH_RTL),$(TOP_RESULTS)/synth)

top-synth: $(TOP_NETLIST)
$(TOP_RESULTS)/1_synth.sha: FORCE $(TOP_SYNTH_RTL) $(TILE_SS_LIB) $(TILE_LEF)
	$(call stamp,$(TOP_SYNTH_RTL) $(call top_synth_headers,$(TOP_SYNTH_RTL)) $(TOP_FUNC_SDC) tools/synth.tcl $(PLATFORM_FILES) $(TILE_SS_LIB) $(TILE_LEF),$(TOP_SYNTH_SETTINGS))
$(TOP_NETLIST): $(TOP_RESULTS)/1_synth.sha
	$(call top_logged,env $(TOP_SYNTH_ENV) $(SYNTH_RUN),1_synth)
	@cat $(TOP_RESULTS)/synth/reports/summary.txt

# Floorplan: tile array, pins, regions and the scan flop swap
TOP_FLOORPLAN_FILES = $(TOP_STAGES)/floorplan.tcl $(TOP_STAGES)/pins.tcl $(TOP_STAGES)/regions.tcl flow/common/scan_swap.tcl
TOP_REGION_UTILIZATION = 0.6
TOP_FLOORPLAN_SETTINGS = $(TOP_LAYOUT_SETTINGS) $(SCAN_ENABLE) $(TAP_CELL) $(TAP_DISTANCE) $(TIE_LOW_CELL) $(MIN_ROUTING_LAYER) \
    $(TOP_REGION_UTILIZATION)

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
$(TOP_RESULTS)/2_floorplan.sha: FORCE $(TOP_NETLIST)
	$(call stamp,$(TOP_NETLIST) $(TOP_SETUP) $(TOP_FLOORPLAN_FILES) $(TILE_LEF) $(PLATFORM_FILES),$(TOP_FLOORPLAN_SETTINGS))
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/2_floorplan.sha
	$(call top_logged,env $(TOP_ENV) NETLIST=$(TOP_NETLIST) REGION_UTILIZATION=$(TOP_REGION_UTILIZATION) \
	    $(PNR_RUN) $(TOP_STAGES)/floorplan.tcl,2_floorplan)
	@grep -E '^(die|channels|region|south|north|west)' $(TOP_LOGS)/2_floorplan.log

# Power grid: the top's mesh, joined to the tiles' supply straps
TOP_TILE_SUPPLY_LAYER = $(SUPPLY_PIN_LAYER)

top-pdn: $(TOP_RESULTS)/3_pdn.odb
$(TOP_RESULTS)/3_pdn.sha: FORCE $(TOP_RESULTS)/2_floorplan.odb
	$(call stamp,$(TOP_RESULTS)/2_floorplan.odb $(TOP_SETUP) $(TOP_STAGES)/pdn.tcl $(TOP_LIBS),$(TOP_LAYOUT_SETTINGS) $(TOP_TILE_SUPPLY_LAYER))
$(TOP_RESULTS)/3_pdn.odb: $(TOP_RESULTS)/3_pdn.sha
	$(call top_logged,env $(TOP_ENV) TILE_SUPPLY_LAYER=$(TOP_TILE_SUPPLY_LAYER) $(PNR_RUN) $(TOP_STAGES)/pdn.tcl,3_pdn)

# Placement: global, then scan stitching, repair and legal placement
TOP_PLACE_DENSITY = 0.6
TOP_PLACE_SETTINGS = $(TOP_LAYOUT_SETTINGS) $(TOP_PLACE_DENSITY) $(MIN_ROUTING_LAYER)

$(TOP_RESULTS)/4_1_global.sha: FORCE $(TOP_RESULTS)/3_pdn.odb
	$(call stamp,$(TOP_RESULTS)/3_pdn.odb $(TOP_FUNC_SDC) $(TOP_SETUP) $(TOP_STAGES)/global_place.tcl $(TOP_LIBS),$(TOP_PLACE_SETTINGS))
$(TOP_RESULTS)/4_1_global.odb: $(TOP_RESULTS)/4_1_global.sha
	$(call top_logged,env $(TOP_ENV) SDC_FILE=$(TOP_FUNC_SDC) PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	    $(PNR_RUN) $(TOP_STAGES)/global_place.tcl,4_1_global)

# Four chains of the top's flops by location, each through the ring flops, a
# lockup latch, the core flops and a second lockup latch into its tiles. The
# clock tree stage orders each chain's core flops by clock leaf and writes
# the final chain file.
TOP_PLACED_CHAINS = $(TOP_RESULTS)/$(TOP)_chains_placed.txt
TOP_CHAINS = $(TOP_RESULTS)/$(TOP)_chains.txt
TOP_SCAN_SETTINGS = $(TOP_LAYOUT_SETTINGS) $(SCAN_CHAINS) $(SCAN_FLOPS) $(LOCKUP_CELL) $(SCAN_STRIP_HEIGHT)

top-scan: $(TOP_RESULTS)/4_2_scan.odb
$(TOP_RESULTS)/4_2_scan.sha: FORCE $(TOP_RESULTS)/4_1_global.odb
	$(call stamp,$(TOP_RESULTS)/4_1_global.odb $(TOP_SETUP) flow/common/scan_stitch.tcl $(TOP_STAGES)/scan.tcl $(TOP_LIBS),$(TOP_SCAN_SETTINGS))
$(TOP_RESULTS)/4_2_scan.odb: $(TOP_RESULTS)/4_2_scan.sha
	$(call top_logged,env $(TOP_ENV) CHAIN_FILE=$(TOP_PLACED_CHAINS) $(PNR_RUN) $(TOP_STAGES)/scan.tcl,4_2_scan)
	@grep '^scan chain' $(TOP_LOGS)/4_2_scan.log
$(TOP_PLACED_CHAINS): $(TOP_RESULTS)/4_2_scan.odb

top-place: $(TOP_RESULTS)/4_3_place.odb
TOP_BUS_BUFFER = BUFx6f_ASAP7_75t_L
TOP_LONG_WIRE_LAYERS = M6 M7
$(TOP_RESULTS)/4_3_place.sha: FORCE $(TOP_RESULTS)/4_2_scan.odb
	$(call stamp,$(TOP_RESULTS)/4_2_scan.odb $(TOP_FUNC_SDC) $(TOP_SETUP) $(TOP_STAGES)/detail_place.tcl $(TOP_STAGES)/buses.tcl $(TOP_LIBS),$(TOP_PLACE_SETTINGS) $(SCAN_ENABLE) $(TOP_BUS_BUFFER) $(TOP_LONG_WIRE_LAYERS) $(TAP_CELL) $(PORT_BUFFER_CELL))
$(TOP_RESULTS)/4_3_place.odb: $(TOP_RESULTS)/4_3_place.sha
	$(call top_logged,env $(TOP_ENV) SDC_FILE=$(TOP_FUNC_SDC) BUS_BUFFER=$(TOP_BUS_BUFFER) \
	    LONG_WIRE_LAYERS="$(TOP_LONG_WIRE_LAYERS)" $(PNR_RUN) $(TOP_STAGES)/detail_place.tcl,4_3_place)
	@grep -E '^(weight bus|routing only)' $(TOP_LOGS)/4_3_place.log
$(TOP_RESULTS)/4_3_place.def: $(TOP_RESULTS)/4_3_place.odb

# Placed timing at SS with ideal clocks, worst paths by group, and the
# share of each region that its cells take
TOP_SETUP_GOAL = -50
TOP_TIMING = $(TOP_RESULTS)/reports/4_place_timing.txt

top-timing: $(TOP_TIMING)
$(TOP_RESULTS)/4_timing.sha: FORCE $(TOP_RESULTS)/4_3_place.odb
	$(call stamp,$(TOP_RESULTS)/4_3_place.odb $(TOP_FUNC_SDC) $(TOP_SETUP) $(TOP_STAGES)/report_timing.tcl $(TOP_LIBS),$(TOP_LAYOUT_SETTINGS) $(TOP_SETUP_GOAL) $(TOP_LONG_WIRE_LAYERS))
$(TOP_TIMING): $(TOP_RESULTS)/4_timing.sha
	$(call top_logged,env $(TOP_ENV) SDC_FILE=$(TOP_FUNC_SDC) SETUP_GOAL=$(TOP_SETUP_GOAL) REPORT=$@ LONG_WIRE_LAYERS="$(TOP_LONG_WIRE_LAYERS)" \
	    $(PNR_RUN) $(TOP_STAGES)/report_timing.tcl,4_timing)
	@grep -E '^(setup|hold|tns|group|cells|die|region)' $@

# Picture of the placed top, drawn by OpenROAD from the DEF
OPENROAD ?= openroad
TOP_PICTURE = $(TOP_RESULTS)/placed.png

top-picture: $(TOP_PICTURE)
$(TOP_PICTURE): $(TOP_RESULTS)/4_3_place.def $(TOP_STAGES)/picture.tcl
	$(call top_logged,env QT_QPA_PLATFORM=offscreen CELL_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< PICTURE=$@ \
	    $(OPENROAD) -exit -no_splash $(TOP_STAGES)/picture.tcl,4_picture)

# Constraints of every mode, macros and supplies, held on the placed top
TOP_CHECK_ENV = $(TOP_ENV) STAGE=4_3_place LEGAL=1
top-checks: $(TOP_RESULTS)/4_3_place.odb
	$(call top_logged,env $(TOP_CHECK_ENV) MODE=func SDC_FILE=$(TOP_FUNC_SDC) $(PNR_RUN) flow/common/checks.tcl,checks_func)
	$(call top_logged,env $(TOP_CHECK_ENV) MODE=shift SDC_FILE=$(TOP_SHIFT_SDC) $(PNR_RUN) flow/common/checks.tcl,checks_shift)
	$(call top_logged,env $(TOP_CHECK_ENV) MODE=capture SDC_FILE=$(TOP_CAPTURE_SDC) $(PNR_RUN) flow/common/checks.tcl,checks_capture)
	@grep -h -E '^(check|PASS|FAIL)' $(TOP_LOGS)/checks_func.log $(TOP_LOGS)/checks_shift.log $(TOP_LOGS)/checks_capture.log

# Every stage from the clock tree on times the three modes at SS and FF,
# with the tile's own Liberty at each corner. The stages hold scan_en low in
# capture as well, as when the released layouts were built, and sign-off
# times it there.
TILE_FF_LIB = build/mxu_tile/mxu_tile_ff.lib
TOP_MODE_ENV = MODES="func shift capture" SDC_FUNC=$(TOP_FUNC_SDC) SDC_SHIFT=$(TOP_SHIFT_SDC) \
    SDC_CAPTURE=$(TOP_CAPTURE_SDC) CORNERS="ss ff" LIB_FILES_SS="$(SS_LIBS) $(TILE_SS_LIB)" \
    LIB_FILES_FF="$(FF_LIBS) $(TILE_FF_LIB)" SDC_SCAN_ENABLE_HELD=1
TOP_MODE_FILES = $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_CAPTURE_SDC) $(TOP_SETUP) flow/common/reports.tcl \
    $(TOP_LIBS) $(FF_LIBS) $(TILE_FF_LIB) $(TILE_LEF)
TOP_STAGE_ENV = $(TOP_ENV) $(TOP_MODE_ENV)

# Clock tree: trunk, row taps and tile branches by script, leaf trees by the
# tree builder. The top's registers are aimed at the tiles' pins plus the
# tile's own insertion at SS, which its clock report gives as 161 to 199 ps.
TILE_CLOCK_INSERTION = 180
CLOCK_BRANCH_BUFFER = BUFx8_ASAP7_75t_L
CLOCK_PAD_BUFFER = BUFx4_ASAP7_75t_L
CLOCK_SLICE_WIDTH = 50
TILE_PIN_LIMIT = 300
# Each tile's own clock buffer is centred this far (um) outside the tile's
# edge at its clock pin, just past the 1.08 um that the regions keep clear.
CLOCK_TILE_BUFFER = BUFx4_ASAP7_75t_L
CLOCK_TILE_BUFFER_GAP = 1.6
# one pad buffer's delay at SS (ps), as measured on the tiles' branches,
# the first padding step
CLOCK_PAD_STEP = 40
TOP_CTS_SETTINGS = $(TOP_LAYOUT_SETTINGS) $(CTS_SETTINGS) $(TILE_CLOCK_INSERTION) $(CLOCK_BRANCH_BUFFER) $(CLOCK_PAD_BUFFER) \
    $(CLOCK_SLICE_WIDTH) $(TILE_PIN_LIMIT) $(CLOCK_TILE_BUFFER) $(CLOCK_TILE_BUFFER_GAP) $(CLOCK_PAD_STEP) $(SCAN_FLOPS) $(SCAN_STRIP_HEIGHT)

top-cts: $(TOP_RESULTS)/5_1_cts.odb
$(TOP_RESULTS)/5_1_cts.sha: FORCE $(TOP_RESULTS)/4_3_place.odb $(VIEWS)
	$(call stamp,$(TOP_RESULTS)/4_3_place.odb $(TOP_PLACED_CHAINS) $(TOP_MODE_FILES) $(TOP_STAGES)/clock_tree.tcl flow/common/scan_stitch.tcl,$(TOP_CTS_SETTINGS))
$(TOP_RESULTS)/5_1_cts.odb: $(TOP_RESULTS)/5_1_cts.sha
	$(call top_logged,env $(TOP_STAGE_ENV) TILE_CLOCK_INSERTION=$(TILE_CLOCK_INSERTION) \
	    CLOCK_BRANCH_BUFFER=$(CLOCK_BRANCH_BUFFER) CLOCK_PAD_BUFFER=$(CLOCK_PAD_BUFFER) CLOCK_SLICE_WIDTH=$(CLOCK_SLICE_WIDTH) TILE_PIN_LIMIT=$(TILE_PIN_LIMIT) \
	    CLOCK_TILE_BUFFER=$(CLOCK_TILE_BUFFER) CLOCK_TILE_BUFFER_GAP=$(CLOCK_TILE_BUFFER_GAP) CLOCK_PAD_STEP=$(CLOCK_PAD_STEP) \
	    PLACED_CHAIN_FILE=$(TOP_PLACED_CHAINS) CHAIN_FILE=$(TOP_CHAINS) $(PNR_RUN) $(TOP_STAGES)/clock_tree.tcl,5_1_cts)
	@grep '^scan chain' $(TOP_LOGS)/5_1_cts.log
	@grep '^clock tree' $(TOP_LOGS)/5_1_cts.log
	@grep -E '(func|shift)_(ss|ff) (derated_insertion_max|derated_tile_pin_max|nominal_skew)' $(TOP_RESULTS)/reports/5_1_clock.txt
$(TOP_CHAINS): $(TOP_RESULTS)/5_1_cts.odb

# Repair of setup and hold after the tree, in every mode at both corners
TOP_REPAIR_SETTINGS = $(TOP_LAYOUT_SETTINGS) $(REPAIR_SETTINGS) $(TOP_LONG_WIRE_LAYERS)

top-repair: $(TOP_RESULTS)/5_2_repair.odb
$(TOP_RESULTS)/5_2_repair.sha: FORCE $(TOP_RESULTS)/5_1_cts.odb
	$(call stamp,$(TOP_RESULTS)/5_1_cts.odb $(TOP_MODE_FILES) $(TOP_STAGES)/repair.tcl,$(TOP_REPAIR_SETTINGS))
$(TOP_RESULTS)/5_2_repair.odb: $(TOP_RESULTS)/5_2_repair.sha
	$(call top_logged,env $(TOP_STAGE_ENV) LONG_WIRE_LAYERS="$(TOP_LONG_WIRE_LAYERS)" $(PNR_RUN) $(TOP_STAGES)/repair.tcl,5_2_repair)
	@grep -E '_(wns|tns)_ps|utilization' $(TOP_RESULTS)/reports/5_2_repair.txt

# Global route, judged by its overflow, with a repair on its wires. Clocks
# route on M4 and above. Each layer's adjustment is the share of its tracks
# that global routing leaves to pin access and the detailed router. None is
# kept back: the row channels beside the near tiles hold no cells and need
# every track for the far tiles' wires, and at 0.5 to 0.2 the placed top
# overflowed six times as much (172,700 against 27,500 at placement).
TOP_LAYER_ADJUSTMENTS = M2 0 M3 0 M4 0 M5 0 M6 0 M7 0
TOP_SPINE_EDGE_STRIP = 3
TOP_GROUTE_SETTINGS = $(TOP_LAYOUT_SETTINGS) $(REPAIR_SETTINGS) $(MIN_CLOCK_LAYER) $(TOP_LAYER_ADJUSTMENTS) $(TOP_SPINE_EDGE_STRIP)

top-groute: $(TOP_RESULTS)/6_1_groute.odb
$(TOP_RESULTS)/6_1_groute.sha: FORCE $(TOP_RESULTS)/5_2_repair.odb
	$(call stamp,$(TOP_RESULTS)/5_2_repair.odb $(TOP_MODE_FILES) $(TOP_STAGES)/global_route.tcl,$(TOP_GROUTE_SETTINGS))
$(TOP_RESULTS)/6_1_groute.odb: $(TOP_RESULTS)/6_1_groute.sha
	$(call top_logged,env $(TOP_STAGE_ENV) LAYER_ADJUSTMENTS="$(TOP_LAYER_ADJUSTMENTS)" SPINE_EDGE_STRIP=$(TOP_SPINE_EDGE_STRIP) \
	    $(PNR_RUN) $(TOP_STAGES)/global_route.tcl,6_1_groute)
	@grep -E 'func_(ss|ff) (setup|hold)_wns' $(TOP_RESULTS)/reports/6_1_groute.txt

# Detailed route with the router's thread count
top-route: $(TOP_RESULTS)/6_2_route.odb
$(TOP_RESULTS)/6_2_route.sha: FORCE $(TOP_RESULTS)/6_1_groute.odb
	$(call stamp,$(TOP_RESULTS)/6_1_groute.odb $(TOP_MODE_FILES) $(TOP_STAGES)/detail_route.tcl,$(ROUTE_SETTINGS) $(TOP_MAX_ROUTING_LAYER))
$(TOP_RESULTS)/6_2_route.odb: $(TOP_RESULTS)/6_2_route.sha
	$(call top_logged,env $(TOP_STAGE_ENV) $(PNR_RUN_WITH) $(ROUTE_THREADS) $(TOP_STAGES)/detail_route.tcl,6_2_route)
	@grep -E 'Total number of violations|DRC' $(TOP_LOGS)/6_2_route.log | tail -2

# Scripted ECO on the routed top: markers mended, timing repaired on
# extracted wires. Its markers and timing are in reports/6_3_eco.txt. The
# hold margin is 20 ps: with 10, sign-off's own extraction read one scan
# path 9 ps worse than the flow and failed hold by 2 ps at FF.
TOP_ECO_SETUP_MARGIN = 10
TOP_ECO_HOLD_MARGIN = 20
top-eco: $(TOP_RESULTS)/6_3_eco.odb
$(TOP_RESULTS)/6_3_eco.sha: FORCE $(TOP_RESULTS)/6_2_route.odb
	$(call stamp,$(TOP_RESULTS)/6_2_route.odb $(TOP_MODE_FILES) flow/common/eco.tcl $(TOP_STAGES)/eco.tcl $(ROUTE_MEND_TCL) $(RCX_RULES),$(ROUTE_SETTINGS) $(TOP_MAX_ROUTING_LAYER) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(SCAN_ENABLE))
$(TOP_RESULTS)/6_3_eco.odb: $(TOP_RESULTS)/6_3_eco.sha
	$(call top_logged,env $(TOP_STAGE_ENV) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	    $(PNR_RUN_WITH) $(ROUTE_THREADS) $(TOP_STAGES)/eco.tcl,6_3_eco)
	@grep -E '^eco:' $(TOP_LOGS)/6_3_eco.log

# Fill, final database and netlist
TOP_FINAL = $(TOP_RESULTS)/6_final.odb
top-final: $(TOP_FINAL)
$(TOP_RESULTS)/6_final.sha: FORCE $(TOP_RESULTS)/6_3_eco.odb
	$(call stamp,$(TOP_RESULTS)/6_3_eco.odb $(TOP_SETUP) $(TOP_STAGES)/final.tcl,$(TOP_LAYOUT_SETTINGS) $(FILL_CELLS))
$(TOP_FINAL): $(TOP_RESULTS)/6_final.sha
	$(call top_logged,env $(TOP_STAGE_ENV) $(PNR_RUN) $(TOP_STAGES)/final.tcl,6_final)
$(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/$(TOP).v: $(TOP_FINAL)

# SPEF and timing on extracted wires
TOP_SPEF = $(TOP_RESULTS)/$(TOP).spef
top-report: $(TOP_SPEF)
$(TOP_RESULTS)/6_report.sha: FORCE $(TOP_FINAL)
	$(call stamp,$(TOP_FINAL) $(TOP_MODE_FILES) $(TOP_STAGES)/report.tcl $(RCX_RULES),$(TOP_LAYOUT_SETTINGS))
$(TOP_SPEF): $(TOP_RESULTS)/6_report.sha
	$(call top_logged,env $(TOP_STAGE_ENV) $(PNR_RUN) $(TOP_STAGES)/report.tcl,6_report)
	@grep -E 'func_(ss|ff) (setup|hold)_wns|utilization' $(TOP_RESULTS)/reports/6_final.txt

# GDS of the top with the tile's layout merged in place of its abstract
TOP_GDS = $(TOP_RESULTS)/$(TOP).gds
TILE_GDS = build/mxu_tile/mxu_tile.gds
TOP_GDS_ARGS = --tech $(LAYER_MAP) --lef "$(TECH_LEF) $(TOP_LEFS)" --gds "$(CELL_GDS) $(TILE_GDS)" --top $(TOP)

top-gds: $(TOP_GDS)
$(TOP_RESULTS)/7_gds.sha: FORCE $(TOP_FINAL) $(TILE_GDS)
	$(call stamp,$(TOP_RESULTS)/6_final.def $(TILE_GDS) scripts/def_to_gds.py $(LAYER_MAP) $(TECH_LEF) $(TOP_LEFS) $(CELL_GDS),$(KLAYOUT_PYTHON))
$(TOP_GDS): $(TOP_RESULTS)/7_gds.sha
	$(call top_logged,$(KLAYOUT_PYTHON) scripts/def_to_gds.py $(TOP_RESULTS)/6_final.def $@ $(TOP_GDS_ARGS),7_gds)
	@grep '^def_to_gds' $(TOP_LOGS)/7_gds.log

# Views of the top: LEF abstract, and the block's scan chains through the
# top's flops and every tile. The final netlist and SPEF come with the final
# stage.
TOP_VIEW_ENV = $(TOP_ENV) STAGE=6_final
TOP_BLOCK_CHAINS = $(TOP_RESULTS)/$(TOP)_block_chains.txt
TOP_VIEWS = $(TOP_RESULTS)/$(TOP).lef $(TOP_BLOCK_CHAINS) $(TOP_RESULTS)/$(TOP).v $(TOP_RESULTS)/$(TOP).spef

top-views: $(TOP_VIEWS)
$(TOP_RESULTS)/7_views.sha: FORCE $(TOP_FINAL)
	$(call stamp,$(TOP_FINAL) $(TOP_SETUP) flow/common/abstract.tcl $(TOP_STAGES)/chains.tcl $(TOP_CHAINS) $(TILE_CHAINS),$(TOP_LAYOUT_SETTINGS) $(EDGE_DETAIL))
$(TOP_RESULTS)/$(TOP).lef: $(TOP_RESULTS)/7_views.sha
	$(call top_logged,env $(TOP_VIEW_ENV) SDC_FILE=$(TOP_FUNC_SDC) VIEW=lef OUTPUT=$@ $(PNR_RUN) flow/common/abstract.tcl,7_lef)
	@grep '^abstract' $(TOP_LOGS)/7_lef.log
$(TOP_BLOCK_CHAINS): $(TOP_RESULTS)/7_views.sha
	$(call top_logged,env $(TOP_VIEW_ENV) TOP_CHAINS=$(TOP_CHAINS) TILE_CHAINS=$(TILE_CHAINS) OUTPUT=$@ \
	    $(PNR_RUN) $(TOP_STAGES)/chains.tcl,7_chains)
	@grep '^block chain' $(TOP_LOGS)/7_chains.log | cut -c1-60

# Liberty of the top at SS, TT and FF for chip integration, each corner in a
# session of its own with the tile's view of that corner. With several
# corners loaded, the fast view would get the slow clock-to-output.
TILE_TT_LIB = build/mxu_tile/mxu_tile_tt.lib
TOP_LIB_VIEWS = $(TOP_RESULTS)/$(TOP)_ss.lib $(TOP_RESULTS)/$(TOP)_tt.lib $(TOP_RESULTS)/$(TOP)_ff.lib
TOP_LIB_ENV = $(TOP_VIEW_ENV) SDC_FILE=$(TOP_FUNC_SDC) SPEF=$(TOP_SPEF) VIEW=lib

top-libs: $(TOP_LIB_VIEWS)
$(TOP_RESULTS)/7_libs.sha: FORCE $(TOP_FINAL) $(TOP_SPEF) $(TILE_SS_LIB) $(TILE_TT_LIB) $(TILE_FF_LIB)
	$(call stamp,$(TOP_FINAL) $(TOP_SPEF) $(TOP_SETUP) $(TOP_FUNC_SDC) flow/common/abstract.tcl $(SS_LIBS) $(TT_LIBS) $(FF_LIBS) \
	    $(TILE_SS_LIB) $(TILE_TT_LIB) $(TILE_FF_LIB),$(TOP_LAYOUT_SETTINGS))
$(TOP_RESULTS)/$(TOP)_ss.lib: $(TOP_RESULTS)/7_libs.sha
	$(call top_logged,env $(TOP_LIB_ENV) LIB_FILES="$(SS_LIBS) $(TILE_SS_LIB)" OUTPUT=$@ $(PNR_RUN) flow/common/abstract.tcl,7_lib_ss)
$(TOP_RESULTS)/$(TOP)_tt.lib: $(TOP_RESULTS)/7_libs.sha
	$(call top_logged,env $(TOP_LIB_ENV) LIB_FILES="$(TT_LIBS) $(TILE_TT_LIB)" OUTPUT=$@ $(PNR_RUN) flow/common/abstract.tcl,7_lib_tt)
$(TOP_RESULTS)/$(TOP)_ff.lib: $(TOP_RESULTS)/7_libs.sha
	$(call top_logged,env $(TOP_LIB_ENV) LIB_FILES="$(FF_LIBS) $(TILE_FF_LIB)" OUTPUT=$@ $(PNR_RUN) flow/common/abstract.tcl,7_lib_ff)

# Scan shift through the block's four chains: the top's final netlist with
# the tile's in all sixteen places, in test mode. The broken run exchanges the
# scan inputs of a top flop and a tile flop and must fail at its checks.
TOP_SCAN_SHIFT_DIR = $(TOP_RESULTS)/scan_shift
TOP_SCAN_SHIFT_INPUTS = $(TOP_RESULTS)/$(TOP).v $(TILE_NETLIST) $(TOP_BLOCK_CHAINS)
TOP_SCAN_SHIFT_ARGS = $(TOP_SCAN_SHIFT_INPUTS) --top $(TOP) --models $(CELL_MODELS) \
    --tie test_mode=1 --tie rst_n=1 --tie ring_rst_n=1

.PHONY: top-scan-shift top-scan-shift-broken
top-scan-shift: $(TOP_SCAN_SHIFT_DIR)/passed
$(TOP_SCAN_SHIFT_DIR)/passed: $(TOP_SCAN_SHIFT_INPUTS) scripts/scan_shift.py
	python3 scripts/scan_shift.py $(TOP_SCAN_SHIFT_ARGS) $(TOP_SCAN_SHIFT_DIR)
	$(call top_logged,$(GATE_SIM_RUN) $(TOP_SCAN_SHIFT_DIR)/files.f --top scan_shift_tb,scan_shift)
	@grep '^scan_shift' $(TOP_LOGS)/scan_shift.log
	@touch $@

top-scan-shift-broken: $(TOP_SCAN_SHIFT_INPUTS) scripts/scan_shift.py
	@mkdir -p $(TOP_LOGS)
	python3 scripts/scan_shift.py $(TOP_SCAN_SHIFT_ARGS) $(TOP_SCAN_SHIFT_DIR)_broken --swap 0:500 1:3000
	@if $(GATE_SIM_RUN) $(TOP_SCAN_SHIFT_DIR)_broken/files.f --top scan_shift_tb > $(TOP_LOGS)/scan_shift_broken.log 2>&1; then \
	    echo "FAIL: the block shift test passed on a broken chain"; exit 1; fi
	@grep -q 'scan_shift: FAIL' $(TOP_LOGS)/scan_shift_broken.log || { \
	    tail -20 $(TOP_LOGS)/scan_shift_broken.log; echo "FAIL: the broken run ended before its checks"; exit 1; }
	@grep '^scan_shift' $(TOP_LOGS)/scan_shift_broken.log
	@echo "PASS: the block shift test fails on the broken chain"

# Picture of the routed top
TOP_ROUTED_PICTURE = $(TOP_RESULTS)/routed.png
$(TOP_ROUTED_PICTURE): $(TOP_RESULTS)/6_final.def $(TOP_STAGES)/picture.tcl
	$(call top_logged,env QT_QPA_PLATFORM=offscreen CELL_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< PICTURE=$@ \
	    $(OPENROAD) -exit -no_splash $(TOP_STAGES)/picture.tcl,7_picture)

.PHONY: top-cts top-repair top-groute top-route top-eco top-final top-report top-gds top-views top-libs signoff-mxu signoff
top: top-gds top-views top-libs top-scan-shift $(TOP_ROUTED_PICTURE)

# Sign-off of the top reads its synthesized netlist, final DEF and GDS, and
# the tile's whole run for the levels check, so it follows signoff-tile. Its
# planted faults read the top's own Liberty views, so those come first too.
# Both levels are then held to the project's own checks, which read the
# netlists and parasitics that the sign-off runs write.
# Four jobs, because the layout checks of the whole block take much more
# memory than the tile's.
TOP_SIGNOFF_JOBS = 4
signoff-mxu: $(TOP_GDS) $(TOP_FINAL) views-mxu top-libs
	signoff run signoff/$(TOP).toml --out build/signoff/$(TOP) -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# make signoff builds every layout, view and picture that the five runs and
# their planted faults read first, one make at a time, so that no run starts
# before what it reads is there, release 1.2's grade included. The two tiles'
# runs go next, side by side, since the tops' levels checks read them. The
# two tops of releases 1.0 and 1.1 then go side by side (about 28 GB
# together), straight from signoff rather than through make, so that no two
# makes write the same stamps; release 1.1's log is printed when both have
# ended. The grade's top runs last, alone. The own checks read what the runs
# write, so they come after them, with the bench at other widths, the
# equivalence of every release's netlist with the RTL and the gate-level
# bench of each tile netlist. A failing step still lets every other
# step run, and the target fails at the end if any of them failed.
SIGNOFF_INPUTS = gds views scan-shift views-tile top views-mxu eco views-eco $(ECO_SOURCES)/patched \
    tile-1100 top-1100 views-1100
signoff:
	@status=0; for target in $(SIGNOFF_INPUTS); do $(MAKE) $$target || status=1; done; \
	mkdir -p build/signoff; \
	echo "signoff run signoff/$(TILE_1100).toml, log in build/signoff/$(TILE_1100).log"; \
	signoff run signoff/$(TILE_1100).toml --out build/signoff/$(TILE_1100) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    > build/signoff/$(TILE_1100).log 2>&1 & grade_tile_run=$$!; \
	$(MAKE) signoff-tile || status=1; \
	wait $$grade_tile_run || status=1; cat build/signoff/$(TILE_1100).log; \
	echo "signoff run signoff/$(ECO).toml, log in build/signoff/$(ECO).log"; \
	signoff run signoff/$(ECO).toml --out build/signoff/$(ECO) -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    > build/signoff/$(ECO).log 2>&1 & eco_run=$$!; \
	echo "signoff run signoff/$(TOP).toml"; \
	signoff run signoff/$(TOP).toml --out build/signoff/$(TOP) -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	wait $$eco_run || status=1; cat build/signoff/$(ECO).log; \
	echo "signoff run signoff/$(TOP_1100).toml"; \
	signoff run signoff/$(TOP_1100).toml --out build/signoff/$(TOP_1100) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for target in checks checks-eco check-lef-pins checks-1100 columns-test check-columns-equiv check-tile-gatesim \
	    check-tile-1100-gatesim; do $(MAKE) $$target || status=1; done; exit $$status
