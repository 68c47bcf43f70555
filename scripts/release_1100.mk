# Hand-off of release 1.2, the 1.1 GHz grade (mxu_tile_1100, mxu_1100)

# The grade's build folders have no rules in this make, only in the grade's
# own makes, so these targets read what make tile-1100 and make top-1100
# built and never start a layout stage.

.PHONY: views-1100 views-tile-1100 views-update-1100 extraction-1100 release-1.2

TOP_1100_FUNC_SDC = constraints/$(TOP_1100)/func.sdc

# Parasitics
# Sign-off's own extraction of each level, by the parasitics-only runs of
# the grade's configurations that the grade's checks also read
extraction-1100: $(GRADE_TILE_EXTRACTION) $(GRADE_TOP_EXTRACTION)

# The top's recipes expand the released environments (TOP_VIEW_ENV,
# TOP_STAGE_ENV) with the grade's folder, constraints and tile views, as
# the grade's own make sets them. They are private, so that the tile's
# recipes, which the top's views wait for, keep their own values.
TILE_1100_LIB_DIR = $(HANDOFF_LIBS)/$(TILE_1100)
TOP_1100_LIB_DIR = $(HANDOFF_LIBS)/$(TOP_1100)
TOP_1100_SDC_DIR = $(RELEASE)/sdc/$(TOP_1100)
TOP_1100_RECIPES = $(foreach corner,ss tt ff,$(TOP_1100_LIB_DIR)/$(TOP)_$(corner).lib) \
    $(foreach mode,$(TOP_MODES),$(TOP_1100_SDC_DIR)/$(TOP)_$(mode).sdc)
$(TOP_1100_RECIPES): private TOP_RESULTS = $(TOP_1100_RESULTS)
$(TOP_1100_RECIPES): private TOP_FUNC_SDC = $(TOP_1100_FUNC_SDC)
$(TOP_1100_RECIPES): private TILE_LEF = $(TILE_1100_RESULTS)/mxu_tile.lef
$(TOP_1100_RECIPES): private TILE_SS_LIB = $(TILE_1100_RESULTS)/mxu_tile_ss.lib
$(TOP_1100_RECIPES): private TILE_FF_LIB = $(TILE_1100_RESULTS)/mxu_tile_ff.lib

# Liberty views of both levels on those parasitics, one corner a session.
# The top's view is written with the grade tile's view from here. The
# environment is escaped, so that it expands with the values above.
define handoff_libs_1100
$(TILE_1100_LIB_DIR)/mxu_tile_$(1).lib: $(TILE_1100_RESULTS)/6_final.odb $(EXTRACTION_OUT)/$(TILE_1100)/parasitics/$(2).spef \
    $(TILE_1100_FUNC_SDC) flow/common/abstract.tcl
	@mkdir -p $(TILE_1100_LIB_DIR) $(RELEASE_LOGS)
	@echo "$(TILE_1100) Liberty $(1)"
	@env DESIGN=mxu_tile RESULTS=$(TILE_1100_RESULTS) STAGE=6_final VIEW=lib SDC_FILE=$(TILE_1100_FUNC_SDC) \
	    SPEF=$(EXTRACTION_OUT)/$(TILE_1100)/parasitics/$(2).spef LIB_FILES="$($(2)_LIBS)" OUTPUT=$$@ \
	    $(PNR_RUN) flow/common/abstract.tcl > $(RELEASE_LOGS)/lib_$(TILE_1100)_$(1).log 2>&1 || \
	    { tail -20 $(RELEASE_LOGS)/lib_$(TILE_1100)_$(1).log; exit 1; }
$(TOP_1100_LIB_DIR)/$(TOP)_$(1).lib: $(TOP_1100_RESULTS)/6_final.odb $(EXTRACTION_OUT)/$(TOP_1100)/parasitics/$(2).spef \
    $(TILE_1100_LIB_DIR)/mxu_tile_$(1).lib $(TILE_1100_RESULTS)/mxu_tile.lef $(TOP_1100_FUNC_SDC) flow/common/abstract.tcl
	@mkdir -p $(TOP_1100_LIB_DIR) $(RELEASE_LOGS)
	@echo "$(TOP_1100) Liberty $(1)"
	@env $$(TOP_VIEW_ENV) VIEW=lib SDC_FILE=$(TOP_1100_FUNC_SDC) SPEF=$(EXTRACTION_OUT)/$(TOP_1100)/parasitics/$(2).spef \
	    LIB_FILES="$($(2)_LIBS) $(TILE_1100_LIB_DIR)/mxu_tile_$(1).lib" OUTPUT=$$@ \
	    $(PNR_RUN) flow/common/abstract.tcl > $(RELEASE_LOGS)/lib_$(TOP_1100)_$(1).log 2>&1 || \
	    { tail -20 $(RELEASE_LOGS)/lib_$(TOP_1100)_$(1).log; exit 1; }
endef
$(eval $(call handoff_libs_1100,ss,SS))
$(eval $(call handoff_libs_1100,tt,TT))
$(eval $(call handoff_libs_1100,ff,FF))

# The top's constraints in every mode, from its final layout and SPEF, with
# the port budgets' reference pins resolved as for release 1.0
TOP_1100_MODE_FILES = $(subst build/mxu_tile/,$(TILE_1100_RESULTS)/,$(subst $(TOP_FUNC_SDC),$(TOP_1100_FUNC_SDC),$(TOP_MODE_FILES)))
TOP_1100_SDC_FILES = $(foreach mode,$(TOP_MODES),$(TOP_1100_SDC_DIR)/$(TOP)_$(mode).sdc)
$(TOP_1100_SDC_FILES) &: $(TOP_1100_RESULTS)/6_final.odb $(TOP_1100_RESULTS)/$(TOP).spef $(TOP_1100_MODE_FILES) scripts/release_sdc.tcl
	@mkdir -p $(TOP_1100_SDC_DIR) $(RELEASE_LOGS)
	@echo "$(TOP_1100) constraints of $(TOP_MODES)"
	@env $(TOP_STAGE_ENV) SDC_SCAN_ENABLE_HELD=0 SPEF=$(TOP_1100_RESULTS)/$(TOP).spef OUTPUT_DIR=$(TOP_1100_SDC_DIR) $(PNR_RUN) scripts/release_sdc.tcl \
	    > $(RELEASE_LOGS)/sdc_$(TOP_1100).log 2>&1 || { tail -20 $(RELEASE_LOGS)/sdc_$(TOP_1100).log; exit 1; }

# Packaged views
# The files keep the modules' names, so that the chip swaps the folders alone.
TILE_1100_BUILT = $(VIEWS_BUILT)/$(TILE_1100)
TILE_1100_VIEW_FILES = $(TILE_1100_BUILT)/mxu_tile.lef $(TILE_1100_BUILT)/mxu_tile_ss.lib $(TILE_1100_BUILT)/mxu_tile_tt.lib \
    $(TILE_1100_BUILT)/mxu_tile_ff.lib $(TILE_1100_BUILT)/mxu_tile_func.sdc $(TILE_1100_BUILT)/mxu_tile_shift.sdc \
    $(TILE_1100_BUILT)/mxu_tile_chains.txt
TOP_1100_BUILT = $(VIEWS_BUILT)/$(TOP_1100)
TOP_1100_VIEW_FILES = $(TOP_1100_BUILT)/$(TOP).lef $(TOP_1100_BUILT)/$(TOP)_ss.lib $(TOP_1100_BUILT)/$(TOP)_tt.lib \
    $(TOP_1100_BUILT)/$(TOP)_ff.lib $(foreach mode,$(TOP_MODES),$(TOP_1100_BUILT)/$(TOP)_$(mode).sdc) \
    $(TOP_1100_BUILT)/$(TOP)_block_chains.txt

views-1100: $(TILE_1100_VIEW_FILES) $(TOP_1100_VIEW_FILES)
views-tile-1100: $(TILE_1100_VIEW_FILES)
$(TILE_1100_BUILT)/%.lef: $(TILE_1100_RESULTS)/%.lef
	$(call package,# LEF abstract of mxu_tile in release 1.2 from flow/common/abstract.tcl (make views-1100))
$(TILE_1100_BUILT)/%.lib: $(TILE_1100_LIB_DIR)/%.lib
	$(call package,/* Liberty view of mxu_tile in release 1.2 from flow/common/abstract.tcl on the sign-off extraction (make views-1100) */)
$(TILE_1100_BUILT)/%.sdc: $(TILE_1100_RESULTS)/%.sdc
	$(call package,# Constraints of mxu_tile in release 1.2 as written from its final layout by flow/mxu_tile_1100/final.tcl (make views-1100))
$(TILE_1100_BUILT)/mxu_tile_chains.txt: $(TILE_1100_RESULTS)/mxu_tile_chains.txt
	$(call package,# Scan chains of mxu_tile in release 1.2 from flow/common/scan_stitch.tcl (make views-1100))
$(TOP_1100_BUILT)/%.lef: $(TOP_1100_RESULTS)/%.lef
	$(call package,# LEF abstract of mxu in release 1.2 from flow/common/abstract.tcl (make views-1100))
$(TOP_1100_BUILT)/%.lib: $(TOP_1100_LIB_DIR)/%.lib
	$(call package,/* Liberty view of mxu in release 1.2 from flow/common/abstract.tcl on the sign-off extraction (make views-1100) */)
$(TOP_1100_BUILT)/%.sdc: $(TOP_1100_SDC_DIR)/%.sdc
	$(call package,# Constraints of mxu in release 1.2 as written from its final layout by scripts/release_sdc.tcl (make views-1100))
$(TOP_1100_BUILT)/$(TOP)_block_chains.txt: $(TOP_1100_RESULTS)/$(TOP)_block_chains.txt
	$(call package,# Scan chains of the block in release 1.2 from flow/mxu_1100/chains.tcl (make views-1100))

# The committed copies in views/, which the grade's sign-off compares with these
views-update-1100: $(TILE_1100_VIEW_FILES) $(TOP_1100_VIEW_FILES)
	@mkdir -p views/$(TILE_1100) views/$(TOP_1100)
	cp $(TILE_1100_VIEW_FILES) views/$(TILE_1100)/
	cp $(TOP_1100_VIEW_FILES) views/$(TOP_1100)/

# Release folder and its manifest
HANDOFF_1_2 = $(RELEASE)/handoff-1.2
HANDOFF_1_2_FILES = $(foreach file,$(TILE_1100_VIEW_FILES) $(TOP_1100_VIEW_FILES),$(HANDOFF_1_2)/$(notdir $(file))) \
    $(HANDOFF_1_2)/mxu_tile.gds $(HANDOFF_1_2)/mxu_tile.v $(foreach corner,ss tt ff,$(HANDOFF_1_2)/mxu_tile_$(corner).spef) \
    $(HANDOFF_1_2)/$(TOP).gds $(HANDOFF_1_2)/$(TOP).v $(foreach corner,ss tt ff,$(HANDOFF_1_2)/$(TOP)_$(corner).spef)

$(HANDOFF_1_2)/%: $(TILE_1100_BUILT)/%
	@mkdir -p $(HANDOFF_1_2)
	cp $< $@
$(HANDOFF_1_2)/%: $(TOP_1100_BUILT)/%
	@mkdir -p $(HANDOFF_1_2)
	cp $< $@
$(HANDOFF_1_2)/mxu_tile.gds: $(TILE_1100_RESULTS)/mxu_tile.gds
	@mkdir -p $(HANDOFF_1_2)
	cp $< $@
$(HANDOFF_1_2)/mxu_tile.v: $(TILE_1100_RESULTS)/mxu_tile.v
	@mkdir -p $(HANDOFF_1_2)
	cp $< $@
$(HANDOFF_1_2)/$(TOP).gds: $(TOP_1100_RESULTS)/$(TOP).gds
	@mkdir -p $(HANDOFF_1_2)
	cp $< $@
$(HANDOFF_1_2)/$(TOP).v: $(TOP_1100_RESULTS)/$(TOP).v
	@mkdir -p $(HANDOFF_1_2)
	cp $< $@
$(foreach corner,SS TT FF,$(eval $(call spef_copy,$(HANDOFF_1_2),mxu_tile,$(corner),$(TILE_1100))))
$(foreach corner,SS TT FF,$(eval $(call spef_copy,$(HANDOFF_1_2),$(TOP),$(corner),$(TOP_1100))))

# Both levels keep release 1.0's outline and pins. Both are routed
# afresh, so their pins are compared by the pin rectangle of each port alone,
# without the wires that the abstract adds to it within the edge band.
release-1.2: $(HANDOFF_1_2)/manifest.csv
$(HANDOFF_1_2)/manifest.csv: $(HANDOFF_1_2_FILES) views/mxu_tile/mxu_tile.lef views/$(TOP)/$(TOP).lef scripts/manifest.py scripts/lef_pins.py
	python3 scripts/lef_pins.py --pin-shapes first views/mxu_tile/mxu_tile.lef $(HANDOFF_1_2)/mxu_tile.lef
	python3 scripts/lef_pins.py --pin-shapes first views/$(TOP)/$(TOP).lef $(HANDOFF_1_2)/$(TOP).lef
	python3 scripts/manifest.py --levels mxu_tile $(TOP) --output $@ $(HANDOFF_1_2_FILES)
