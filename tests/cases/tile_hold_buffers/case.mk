# hold-buffers-tile (scripts/hold_buffers.py) with buffers of 10% of the cell
# area added to the layout after hold repair, over the 8% limit
CASE_CHECK_tile_hold_buffers = hold-buffers-tile
CASE_NEEDS_tile_hold_buffers = $(HOLD_BEFORE) $(HOLD_AFTER)
CASE_DERIVE_tile_hold_buffers = python3 $(CASES_DIR)/tile_hold_buffers/derive.py $(HOLD_AFTER) \
	$(CASES_OUT)/tile_hold_buffers/$(notdir $(HOLD_AFTER)) --lef $(CELL_LEFS)
CASE_VARS_tile_hold_buffers = HOLD_AFTER=$(CASES_OUT)/tile_hold_buffers/$(notdir $(HOLD_AFTER))
CASE_EXPECT_tile_hold_buffers = ^FAIL  hold buffers take [0-9.]+% of the cell area, not under 8%
CASE_CONTROL_tile_hold_buffers = yes
CASE_TIME_tile_hold_buffers = 5 s
