# Hand-off views of both levels, the release folder and the view check

RELEASE = build/release
VIEWS_BUILT = $(RELEASE)/views
HANDOFF = $(RELEASE)/handoff
HANDOFF_1_0 = $(RELEASE)/handoff-1.0
RELEASE_LOGS = $(RELEASE)/logs
HANDOFF_LIBS = $(RELEASE)/libs

.PHONY: release views-tile views-mxu views-update check-views check-views-bad check-views-no-scan-en

# Packaged views
# Each copy begins with a line that names its make target and script, in
# place of the writer's own first lines, which carry its version.
define package
	@mkdir -p $(dir $@)
	@{ echo '$(1)'; sed -E '/^(#|\/\*) (generated-by|libraries):/d' $<; } > $@
endef

TILE_BUILT = $(VIEWS_BUILT)/mxu_tile
TILE_VIEW_FILES = $(TILE_BUILT)/mxu_tile.lef $(TILE_BUILT)/mxu_tile_ss.lib $(TILE_BUILT)/mxu_tile_tt.lib \
    $(TILE_BUILT)/mxu_tile_ff.lib $(TILE_BUILT)/mxu_tile_func.sdc $(TILE_BUILT)/mxu_tile_shift.sdc \
    $(TILE_BUILT)/mxu_tile_chains.txt

views-tile: $(TILE_VIEW_FILES)
build/mxu_tile/mxu_tile_func.sdc build/mxu_tile/mxu_tile_shift.sdc: build/mxu_tile/6_final.odb
$(TILE_BUILT)/%.lef: build/mxu_tile/%.lef
	$(call package,# LEF abstract of mxu_tile from flow/common/abstract.tcl (make views-tile))
$(TILE_BUILT)/%.lib: $(HANDOFF_LIBS)/%.lib
	$(call package,/* Liberty view of mxu_tile from flow/common/abstract.tcl on the sign-off extraction (make views-tile) */)
$(TILE_BUILT)/%.sdc: build/mxu_tile/%.sdc
	$(call package,# Constraints of mxu_tile as written from its final layout by flow/mxu_tile/final.tcl (make views-tile))
$(TILE_BUILT)/mxu_tile_chains.txt: build/mxu_tile/mxu_tile_chains.txt
	$(call package,# Scan chains of mxu_tile from flow/common/scan_stitch.tcl (make views-tile))

# The top's constraints in every mode, written from its final layout and
# SPEF. The files in constraints/ source a helper of the sign-off command,
# which places the port budgets at the mean clock arrival, so these copies
# carry its result instead (each delay's reference pin).
TOP_SDC_DIR = $(RELEASE)/sdc
TOP_MODES = func shift capture
TOP_SDC_FILES = $(foreach mode,$(TOP_MODES),$(TOP_SDC_DIR)/$(TOP)_$(mode).sdc)
$(TOP_SDC_FILES) &: $(TOP_FINAL) $(TOP_SPEF) $(TOP_MODE_FILES) scripts/release_sdc.tcl
	@mkdir -p $(TOP_SDC_DIR) $(RELEASE_LOGS)
	@echo "$(TOP) constraints of $(TOP_MODES)"
	@env $(TOP_STAGE_ENV) SDC_SCAN_ENABLE_HELD=0 SPEF=$(TOP_SPEF) OUTPUT_DIR=$(TOP_SDC_DIR) $(PNR_RUN) scripts/release_sdc.tcl \
	    > $(RELEASE_LOGS)/sdc_$(TOP).log 2>&1 || { tail -20 $(RELEASE_LOGS)/sdc_$(TOP).log; exit 1; }

TOP_BUILT = $(VIEWS_BUILT)/$(TOP)
TOP_VIEW_FILES = $(TOP_BUILT)/$(TOP).lef $(TOP_BUILT)/$(TOP)_ss.lib $(TOP_BUILT)/$(TOP)_tt.lib $(TOP_BUILT)/$(TOP)_ff.lib \
    $(foreach mode,$(TOP_MODES),$(TOP_BUILT)/$(TOP)_$(mode).sdc) $(TOP_BUILT)/$(TOP)_block_chains.txt

views-mxu: $(TOP_VIEW_FILES)
$(TOP_BUILT)/%.lef: $(TOP_RESULTS)/%.lef
	$(call package,# LEF abstract of mxu from flow/common/abstract.tcl (make views-mxu))
$(TOP_BUILT)/%.lib: $(HANDOFF_LIBS)/%.lib
	$(call package,/* Liberty view of mxu from flow/common/abstract.tcl on the sign-off extraction (make views-mxu) */)
$(TOP_BUILT)/%.sdc: $(TOP_SDC_DIR)/%.sdc
	$(call package,# Constraints of mxu as written from its final layout by scripts/release_sdc.tcl (make views-mxu))
$(TOP_BUILT)/$(TOP)_block_chains.txt: $(TOP_BLOCK_CHAINS)
	$(call package,# Scan chains of the block from flow/mxu/chains.tcl (make views-mxu))

# The committed copies in views/, which sign-off compares with these
views-update: $(TILE_VIEW_FILES) $(TOP_VIEW_FILES)
	@mkdir -p views/mxu_tile views/$(TOP)
	cp $(TILE_VIEW_FILES) views/mxu_tile/
	cp $(TOP_VIEW_FILES) views/$(TOP)/

# Parasitics
# The hand-off SPEF of each level is sign-off's own extraction, from a run of
# its parasitics check alone, into a folder of its own. The kit has one set
# of extraction rules, so the three corners hold the same wires. The flow's
# extractor finds 6 to 10% more wire capacitance, so the Liberty views below
# are written from these files too. The run reads the final layout and never
# the views, so it makes no loop with the whole sign-off runs, which compare
# the views.
TILE_EXTRACTION = $(foreach corner,SS TT FF,$(EXTRACTION_OUT)/mxu_tile/parasitics/$(corner).spef)
TOP_EXTRACTION = $(foreach corner,SS TT FF,$(EXTRACTION_OUT)/$(TOP)/parasitics/$(corner).spef)

.PHONY: extraction
extraction: $(TILE_EXTRACTION) $(TOP_EXTRACTION)
$(TILE_EXTRACTION) &: build/mxu_tile/6_final.odb
	signoff run signoff/mxu_tile.toml --only parasitics --out $(EXTRACTION_OUT)/mxu_tile
	@ls $(TILE_EXTRACTION) > /dev/null
$(TOP_EXTRACTION) &: $(TOP_FINAL)
	signoff run signoff/$(TOP).toml --only parasitics --out $(EXTRACTION_OUT)/$(TOP)
	@ls $(TOP_EXTRACTION) > /dev/null

# Liberty views of both levels on those parasitics, one corner a session.
# The top's view is written with the tile's view from here, not with the
# one that the top's layout stages read.
define handoff_libs
$(HANDOFF_LIBS)/mxu_tile_$(1).lib: build/mxu_tile/6_final.odb $(EXTRACTION_OUT)/mxu_tile/parasitics/$(2).spef \
    constraints/mxu_tile/func.sdc flow/common/abstract.tcl
	@mkdir -p $(HANDOFF_LIBS) $(RELEASE_LOGS)
	@echo "mxu_tile Liberty $(1)"
	@env DESIGN=mxu_tile RESULTS=build/mxu_tile STAGE=6_final VIEW=lib SDC_FILE=constraints/mxu_tile/func.sdc \
	    SPEF=$(EXTRACTION_OUT)/mxu_tile/parasitics/$(2).spef LIB_FILES="$($(2)_LIBS)" OUTPUT=$$@ \
	    $(PNR_RUN) flow/common/abstract.tcl > $(RELEASE_LOGS)/lib_mxu_tile_$(1).log 2>&1 || \
	    { tail -20 $(RELEASE_LOGS)/lib_mxu_tile_$(1).log; exit 1; }
$(HANDOFF_LIBS)/$(TOP)_$(1).lib: $(TOP_FINAL) $(EXTRACTION_OUT)/$(TOP)/parasitics/$(2).spef $(HANDOFF_LIBS)/mxu_tile_$(1).lib \
    $(TOP_FUNC_SDC) flow/common/abstract.tcl
	@mkdir -p $(HANDOFF_LIBS) $(RELEASE_LOGS)
	@echo "$(TOP) Liberty $(1)"
	@env $(TOP_VIEW_ENV) VIEW=lib SDC_FILE=$(TOP_FUNC_SDC) SPEF=$(EXTRACTION_OUT)/$(TOP)/parasitics/$(2).spef \
	    LIB_FILES="$($(2)_LIBS) $(HANDOFF_LIBS)/mxu_tile_$(1).lib" OUTPUT=$$@ \
	    $(PNR_RUN) flow/common/abstract.tcl > $(RELEASE_LOGS)/lib_$(TOP)_$(1).log 2>&1 || \
	    { tail -20 $(RELEASE_LOGS)/lib_$(TOP)_$(1).log; exit 1; }
endef
$(eval $(call handoff_libs,ss,SS))
$(eval $(call handoff_libs,tt,TT))
$(eval $(call handoff_libs,ff,FF))

# Release folders and their manifests
# Release 1.0's hand-off, as it went out, with the corrected Liberty and SPEF
HANDOFF_1_0_FILES = $(foreach file,$(TILE_VIEW_FILES) $(TOP_VIEW_FILES),$(HANDOFF_1_0)/$(notdir $(file))) \
    $(HANDOFF_1_0)/mxu_tile.gds $(HANDOFF_1_0)/mxu_tile.v $(foreach corner,ss tt ff,$(HANDOFF_1_0)/mxu_tile_$(corner).spef) \
    $(HANDOFF_1_0)/$(TOP).gds $(HANDOFF_1_0)/$(TOP).v $(foreach corner,ss tt ff,$(HANDOFF_1_0)/$(TOP)_$(corner).spef)

$(HANDOFF_1_0)/%: $(TILE_BUILT)/%
	@mkdir -p $(HANDOFF_1_0)
	cp $< $@
$(HANDOFF_1_0)/%: $(TOP_BUILT)/%
	@mkdir -p $(HANDOFF_1_0)
	cp $< $@
$(HANDOFF_1_0)/mxu_tile.gds: build/mxu_tile/mxu_tile.gds
	@mkdir -p $(HANDOFF_1_0)
	cp $< $@
$(HANDOFF_1_0)/mxu_tile.v: build/mxu_tile/mxu_tile.v
	@mkdir -p $(HANDOFF_1_0)
	cp $< $@
$(HANDOFF_1_0)/$(TOP).gds: $(TOP_GDS)
	@mkdir -p $(HANDOFF_1_0)
	cp $< $@
$(HANDOFF_1_0)/$(TOP).v: $(TOP_RESULTS)/$(TOP).v
	@mkdir -p $(HANDOFF_1_0)
	cp $< $@
# SPEF of level $(2) at corner $(3) into hand-off folder $(1), from the
# extraction run $(4)
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
define spef_copy
$(1)/$(2)_$(call lower,$(3)).spef: $(EXTRACTION_OUT)/$(4)/parasitics/$(3).spef
	@mkdir -p $(1)
	cp $$< $$@
endef
$(foreach level,mxu_tile $(TOP),$(foreach corner,SS TT FF,$(eval $(call spef_copy,$(HANDOFF_1_0),$(level),$(corner),$(level)))))

release-1.0: $(HANDOFF_1_0)/manifest.csv
$(HANDOFF_1_0)/manifest.csv: $(HANDOFF_1_0_FILES) scripts/manifest.py
	python3 scripts/manifest.py --levels mxu_tile $(TOP) --output $@ $(HANDOFF_1_0_FILES)

# Release 1.1: the changed top of the weight guard ECO with release 1.0's
# tile. Its parasitics come from a parasitics-only sign-off run of its own
# configuration, and its Liberty views are written from them with the
# tile's hand-off views, as for release 1.0. The files keep the top's name.
ECO_EXTRACTION = $(foreach corner,SS TT FF,$(EXTRACTION_OUT)/$(ECO)/parasitics/$(corner).spef)
$(ECO_EXTRACTION) &: $(ECO_FINAL) $(ECO_SOURCES)/patched
	signoff run signoff/$(ECO).toml --only parasitics --out $(EXTRACTION_OUT)/$(ECO)
	@ls $(ECO_EXTRACTION) > /dev/null

ECO_HANDOFF_LIBS = $(HANDOFF_LIBS)/$(ECO)
define eco_handoff_lib
$(ECO_HANDOFF_LIBS)/$(TOP)_$(1).lib: $(ECO_FINAL) $(EXTRACTION_OUT)/$(ECO)/parasitics/$(2).spef $(HANDOFF_LIBS)/mxu_tile_$(1).lib \
    $(ECO_MODE_FILES) flow/common/abstract.tcl
	@mkdir -p $(ECO_HANDOFF_LIBS) $(RELEASE_LOGS)
	@echo "$(ECO) Liberty $(1)"
	@env $(ECO_VIEW_ENV) VIEW=lib SDC_FILE=$(ECO_FUNC_SDC) SPEF=$(EXTRACTION_OUT)/$(ECO)/parasitics/$(2).spef \
	    LIB_FILES="$($(2)_LIBS) $(HANDOFF_LIBS)/mxu_tile_$(1).lib" OUTPUT=$$@ \
	    $(PNR_RUN) flow/common/abstract.tcl > $(RELEASE_LOGS)/lib_$(ECO)_$(1).log 2>&1 || \
	    { tail -20 $(RELEASE_LOGS)/lib_$(ECO)_$(1).log; exit 1; }
endef
$(eval $(call eco_handoff_lib,ss,SS))
$(eval $(call eco_handoff_lib,tt,TT))
$(eval $(call eco_handoff_lib,ff,FF))

ECO_SDC_DIR = $(RELEASE)/sdc/$(ECO)
ECO_SDC_FILES = $(foreach mode,$(TOP_MODES),$(ECO_SDC_DIR)/$(TOP)_$(mode).sdc)
$(ECO_SDC_FILES) &: $(ECO_FINAL) $(ECO_SPEF) $(ECO_MODE_FILES) scripts/release_sdc.tcl
	@mkdir -p $(ECO_SDC_DIR) $(RELEASE_LOGS)
	@echo "$(ECO) constraints of $(TOP_MODES)"
	@env $(ECO_STAGE_ENV) SDC_SCAN_ENABLE_HELD=0 SPEF=$(ECO_SPEF) OUTPUT_DIR=$(ECO_SDC_DIR) $(PNR_RUN) scripts/release_sdc.tcl \
	    > $(RELEASE_LOGS)/sdc_$(ECO).log 2>&1 || { tail -20 $(RELEASE_LOGS)/sdc_$(ECO).log; exit 1; }

ECO_BUILT = $(VIEWS_BUILT)/$(ECO)
ECO_VIEW_FILES = $(ECO_BUILT)/$(TOP).lef $(ECO_BUILT)/$(TOP)_ss.lib $(ECO_BUILT)/$(TOP)_tt.lib $(ECO_BUILT)/$(TOP)_ff.lib \
    $(foreach mode,$(TOP_MODES),$(ECO_BUILT)/$(TOP)_$(mode).sdc) $(ECO_BUILT)/$(TOP)_block_chains.txt

.PHONY: views-eco views-eco-update release-1.0 extraction-eco
extraction-eco: $(ECO_EXTRACTION)
views-eco: $(ECO_VIEW_FILES)
$(ECO_BUILT)/%.lef: $(ECO_RESULTS)/%.lef
	$(call package,# LEF abstract of mxu in release 1.1 from flow/common/abstract.tcl (make views-eco))
$(ECO_BUILT)/%.lib: $(ECO_HANDOFF_LIBS)/%.lib
	$(call package,/* Liberty view of mxu in release 1.1 from flow/common/abstract.tcl on the sign-off extraction (make views-eco) */)
$(ECO_BUILT)/%.sdc: $(ECO_SDC_DIR)/%.sdc
	$(call package,# Constraints of mxu in release 1.1 as written from its final layout by scripts/release_sdc.tcl (make views-eco))
$(ECO_BUILT)/$(TOP)_block_chains.txt: $(ECO_BLOCK_CHAINS)
	$(call package,# Scan chains of the block in release 1.1 from flow/mxu/chains.tcl (make views-eco))

views-eco-update: $(ECO_VIEW_FILES)
	@mkdir -p views/$(ECO)
	cp $(ECO_VIEW_FILES) views/$(ECO)/

HANDOFF_FILES = $(foreach file,$(TILE_VIEW_FILES) $(ECO_VIEW_FILES),$(HANDOFF)/$(notdir $(file))) \
    $(HANDOFF)/mxu_tile.gds $(HANDOFF)/mxu_tile.v $(foreach corner,ss tt ff,$(HANDOFF)/mxu_tile_$(corner).spef) \
    $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(foreach corner,ss tt ff,$(HANDOFF)/$(TOP)_$(corner).spef)

$(HANDOFF)/%: $(TILE_BUILT)/%
	@mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/%: $(ECO_BUILT)/%
	@mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/mxu_tile.gds: build/mxu_tile/mxu_tile.gds
	@mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/mxu_tile.v: build/mxu_tile/mxu_tile.v
	@mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/$(TOP).gds: $(ECO_GDS)
	@mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/$(TOP).v: $(ECO_RESULTS)/$(TOP).v
	@mkdir -p $(HANDOFF)
	cp $< $@
$(foreach corner,SS TT FF,$(eval $(call spef_copy,$(HANDOFF),mxu_tile,$(corner),mxu_tile)))
$(foreach corner,SS TT FF,$(eval $(call spef_copy,$(HANDOFF),$(TOP),$(corner),$(ECO))))

release: $(HANDOFF)/manifest.csv
$(HANDOFF)/manifest.csv: $(HANDOFF_FILES) scripts/manifest.py scripts/lef_pins.py
	python3 scripts/lef_pins.py views/$(TOP)/$(TOP).lef $(HANDOFF)/$(TOP).lef
	python3 scripts/manifest.py --levels mxu_tile $(TOP) --output $@ $(HANDOFF_FILES)

# The LEF of release 1.1 keeps release 1.0's outline and pins, shape by
# shape. The bad input is a copy with the west edge's pins 0.1 um inside.
.PHONY: check-lef-pins check-lef-pins-bad
check-lef-pins:
	python3 scripts/lef_pins.py views/$(TOP)/$(TOP).lef $(ECO_RESULTS)/$(TOP).lef

check-lef-pins-bad:
	@mkdir -p $(CHECKS)
	sed 's/RECT  0.000 /RECT  0.100 /' views/$(TOP)/$(TOP).lef > $(CHECKS)/moved_pins.lef
	! python3 scripts/lef_pins.py views/$(TOP)/$(TOP).lef $(CHECKS)/moved_pins.lef

# View check
# Every port arc of each hand-off Liberty view against the timing of the
# hand-off netlist with the hand-off SPEF of its corner, under the functional
# constraints that the view was written from. The top is timed with the
# tile's hand-off view.
VIEW_CHECK_DIR = $(CHECKS)/views
VIEW_TOLERANCE = 2
VIEW_LOAD = 4
VIEW_TILE_RESULTS ?= build/mxu_tile
VIEW_TILE_SDC ?= constraints/mxu_tile/func.sdc
VIEW_NETLIST_mxu_tile = $(VIEW_TILE_RESULTS)/mxu_tile.v
VIEW_NETLIST_$(TOP) = $(TOP_RESULTS)/$(TOP).v
view_spef = $(EXTRACTION_OUT)/$(1)/parasitics/$(2).spef
view_lib = $(HANDOFF_LIBS)/$(1)_$(call lower,$(2)).lib
VIEW_INPUTS = $(foreach level,mxu_tile $(TOP),$(foreach corner,SS TT FF,$(call view_spef,$(level),$(corner)) \
    $(call view_lib,$(level),$(corner))))

# FINAL_VIEWS=flow compares the views that the flow writes from its own
# extraction, for the copies of sign-off's faults check, which leave out the
# extraction run's folder. Nothing is rebuilt then.
ifeq ($(FINAL_VIEWS),flow)
view_spef = $(if $(filter mxu_tile,$(1)),$(VIEW_TILE_RESULTS)/mxu_tile.spef,$(TOP_SPEF))
view_lib = $(if $(filter mxu_tile,$(1)),$(VIEW_TILE_RESULTS),$(TOP_RESULTS))/$(1)_$(call lower,$(2)).lib
VIEW_INPUTS =
endif

VIEW_TILE_ENV = LEVEL=mxu_tile NETLIST=$(VIEW_NETLIST_mxu_tile) SDC_FILE=$(VIEW_TILE_SDC) \
    PORT_CLOCKS="* clk" SKIP_PORTS=
# The resets' paths are bounded by exceptions, which a timing model does not
# carry, so their view arcs are plain setup arcs that nothing here matches.
VIEW_TOP_ENV = LEVEL=$(TOP) NETLIST=$(VIEW_NETLIST_$(TOP)) SDC_FILE=$(TOP_FUNC_SDC) SDC_PORT_DRIVERS=0 \
    PORT_CLOCKS="ring_* ring_clk * clk" SKIP_PORTS="rst_n ring_rst_n"
# timing of level $(1) at corner $(2), into $(VIEW_CHECK_DIR)/$(1)_$(2)_netlist.csv
define view_timing
	@mkdir -p $(VIEW_CHECK_DIR)
	@echo "view check $(1) $(2)"
	@env $(3) LIB_FILES="$(4)" SPEF=$(call view_spef,$(1),$(2)) DERIVED_SDC=$(VIEW_CHECK_DIR)/$(1)_$(2).sdc \
	    OUTPUT=$(VIEW_CHECK_DIR)/$(1)_$(2)_netlist.csv $(PNR_RUN) scripts/view_check.tcl > $(VIEW_CHECK_DIR)/$(1)_$(2).log 2>&1 || \
	    { tail -20 $(VIEW_CHECK_DIR)/$(1)_$(2).log; exit 1; }
endef

# comparison of view $(3) with that timing, verdict in $(VIEW_CHECK_DIR)/$(1)_$(2).txt
define view_compare
	@python3 scripts/view_check.py --view $(3) --timing $(VIEW_CHECK_DIR)/$(1)_$(2)_netlist.csv --load $(VIEW_LOAD) \
	    --tolerance $(VIEW_TOLERANCE) --output $(VIEW_CHECK_DIR)/$(1)_$(2).csv --name "$(1) $(2)" \
	    > $(VIEW_CHECK_DIR)/$(1)_$(2).txt 2>&1 || true
	@grep -v '^  over' $(VIEW_CHECK_DIR)/$(1)_$(2).txt; grep '^  over' $(VIEW_CHECK_DIR)/$(1)_$(2).txt | head -20 || true
endef

check-views: $(VIEW_INPUTS)
	$(call view_timing,mxu_tile,SS,$(VIEW_TILE_ENV),$(SS_LIBS))
	$(call view_compare,mxu_tile,SS,$(call view_lib,mxu_tile,SS))
	$(call view_timing,mxu_tile,TT,$(VIEW_TILE_ENV),$(TT_LIBS))
	$(call view_compare,mxu_tile,TT,$(call view_lib,mxu_tile,TT))
	$(call view_timing,mxu_tile,FF,$(VIEW_TILE_ENV),$(FF_LIBS))
	$(call view_compare,mxu_tile,FF,$(call view_lib,mxu_tile,FF))
	$(call view_timing,$(TOP),SS,$(VIEW_TOP_ENV),$(SS_LIBS) $(call view_lib,mxu_tile,SS))
	$(call view_compare,$(TOP),SS,$(call view_lib,$(TOP),SS))
	$(call view_timing,$(TOP),TT,$(VIEW_TOP_ENV),$(TT_LIBS) $(call view_lib,mxu_tile,TT))
	$(call view_compare,$(TOP),TT,$(call view_lib,$(TOP),TT))
	$(call view_timing,$(TOP),FF,$(VIEW_TOP_ENV),$(FF_LIBS) $(call view_lib,mxu_tile,FF))
	$(call view_compare,$(TOP),FF,$(call view_lib,$(TOP),FF))
	@for name in mxu_tile $(TOP); do for corner in SS TT FF; do \
	    grep -q "^view check $$name $$corner: PASS" $(VIEW_CHECK_DIR)/$${name}_$$corner.txt || status=1; done; done; \
	    if [ -n "$$status" ]; then echo "FAIL: view check"; exit 1; fi; echo "PASS: view check"

# The tile's SS view with the rising setup arc of act_valid 60 ps later
VIEW_BAD_DIR = $(VIEW_CHECK_DIR)/bad
check-views-bad: $(VIEW_INPUTS)
	@mkdir -p $(VIEW_BAD_DIR)
	python3 tests/cases/liberty_arc_shift.py $(call view_lib,mxu_tile,SS) $(VIEW_BAD_DIR)/mxu_tile_ss.lib act_valid setup_rising 60
	$(call view_timing,mxu_tile,SS,$(VIEW_TILE_ENV),$(SS_LIBS))
	@! python3 scripts/view_check.py --view $(VIEW_BAD_DIR)/mxu_tile_ss.lib --timing $(VIEW_CHECK_DIR)/mxu_tile_SS_netlist.csv \
	    --load $(VIEW_LOAD) --tolerance $(VIEW_TOLERANCE) --output $(VIEW_BAD_DIR)/mxu_tile_SS.csv --name "mxu_tile SS, edited" \
	    > $(VIEW_BAD_DIR)/mxu_tile_SS.txt 2>&1
	@cat $(VIEW_BAD_DIR)/mxu_tile_SS.txt
	@grep -q '^  over: setup act_valid to clk rise' $(VIEW_BAD_DIR)/mxu_tile_SS.txt
	@grep -q '^view check mxu_tile SS, edited: FAIL, [0-9]* arcs, 1 over' $(VIEW_BAD_DIR)/mxu_tile_SS.txt
	@echo "PASS: the view check fails on the edited arc"

# The tile's SS view without scan_en's arcs, as the views stood before they
# carried them for the test modes
check-views-no-scan-en: $(VIEW_INPUTS)
	@mkdir -p $(VIEW_BAD_DIR)
	python3 tests/cases/liberty_drop_arcs.py $(call view_lib,mxu_tile,SS) $(VIEW_BAD_DIR)/mxu_tile_ss_no_scan_en.lib scan_en
	$(call view_timing,mxu_tile,SS,$(VIEW_TILE_ENV),$(SS_LIBS))
	@! python3 scripts/view_check.py --view $(VIEW_BAD_DIR)/mxu_tile_ss_no_scan_en.lib \
	    --timing $(VIEW_CHECK_DIR)/mxu_tile_SS_netlist.csv --load $(VIEW_LOAD) --tolerance $(VIEW_TOLERANCE) \
	    --output $(VIEW_BAD_DIR)/mxu_tile_SS_no_scan_en.csv --name "mxu_tile SS, no scan_en arcs" \
	    > $(VIEW_BAD_DIR)/mxu_tile_SS_no_scan_en.txt 2>&1
	@cat $(VIEW_BAD_DIR)/mxu_tile_SS_no_scan_en.txt
	@grep -q '^  over: setup scan_en to clk rise, view none' $(VIEW_BAD_DIR)/mxu_tile_SS_no_scan_en.txt
	@echo "PASS: the view check fails on a view without scan_en's arcs"
