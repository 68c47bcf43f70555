# Release 1.1: the weight guard as a functional ECO on release 1.0's routed
# top. The RTL and bench changes are patches, applied to copies here, and
# the layout stages start from build/mxu/6_final.odb, which make rebuilds
# from release 1.0's sources unchanged.

ECO = mxu_eco
ECO_RESULTS = build/$(ECO)
ECO_LOGS = $(ECO_RESULTS)/logs
ECO_STAGES = flow/$(ECO)
ECO_SOURCES = $(ECO_RESULTS)/src

# tool run of the ECO with its log
define eco_logged
	@mkdir -p $(ECO_LOGS)
	@echo "$(ECO) $(2)"
	@$(1) > $(ECO_LOGS)/$(2).log 2>&1 || { tail -40 $(ECO_LOGS)/$(2).log; exit 1; }
endef

# Patched sources
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(TOP_RTL))
ECO_BENCH = $(ECO_SOURCES)/tb/mxu_tb.sv
ECO_SYNTH_RTL = $(ECO_RTL)

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/patched
$(ECO_RESULTS)/0_sources.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(wildcard rtl/*.v) $(RTL_HEADERS) tb/mxu_tb.sv,)
$(ECO_SOURCES)/patched: $(ECO_RESULTS)/0_sources.sha
	@rm -rf $(ECO_SOURCES)
	@mkdir -p $(ECO_SOURCES)
	@cp -r rtl tb $(ECO_SOURCES)/
	patch -s -p1 -d $(ECO_SOURCES) < eco/rtl.patch
	patch -s -p1 -d $(ECO_SOURCES) < eco/tb.patch
	@touch $@
$(ECO_RTL) $(ECO_BENCH) $(call top_synth_headers,$(ECO_RTL)): $(ECO_SOURCES)/patched

# Synthesis of the patched RTL, with the top's settings. Its netlist is the
# reference of the equivalence checks and the source of the new registers'
# names. The layout does not read it: the ECO stage adds its cells by hand.
ECO_NETLIST = $(ECO_RESULTS)/synth/$(TOP).v
ECO_SYNTH_ENV = $(call top_synth_env,$(ECO_SYNTH_RTL),$(ECO_RESULTS)/synth)

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)
$(ECO_RESULTS)/1_synth.sha: FORCE $(ECO_SOURCES)/patched $(TILE_SS_LIB) $(TILE_LEF)
	$(call stamp,$(ECO_SYNTH_RTL) $(call top_synth_headers,$(ECO_SYNTH_RTL)) $(TOP_FUNC_SDC) tools/synth.tcl $(PLATFORM_FILES) $(TILE_SS_LIB) $(TILE_LEF),$(TOP_SYNTH_SETTINGS))
$(ECO_NETLIST): $(ECO_RESULTS)/1_synth.sha
	$(call eco_logged,env $(ECO_SYNTH_ENV) $(SYNTH_RUN),1_synth)
	@cat $(ECO_RESULTS)/synth/reports/summary.txt

# ECO stage on release 1.0's final top: the guard's cells added by hand,
# placed beside the logic that they serve, clocked from ungated leaves,
# stitched into the top's chains, and routed incrementally.
ECO_FUNC_SDC = constraints/$(ECO)/func.sdc
ECO_MODE_FILES = $(ECO_FUNC_SDC) $(subst $(TOP_FUNC_SDC),,$(TOP_MODE_FILES)) $(TOP_FUNC_SDC)
ECO_START = $(TOP_RESULTS)/6_final.odb
ECO_CHAINS = $(ECO_RESULTS)/$(TOP)_chains.txt
ECO_FLOP = SDFHx1_ASAP7_75t_R
ECO_BUFFER = BUFx4_ASAP7_75t_R
# The guard bit runs up to 180 um north to its spine row.
ECO_LONG_DRIVER = INVx3_ASAP7_75t_R
# New sinks a clock leaf may take. The ungated leaves near the weight port
# and the bridge drive 15 to 45 flops, so eight more add a few ps to their own
# arrival and leave the rest of the tree alone.
ECO_LEAF_CAP = 8
# A new flop's leaf must have a sink this close (um), so that its branch
# stays short.
ECO_LEAF_REACH = 45
# Width (um) of the strip along a near tile's pins that the ECO's routes
# may still cross; the rest of the tile is closed to them.
ECO_PIN_STRIP = 2
ECO_STAGE_ENV = $(TOP_STAGE_ENV) RESULTS=$(ECO_RESULTS) SDC_FUNC=$(ECO_FUNC_SDC) START_LAYOUT=$(ECO_START) \
    START_CHAINS=$(TOP_CHAINS) CHAIN_FILE=$(ECO_CHAINS) ECO_REGISTERS=$(ECO_RESULTS)/synth/$(TOP).registers.tsv \
    ECO_FLOP=$(ECO_FLOP) ECO_BUFFER=$(ECO_BUFFER) ECO_LONG_DRIVER=$(ECO_LONG_DRIVER) ECO_LEAF_CAP=$(ECO_LEAF_CAP) ECO_LEAF_REACH=$(ECO_LEAF_REACH) \
    ECO_PIN_STRIP=$(ECO_PIN_STRIP) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) LAYER_ADJUSTMENTS="$(TOP_LAYER_ADJUSTMENTS)" SPINE_EDGE_STRIP=$(TOP_SPINE_EDGE_STRIP)
ECO_LAYOUT_SETTINGS = $(ROUTE_SETTINGS) $(TOP_LAYOUT_SETTINGS) $(ECO_FLOP) $(ECO_BUFFER) $(ECO_LONG_DRIVER) $(ECO_LEAF_CAP) $(ECO_LEAF_REACH) \
    $(ECO_PIN_STRIP) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(TOP_LAYER_ADJUSTMENTS) $(TOP_SPINE_EDGE_STRIP) $(MIN_CLOCK_LAYER)

# The stage saves its layout as 6_3_eco, so that the top's own final,
# extraction and view scripts continue from it unchanged.
.PHONY: eco-route eco-final eco-report eco-gds eco-views eco-libs eco-scan-shift eco
eco-route: $(ECO_RESULTS)/6_3_eco.odb
$(ECO_RESULTS)/6_3_eco.sha: FORCE $(ECO_START) $(ECO_NETLIST)
	$(call stamp,$(ECO_START) $(TOP_CHAINS) $(ECO_RESULTS)/synth/$(TOP).registers.tsv $(ECO_MODE_FILES) $(ECO_STAGES)/eco.tcl $(ROUTE_MEND_TCL) $(RCX_RULES),$(ECO_LAYOUT_SETTINGS))
$(ECO_RESULTS)/6_3_eco.odb: $(ECO_RESULTS)/6_3_eco.sha
	$(call eco_logged,env $(ECO_STAGE_ENV) $(PNR_RUN_WITH) $(ROUTE_THREADS) $(ECO_STAGES)/eco.tcl,6_3_eco)
	@grep -E '^(eco|scan chain)' $(ECO_LOGS)/6_3_eco.log
$(ECO_CHAINS): $(ECO_RESULTS)/6_3_eco.odb

# Fill, final database and netlist, by the top's own script
ECO_FINAL = $(ECO_RESULTS)/6_final.odb
eco-final: $(ECO_FINAL)
$(ECO_RESULTS)/6_final.sha: FORCE $(ECO_RESULTS)/6_3_eco.odb
	$(call stamp,$(ECO_RESULTS)/6_3_eco.odb $(TOP_SETUP) $(TOP_STAGES)/final.tcl,$(TOP_LAYOUT_SETTINGS) $(FILL_CELLS))
$(ECO_FINAL): $(ECO_RESULTS)/6_final.sha
	$(call eco_logged,env $(ECO_STAGE_ENV) $(PNR_RUN) $(TOP_STAGES)/final.tcl,6_final)
$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/$(TOP).v: $(ECO_FINAL)

# SPEF and timing on extracted wires
ECO_SPEF = $(ECO_RESULTS)/$(TOP).spef
eco-report: $(ECO_SPEF)
$(ECO_RESULTS)/6_report.sha: FORCE $(ECO_FINAL)
	$(call stamp,$(ECO_FINAL) $(ECO_MODE_FILES) $(TOP_STAGES)/report.tcl $(RCX_RULES),$(TOP_LAYOUT_SETTINGS))
$(ECO_SPEF): $(ECO_RESULTS)/6_report.sha
	$(call eco_logged,env $(ECO_STAGE_ENV) $(PNR_RUN) $(TOP_STAGES)/report.tcl,6_report)
	@grep -E 'func_(ss|ff) (setup|hold)_wns|utilization' $(ECO_RESULTS)/reports/6_final.txt

# GDS with the tile's layout merged
ECO_GDS = $(ECO_RESULTS)/$(TOP).gds
eco-gds: $(ECO_GDS)
$(ECO_RESULTS)/7_gds.sha: FORCE $(ECO_FINAL) $(TILE_GDS)
	$(call stamp,$(ECO_RESULTS)/6_final.def $(TILE_GDS) scripts/def_to_gds.py $(LAYER_MAP) $(TECH_LEF) $(TOP_LEFS) $(CELL_GDS),$(KLAYOUT_PYTHON))
$(ECO_GDS): $(ECO_RESULTS)/7_gds.sha
	$(call eco_logged,$(KLAYOUT_PYTHON) scripts/def_to_gds.py $(ECO_RESULTS)/6_final.def $@ $(TOP_GDS_ARGS),7_gds)
	@grep '^def_to_gds' $(ECO_LOGS)/7_gds.log

# LEF abstract and the block's chains through the new top chains. The
# views are written with one corner loaded, from LIB_FILES: with the stages'
# two corners every Liberty view took the slow corner's delays. The changed
# top's constraints source release 1.0's, whose port drivers the view writer
# would count into every arc, so SDC_PORT_DRIVERS leaves them out.
ECO_VIEW_ENV = $(ECO_STAGE_ENV) STAGE=6_final CORNERS= SDC_PORT_DRIVERS=0
ECO_BLOCK_CHAINS = $(ECO_RESULTS)/$(TOP)_block_chains.txt
ECO_VIEWS = $(ECO_RESULTS)/$(TOP).lef $(ECO_BLOCK_CHAINS)
eco-views: $(ECO_VIEWS)
$(ECO_RESULTS)/7_views.sha: FORCE $(ECO_FINAL)
	$(call stamp,$(ECO_FINAL) $(TOP_SETUP) flow/common/abstract.tcl $(TOP_STAGES)/chains.tcl $(ECO_CHAINS) build/mxu_tile/mxu_tile_chains.txt,$(TOP_LAYOUT_SETTINGS) $(EDGE_DETAIL))
$(ECO_RESULTS)/$(TOP).lef: $(ECO_RESULTS)/7_views.sha
	$(call eco_logged,env $(ECO_VIEW_ENV) SDC_FILE=$(ECO_FUNC_SDC) VIEW=lef OUTPUT=$@ $(PNR_RUN) flow/common/abstract.tcl,7_lef)
	@grep '^abstract' $(ECO_LOGS)/7_lef.log
$(ECO_BLOCK_CHAINS): $(ECO_RESULTS)/7_views.sha
	$(call eco_logged,env $(ECO_VIEW_ENV) TOP_CHAINS=$(ECO_CHAINS) TILE_CHAINS=build/mxu_tile/mxu_tile_chains.txt OUTPUT=$@ \
	    $(PNR_RUN) $(TOP_STAGES)/chains.tcl,7_chains)
	@grep '^block chain' $(ECO_LOGS)/7_chains.log | cut -c1-60

# Liberty at SS, TT and FF, one corner a session
ECO_LIB_VIEWS = $(ECO_RESULTS)/$(TOP)_ss.lib $(ECO_RESULTS)/$(TOP)_tt.lib $(ECO_RESULTS)/$(TOP)_ff.lib
ECO_LIB_ENV = $(ECO_VIEW_ENV) SDC_FILE=$(ECO_FUNC_SDC) SPEF=$(ECO_SPEF) VIEW=lib
eco-libs: $(ECO_LIB_VIEWS)
$(ECO_RESULTS)/7_libs.sha: FORCE $(ECO_FINAL) $(ECO_SPEF) $(TILE_SS_LIB) $(TILE_TT_LIB) $(TILE_FF_LIB)
	$(call stamp,$(ECO_FINAL) $(ECO_SPEF) $(TOP_SETUP) $(ECO_MODE_FILES) flow/common/abstract.tcl $(SS_LIBS) $(TT_LIBS) $(FF_LIBS) \
	    $(TILE_SS_LIB) $(TILE_TT_LIB) $(TILE_FF_LIB),$(TOP_LAYOUT_SETTINGS))
$(ECO_RESULTS)/$(TOP)_ss.lib: $(ECO_RESULTS)/7_libs.sha
	$(call eco_logged,env $(ECO_LIB_ENV) LIB_FILES="$(SS_LIBS) $(TILE_SS_LIB)" OUTPUT=$@ $(PNR_RUN) flow/common/abstract.tcl,7_lib_ss)
$(ECO_RESULTS)/$(TOP)_tt.lib: $(ECO_RESULTS)/7_libs.sha
	$(call eco_logged,env $(ECO_LIB_ENV) LIB_FILES="$(TT_LIBS) $(TILE_TT_LIB)" OUTPUT=$@ $(PNR_RUN) flow/common/abstract.tcl,7_lib_tt)
$(ECO_RESULTS)/$(TOP)_ff.lib: $(ECO_RESULTS)/7_libs.sha
	$(call eco_logged,env $(ECO_LIB_ENV) LIB_FILES="$(FF_LIBS) $(TILE_FF_LIB)" OUTPUT=$@ $(PNR_RUN) flow/common/abstract.tcl,7_lib_ff)

# Block scan shift through the changed chains
ECO_SCAN_SHIFT_DIR = $(ECO_RESULTS)/scan_shift
ECO_SCAN_SHIFT_INPUTS = $(ECO_RESULTS)/$(TOP).v build/mxu_tile/mxu_tile.v $(ECO_BLOCK_CHAINS)
ECO_SCAN_SHIFT_ARGS = $(ECO_SCAN_SHIFT_INPUTS) --top $(TOP) --models $(CELL_MODELS) \
    --tie test_mode=1 --tie rst_n=1 --tie ring_rst_n=1
eco-scan-shift: $(ECO_SCAN_SHIFT_DIR)/passed
$(ECO_SCAN_SHIFT_DIR)/passed: $(ECO_SCAN_SHIFT_INPUTS) scripts/scan_shift.py
	@mkdir -p $(ECO_LOGS)
	python3 scripts/scan_shift.py $(ECO_SCAN_SHIFT_ARGS) $(ECO_SCAN_SHIFT_DIR)
	$(call eco_logged,$(GATE_SIM_RUN) $(ECO_SCAN_SHIFT_DIR)/files.f --top scan_shift_tb,scan_shift)
	@grep '^scan_shift' $(ECO_LOGS)/scan_shift.log
	@touch $@

# Picture of the changed top
ECO_PICTURE = $(ECO_RESULTS)/routed.png
$(ECO_PICTURE): $(ECO_RESULTS)/6_final.def $(TOP_STAGES)/picture.tcl
	$(call eco_logged,env QT_QPA_PLATFORM=offscreen CELL_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< PICTURE=$@ \
	    $(OPENROAD) -exit -no_splash $(TOP_STAGES)/picture.tcl,7_picture)

eco: eco-gds eco-views eco-libs eco-report eco-scan-shift $(ECO_PICTURE)

# Sign-off of release 1.1's top, with release 1.0's tile as its hardened
# block, so it follows signoff-tile.
.PHONY: signoff-eco
signoff-eco: $(ECO_GDS) $(ECO_FINAL) $(ECO_SOURCES)/patched views-eco
	signoff run signoff/$(ECO).toml --out build/signoff/$(ECO) -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_ARGS)
