# Own checks of the 1.1 GHz grade

CHECKS_1100 = build/checks_1100

.PHONY: checks-1100 check-1100-arrival check-1100-flat check-1100-clock-slew check-1100-slvt check-1100-chains \
    check-1100-scan-shift check-1100-xcheck check-1100-xcheck-netlist check-1100-record check-1100-views \
    check-1100-lef-pins check-1100-lef-pins-tile check-1100-lef-pins-top tile-record-1100

checks-1100: check-1100-arrival check-1100-flat check-1100-skew check-1100-clock-slew check-1100-slvt check-1100-chains \
    check-1100-scan-shift check-1100-xcheck check-1100-xcheck-netlist check-1100-record check-1100-views \
    check-1100-lef-pins

# Views of the grade
# Sign-off's netlists and parasitics of both levels by default, as release
# 1.0's own checks read them, and the flow's final views with
# FINAL_VIEWS=flow, as the planted faults read them in copies without
# sign-off's out folders. Another top can stand in for the grade's
# (GRADE_TOP=build/mxu_eco FINAL_VIEWS=flow), with block chains through the
# grade's tile in GRADE_BLOCK_CHAINS.
GRADE_TOP ?= $(TOP_1100_RESULTS)
GRADE_TILE ?= $(TILE_1100_RESULTS)
GRADE_FUNC_SDC ?= constraints/$(TOP_1100)/func.sdc
GRADE_SHIFT_SDC ?= $(TOP_SHIFT_SDC)
GRADE_TILE_FUNC_SDC ?= $(TILE_1100_FUNC_SDC)
ifeq ($(FINAL_VIEWS),flow)
GRADE_TOP_NETLIST ?= $(GRADE_TOP)/$(TOP).v
GRADE_TOP_SPEF_SS ?= $(GRADE_TOP)/$(TOP).spef
GRADE_TOP_SPEF_FF ?= $(GRADE_TOP)/$(TOP).spef
GRADE_TOP_SPEF_TT ?= $(GRADE_TOP)/$(TOP).spef
GRADE_TILE_NETLIST ?= $(GRADE_TILE)/mxu_tile.v
GRADE_TILE_SPEF_SS ?= $(GRADE_TILE)/mxu_tile.spef
GRADE_TILE_SPEF_FF ?= $(GRADE_TILE)/mxu_tile.spef
GRADE_TILE_SPEF_TT ?= $(GRADE_TILE)/mxu_tile.spef
else
GRADE_TOP_NETLIST ?= $(SIGNOFF_OUT)/$(TOP_1100)/layout/final.v
GRADE_TOP_SPEF_SS ?= $(SIGNOFF_OUT)/$(TOP_1100)/parasitics/SS.spef
GRADE_TOP_SPEF_FF ?= $(SIGNOFF_OUT)/$(TOP_1100)/parasitics/FF.spef
GRADE_TOP_SPEF_TT ?= $(SIGNOFF_OUT)/$(TOP_1100)/parasitics/TT.spef
GRADE_TILE_NETLIST ?= $(SIGNOFF_OUT)/$(TILE_1100)/layout/final.v
GRADE_TILE_SPEF_SS ?= $(SIGNOFF_OUT)/$(TILE_1100)/parasitics/SS.spef
GRADE_TILE_SPEF_FF ?= $(SIGNOFF_OUT)/$(TILE_1100)/parasitics/FF.spef
GRADE_TILE_SPEF_TT ?= $(SIGNOFF_OUT)/$(TILE_1100)/parasitics/TT.spef
endif
GRADE_BLOCK_CHAINS ?= $(GRADE_TOP)/$(TOP)_block_chains.txt
GRADE_RTL = $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(wildcard rtl/*.v))

# Clock arrival at the port and result registers
# The mean arrival of each set at SS and FF must stay within ARRIVAL_BOUND
# of release 1.0's, so that the chip keeps its clock balance when it swaps
# the views. Both sides are read from the flow's final views, so that one
# extractor serves both.
ARRIVAL_BOUND = 10
ARRIVAL_DIR = $(CHECKS_1100)/arrival
ARRIVAL_ENV = $(FLAT_ENV) CLOCKS=propagated MODE=func ARRIVAL_CLOCK=clk ARRIVAL_BOUND=$(ARRIVAL_BOUND)
ARRIVAL_REFERENCE_ENV = FLAT_NETLISTS="build/mxu/mxu.v build/mxu_tile/mxu_tile.v" SDC_FILE=constraints/mxu/func.sdc \
    PARASITICS="ss block build/mxu_tile/mxu_tile.spef ss top build/mxu/mxu.spef ff block build/mxu_tile/mxu_tile.spef ff top build/mxu/mxu.spef"
ARRIVAL_GRADE_ENV = FLAT_NETLISTS="$(GRADE_TOP)/$(TOP).v $(GRADE_TILE)/mxu_tile.v" SDC_FILE=$(GRADE_FUNC_SDC) \
    PARASITICS="ss block $(GRADE_TILE)/mxu_tile.spef ss top $(GRADE_TOP)/$(TOP).spef ff block $(GRADE_TILE)/mxu_tile.spef ff top $(GRADE_TOP)/$(TOP).spef" \
    REFERENCE_ARRIVALS=$(ARRIVAL_DIR)/reference.tsv
ARRIVAL_LINES = '^(func clock arrival|PASS|FAIL|Error)'

define arrival_run
	@echo "port clock arrival $(1)"
	@env $(ARRIVAL_ENV) $(2) ARRIVALS=$(ARRIVAL_DIR)/$(1).tsv $(PNR_RUN) scripts/port_arrival.tcl > $(ARRIVAL_DIR)/$(1).log 2>&1 || \
	    { grep -E $(ARRIVAL_LINES) $(ARRIVAL_DIR)/$(1).log; grep -q '^FAIL clock arrival' $(ARRIVAL_DIR)/$(1).log || \
	    echo "FAIL clock arrival: the $(1) run stopped before its verdict"; exit 1; }
	@grep -E $(ARRIVAL_LINES) $(ARRIVAL_DIR)/$(1).log
endef

check-1100-arrival:
	@mkdir -p $(ARRIVAL_DIR)
	@rm -f $(ARRIVAL_DIR)/reference.tsv $(ARRIVAL_DIR)/grade.tsv
	$(call arrival_run,reference,$(ARRIVAL_REFERENCE_ENV))
	$(call arrival_run,grade,$(ARRIVAL_GRADE_ENV))

# Release 1.0's own checks on the grade
# Each runs in its own make with the grade's views and constraints, and
# writes under CHECKS_1100. Shift keeps release 1.0's constraints.
GRADE_CHECK_VARIABLES = CHECKS=$(CHECKS_1100) CHECK_FUNC_SDC=$(GRADE_FUNC_SDC) CHECK_SHIFT_SDC=$(GRADE_SHIFT_SDC) \
    TOP_FINAL_NETLIST=$(GRADE_TOP_NETLIST) TOP_SPEF_SS=$(GRADE_TOP_SPEF_SS) TOP_SPEF_FF=$(GRADE_TOP_SPEF_FF) \
    TOP_SPEF_TT=$(GRADE_TOP_SPEF_TT) TOP_FINAL_DEF=$(GRADE_TOP)/6_final.def TILE_FINAL_NETLIST=$(GRADE_TILE_NETLIST) \
    TILE_SPEF_SS=$(GRADE_TILE_SPEF_SS) TILE_SPEF_FF=$(GRADE_TILE_SPEF_FF) TILE_SPEF_TT=$(GRADE_TILE_SPEF_TT) \
    TILE_FINAL_DEF=$(GRADE_TILE)/6_final.def XCHECK_RTL="$(GRADE_RTL)" \
    CHAIN_FILES="$(GRADE_TILE)/mxu_tile_chains.txt $(GRADE_TOP)/$(TOP)_chains.txt $(GRADE_BLOCK_CHAINS)"
GRADE_CHECK_MAKE = $(MAKE) --no-print-directory $(GRADE_CHECK_VARIABLES)

check-1100-flat:
	@+$(GRADE_CHECK_MAKE) check-flat

check-1100-skew:
	@+$(GRADE_CHECK_MAKE) check-skew

check-1100-clock-slew:
	@+$(GRADE_CHECK_MAKE) check-clock-slew

check-1100-slvt:
	@+$(GRADE_CHECK_MAKE) check-slvt

check-1100-chains:
	@+$(GRADE_CHECK_MAKE) check-chains

check-1100-record:
	@+$(GRADE_CHECK_MAKE) check-record

# The grade's RTL is release 1.1's patched copy.
check-1100-xcheck: $(ECO_SOURCES)/patched
	@+$(GRADE_CHECK_MAKE) check-xcheck

check-1100-xcheck-netlist:
	@+$(GRADE_CHECK_MAKE) check-xcheck-netlist

# The flow's Liberty views of both levels against the flow's final netlists
# and SPEF, the top timed with the grade's tile views
check-1100-views:
	@+$(GRADE_CHECK_MAKE) check-views FINAL_VIEWS=flow VIEW_TILE_RESULTS=$(GRADE_TILE) VIEW_TILE_SDC=$(GRADE_TILE_FUNC_SDC) \
	    TOP_RESULTS=$(GRADE_TOP) TOP_FUNC_SDC=$(GRADE_FUNC_SDC)

# Block scan shift through the grade's chains, by the top's own rule in the
# grade's make. It writes under CHECKS_1100, and -o keeps the layouts and
# views as they are built.
GRADE_SCAN_SHIFT_DIR = $(CHECKS_1100)/scan_shift
check-1100-scan-shift:
	@rm -f $(GRADE_SCAN_SHIFT_DIR)/passed
	@+$(TOP_1100_MAKE) TOP_RESULTS=$(GRADE_TOP) TILE_NETLIST=$(GRADE_TILE)/mxu_tile.v TOP_BLOCK_CHAINS=$(GRADE_BLOCK_CHAINS) \
	    TOP_SCAN_SHIFT_DIR=$(GRADE_SCAN_SHIFT_DIR) TOP_LOGS=$(CHECKS_1100)/logs top-scan-shift \
	    -o $(GRADE_TOP)/6_final.odb -o $(GRADE_TOP)/7_views.sha -o $(GRADE_TILE)/6_final.odb

# LEF of both levels against release 1.0's outline and pins. Both levels
# of the grade are routed afresh, so the wires that the abstract writer adds
# to a pin within the edge band differ from release 1.0's (clk's ends at
# 0.221 um against 0.269 at the top), while the pin rectangles at the edge,
# which the chip's wires and the top's meet, must be release 1.0's. Each
# port is compared by its pin rectangle. The target for both gives the
# verdict of each level.
TILE_LEF_CHECK = python3 scripts/lef_pins.py --pin-shapes first views/mxu_tile/mxu_tile.lef $(GRADE_TILE)/mxu_tile.lef
TOP_LEF_CHECK = python3 scripts/lef_pins.py --pin-shapes first views/$(TOP)/$(TOP).lef $(GRADE_TOP)/$(TOP).lef
check-1100-lef-pins:
	@status=0; $(TILE_LEF_CHECK) || status=1; $(TOP_LEF_CHECK) || status=1; exit $$status

check-1100-lef-pins-tile:
	$(TILE_LEF_CHECK)

check-1100-lef-pins-top:
	$(TOP_LEF_CHECK)

# Tile-position record of the grade in runs/, from the hand-off netlists
# and sign-off's extraction of both levels
GRADE_TILE_EXTRACTION = $(foreach corner,SS TT FF,$(EXTRACTION_OUT)/$(TILE_1100)/parasitics/$(corner).spef)
GRADE_TOP_EXTRACTION = $(foreach corner,SS TT FF,$(EXTRACTION_OUT)/$(TOP_1100)/parasitics/$(corner).spef)
$(GRADE_TILE_EXTRACTION) &: $(TILE_1100_RESULTS)/6_final.odb
	signoff run signoff/$(TILE_1100).toml --only parasitics --out $(EXTRACTION_OUT)/$(TILE_1100)
	@ls $(GRADE_TILE_EXTRACTION) > /dev/null
$(GRADE_TOP_EXTRACTION) &: $(TOP_1100_RESULTS)/6_final.odb
	signoff run signoff/$(TOP_1100).toml --only parasitics --out $(EXTRACTION_OUT)/$(TOP_1100)
	@ls $(GRADE_TOP_EXTRACTION) > /dev/null

tile-record-1100:
	@+$(MAKE) --no-print-directory tile-record RECORD_TOP=$(TOP_1100) RECORD_TILE=$(TILE_1100) RECORD_TABLE=runs/tile_record_1100.csv \
	    TOP_CONSTRAINTS=constraints/$(TOP_1100) TOP_FINAL_DEF=$(TOP_1100_RESULTS)/6_final.def \
	    TILE_FINAL_DEF=$(TILE_1100_RESULTS)/6_final.def CHECKS=$(CHECKS_1100) RECORD_RUN=$(RECORD_RUN)
