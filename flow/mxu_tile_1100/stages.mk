# The tile of the 1.1 GHz grade (mxu_tile_1100): release 1.0's tile stages
# on the same RTL in a build folder of its own, with clk at 909 ps in the
# layout's functional constraints and release 1.0's outline and pins. Each
# target runs the Makefile's own stage rules with the grade's folder, stage
# scripts and constraints.

TILE_1100 = mxu_tile_1100
TILE_1100_RESULTS = build/$(TILE_1100)
TILE_1100_FUNC_SDC = constraints/$(TILE_1100)/func.sdc
TILE_1100_SHIFT_SDC = constraints/mxu_tile/shift.sdc

# Release 1.0's floorplan gives the outline and the pins, so every stage of
# the grade's tile counts it among its inputs.
TILE_1100_PINS = build/mxu_tile/2_floorplan.def

# Synthesis sizes the tile for release 1.0's period, and the layout stages
# close 909 ps by threshold swaps first. Synthesized for 909 ps, the tile
# had 2.8% more cell area and placed at 60.1% of its rows, past release
# 1.0's floorplan bound of 58% +- 2 in the fixed outline.
TILE_1100_SYNTH_SDC = constraints/mxu_tile/func.sdc
TILE_1100_ARGS = DESIGN=mxu_tile RESULTS=$(TILE_1100_RESULTS) STAGE_DIR=flow/$(TILE_1100) \
    FUNC_SDC=$(TILE_1100_FUNC_SDC) SHIFT_SDC=$(TILE_1100_SHIFT_SDC) SYNTH_SDC=$(TILE_1100_SYNTH_SDC) \
    PIN_SOURCE_DEF=$(TILE_1100_PINS) \
    TILE_SETUP="$(COMMON) flow/$(TILE_1100)/setup.tcl $(TILE_1100_PINS)"
TILE_1100_MAKE = $(MAKE) --no-print-directory $(TILE_1100_ARGS)

.PHONY: tile-1100 tile-1100-place tile-1100-route check-floorplan-1100 check-floorplan-1100-built
$(TILE_1100_PINS): build/mxu_tile/2_floorplan.odb

# through placement, with placed timing at SS
tile-1100-place: $(TILE_1100_PINS)
	+$(TILE_1100_MAKE) timing

# through the routed database and its ECO
tile-1100-route: $(TILE_1100_PINS)
	+$(TILE_1100_MAKE) eco

# GDS, views and the scan shift simulation of the final tile
tile-1100: $(TILE_1100_PINS)
	+$(TILE_1100_MAKE) timing gds views scan-shift

check-floorplan-1100: $(TILE_1100_PINS)
	+$(TILE_1100_MAKE) check-floorplan

# The shift simulation and the floorplan check alone, on the built tile, for
# their planted faults: -o keeps the layouts as they are, and release 1.0's
# floorplan is not asked for.
.PHONY: tile-1100-scan-shift
tile-1100-scan-shift:
	+$(TILE_1100_MAKE) scan-shift -o $(TILE_1100_RESULTS)/6_final.odb -o $(TILE_1100_RESULTS)/4_2_scan.odb

check-floorplan-1100-built:
	+$(TILE_1100_MAKE) check-floorplan -o $(TILE_1100_RESULTS)/4_3_place.odb -o $(TILE_1100_RESULTS)/4_2_scan.odb
