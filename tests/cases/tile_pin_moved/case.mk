# handoff-pin-check (scripts/pin_check.py) of the tile, on its abstract with
# dec_valid moved 0.1 um south, against the tile's GDS. The abstract and GDS
# are the flow's (make tile), of which the hand-off's are copies.
CASE_CHECK_tile_pin_moved = handoff-pin-check
CASE_NEEDS_tile_pin_moved = $(CASE_TILE_LEF) $(CASE_TILE_GDS)
CASE_DERIVE_tile_pin_moved = python3 $(CASES_DIR)/lib/lef_edit.py $(CASE_TILE_LEF) $(CASES_OUT)/tile_pin_moved/rename_tile.lef \
	--pin dec_valid --move 0 -0.1
CASE_VARS_tile_pin_moved = PIN_CHECK_LEVEL=rename_tile PIN_CHECK_LEF=$(CASES_OUT)/tile_pin_moved/rename_tile.lef \
	PIN_CHECK_GDS=$(CASE_TILE_GDS)
CASE_GOOD_tile_pin_moved = PIN_CHECK_LEVEL=rename_tile PIN_CHECK_LEF=$(CASE_TILE_LEF) PIN_CHECK_GDS=$(CASE_TILE_GDS)
CASE_EXPECT_tile_pin_moved = ^FAIL  dec_valid: abstract \[.*\] against GDS \[
CASE_CONTROL_tile_pin_moved = yes
CASE_TIME_tile_pin_moved = 20 s
