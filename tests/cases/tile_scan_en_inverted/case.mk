# chains-tile (scripts/scan_chains.py) on the tile netlist with one buffer of
# the scan_en tree made an inverter, so that the tree inverts an odd number
# of times where repair's inverter pairs are allowed
CASE_CHECK_tile_scan_en_inverted = chains-tile
CASE_NEEDS_tile_scan_en_inverted = $(TILE_CHECK_NETLIST)
CASE_DERIVE_tile_scan_en_inverted = python3 $(CASES_DIR)/tile_scan_en_inverted/derive.py $(TILE_CHECK_NETLIST) $(CASES_OUT)/tile_scan_en_inverted/rename_tile.v
CASE_VARS_tile_scan_en_inverted = TILE_CHECK_NETLIST=$(CASES_OUT)/tile_scan_en_inverted/rename_tile.v
CASE_EXPECT_tile_scan_en_inverted = is not driven by scan_en through buffers
CASE_CONTROL_tile_scan_en_inverted = yes
CASE_TIME_tile_scan_en_inverted = 10 s
