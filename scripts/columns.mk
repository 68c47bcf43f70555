# Top-level bench at tile widths other than the one in use

COLUMNS_VALUES ?= 6 3 5
COLUMNS_RTL_DIR ?= rtl
COLUMNS_BUILD ?= build/columns
COLUMNS_BENCH = tb/mxu_columns_tb.sv

# One elaboration a width, with the macro MXU_COLUMNS set for the top, every
# tile and the bench. The RTL folder can be pointed at a copy to replay a
# fault. The bench prints COLUMNS PASS last, and anything else fails.
.PHONY: columns-test
columns-test: override THREADS = 4
columns-test:
	@test -n '$(SIM_RUN_DEFINES)' || { echo "SIM_RUN_DEFINES is not defined by the tool include"; exit 1; }
	@test -n '$(filter-out %/empty.v,$(KIT_MODELS))' || { echo "no cell models under $(CELL_MODELS)"; exit 1; }
	@status=0; for columns in $(COLUMNS_VALUES); do \
	    dir=$(COLUMNS_BUILD)/$$columns; \
	    mkdir -p $$dir; \
	    { printf '%s\n' $(KIT_MODELS); \
	      python3 scripts/file_list.py designs/mxu.json --rtl-dir $(COLUMNS_RTL_DIR) || exit 1; \
	      echo $(COLUMNS_BENCH); } > $$dir/files.f; \
	    echo "columns $$columns, RTL from $(COLUMNS_RTL_DIR)"; \
	    $(call SIM_RUN_DEFINES,$$dir/files.f,mxu_columns_tb,MXU_COLUMNS=$$columns) > $$dir/bench.log 2>&1; \
	    result=$$?; \
	    if [ $$result -eq 0 ] && tail -1 $$dir/bench.log | grep -q "^COLUMNS PASS at COLUMNS = $$columns:"; then \
	        tail -1 $$dir/bench.log; \
	    else \
	        grep -m 6 -E 'expected|unknown|COLUMNS FAIL' $$dir/bench.log; \
	        echo "columns $$columns failed (exit $$result), see $$dir/bench.log"; \
	        status=1; \
	    fi; \
	done; exit $$status

# The bench fails on the tile's text as released, in which the tile keeps a
# default of four columns of its own instead of the macro's.
COLUMNS_RELEASED_RTL = $(COLUMNS_BUILD)/released/rtl
.PHONY: columns-test-released
columns-test-released:
	@rm -rf $(COLUMNS_RELEASED_RTL)
	@mkdir -p $(COLUMNS_RELEASED_RTL)
	@cp rtl/* $(COLUMNS_RELEASED_RTL)/
	patch -s -p1 -d $(dir $(COLUMNS_RELEASED_RTL)) < tests/cases/columns_tile_released.patch
	@! $(MAKE) --no-print-directory columns-test COLUMNS_RTL_DIR=$(COLUMNS_RELEASED_RTL) COLUMNS_VALUES=6 \
	    COLUMNS_BUILD=build/columns/released
	@echo "PASS: the bench fails at six columns on the tile's text as released"

# Equivalence of the current RTL, at its default of four columns, with the
# netlists of every release. The tile stays the hard block of each release's
# own Liberty view.
COLUMNS_EQUIV_DIR = build/columns/equiv
COLUMNS_EQUIV_CLOCKS = clk ring_clk
COLUMNS_EQUIV_BUDGET = 1800
COLUMNS_EQUIV_RTL = $(TOP_RTL)
COLUMNS_EQUIV_ECO_RTL = $(ECO_RTL)
COLUMNS_EQUIV_ENV = DESIGN=$(TOP) EQUIV_CLOCKS="$(COLUMNS_EQUIV_CLOCKS)" EQUIV_BUDGET=$(COLUMNS_EQUIV_BUDGET) EQUIV_DROP_NETLIST_PORTS=1

# In a final netlist the chains run from the top's flops through lockup
# latches into each tile, where the RTL links the tiles alone. The tiles'
# scan inputs are therefore tied low on both sides there. With scan enable
# held low the tile reads none of them, as its own check shows, and the
# scan shift simulation covers the chains.
COLUMNS_EQUIV_CHAIN_PINS = mxu_tile/scan_in

# name, netlist, RTL files, tile view, hint folders, pins tied low. The
# layouts are never prerequisites, so that no check starts a layout run, and
# a missing input fails the check instead.
define columns_equiv
	@rm -f $(COLUMNS_EQUIV_DIR)/$(1)/verdict
	@for input in $(2) $(4) $(5); do \
	    test -e $$input || { echo "FAIL: $(1) cannot run, $$input is missing"; exit 1; }; \
	done
	@echo "columns equivalence $(1): $(2)"
	@start=$$(date +%s); status=0; \
	env $(COLUMNS_EQUIV_ENV) EQUIV_TIE_LOW="$(6)" $(EQUIV_RUN) $(COLUMNS_EQUIV_DIR)/$(1) $(2) "$(3)" "$(SS_LIBS) $(4)" \
	    "$(SCAN_OUTPUTS)" $(SCAN_ENABLE) "$(5)" || status=$$?; \
	echo "$(1): $$(cat $(COLUMNS_EQUIV_DIR)/$(1)/verdict 2>/dev/null || echo 'no verdict') in $$(($$(date +%s) - start)) s"; \
	exit $$status
endef

COLUMNS_EQUIV_CHECKS = check-columns-equiv-1.0-synth check-columns-equiv-1.0 check-columns-equiv-1.1 check-columns-equiv-1.2
.PHONY: check-columns-equiv check-columns-equiv-bad columns-equiv-bad-run $(COLUMNS_EQUIV_CHECKS)
check-columns-equiv:
	@status=0; for check in $(COLUMNS_EQUIV_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

# Release 1.0: the synthesized netlist, and the final one with its chains
check-columns-equiv-1.0-synth:
	$(call columns_equiv,release-1.0-synth,$(TOP_NETLIST),$(COLUMNS_EQUIV_RTL),$(TILE_SS_LIB),$(TOP_RESULTS)/synth/stages,)

check-columns-equiv-1.0:
	$(call columns_equiv,release-1.0,$(TOP_RESULTS)/$(TOP).v,$(COLUMNS_EQUIV_RTL),$(TILE_SS_LIB),$(TOP_RESULTS)/synth/stages,$(COLUMNS_EQUIV_CHAIN_PINS))

# Release 1.1 is an ECO on release 1.0's layout, yet the hints of its own
# synthesis fit it best. With release 1.0's alone the check took three times
# as long.
check-columns-equiv-1.1: $(ECO_SOURCES)/patched
	$(call columns_equiv,release-1.1,$(ECO_RESULTS)/$(TOP).v,$(COLUMNS_EQUIV_ECO_RTL),$(TILE_SS_LIB),$(ECO_RESULTS)/synth/stages,$(COLUMNS_EQUIV_CHAIN_PINS))

# Release 1.2, the 1.1 GHz grade, with its own tile
check-columns-equiv-1.2: $(ECO_SOURCES)/patched
	$(call columns_equiv,release-1.2,$(TOP_1100_RESULTS)/$(TOP).v,$(COLUMNS_EQUIV_ECO_RTL),$(TILE_1100_RESULTS)/mxu_tile_ss.lib,$(TOP_1100_RESULTS)/synth/stages,$(COLUMNS_EQUIV_CHAIN_PINS))

# Release 1.0's final netlist against release 1.1's RTL, which adds the weight
# guard, must be found different. No answer fails this target as well.
check-columns-equiv-bad: $(ECO_SOURCES)/patched
	@if $(MAKE) --no-print-directory columns-equiv-bad-run; then \
	    echo "FAIL: release 1.0's netlist passed against release 1.1's RTL"; exit 1; fi
	@test "$$(cat $(COLUMNS_EQUIV_DIR)/bad/verdict 2>/dev/null)" = different || { \
	    echo "FAIL: the planted difference was not found"; exit 1; }
	@echo "PASS: release 1.0's netlist differs from release 1.1's RTL"

columns-equiv-bad-run:
	$(call columns_equiv,bad,$(TOP_RESULTS)/$(TOP).v,$(COLUMNS_EQUIV_ECO_RTL),$(TILE_SS_LIB),$(TOP_RESULTS)/synth/stages,$(COLUMNS_EQUIV_CHAIN_PINS))

# Gate-level bench of the top with a tile's netlist in all sixteen places,
# under the top's RTL. Every bench run must end in BENCH PASS.
GATE_BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('$(1)'))['bench']['plusargs']))")
GATE_BENCH_DIR = build/columns/gatesim

# name, tile netlist, top RTL folder, bench, clock period (ns), design file
define gate_bench
	@test -n '$(SIM_RUN)' || { echo "SIM_RUN is not defined by the tool include"; exit 1; }
	@for input in $(2) $(4); do test -s $$input || { echo "FAIL gate bench $(1): $$input is missing"; exit 1; }; done
	@mkdir -p $(GATE_BENCH_DIR)/$(1)
	@{ printf '%s\n' +incdir+$(3) $(KIT_MODELS) $(FLAVOUR_MODELS) $(2); \
	   printf '%s\n' $(filter-out %/mxu_tile.v,$(patsubst rtl/%,$(3)/%,$(TOP_RTL))); echo $(4); } > $(GATE_BENCH_DIR)/$(1)/files.f
	@status=0; for run in $(or $(GATE_BENCH_ONLY),$(call GATE_BENCH_RUNS,$(6))); do \
	    log=$(GATE_BENCH_DIR)/$(1)/$$(echo $$run | tr -c 'a-z0-9=\n' '_').log; \
	    $(call SIM_RUN,$(GATE_BENCH_DIR)/$(1)/files.f,mxu_tb) $$(echo $$run | tr ',' ' ') +period_ns=$(5) > $$log 2>&1; \
	    if [ $$? -eq 0 ] && tail -1 $$log | grep -q '^BENCH PASS'; then echo "gate bench $(1) $$run: pass"; \
	    else echo "gate bench $(1) $$run: FAIL, see $$log"; status=1; fi; \
	done; exit $$status
endef

.PHONY: check-tile-gatesim
check-tile-gatesim: $(FLAVOUR_MODELS)
	$(call gate_bench,tile-synth,build/mxu_tile/synth/mxu_tile.v,rtl,tb/mxu_tb.sv,1,designs/mxu.json)
	$(call gate_bench,tile-final,build/mxu_tile/mxu_tile.v,rtl,tb/mxu_tb.sv,1,designs/mxu.json)

# The grade's tile in release 1.1's top and bench at 909 ps
.PHONY: check-tile-1100-gatesim
check-tile-1100-gatesim: $(FLAVOUR_MODELS) $(ECO_SOURCES)/patched
	$(call gate_bench,tile-1100-synth,$(TILE_1100_RESULTS)/synth/mxu_tile.v,$(ECO_SOURCES)/rtl,$(ECO_BENCH),0.909,designs/mxu_1100.json)
	$(call gate_bench,tile-1100-final,$(TILE_1100_RESULTS)/mxu_tile.v,$(ECO_SOURCES)/rtl,$(ECO_BENCH),0.909,designs/mxu_1100.json)

# The same bench with every two-input AND of the tile's final netlist made an
# OR must fail.
.PHONY: check-tile-gatesim-bad
check-tile-gatesim-bad: $(FLAVOUR_MODELS)
	@mkdir -p $(GATE_BENCH_DIR)
	sed 's/\bAND2x2_ASAP7_75t_\([LRS]*\) /OR2x2_ASAP7_75t_\1 /' build/mxu_tile/mxu_tile.v > $(GATE_BENCH_DIR)/tile_and_or.v
	@! $(MAKE) --no-print-directory gate-bench-bad-run GATE_BENCH_ONLY=+test=workload
	@echo "PASS: the gate bench fails on a tile netlist whose ANDs are ORs"
gate-bench-bad-run:
	$(call gate_bench,tile-bad,$(GATE_BENCH_DIR)/tile_and_or.v,rtl,tb/mxu_tb.sv,1,designs/mxu.json)
