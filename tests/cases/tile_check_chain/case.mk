# tile-check (flow/rename_tile/check.tcl) at 6_place on a placement with chain
# 0 cut in the database, read as CHECK_DB from the same placement as
# tile_utilization (TILE_CASE_DB).
CASE_CHECK_tile_check_chain = tile-check
CASE_NEEDS_tile_check_chain = $(TILE_CASE_DB)
CASE_DERIVE_tile_check_chain = mkdir -p $(CASES_OUT)/tile_check_chain/control \
	&& ln -sfn $(abspath $(TILE_CASE_DB)) $(CASES_OUT)/tile_check_chain/control/6_place.odb \
	&& SOURCE=$(TILE_CASE_DB) OUTPUT=$(CASES_OUT)/tile_check_chain/6_place.odb \
	$(CHECK_PNR_RUN) $(CASES_DIR)/tile_check_chain/derive.tcl
CASE_KEEP_tile_check_chain = $(CASES_OUT)/tile_check_chain/6_place.odb $(CASES_OUT)/tile_check_chain/control/6_place.odb
CASE_VARS_tile_check_chain = TILE_BUILD=$(CASES_OUT)/tile_check_chain CHECK_STAGE=6_place \
	CHECK_DB=$(CASES_OUT)/tile_check_chain/6_place.odb
CASE_GOOD_tile_check_chain = TILE_BUILD=$(CASES_OUT)/tile_check_chain/control CHECK_STAGE=6_place \
	CHECK_DB=$(CASES_OUT)/tile_check_chain/control/6_place.odb
CASE_EXPECT_tile_check_chain = ^FAIL  12 chains from scan_in to scan_out, each ending in its lockup latch \(broken: 0\)
CASE_CONTROL_tile_check_chain = yes
CASE_TIME_tile_check_chain = 5 s
