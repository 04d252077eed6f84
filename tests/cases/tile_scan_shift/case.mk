# scan-sim-tile: the shift simulated in a netlist with one scan input tied
# low, against the chains traced in the good netlist
CASE_CHECK_tile_scan_shift = scan-sim-tile
CASE_NEEDS_tile_scan_shift = $(TILE_CHECK_NETLIST)
CASE_DERIVE_tile_scan_shift = python3 $(CASES_DIR)/tile_scan_shift/derive.py $(TILE_CHECK_NETLIST) $(CASES_OUT)/tile_scan_shift/rename_tile.v
CASE_VARS_tile_scan_shift = SCAN_SIM_NETLIST=$(CASES_OUT)/tile_scan_shift/rename_tile.v
CASE_EXPECT_tile_scan_shift = SCAN FAIL [1-9][0-9]* mismatches
CASE_CONTROL_tile_scan_shift = yes
CASE_TIME_tile_scan_shift = 15 s
