# Early sign-off checks of the 1.1 GHz grade on each level's placed layout

.PHONY: early-tile-1100 early-mxu-1100

# grade tile, through detailed placement
EARLY_TILE_1100_OUT = build/signoff/$(TILE_1100).early
early-tile-1100: $(TILE_1100_PINS)
	+$(TILE_1100_MAKE) $(TILE_1100_RESULTS)/4_3_place.odb
	signoff run signoff/$(TILE_1100).toml --early $(TILE_1100_RESULTS)/4_3_place.def --out $(EARLY_TILE_1100_OUT)

# The top's placement reads the grade tile's LEF and Liberty, so the tile's
# own make builds them first, as for the grade's other top targets.
EARLY_MXU_1100_OUT = build/signoff/$(TOP_1100).early
early-mxu-1100: tile-1100-views eco-sources
	+$(TOP_1100_MAKE) $(TOP_1100_RESULTS)/4_3_place.odb
	signoff run signoff/$(TOP_1100).toml --early $(TOP_1100_RESULTS)/4_3_place.def --out $(EARLY_MXU_1100_OUT)
