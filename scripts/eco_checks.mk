# Own checks of the top of release 1.1

ECO_CHECKS = build/checks_eco

.PHONY: checks-eco check-eco-four-state check-eco-clocks check-eco-clocks-bad check-eco-flat check-eco-clock-slew check-eco-record \
    check-eco-chains check-eco-xcheck-netlist check-eco-slvt

checks-eco: check-eco-clocks check-eco-flat check-eco-skew check-eco-clock-slew check-eco-record check-eco-chains check-eco-four-state \
    check-eco-xcheck-netlist check-eco-slvt check-eco-views

# Views
# The flow's views of both tops and of the tile by default. Sign-off's can
# be given instead, for example ECO_FINAL_NETLIST with
# build/signoff/mxu_eco/layout/final.v and ECO_SPEF_SS with its
# parasitics/SS.spef.
ECO_FINAL_NETLIST ?= $(ECO_RESULTS)/$(TOP).v
ECO_SPEF_SS ?= $(ECO_SPEF)
ECO_SPEF_FF ?= $(ECO_SPEF)
ECO_SPEF_TT ?= $(ECO_SPEF)
ECO_FINAL_DEF ?= $(ECO_RESULTS)/6_final.def
RELEASED_NETLIST ?= $(TOP_RESULTS)/$(TOP).v
RELEASED_SPEF_SS ?= $(TOP_SPEF)
RELEASED_SPEF_FF ?= $(TOP_SPEF)
RELEASED_SPEF_TT ?= $(TOP_SPEF)
ECO_TILE_NETLIST ?= build/mxu_tile/mxu_tile.v
ECO_TILE_SPEF_SS ?= build/mxu_tile/mxu_tile.spef
ECO_TILE_SPEF_FF ?= build/mxu_tile/mxu_tile.spef
ECO_TILE_SPEF_TT ?= build/mxu_tile/mxu_tile.spef

# Clock leaves of the added flops
# Every added flop must reach its clock port with no clock gate on the way.
# A leaf that gained sinks may take ECO_LEAF_CAP of them, keeps the clock
# slew limit at TT, and its latest arrival at SS and FF may move by
# ECO_ARRIVAL_BOUND from release 1.0's. The bound is half of what release
# 1.0's flat skew at SS leaves of the specification's skew limit, because a
# move at the earliest and at the latest leaf can widen the skew at both ends.
ECO_ARRIVAL_BOUND = 9
ECO_CLOCK_DIR = $(ECO_CHECKS)/clocks
ECO_CLOCK_ENV = FLAT_TOP=$(TOP) FLAT_BLOCK=mxu_tile MODE=func CLOCKS=propagated FLAT_CORNERS="ss ff tt" \
    SS_LIBS="$(SS_LIBS) $(TILE_SS_LIB)" FF_LIBS="$(FF_LIBS) $(TILE_FF_LIB)" TT_LIBS="$(TT_LIBS) $(TILE_TT_LIB)"
ECO_CLOCK_COMPARE = python3 scripts/eco_clocks.py --cap $(ECO_LEAF_CAP) --arrival-bound $(ECO_ARRIVAL_BOUND) \
    --slew-limit $(CLOCK_SLEW_LIMIT)

# clock table of one top: its name, netlist, SS, FF and TT parasitics and SDC
define eco_clock_table
	@mkdir -p $(ECO_CLOCK_DIR)
	@for file in $(2) $(3) $(4) $(5) $(6) $(TILE_SS_LIB) $(TILE_FF_LIB) $(TILE_TT_LIB); do \
	    test -s $$file || { echo "FAIL eco clocks: no $$file"; exit 1; }; done
	@echo "eco clock table $(1)"
	@rm -f $(ECO_CLOCK_DIR)/$(1).tsv
	@env $(ECO_CLOCK_ENV) FLAT_NETLISTS=$(2) PARASITICS="ss top $(3) ff top $(4) tt top $(5)" SDC_FILE=$(6) \
	    CLOCK_TABLE=$(ECO_CLOCK_DIR)/$(1).tsv $(PNR_RUN) scripts/eco_clocks.tcl > $(ECO_CLOCK_DIR)/$(1).log 2>&1 || \
	    { grep -E 'Error|eco clocks' $(ECO_CLOCK_DIR)/$(1).log; echo "FAIL eco clocks: no clock table of $(1)"; exit 1; }
endef

check-eco-clocks:
	@rm -f $(ECO_CHECKS)/eco_clocks.txt
	$(call eco_clock_table,released,$(RELEASED_NETLIST),$(RELEASED_SPEF_SS),$(RELEASED_SPEF_FF),$(RELEASED_SPEF_TT),$(TOP_FUNC_SDC))
	$(call eco_clock_table,changed,$(ECO_FINAL_NETLIST),$(ECO_SPEF_SS),$(ECO_SPEF_FF),$(ECO_SPEF_TT),$(ECO_FUNC_SDC))
	$(ECO_CLOCK_COMPARE) --report $(ECO_CHECKS)/eco_clocks.txt $(ECO_CLOCK_DIR)/released.tsv $(ECO_CLOCK_DIR)/changed.tsv

# A copy of the changed netlist in which the guard bit of tile 0 is clocked
# behind the weight port's beat gate, where it would miss the clear in reset
ECO_GATED_REGISTER = u_weight_port.active_defined[0]
ECO_GATE = u_weight_port.u_gate_beat.u_cell
check-eco-clocks-bad:
	@mkdir -p $(ECO_CLOCK_DIR)
	@rm -f $(ECO_CLOCK_DIR)/gated.txt
	cp $(ECO_FINAL_NETLIST) $(ECO_CLOCK_DIR)/gated.v
	python3 tests/faults/gate_clock_pin.py $(ECO_CLOCK_DIR)/gated.v '$(ECO_GATED_REGISTER)' $(ECO_GATE)
	$(call eco_clock_table,released,$(RELEASED_NETLIST),$(RELEASED_SPEF_SS),$(RELEASED_SPEF_FF),$(RELEASED_SPEF_TT),$(TOP_FUNC_SDC))
	$(call eco_clock_table,gated,$(ECO_CLOCK_DIR)/gated.v,$(ECO_SPEF_SS),$(ECO_SPEF_FF),$(ECO_SPEF_TT),$(ECO_FUNC_SDC))
	! $(ECO_CLOCK_COMPARE) --report $(ECO_CLOCK_DIR)/gated.txt $(ECO_CLOCK_DIR)/released.tsv $(ECO_CLOCK_DIR)/gated.tsv
	@grep -q '^FAIL eco clocks: .*1 of [0-9]* added flops behind a clock gate' $(ECO_CLOCK_DIR)/gated.txt

# Release 1.0's own checks on the changed top
# Each runs in its own make with the changed top's views and constraints,
# and writes under ECO_CHECKS. The changed top has its own functional SDC
# only, and its other modes are release 1.0's.
ECO_CHECK_VARIABLES = CHECKS=$(ECO_CHECKS) CHECK_FUNC_SDC=$(ECO_FUNC_SDC) CHECK_SHIFT_SDC=$(TOP_SHIFT_SDC) \
    TOP_FINAL_NETLIST=$(ECO_FINAL_NETLIST) TOP_SPEF_SS=$(ECO_SPEF_SS) TOP_SPEF_FF=$(ECO_SPEF_FF) TOP_SPEF_TT=$(ECO_SPEF_TT) \
    TOP_FINAL_DEF=$(ECO_FINAL_DEF) TILE_FINAL_NETLIST=$(ECO_TILE_NETLIST) TILE_SPEF_SS=$(ECO_TILE_SPEF_SS) \
    TILE_SPEF_FF=$(ECO_TILE_SPEF_FF) TILE_SPEF_TT=$(ECO_TILE_SPEF_TT) \
    CHAIN_FILES="build/mxu_tile/mxu_tile_chains.txt $(ECO_CHAINS) $(ECO_BLOCK_CHAINS)"
ECO_CHECK_MAKE = $(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES)

check-eco-flat:
	$(ECO_CHECK_MAKE) check-flat

check-eco-skew:
	$(ECO_CHECK_MAKE) check-skew

check-eco-clock-slew:
	$(ECO_CHECK_MAKE) check-clock-slew

check-eco-record:
	$(ECO_CHECK_MAKE) check-record

check-eco-chains:
	$(ECO_CHECK_MAKE) check-chains

check-eco-xcheck-netlist:
	$(ECO_CHECK_MAKE) check-xcheck-netlist

check-eco-slvt:
	$(ECO_CHECK_MAKE) check-slvt

# The flow's Liberty views of the changed top against its final netlist and
# SPEF, with the tile's views
check-eco-views:
	$(ECO_CHECK_MAKE) check-views FINAL_VIEWS=flow TOP_RESULTS=$(ECO_RESULTS) TOP_FUNC_SDC=$(ECO_FUNC_SDC)

# Four-state bench of release 1.1
# The patched bench's own no-X checks (no unknown res_* bit once every slot
# has reported, and none in a valid slot) bite only in four states, so the
# guard and resets runs go through the four-state simulator as well. The
# bench prints BENCH PASS last; anything else fails.
ECO_FOUR_STATE_DIR = $(ECO_CHECKS)/four_state
ECO_FOUR_STATE_RUNS = guard resets
.PHONY: check-eco-four-state
check-eco-four-state: $(ECO_SOURCES)/patched
	@test -n '$(SIM_RUN)' || { echo "SIM_RUN is not defined by the tool include"; exit 1; }
	@mkdir -p $(ECO_FOUR_STATE_DIR)
	@{ printf '%s\n' $(KIT_MODELS); python3 scripts/file_list.py designs/$(ECO).json || exit 1; \
	    echo $(ECO_BENCH); } > $(ECO_FOUR_STATE_DIR)/files.f
	@status=0; for run in $(ECO_FOUR_STATE_RUNS); do \
	    echo "four-state bench $$run"; \
	    $(call SIM_RUN,$(ECO_FOUR_STATE_DIR)/files.f,mxu_tb) +test=$$run +period_ns=1 > $(ECO_FOUR_STATE_DIR)/$$run.log 2>&1; \
	    tail -1 $(ECO_FOUR_STATE_DIR)/$$run.log; \
	    test "$$(tail -1 $(ECO_FOUR_STATE_DIR)/$$run.log)" = "BENCH PASS" || status=1; \
	done; exit $$status

# The patched bench on release 1.0's RTL, which leaves the tiles' weights
# unknown after reset: the guard run must fail there.
.PHONY: check-eco-four-state-bad
check-eco-four-state-bad: $(ECO_SOURCES)/patched
	@mkdir -p $(ECO_FOUR_STATE_DIR)
	@{ printf '%s\n' $(KIT_MODELS); python3 scripts/file_list.py designs/mxu.json || exit 1; \
	    echo $(ECO_BENCH); } > $(ECO_FOUR_STATE_DIR)/files_release_1_0.f
	@echo "four-state bench guard on release 1.0's RTL"
	@! $(call SIM_RUN,$(ECO_FOUR_STATE_DIR)/files_release_1_0.f,mxu_tb) +test=guard +period_ns=1 > $(ECO_FOUR_STATE_DIR)/bad.log 2>&1
	@grep -m2 -E 'BENCH FAIL|unknown' $(ECO_FOUR_STATE_DIR)/bad.log

# Tile-position record of release 1.1, from the changed top's final layout
# and sign-off's extraction of it
.PHONY: tile-record-eco
tile-record-eco:
	$(MAKE) --no-print-directory tile-record RECORD_TOP=$(ECO) RECORD_TABLE=runs/tile_record_eco.csv \
	    TOP_CONSTRAINTS=constraints/$(ECO) TOP_FINAL_DEF=$(ECO_RESULTS)/6_final.def CHECKS=$(ECO_CHECKS) RECORD_RUN=$(RECORD_RUN)
