# The project's own checks beside the sign-off command

CHECKS = build/checks
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell

.PHONY: tile-record picture-record-path checks checks-placed check-xcheck check-xcheck-netlist check-xcheck-bad check-slvt check-slvt-placed \
    check-slvt-bad check-flat check-flat-placed check-flat-bad check-skew check-skew-bad check-clock-slew check-clock-slew-bad \
    check-record check-record-placed check-record-bad check-chains check-chains-bad report-block-clock-pins

checks: check-xcheck check-xcheck-netlist check-slvt check-flat check-skew check-clock-slew check-record check-chains
checks-placed: check-xcheck check-slvt-placed check-flat-placed check-record-placed

# Views of both levels
# Final netlists and parasitics are those that the sign-off command writes
# for each level. Routed lengths come from each level's final DEF.
SIGNOFF_OUT = build/signoff
EXTRACTION_OUT = build/signoff-parasitics
TILE_FINAL_NETLIST ?= $(SIGNOFF_OUT)/mxu_tile/layout/final.v
TOP_FINAL_NETLIST ?= $(SIGNOFF_OUT)/mxu/layout/final.v
TILE_SPEF_SS ?= $(SIGNOFF_OUT)/mxu_tile/parasitics/SS.spef
TILE_SPEF_FF ?= $(SIGNOFF_OUT)/mxu_tile/parasitics/FF.spef
TOP_SPEF_SS ?= $(SIGNOFF_OUT)/mxu/parasitics/SS.spef
TOP_SPEF_FF ?= $(SIGNOFF_OUT)/mxu/parasitics/FF.spef
TILE_SPEF_TT ?= $(SIGNOFF_OUT)/mxu_tile/parasitics/TT.spef
TOP_SPEF_TT ?= $(SIGNOFF_OUT)/mxu/parasitics/TT.spef
TILE_FINAL_DEF ?= build/mxu_tile/6_final.def
TOP_FINAL_DEF ?= build/mxu/6_final.def
TILE_PLACED_DEF ?= build/mxu_tile/4_3_place.def
TOP_PLACED_DEF ?= build/mxu/4_3_place.def
TOP_CONSTRAINTS ?= constraints/mxu
CHECK_FUNC_SDC ?= $(TOP_CONSTRAINTS)/func.sdc
CHECK_SHIFT_SDC ?= $(TOP_CONSTRAINTS)/shift.sdc

# FINAL_VIEWS=flow reads the flow's final netlists and SPEF instead, because
# the copies in which sign-off plants its faults leave out its out folders.
# Sign-off extracts one SPEF for all corners, as the flow does.
ifeq ($(FINAL_VIEWS),flow)
TILE_FINAL_NETLIST = build/mxu_tile/mxu_tile.v
TOP_FINAL_NETLIST = build/mxu/mxu.v
TILE_SPEF_SS = build/mxu_tile/mxu_tile.spef
TILE_SPEF_FF = build/mxu_tile/mxu_tile.spef
TILE_SPEF_TT = build/mxu_tile/mxu_tile.spef
TOP_SPEF_SS = build/mxu/mxu.spef
TOP_SPEF_FF = build/mxu/mxu.spef
TOP_SPEF_TT = build/mxu/mxu.spef
endif

# Four-state reset check
XCHECK_DIR = $(CHECKS)/xcheck
XCHECK_BENCH = scripts/xcheck/xcheck_tb.sv
XCHECK_RTL = $(wildcard rtl/*.v)
CLOCK_GATE_MODELS = $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_MODELS = $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) $(CELL_MODELS)/empty.v
FLAVOUR_MODELS = $(CHECKS)/cells/models_L.v $(CHECKS)/cells/models_SL.v

# The kit has cell models for RVT alone. The LVT and SLVT cells behave alike,
# so their models are copies under the other names.
$(CHECKS)/cells/models_%.v: $(KIT_MODELS)
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_MODELS) > $@

# The bench prints its verdict last, PASS or FAIL. A run that prints
# neither, or whose simulator fails, fails the check. The third argument is
# the folder of included RTL, where there is RTL.
define xcheck_run
	@test -n '$(SIM_RUN)' || { echo "SIM_RUN is not defined by the tool include"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(addprefix +incdir+,$(3)) $(2) $(XCHECK_BENCH) > $(XCHECK_DIR)/$(1).f
	@echo "four-state reset check $(1)"
	@$(call SIM_RUN,$(XCHECK_DIR)/$(1).f,xcheck_tb) > $(XCHECK_DIR)/$(1).log 2>&1; echo $$? > $(XCHECK_DIR)/$(1).status
	@grep -E 'known from|unknown|^XCHECK' $(XCHECK_DIR)/$(1).log || true
endef

check-xcheck:
	$(call xcheck_run,rtl,$(XCHECK_RTL) $(KIT_MODELS),rtl)
	@grep -q '^0$$' $(XCHECK_DIR)/rtl.status && grep -q '^XCHECK PASS' $(XCHECK_DIR)/rtl.log

check-xcheck-netlist: $(FLAVOUR_MODELS)
	$(call xcheck_run,netlist,$(TILE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(KIT_MODELS) $(FLAVOUR_MODELS))
	@grep -q '^0$$' $(XCHECK_DIR)/netlist.status && grep -q '^XCHECK PASS' $(XCHECK_DIR)/netlist.log

# A target named *-bad runs its check on a broken input from tests/cases,
# and passes only when the check fails there with its own verdict. Here the
# input is an RTL copy whose ring node keeps its output valid out of reset.
XCHECK_BAD = $(XCHECK_DIR)/bad_rtl
check-xcheck-bad:
	@rm -rf $(XCHECK_BAD)
	@mkdir -p $(XCHECK_BAD)
	@cp $(XCHECK_RTL) $(RTL_HEADERS) $(XCHECK_BAD)/
	@patch -s -d $(XCHECK_BAD) -p1 < tests/cases/xcheck_ring_valid_reset.patch
	$(call xcheck_run,bad,$(XCHECK_RTL:rtl/%=$(XCHECK_BAD)/%) $(KIT_MODELS),$(XCHECK_BAD))
	@grep -q '^XCHECK FAIL' $(XCHECK_DIR)/bad.log

# SLVT share: the specification's limit, per level and for the whole block
SLVT_LIMIT = 0.32
check-slvt:
	@mkdir -p $(CHECKS)
	python3 scripts/slvt_share.py --limit $(SLVT_LIMIT) --output $(CHECKS)/slvt_share.txt $(TILE_FINAL_DEF) $(TOP_FINAL_DEF)

check-slvt-placed:
	@mkdir -p $(CHECKS)
	python3 scripts/slvt_share.py --limit $(SLVT_LIMIT) --output $(CHECKS)/slvt_share_placed.txt $(TILE_PLACED_DEF) $(TOP_PLACED_DEF)

check-slvt-bad:
	! python3 scripts/slvt_share.py --limit $(SLVT_LIMIT) tests/cases/slvt_over.def

# Flat timing, clock insertion and skew
# The specification's limits: 590 ps from the block's clock pin to any
# register, and 100 ps of skew with 5% OCV at SS. Both hold for the core
# clock in func mode.
INSERTION_LIMIT = 590
SKEW_LIMIT = 100
FLAT_ENV = FLAT_TOP=mxu FLAT_BLOCK=mxu_tile SS_LIBS="$(SS_LIBS)" FF_LIBS="$(FF_LIBS)" \
    INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT)
FINAL_ENV = $(FLAT_ENV) CLOCKS=propagated FLAT_NETLISTS="$(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST)" \
    PARASITICS="ss block $(TILE_SPEF_SS) ss top $(TOP_SPEF_SS) ff block $(TILE_SPEF_FF) ff top $(TOP_SPEF_FF)"
FLAT_DIR = $(CHECKS)/flat

# Each mode runs whatever the other gave, and the target then passes only if
# both printed PASS.
define flat_run
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing $(4)"
	@env $(1) MODE=$(2) SDC_FILE=$(3) INSERTION_CLOCK=$(if $(filter func,$(2)),clk) REPORT=$(FLAT_DIR)/$(4).txt \
	    $(PNR_RUN) scripts/flat_timing.tcl > $(FLAT_DIR)/$(4).log 2>&1 || true
	@grep -h -E '^($(2) |PASS|FAIL|Error)' $(FLAT_DIR)/$(4).log || true
endef

check-flat:
	$(call flat_run,$(FINAL_ENV),func,$(CHECK_FUNC_SDC),final_func)
	$(call flat_run,$(FINAL_ENV),shift,$(CHECK_SHIFT_SDC),final_shift)
	@grep -q '^PASS' $(FLAT_DIR)/final_func.log && grep -q '^PASS' $(FLAT_DIR)/final_shift.log

# Before routing, each level's placed DEF gives a netlist and parasitics
# estimated from placement, and clocks stay ideal.
PLACED_DIR = $(CHECKS)/placed
PLACED_VIEWS_ENV = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" LIB_FILES="$(SS_LIBS)" SET_RC_TCL=$(SET_RC_TCL)
$(PLACED_DIR)/mxu_tile.v: $(TILE_PLACED_DEF) scripts/placed_views.tcl
	@mkdir -p $(PLACED_DIR)
	@echo "placed views of mxu_tile"
	@env $(PLACED_VIEWS_ENV) BLOCK_LEFS= BLOCK_LIBS= PLACED_DEF=$< NETLIST_OUT=$@ SPEF_OUT=$(PLACED_DIR)/mxu_tile.spef \
	    $(PNR_RUN) scripts/placed_views.tcl > $(PLACED_DIR)/mxu_tile.log 2>&1 || { tail -20 $(PLACED_DIR)/mxu_tile.log; exit 1; }
$(PLACED_DIR)/mxu.v: $(TOP_PLACED_DEF) scripts/placed_views.tcl
	@mkdir -p $(PLACED_DIR)
	@echo "placed views of mxu"
	@env $(PLACED_VIEWS_ENV) BLOCK_LEFS=build/mxu_tile/mxu_tile.lef BLOCK_LIBS=build/mxu_tile/mxu_tile_ss.lib \
	    PLACED_DEF=$< NETLIST_OUT=$@ SPEF_OUT=$(PLACED_DIR)/mxu.spef \
	    $(PNR_RUN) scripts/placed_views.tcl > $(PLACED_DIR)/mxu.log 2>&1 || { tail -20 $(PLACED_DIR)/mxu.log; exit 1; }

PLACED_ENV = $(FLAT_ENV) CLOCKS=ideal FLAT_NETLISTS="$(PLACED_DIR)/mxu.v $(PLACED_DIR)/mxu_tile.v" \
    PARASITICS="ss block $(PLACED_DIR)/mxu_tile.spef ss top $(PLACED_DIR)/mxu.spef ff block $(PLACED_DIR)/mxu_tile.spef ff top $(PLACED_DIR)/mxu.spef"

check-flat-placed: $(PLACED_DIR)/mxu_tile.v $(PLACED_DIR)/mxu.v
	$(call flat_run,$(PLACED_ENV),func,$(CHECK_FUNC_SDC),placed_func)
	$(call flat_run,$(PLACED_ENV),shift,$(CHECK_SHIFT_SDC),placed_shift)
	@grep -q '^PASS' $(FLAT_DIR)/placed_func.log && grep -q '^PASS' $(FLAT_DIR)/placed_shift.log

# Final views with the core clock 700 ps late at the block's pin
check-flat-bad:
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing with a late clock"
	@! env $(FINAL_ENV) BASE_SDC=$(CHECK_FUNC_SDC) MODE=func SDC_FILE=tests/cases/flat_late_clock.sdc \
	    INSERTION_CLOCK=clk REPORT=$(FLAT_DIR)/bad_func.txt $(PNR_RUN) scripts/flat_timing.tcl > $(FLAT_DIR)/bad_func.log 2>&1
	@grep -h -E '^(func |FAIL)' $(FLAT_DIR)/bad_func.log
	@grep -q '^FAIL.*insertion at ss' $(FLAT_DIR)/bad_func.log

# Clock skew with OCV over every pair of flops on clk, with the common part of
# their clock paths credited, one corner a run. The limit holds at SS, and FF
# is reported beside it.
SKEW_PARASITICS_ss = ss block $(TILE_SPEF_SS) ss top $(TOP_SPEF_SS)
SKEW_PARASITICS_ff = ff block $(TILE_SPEF_FF) ff top $(TOP_SPEF_FF)
define skew_run
	@mkdir -p $(FLAT_DIR)
	@echo "flat skew $(1)"
	@env $(FINAL_ENV) FLAT_CORNERS=$(1) PARASITICS="$(SKEW_PARASITICS_$(1))" MODE=func SDC_FILE=$(2) SKEW_CLOCK=clk \
	    REPORT=$(FLAT_DIR)/$(3).txt $(PNR_RUN) scripts/flat_skew.tcl > $(FLAT_DIR)/$(3).log 2>&1 || true
	@grep -h -E '^(func skew|PASS|FAIL|Error)' $(FLAT_DIR)/$(3).log || true
endef

check-skew:
	$(call skew_run,ss,$(CHECK_FUNC_SDC),skew_ss)
	$(call skew_run,ff,$(CHECK_FUNC_SDC),skew_ff)
	@grep -q '^func skew clk ff .* with OCV' $(FLAT_DIR)/skew_ff.log || { echo "FAIL flat skew: no figure at ff"; exit 1; }
	@grep -q '^PASS flat skew func ss' $(FLAT_DIR)/skew_ss.log

# Final views with 20% of on-chip variation in place of 5%
check-skew-bad:
	@mkdir -p $(FLAT_DIR)
	@echo "flat skew with 20% of on-chip variation"
	@! env $(FINAL_ENV) FLAT_CORNERS=ss PARASITICS="$(SKEW_PARASITICS_ss)" MODE=func BASE_SDC=$(CHECK_FUNC_SDC) \
	    SDC_FILE=tests/cases/flat_skew_derate.sdc SKEW_CLOCK=clk REPORT=$(FLAT_DIR)/bad_skew.txt \
	    $(PNR_RUN) scripts/flat_skew.tcl > $(FLAT_DIR)/bad_skew.log 2>&1
	@grep -h -E '^(func skew|FAIL)' $(FLAT_DIR)/bad_skew.log
	@grep -q '^FAIL flat skew func ss' $(FLAT_DIR)/bad_skew.log

# Clock slew at the registers of both levels through the hierarchy, at TT
# Each level's sign-off run measures it with that level's own port drivers.
# Here the tiles' clock pins carry the top's tree, as in the block.
CLOCK_SLEW_LIMIT = 60
SLEW_ENV = FLAT_TOP=mxu FLAT_BLOCK=mxu_tile FLAT_CORNERS=tt TT_LIBS="$(TT_LIBS)" CLOCKS=propagated \
    FLAT_NETLISTS="$(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST)" PARASITICS="tt block $(TILE_SPEF_TT) tt top $(TOP_SPEF_TT)" \
    CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) MODE=func
SLEW_LINES = '^(func clock slew|PASS|FAIL|Error)'

check-clock-slew:
	@mkdir -p $(FLAT_DIR)
	@echo "flat clock slew tt"
	@env $(SLEW_ENV) SDC_FILE=$(CHECK_FUNC_SDC) $(PNR_RUN) scripts/flat_clock_slew.tcl > $(FLAT_DIR)/clock_slew.log 2>&1 || \
	    { grep -E $(SLEW_LINES) $(FLAT_DIR)/clock_slew.log; exit 1; }
	@grep -E $(SLEW_LINES) $(FLAT_DIR)/clock_slew.log

# Final views with a 90 ps edge annotated at one register inside a tile
check-clock-slew-bad:
	@mkdir -p $(FLAT_DIR)
	@echo "flat clock slew with a slow edge"
	@! env $(SLEW_ENV) BASE_SDC=$(CHECK_FUNC_SDC) SDC_FILE=tests/cases/flat_slow_clock_edge.sdc \
	    $(PNR_RUN) scripts/flat_clock_slew.tcl > $(FLAT_DIR)/clock_slew_bad.log 2>&1
	@grep -E $(SLEW_LINES) $(FLAT_DIR)/clock_slew_bad.log
	@grep -q '^func clock slew tt: .* at u_tile_r3_c3/active_weight\[0\]\$$_DFF_P_/CLK, 1 over' $(FLAT_DIR)/clock_slew_bad.log

# Tile-position record
RECORD_DIR = $(CHECKS)/record
RECORD_LINES = '^(r[0-9]_c[0-9] |  r|PASS|FAIL|Error)'
define record_run
	@mkdir -p $(RECORD_DIR)
	@echo "tile record $(4)"
	@env $(1) MODE=func SDC_FILE=$(2) LENGTH_DEFS="$(3)" RECORD=$(RECORD_DIR)/$(4).csv \
	    $(PNR_RUN) scripts/tile_record.tcl > $(RECORD_DIR)/$(4).log 2>&1 || { grep -E $(RECORD_LINES) $(RECORD_DIR)/$(4).log; exit 1; }
	@grep -E $(RECORD_LINES) $(RECORD_DIR)/$(4).log
endef

check-record:
	$(call record_run,$(FINAL_ENV),$(CHECK_FUNC_SDC),top $(TOP_FINAL_DEF) block $(TILE_FINAL_DEF),tile_positions)

check-record-placed: $(PLACED_DIR)/mxu_tile.v $(PLACED_DIR)/mxu.v
	$(call record_run,$(PLACED_ENV),$(CHECK_FUNC_SDC),none,tile_positions_placed)

# The placed views with 900 ps of setup uncertainty on the core clock
check-record-bad: $(PLACED_DIR)/mxu_tile.v $(PLACED_DIR)/mxu.v
	@mkdir -p $(RECORD_DIR)
	@echo "tile record with a tight clock"
	@! env $(PLACED_ENV) BASE_SDC=$(CHECK_FUNC_SDC) MODE=func SDC_FILE=tests/cases/record_tight_clock.sdc \
	    LENGTH_DEFS=none RECORD=$(RECORD_DIR)/bad.csv $(PNR_RUN) scripts/tile_record.tcl > $(RECORD_DIR)/bad.log 2>&1
	@grep -E $(RECORD_LINES) $(RECORD_DIR)/bad.log | tail -5
	@grep -q 'negative slack' $(RECORD_DIR)/bad.log

# Tile-position record of a release build, committed in runs/ with the name
# of its run (RECORD_RUN). It times the hand-off netlists with the hand-off
# SPEF, and gives each worst setup path the routed length of its own wires,
# from each driver to the next pin of the path, measured in the final
# database of each level. The whole length of the same nets stays beside it.
# RECORD_TOP and RECORD_TILE name the build and extraction folders of the
# two levels: RECORD_TOP=mxu_eco gives the record of release 1.1.
RECORD_TOP ?= mxu
RECORD_TILE ?= mxu_tile
RECORD_TABLE ?= runs/tile_record.csv
RECORD_WIRES = $(RECORD_DIR)/wires
RECORD_SPEFS = $(foreach corner,SS FF,$(EXTRACTION_OUT)/$(RECORD_TILE)/parasitics/$(corner).spef $(EXTRACTION_OUT)/$(RECORD_TOP)/parasitics/$(corner).spef)
RECORD_ENV = $(FLAT_ENV) CLOCKS=propagated FLAT_NETLISTS="build/$(RECORD_TOP)/mxu.v build/$(RECORD_TILE)/mxu_tile.v" \
    PARASITICS="$(foreach corner,SS FF,$(call lower,$(corner)) block $(EXTRACTION_OUT)/$(RECORD_TILE)/parasitics/$(corner).spef \
        $(call lower,$(corner)) top $(EXTRACTION_OUT)/$(RECORD_TOP)/parasitics/$(corner).spef)" WIRE_REQUESTS=$(RECORD_WIRES)

define wire_lengths
	@echo "tile record wires $(1)"
	@env LAYOUT=build/$(if $(filter mxu,$(1)),$(RECORD_TOP),$(RECORD_TILE))/6_final.odb REQUESTS=$(RECORD_WIRES).$(2) LENGTHS=$(RECORD_WIRES)_$(2).tsv \
	    $(PNR_RUN) scripts/path_wires.tcl > $(RECORD_DIR)/wires_$(2).log 2>&1 || { tail -5 $(RECORD_DIR)/wires_$(2).log; exit 1; }
	@grep '^path wires' $(RECORD_DIR)/wires_$(2).log
endef

tile-record: $(RECORD_SPEFS)
	@test -n '$(RECORD_RUN)' || { echo "tile-record: give the run's name as RECORD_RUN"; exit 1; }
	$(call record_run,$(RECORD_ENV),$(TOP_CONSTRAINTS)/func.sdc,top $(TOP_FINAL_DEF) block $(TILE_FINAL_DEF),release)
	$(call wire_lengths,mxu,top)
	$(call wire_lengths,mxu_tile,block)
	python3 scripts/tile_record_table.py --record $(RECORD_DIR)/release.csv --top $(RECORD_WIRES)_top.tsv \
	    --block $(RECORD_WIRES)_block.tsv --run $(RECORD_RUN) --output $(RECORD_TABLE)

# Picture of one path of the record on the routed top, its nets alone
RECORD_PATH = r3_c1 crossbar
RECORD_PICTURE = runs/tile_record_$(subst $(space),_,$(RECORD_PATH)).png
space := $(subst ,, )
picture-record-path:
	python3 scripts/path_def.py --def $(TOP_FINAL_DEF) --wires $(RECORD_WIRES)_top.tsv --path "$(RECORD_PATH)" \
	    --output $(RECORD_DIR)/path.def
	env PICTURE_DEF=$(RECORD_DIR)/path.def PICTURE=$(RECORD_PICTURE) PICTURE_WIDTH=900 PICTURE_LEFS=$(TILE_LEF) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/picture.tcl > $(RECORD_DIR)/picture.log 2>&1

# Chain balance: the tile's chains, the top's own chains and the four block
# chains, each set within 10% of its shortest chain
CHAIN_BALANCE = 0.10
CHAIN_FILES = build/mxu_tile/mxu_tile_chains.txt build/mxu/mxu_chains.txt build/mxu/mxu_block_chains.txt
check-chains:
	python3 scripts/chain_balance.py --chains $(SCAN_CHAINS) --balance $(CHAIN_BALANCE) $(CHAIN_FILES)

# The top's chain file with 140 flops moved from chain 0 to chain 1
check-chains-bad:
	@mkdir -p $(CHECKS)
	cp build/mxu/mxu_chains.txt $(CHECKS)/unbalanced_chains.txt
	python3 tests/faults/unbalance_chains.py $(CHECKS)/unbalanced_chains.txt 140
	! python3 scripts/chain_balance.py --chains $(SCAN_CHAINS) --balance $(CHAIN_BALANCE) $(CHECKS)/unbalanced_chains.txt

# Slew and arrival at the tiles' clock pins at SS, TT and FF, reported only
PIN_ENV = FLAT_TOP=mxu FLAT_BLOCK=mxu_tile CLOCKS=propagated MODE=func SS_LIBS="$(SS_LIBS)" TT_LIBS="$(TT_LIBS)" \
    FF_LIBS="$(FF_LIBS)" FLAT_NETLISTS="$(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST)"
report-block-clock-pins:
	@mkdir -p $(FLAT_DIR)
	@for corner in ss tt ff; do \
	    case $$corner in ss) spefs="$(TILE_SPEF_SS) $(TOP_SPEF_SS)";; tt) spefs="$(TILE_SPEF_TT) $(TOP_SPEF_TT)";; \
	        ff) spefs="$(TILE_SPEF_FF) $(TOP_SPEF_FF)";; esac; \
	    set -- $$spefs; \
	    env $(PIN_ENV) FLAT_CORNERS=$$corner PARASITICS="$$corner block $$1 $$corner top $$2" SDC_FILE=$(CHECK_FUNC_SDC) \
	        $(PNR_RUN) scripts/block_clock_pins.tcl > $(FLAT_DIR)/block_clock_pins_$$corner.log 2>&1 || \
	        { tail -5 $(FLAT_DIR)/block_clock_pins_$$corner.log; exit 1; }; \
	    grep 'block clock pins' $(FLAT_DIR)/block_clock_pins_$$corner.log; \
	done
