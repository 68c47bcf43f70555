# Nephrite-MXU implementation flow

DESIGN  ?= mxu_tile
# Every stage runs on this many threads. It is part of each stage's
# settings, because placement and routing results depend on it.
THREADS ?= 8
RESULTS ?= build/$(DESIGN)
LOGS     = $(RESULTS)/logs

include tools/tools.mk

export DESIGN THREADS RESULTS

.PHONY: ci early-mxu pictures picture-eco-spine picture-routed all synth floorplan pdn scan place cts repair groute route eco final gds views scan-shift scan-shift-broken timing ci-flow ci-equiv check-floorplan signoff-tile early-tile clean FORCE
all: timing gds views scan-shift

# Platform
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
THRESHOLDS = L R SL
corner_libs = $(foreach vt,$(THRESHOLDS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SS_LIBS = $(call corner_libs,SS)
FF_LIBS = $(call corner_libs,FF)
export LIB_FILES = $(SS_LIBS)
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,$(THRESHOLDS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export PLACE_SITE = asap7sc7p5t
PLATFORM_FILES = $(SS_LIBS) $(TECH_LEF) $(CELL_LEFS) $(SET_RC_TCL) $(TRACKS_TCL)

FUNC_SDC  = constraints/$(DESIGN)/func.sdc
SHIFT_SDC = constraints/$(DESIGN)/shift.sdc
COMMON    = flow/common/setup.tcl
STAGE_DIR = flow/$(DESIGN)
TILE_SETUP = $(COMMON) $(STAGE_DIR)/setup.tcl

# Each stage depends on a stamp that lists the sha256 of its inputs and its
# settings. The stamp is rewritten only when that list changes, so a stage
# reruns when the content of its inputs changes and never for a date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) && echo 'settings: $(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# tool run with its log
define logged
	@mkdir -p $(LOGS)
	@echo "$(2)"
	@$(1) > $(LOGS)/$(2).log 2>&1 || { tail -40 $(LOGS)/$(2).log; exit 1; }
endef

# Synthesis
RTL_FILES ?= rtl/cell_clock_gate.v rtl/$(DESIGN).v
# Folders searched for included RTL, and the files there: the column count's
# macro (rtl/mxu_columns.vh), which the top and every tile read
RTL_INCLUDE_DIRS = rtl
RTL_HEADER_NAMES = mxu_columns.vh
RTL_HEADERS = $(addprefix rtl/,$(RTL_HEADER_NAMES))
COLUMNS ?=
SYNTH_EFFORT ?= medium
RESET_INPUTS ?= rst
# constraints that synthesis sizes the netlist for
SYNTH_SDC ?= $(FUNC_SDC)
SYNTH_DIR = $(RESULTS)/synth
NETLIST = $(SYNTH_DIR)/$(DESIGN).v
# Flops map to DFFHQN* alone, so that the scan swap after the floorplan is one
# for one. DFFHQx4 has no scan twin, and no scan flop has an asynchronous reset.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*
SYNTH_SETTINGS = $(SYNTH_VERSION) $(THREADS) $(COLUMNS) $(SYNTH_EFFORT) $(DONT_USE_CELLS) $(RESET_INPUTS)

synth: $(NETLIST)
$(RESULTS)/1_synth.sha: FORCE
	$(call stamp,$(RTL_FILES) $(RTL_HEADERS) $(SYNTH_SDC) tools/synth.tcl $(PLATFORM_FILES),$(SYNTH_SETTINGS))
SYNTH_ENV = SYNTH_DIR=$(SYNTH_DIR) SYNTH_LIBS="$(SS_LIBS)" RTL_FILES="$(RTL_FILES)" RTL_INCLUDE_DIRS="$(RTL_INCLUDE_DIRS)" \
    SDC_FILE=$(SYNTH_SDC) SIGNOFF_SDC_DIR=/opt/signoff SYNTH_EFFORT=$(SYNTH_EFFORT) \
    COLUMNS=$(COLUMNS) RESET_INPUTS="$(RESET_INPUTS)"
$(NETLIST): $(RESULTS)/1_synth.sha
	$(call logged,env $(SYNTH_ENV) $(SYNTH_RUN),1_synth)
	@cat $(SYNTH_DIR)/reports/summary.txt

# Every layout stage reads the same cells as synthesis.
LAYOUT_SETTINGS = $(PNR_VERSION) $(THREADS) $(DONT_USE_CELLS)

# Floorplan, with the scan flop swap right after it
export SCAN_ENABLE = scan_en
export TILE_UTILIZATION = 0.58
export OUTLINE_GRID = 0.54
export CORE_MARGIN = 0.54
export PIN_LAYERS = M4 M6
export PIN_GROUP_SHARE = 0.25
export PIN_CORNER_GAP = 1.0
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_SL
export TIE_LOW_CELL = TIELOx1_ASAP7_75t_R
# M1 holds the rails and the cell pins, so signals route on M2 to M6.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
FLOORPLAN_SETTINGS = $(LAYOUT_SETTINGS) $(SCAN_ENABLE) $(TILE_UTILIZATION) $(OUTLINE_GRID) $(CORE_MARGIN) $(PIN_LAYERS) \
    $(PIN_GROUP_SHARE) $(PIN_CORNER_GAP) $(TAP_CELL) $(TAP_DISTANCE) $(PORT_BUFFER_CELL) $(TIE_LOW_CELL) \
    $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.sha: FORCE $(NETLIST)
	$(call stamp,$(NETLIST) $(FUNC_SDC) $(TILE_SETUP) flow/common/scan_swap.tcl $(STAGE_DIR)/floorplan.tcl $(PLATFORM_FILES),$(FLOORPLAN_SETTINGS))
$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_floorplan.sha
	$(call logged,env NETLIST=$(NETLIST) SDC_FILE=$(FUNC_SDC) $(PNR_RUN) $(STAGE_DIR)/floorplan.tcl,2_floorplan)

# Power grid
export SUPPLY_PIN_LAYER = M6
PDN_SETTINGS = $(LAYOUT_SETTINGS) $(SUPPLY_PIN_LAYER)

pdn: $(RESULTS)/3_pdn.odb
$(RESULTS)/3_pdn.sha: FORCE $(RESULTS)/2_floorplan.odb
	$(call stamp,$(RESULTS)/2_floorplan.odb $(TILE_SETUP) $(STAGE_DIR)/pdn.tcl $(SS_LIBS),$(PDN_SETTINGS))
$(RESULTS)/3_pdn.odb: $(RESULTS)/3_pdn.sha
	$(call logged,$(PNR_RUN) $(STAGE_DIR)/pdn.tcl,3_pdn)

# Placement: global, then scan stitching, repair and legal placement
export PLACE_DENSITY = 0.65
PLACE_SETTINGS = $(LAYOUT_SETTINGS) $(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

$(RESULTS)/4_1_global.sha: FORCE $(RESULTS)/3_pdn.odb
	$(call stamp,$(RESULTS)/3_pdn.odb $(FUNC_SDC) $(TILE_SETUP) $(STAGE_DIR)/global_place.tcl $(PLATFORM_FILES),$(PLACE_SETTINGS))
$(RESULTS)/4_1_global.odb: $(RESULTS)/4_1_global.sha
	$(call logged,env SDC_FILE=$(FUNC_SDC) $(PNR_RUN) $(STAGE_DIR)/global_place.tcl,4_1_global)

# Four chains of equal length by location, each ending in a lockup latch
export SCAN_CHAINS = 4
export SCAN_FLOPS = SDFH*
export LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_STRIP_HEIGHT = 1.35
CHAINS = $(RESULTS)/$(DESIGN)_chains.txt
SCAN_SETTINGS = $(LAYOUT_SETTINGS) $(SCAN_CHAINS) $(SCAN_FLOPS) $(LOCKUP_CELL) $(SCAN_STRIP_HEIGHT)

scan: $(RESULTS)/4_2_scan.odb
$(RESULTS)/4_2_scan.sha: FORCE $(RESULTS)/4_1_global.odb
	$(call stamp,$(RESULTS)/4_1_global.odb $(TILE_SETUP) flow/common/scan_stitch.tcl $(STAGE_DIR)/scan.tcl $(SS_LIBS),$(SCAN_SETTINGS))
$(RESULTS)/4_2_scan.odb: $(RESULTS)/4_2_scan.sha
	$(call logged,env CHAIN_FILE=$(CHAINS) $(PNR_RUN) $(STAGE_DIR)/scan.tcl,4_2_scan)
	@grep '^scan chain' $(LOGS)/4_2_scan.log
$(CHAINS): $(RESULTS)/4_2_scan.odb

place: $(RESULTS)/4_3_place.odb
$(RESULTS)/4_3_place.sha: FORCE $(RESULTS)/4_2_scan.odb
	$(call stamp,$(RESULTS)/4_2_scan.odb $(FUNC_SDC) $(TILE_SETUP) $(STAGE_DIR)/detail_place.tcl $(PLATFORM_FILES),$(PLACE_SETTINGS) $(SCAN_ENABLE) $(PORT_BUFFER_CELL))
$(RESULTS)/4_3_place.odb: $(RESULTS)/4_3_place.sha
	$(call logged,env SDC_FILE=$(FUNC_SDC) $(PNR_RUN) $(STAGE_DIR)/detail_place.tcl,4_3_place)

# Every stage from the clock tree on times both modes at both corners.
TT_LIBS = $(call corner_libs,TT)
MODE_ENV = MODES="func shift" SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC) CORNERS="ss ff" \
    LIB_FILES_SS="$(SS_LIBS)" LIB_FILES_FF="$(FF_LIBS)"
MODE_FILES = $(FUNC_SDC) $(SHIFT_SDC) $(TILE_SETUP) flow/common/reports.tcl $(SS_LIBS) $(FF_LIBS) $(PLATFORM_FILES)

# Clock tree: 230 ps from the clock pin to any register at SS, 30 ps of skew
export CLOCK_WIRE_LAYER = M5
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_TOOL_ARGS
CTS_SETTINGS = $(LAYOUT_SETTINGS) $(CLOCK_WIRE_LAYER) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_TOOL_ARGS)

cts: $(RESULTS)/5_1_cts.odb
$(RESULTS)/5_1_cts.sha: FORCE $(RESULTS)/4_3_place.odb
	$(call stamp,$(RESULTS)/4_3_place.odb $(MODE_FILES) $(STAGE_DIR)/clock_tree.tcl,$(CTS_SETTINGS))
$(RESULTS)/5_1_cts.odb: $(RESULTS)/5_1_cts.sha
	$(call logged,env $(MODE_ENV) $(PNR_RUN) $(STAGE_DIR)/clock_tree.tcl,5_1_cts)
	@grep -E 'func_(ss|ff) (derated_insertion_max|nominal_skew)' $(RESULTS)/reports/5_1_clock.txt

# Repair of setup and hold after the tree. Hold keeps 10 ps in hand for the
# difference between these estimates and extraction.
export SETUP_MARGIN = 10
export HOLD_MARGIN = 10
export REPAIR_TOOL_ARGS
REPAIR_SETTINGS = $(LAYOUT_SETTINGS) $(CLOCK_WIRE_LAYER) $(SETUP_MARGIN) $(HOLD_MARGIN) $(REPAIR_TOOL_ARGS)

repair: $(RESULTS)/5_2_repair.odb
$(RESULTS)/5_2_repair.sha: FORCE $(RESULTS)/5_1_cts.odb
	$(call stamp,$(RESULTS)/5_1_cts.odb $(MODE_FILES) $(STAGE_DIR)/repair.tcl,$(REPAIR_SETTINGS))
$(RESULTS)/5_2_repair.odb: $(RESULTS)/5_2_repair.sha
	$(call logged,env $(MODE_ENV) $(PNR_RUN) $(STAGE_DIR)/repair.tcl,5_2_repair)
	@grep -E '_(wns|tns)_ps|utilization' $(RESULTS)/reports/5_2_repair.txt

# Global route, judged by its overflow, with a repair on its wires. Clocks
# route on M4 and above, as their wire values assume.
export MIN_CLOCK_LAYER = M4
export ROUTING_ADJUSTMENT = 0.25
GROUTE_SETTINGS = $(REPAIR_SETTINGS) $(MIN_CLOCK_LAYER) $(ROUTING_ADJUSTMENT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

groute: $(RESULTS)/6_1_groute.odb
$(RESULTS)/6_1_groute.sha: FORCE $(RESULTS)/5_2_repair.odb
	$(call stamp,$(RESULTS)/5_2_repair.odb $(MODE_FILES) $(STAGE_DIR)/global_route.tcl,$(GROUTE_SETTINGS))
$(RESULTS)/6_1_groute.odb: $(RESULTS)/6_1_groute.sha
	$(call logged,env $(MODE_ENV) $(PNR_RUN) $(STAGE_DIR)/global_route.tcl,6_1_groute)
	@grep -E 'setup_wns|hold_wns' $(RESULTS)/reports/6_1_groute.txt

# Detailed route, with more threads than the other stages
ROUTE_THREADS = 8
export ROUTE_SEED = 1
ROUTE_SETTINGS = $(PNR_VERSION) $(ROUTE_THREADS) $(DONT_USE_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_SEED)

route: $(RESULTS)/6_2_route.odb
$(RESULTS)/6_2_route.sha: FORCE $(RESULTS)/6_1_groute.odb
	$(call stamp,$(RESULTS)/6_1_groute.odb $(MODE_FILES) $(STAGE_DIR)/detail_route.tcl,$(ROUTE_SETTINGS))
$(RESULTS)/6_2_route.odb: $(RESULTS)/6_2_route.sha
	$(call logged,env $(MODE_ENV) $(PNR_RUN_WITH) $(ROUTE_THREADS) $(STAGE_DIR)/detail_route.tcl,6_2_route)

# Scripted ECO on the routed tile: markers mended, then timing and limits
# repaired on extracted wires, kept only where they gain. The margins are
# those of the repair after the tree, because sign-off's extraction read the
# tile's hold within 0.3 ps of the flow's.
ECO_SETUP_MARGIN = 10
ECO_HOLD_MARGIN = 10
ECO_SETTINGS = $(ROUTE_SETTINGS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(SCAN_ENABLE)

eco: $(RESULTS)/6_3_eco.odb
$(RESULTS)/6_3_eco.sha: FORCE $(RESULTS)/6_2_route.odb
	$(call stamp,$(RESULTS)/6_2_route.odb $(MODE_FILES) flow/common/eco.tcl $(STAGE_DIR)/eco.tcl $(ROUTE_MEND_TCL) $(RCX_RULES),$(ECO_SETTINGS))
$(RESULTS)/6_3_eco.odb: $(RESULTS)/6_3_eco.sha
	$(call logged,env $(MODE_ENV) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    $(PNR_RUN_WITH) $(ROUTE_THREADS) $(STAGE_DIR)/eco.tcl,6_3_eco)
	@grep -E '^eco:' $(LOGS)/6_3_eco.log

# Fill, the final database and netlist, and timing on extracted wires
export FILL_CELLS = $(foreach vt,$(THRESHOLDS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
FINAL = $(RESULTS)/6_final.odb
FINAL_SETTINGS = $(LAYOUT_SETTINGS) $(FILL_CELLS)

final: $(FINAL)
$(RESULTS)/6_final.sha: FORCE $(RESULTS)/6_3_eco.odb
	$(call stamp,$(RESULTS)/6_3_eco.odb $(MODE_FILES) $(STAGE_DIR)/final.tcl $(RCX_RULES),$(FINAL_SETTINGS))
$(FINAL): $(RESULTS)/6_final.sha
	$(call logged,env $(MODE_ENV) $(PNR_RUN) $(STAGE_DIR)/final.tcl,6_final)
	@grep -E 'setup_wns|hold_wns|utilization' $(RESULTS)/reports/6_final.txt
$(RESULTS)/6_final.def $(RESULTS)/$(DESIGN).v $(RESULTS)/$(DESIGN).spef: $(FINAL)

# Placed timing at the slow corner, ideal clocks
SETUP_GOAL = -50
timing: $(RESULTS)/reports/4_place_timing.txt
$(RESULTS)/4_timing.sha: FORCE $(RESULTS)/4_3_place.odb
	$(call stamp,$(RESULTS)/4_3_place.odb $(FUNC_SDC) $(COMMON) flow/common/report_timing.tcl $(SS_LIBS),$(LAYOUT_SETTINGS) $(SETUP_GOAL))
$(RESULTS)/reports/4_place_timing.txt: $(RESULTS)/4_timing.sha
	$(call logged,env STAGE=4_3_place SDC_FILE=$(FUNC_SDC) SETUP_GOAL=$(SETUP_GOAL) REPORT=$@ $(PNR_RUN) flow/common/report_timing.tcl,4_timing)
	@grep -E '^(setup|hold|tns|slvt)' $@

# GDS: the final DEF with the kit's cell layouts, by KLayout
GDS = $(RESULTS)/$(DESIGN).gds
CELL_GDS = $(foreach vt,$(THRESHOLDS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_ARGS = --tech $(LAYER_MAP) --lef "$(TECH_LEF) $(CELL_LEFS)" --gds "$(CELL_GDS)" --top $(DESIGN)

gds: $(GDS)
$(RESULTS)/7_gds.sha: FORCE $(FINAL)
	$(call stamp,$(RESULTS)/6_final.def scripts/def_to_gds.py $(LAYER_MAP) $(TECH_LEF) $(CELL_LEFS) $(CELL_GDS),$(KLAYOUT_PYTHON))
$(GDS): $(RESULTS)/7_gds.sha
	$(call logged,$(KLAYOUT_PYTHON) scripts/def_to_gds.py $(RESULTS)/6_final.def $@ $(GDS_ARGS),7_gds)
	@grep '^def_to_gds' $(LOGS)/7_gds.log

# Views for the top: LEF, and Liberty at SS, TT and FF, each corner in a
# session of its own, beside the final netlist, SPEF, SDC and chains
export EDGE_DETAIL = 2
VIEWS = $(RESULTS)/$(DESIGN).lef $(RESULTS)/$(DESIGN)_ss.lib $(RESULTS)/$(DESIGN)_tt.lib $(RESULTS)/$(DESIGN)_ff.lib
VIEW_ENV = STAGE=6_final SDC_FILE=$(FUNC_SDC) SPEF=$(RESULTS)/$(DESIGN).spef
views: $(VIEWS) $(RESULTS)/$(DESIGN).v $(RESULTS)/$(DESIGN).spef $(CHAINS)
$(RESULTS)/7_views.sha: FORCE $(FINAL)
	$(call stamp,$(FINAL) $(FUNC_SDC) $(COMMON) flow/common/abstract.tcl $(SS_LIBS) $(TT_LIBS) $(FF_LIBS),$(LAYOUT_SETTINGS) $(EDGE_DETAIL))
$(RESULTS)/$(DESIGN).lef: $(RESULTS)/7_views.sha
	$(call logged,env $(VIEW_ENV) VIEW=lef OUTPUT=$@ $(PNR_RUN) flow/common/abstract.tcl,7_lef)
	@grep '^abstract' $(LOGS)/7_lef.log
$(RESULTS)/$(DESIGN)_ss.lib: $(RESULTS)/7_views.sha
	$(call logged,env $(VIEW_ENV) VIEW=lib LIB_FILES="$(SS_LIBS)" OUTPUT=$@ $(PNR_RUN) flow/common/abstract.tcl,7_lib_ss)
$(RESULTS)/$(DESIGN)_tt.lib: $(RESULTS)/7_views.sha
	$(call logged,env $(VIEW_ENV) VIEW=lib LIB_FILES="$(TT_LIBS)" OUTPUT=$@ $(PNR_RUN) flow/common/abstract.tcl,7_lib_tt)
$(RESULTS)/$(DESIGN)_ff.lib: $(RESULTS)/7_views.sha
	$(call logged,env $(VIEW_ENV) VIEW=lib LIB_FILES="$(FF_LIBS)" OUTPUT=$@ $(PNR_RUN) flow/common/abstract.tcl,7_lib_ff)

# Scan shift through every chain of the final netlist, with the kit's cell
# models. scan-shift-broken exchanges the SI nets of two flops in a copy of
# the netlist and passes only if the shift test then fails.
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
SCAN_SHIFT_DIR = $(RESULTS)/scan_shift
SCAN_SHIFT_ARGS = $(RESULTS)/$(DESIGN).v $(CHAINS) --top $(DESIGN) --models $(CELL_MODELS)

scan-shift: $(SCAN_SHIFT_DIR)/passed
$(SCAN_SHIFT_DIR)/passed: $(RESULTS)/$(DESIGN).v $(CHAINS) scripts/scan_shift.py
	@mkdir -p $(LOGS)
	python3 scripts/scan_shift.py $(SCAN_SHIFT_ARGS) $(SCAN_SHIFT_DIR)
	$(call logged,$(GATE_SIM_RUN) $(SCAN_SHIFT_DIR)/files.f --top scan_shift_tb,scan_shift)
	@grep '^scan_shift' $(LOGS)/scan_shift.log
	@touch $@

scan-shift-broken: $(RESULTS)/$(DESIGN).v $(CHAINS) scripts/scan_shift.py
	python3 scripts/scan_shift.py $(SCAN_SHIFT_ARGS) $(SCAN_SHIFT_DIR)_broken --swap 0:100 1:200
	@if $(GATE_SIM_RUN) $(SCAN_SHIFT_DIR)_broken/files.f --top scan_shift_tb > $(LOGS)/scan_shift_broken.log 2>&1; then \
	    echo "FAIL: the shift test passed on a broken chain"; exit 1; fi
	@grep -q 'scan_shift: FAIL' $(LOGS)/scan_shift_broken.log || { \
	    tail -20 $(LOGS)/scan_shift_broken.log; echo "FAIL: the broken run ended before its checks"; exit 1; }
	@grep '^scan_shift' $(LOGS)/scan_shift_broken.log
	@echo "PASS: the shift test fails on the broken chain"

# CI: the flow through global placement, held to its constraints, supplies
# and floorplan targets, then the equivalence of its netlist with the RTL
ci-flow: $(RESULTS)/4_1_global.odb
	$(call logged,env STAGE=4_1_global LEGAL=0 MODE=func SDC_FILE=$(FUNC_SDC) $(PNR_RUN) flow/common/checks.tcl,ci_checks_func)
	$(call logged,env STAGE=4_1_global LEGAL=0 MODE=shift SDC_FILE=$(SHIFT_SDC) $(PNR_RUN) flow/common/checks.tcl,ci_checks_shift)
	@grep -h -E '^(check|PASS|FAIL)' $(LOGS)/ci_checks_func.log $(LOGS)/ci_checks_shift.log
	@python3 scripts/check_floorplan.py $(CHECK_FLOORPLAN_ARGS) $(RESULTS)/4_1_global.def

# The scan outputs leave both sides of the equivalence check, and the scan
# flops are compared with scan enable held low.
SCAN_OUTPUTS = scan_out
EQUIV_NETLIST = $(RESULTS)/equiv/netlist.v
EXPORT_ENV = STAGE=4_1_global OUTPUT=$(EQUIV_NETLIST) DROP_PORTS="$(SCAN_OUTPUTS)"
ci-equiv: $(RESULTS)/4_1_global.odb
	$(call logged,env $(EXPORT_ENV) $(PNR_RUN) flow/common/export_netlist.tcl,equiv_netlist)
	$(EQUIV_RUN) $(RESULTS)/equiv $(EQUIV_NETLIST) "$(RTL_FILES)" "$(SS_LIBS)" "$(SCAN_OUTPUTS)" $(SCAN_ENABLE) $(SYNTH_DIR)/stages

CHECK_FLOORPLAN_ARGS = --lef "$(TECH_LEF) $(CELL_LEFS)" --limits signoff/$(DESIGN).limits.toml --utilization $(TILE_UTILIZATION) --pin-edge west \
    --pin-layers "$(PIN_LAYERS)" --max-layer $(MAX_ROUTING_LAYER) --supply-layer $(SUPPLY_PIN_LAYER) \
    --scan-enable $(SCAN_ENABLE)
check-floorplan: $(RESULTS)/4_3_place.odb
	$(call logged,env STAGE=4_3_place LEGAL=1 MODE=func SDC_FILE=$(FUNC_SDC) $(PNR_RUN) flow/common/checks.tcl,place_checks)
	@grep -h -E '^(check|PASS|FAIL)' $(LOGS)/place_checks.log
	@python3 scripts/check_floorplan.py $(CHECK_FLOORPLAN_ARGS) --chains $(CHAINS) $(RESULTS)/4_3_place.def

# Sign-off of the tile, and its early check on the placed layout
SIGNOFF_JOBS = 8
# SIGNOFF_ARGS=--record makes the whole runs write their figures to
# runs/signoff.csv, which is committed only from a run that passes.
SIGNOFF_ARGS =
signoff-tile: gds views scan-shift views-tile
	signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

early-tile: $(RESULTS)/4_3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/4_3_place.def --out build/signoff/$(DESIGN).early

clean:
	rm -rf $(RESULTS)

# The top level, and the project's own checks beside the sign-off command
include flow/mxu/stages.mk
include flow/mxu_eco/stages.mk
include flow/mxu_tile_1100/stages.mk
include flow/mxu_1100/stages.mk
include flow/mxu_1100/early.mk
include scripts/checks.mk
include scripts/eco_checks.mk
include scripts/release.mk
include scripts/checks_1100.mk
include scripts/columns.mk
include scripts/release_1100.mk

# Early check of the top's constraints and taps on its placed layout
early-mxu: build/mxu/4_3_place.odb $(VIEWS)
	signoff run signoff/mxu.toml --early build/mxu/4_3_place.def --out build/signoff/mxu.early

# Everything that CI runs at each landing
ci:
	scripts/ci.sh

# Small pictures of the latest layouts of both levels for runs/
PICTURE_WIDTH = 640
TILE_PICTURE_DEF = build/mxu_tile/6_final.def
TOP_PICTURE_DEF ?= build/mxu/6_final.def
pictures:
	env PICTURE_DEF=$(TILE_PICTURE_DEF) PICTURE=runs/mxu_tile.png PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LEFS= \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/picture.tcl > build/picture_tile.log 2>&1
	env PICTURE_DEF=$(TOP_PICTURE_DEF) PICTURE=runs/mxu.png PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LEFS=$(TILE_LEF) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/picture.tcl > build/picture_top.log 2>&1
	env PICTURE_DEF=build/mxu_eco/6_final.def PICTURE=runs/mxu_eco.png PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LEFS=$(TILE_LEF) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/picture.tcl > build/picture_eco.log 2>&1
	$(MAKE) --no-print-directory picture-eco-spine

# The spine and south margin of release 1.1's top, with a mark for each cell
# that its ECO added (red flops, orange gates, blue repair buffers) over the
# tiles' outlines. The area reaches from the near tiles' outer channels
# across the spine, over the whole height.
ECO_SPINE_AREA = 55 0 191 246
picture-eco-spine: build/mxu/6_final.def build/mxu_eco/6_final.def scripts/picture_eco.py
	$(KLAYOUT_PYTHON) scripts/picture_eco.py build/mxu/6_final.def build/mxu_eco/6_final.def runs/mxu_eco_spine.png \
	    --area $(ECO_SPINE_AREA) --block-size 43.74 43.74 --width $(PICTURE_WIDTH)

# The top's layout after detailed route, before its ECO
picture-routed: build/mxu/6_2_route.def
	env PICTURE_DEF=build/mxu/6_2_route.def PICTURE=runs/mxu_routed.png PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LEFS=$(TILE_LEF) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/picture.tcl > build/picture_routed.log 2>&1

include scripts/integration.mk
