# chains-tile (scripts/scan_chains.py) on the tile netlist with chain 0 cut
CASE_CHECK_tile_chain_cut = chains-tile
CASE_NEEDS_tile_chain_cut = $(TILE_CHECK_NETLIST)
CASE_DERIVE_tile_chain_cut = python3 $(CASES_DIR)/tile_chain_cut/derive.py $(TILE_CHECK_NETLIST) $(CASES_OUT)/tile_chain_cut/rename_tile.v
CASE_VARS_tile_chain_cut = TILE_CHECK_NETLIST=$(CASES_OUT)/tile_chain_cut/rename_tile.v
CASE_EXPECT_tile_chain_cut = ^FAIL  chain 0: 0 scan loads after
CASE_CONTROL_tile_chain_cut = yes
CASE_TIME_tile_chain_cut = 10 s
