# Figures of the integration notes, measured from the build and its sign-off outputs

INTEGRATION = $(CHECKS)/integration
# These sessions share the machine with others, so they keep to four threads.
INTEGRATION_THREADS = 4
INTEGRATION_RUN = $(PNR_RUN_WITH) $(INTEGRATION_THREADS)
INTEGRATION_CORNERS = ss tt ff
INTEGRATION_MODES = func shift capture
IR_DROP_LIMIT = 3
CHAIN_BALANCE_LIMIT = 10
FEED_PAD_PITCH = 40
SEQ_LIBS = $(filter %SEQ_LVT_SS_nldm_220123.lib %SEQ_RVT_SS_nldm_220123.lib %SEQ_SLVT_SS_nldm_220123.lib,$(SS_LIBS))

TILE_CHAIN_FILE = build/mxu_tile/mxu_tile_chains.txt
TOP_CHAIN_FILE = build/mxu/mxu_chains.txt
TOP_LEF_VIEW = build/mxu/mxu.lef

# The inputs are checked here and not named as prerequisites, because their
# own rules would rebuild the layout.
INTEGRATION_INPUTS = $(TILE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) \
    $(TILE_SPEF_SS) $(TILE_SPEF_TT) $(TILE_SPEF_FF) $(TOP_SPEF_SS) $(TOP_SPEF_TT) $(TOP_SPEF_FF) \
    $(TILE_SS_LIB) $(TILE_FF_LIB) $(TILE_CHAIN_FILE) $(TOP_CHAIN_FILE) $(TOP_BLOCK_CHAINS) $(TOP_LEF_VIEW) \
    $(SIGNOFF_OUT)/mxu/report.json $(SIGNOFF_OUT)/mxu_tile/report.json $(SIGNOFF_OUT)/mxu/power/instances.tsv \
    $(SIGNOFF_OUT)/mxu/activity/activity.tcl $(SIGNOFF_OUT)/mxu/ir/VDD.log $(SIGNOFF_OUT)/mxu/ir/VSS.log \
    $(SIGNOFF_OUT)/mxu_tile/ir/VDD.log $(SIGNOFF_OUT)/mxu_tile/ir/VSS.log

# A session that fails shows the errors of its log.
SESSION_FAILED = { grep -E 'Error|ERROR' $(INTEGRATION)/$$name.log | head -5; exit 1; }

.PHONY: integration-figures integration-inputs integration-clock integration-ports integration-power integration-scan integration-pins
integration-figures: integration-clock integration-ports integration-power integration-scan integration-pins

integration-inputs:
	@mkdir -p $(INTEGRATION)
	@missing=0; for input in $(INTEGRATION_INPUTS); do \
	    test -s $$input || { echo "missing input $$input"; missing=1; }; done; exit $$missing

# Clock arrivals through both levels, one corner a session
integration-clock: integration-inputs
	@for corner in $(INTEGRATION_CORNERS); do \
	    name=clock_$$corner; spef=$$(echo $$corner | tr a-z A-Z).spef; echo "integration $$name"; \
	    env $(FLAT_ENV) TT_LIBS="$(TT_LIBS)" FLAT_CORNERS=$$corner CLOCKS=propagated MODE=func \
	        SDC_FILE=$(TOP_CONSTRAINTS)/func.sdc FLAT_NETLISTS="$(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST)" \
	        PARASITICS="$$corner block $(SIGNOFF_OUT)/mxu_tile/parasitics/$$spef $$corner top $(SIGNOFF_OUT)/mxu/parasitics/$$spef" \
	        REPORT=$(INTEGRATION)/$$name.txt $(INTEGRATION_RUN) scripts/integration_clock.tcl \
	        > $(INTEGRATION)/$$name.log 2>&1 || $(SESSION_FAILED); \
	    cat $(INTEGRATION)/$$name.txt; done

# Port groups of the top with the tile's timing view, one mode a session
integration-ports: integration-inputs
	@for mode in $(INTEGRATION_MODES); do \
	    name=ports_$$mode; echo "integration $$name"; \
	    env TOP=mxu MODE=$$mode SDC_FILE=$(TOP_CONSTRAINTS)/$$mode.sdc TOP_NETLIST=$(TOP_FINAL_NETLIST) \
	        SS_SPEF=$(TOP_SPEF_SS) FF_SPEF=$(TOP_SPEF_FF) SS_LIBS="$(SS_LIBS) $(TILE_SS_LIB)" FF_LIBS="$(FF_LIBS) $(TILE_FF_LIB)" \
	        REPORT=$(INTEGRATION)/$$name.txt $(INTEGRATION_RUN) scripts/integration_ports.tcl \
	        > $(INTEGRATION)/$$name.log 2>&1 || $(SESSION_FAILED); \
	    cat $(INTEGRATION)/$$name.txt; done

integration-power: integration-inputs
	python3 scripts/integration_power.py --top $(SIGNOFF_OUT)/mxu --tile $(SIGNOFF_OUT)/mxu_tile --config signoff/mxu.toml \
	    --limit $(IR_DROP_LIMIT) --output $(INTEGRATION)/power.txt

integration-scan: integration-inputs
	python3 scripts/integration_scan.py --tile-chains $(TILE_CHAIN_FILE) --top-chains $(TOP_CHAIN_FILE) \
	    --block-chains $(TOP_BLOCK_CHAINS) --tile-netlist $(TILE_FINAL_NETLIST) --top-netlist $(TOP_FINAL_NETLIST) \
	    --libs "$(SEQ_LIBS)" --scan-flops '$(SCAN_FLOPS)' --balance $(CHAIN_BALANCE_LIMIT) --output $(INTEGRATION)/scan.txt

integration-pins: integration-inputs
	python3 scripts/integration_pins.py --lef $(TOP_LEF_VIEW) --config signoff/mxu.toml --pad-pitch $(FEED_PAD_PITCH) \
	    --output $(INTEGRATION)/pins.txt
