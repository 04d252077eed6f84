# slvt-tile (scripts/vt_share.py) on the tile layout with RVT and LVT cells
# swapped for SLVT until SLVT holds 30% of the logic cells, over the 25% limit
CASE_CHECK_tile_slvt = slvt-tile
CASE_NEEDS_tile_slvt = $(TILE_CHECK_LAYOUT)
CASE_DERIVE_tile_slvt = python3 $(CASES_DIR)/lib/vt_swap.py $(TILE_CHECK_LAYOUT) \
	$(CASES_OUT)/tile_slvt/$(notdir $(TILE_CHECK_LAYOUT)) --share 0.30 --lef $(CELL_LEFS)
CASE_VARS_tile_slvt = TILE_CHECK_LAYOUT=$(CASES_OUT)/tile_slvt/$(notdir $(TILE_CHECK_LAYOUT))
CASE_EXPECT_tile_slvt = ^FAIL  SLVT is 30\.[0-9]% of the cells of rename_tile, over 25%
CASE_CONTROL_tile_slvt = yes
CASE_TIME_tile_slvt = 5 s
