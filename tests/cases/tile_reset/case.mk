# x-sim-tile: reset from unknown registers in a netlist whose ren_squash
# register has no D, so ren_squash stays unknown
CASE_CHECK_tile_reset = x-sim-tile
CASE_NEEDS_tile_reset = $(TILE_CHECK_NETLIST)
CASE_DERIVE_tile_reset = python3 $(CASES_DIR)/lib/open_register.py $(TILE_CHECK_NETLIST) rename_tile ren_squash \
	$(CASES_OUT)/tile_reset/rename_tile.v
CASE_VARS_tile_reset = TILE_CHECK_NETLIST=$(CASES_OUT)/tile_reset/rename_tile.v
CASE_EXPECT_tile_reset = RESET FAIL
CASE_REASON_tile_reset = cycle [0-9]+: ren_squash is [xz]
CASE_CONTROL_tile_reset = yes
CASE_TIME_tile_reset = 10 s
