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

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/patched
$(ECO_RESULTS)/0_sources.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(wildcard rtl/*.v) tb/mxu_tb.sv,)
$(ECO_SOURCES)/patched: $(ECO_RESULTS)/0_sources.sha
	@rm -rf $(ECO_SOURCES)
	@mkdir -p $(ECO_SOURCES)
	@cp -r rtl tb $(ECO_SOURCES)/
	patch -s -p1 -d $(ECO_SOURCES) < eco/rtl.patch
	patch -s -p1 -d $(ECO_SOURCES) < eco/tb.patch
	@touch $@
$(ECO_RTL) $(ECO_BENCH): $(ECO_SOURCES)/patched

# Synthesis of the patched RTL, with the top's settings. Its netlist is the
# reference of the equivalence checks and the source of the new registers'
# names. The layout does not read it: the ECO stage adds its cells by hand.
ECO_NETLIST = $(ECO_RESULTS)/synth/$(TOP).v
ECO_SYNTH_ENV = $(subst RTL_FILES="$(TOP_RTL)",RTL_FILES="$(ECO_RTL)",$(subst SYNTH_DIR=$(TOP_RESULTS)/synth,SYNTH_DIR=$(ECO_RESULTS)/synth,$(TOP_SYNTH_ENV)))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)
$(ECO_RESULTS)/1_synth.sha: FORCE $(ECO_SOURCES)/patched $(TILE_SS_LIB) $(TILE_LEF)
	$(call stamp,$(ECO_RTL) $(TOP_FUNC_SDC) tools/synth.tcl $(PLATFORM_FILES) $(TILE_SS_LIB) $(TILE_LEF),$(TOP_SYNTH_SETTINGS))
$(ECO_NETLIST): $(ECO_RESULTS)/1_synth.sha
	$(call eco_logged,env $(ECO_SYNTH_ENV) $(SYNTH_RUN),1_synth)
	@cat $(ECO_RESULTS)/synth/reports/summary.txt
