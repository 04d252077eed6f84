# tile-check (flow/rename_tile/check.tcl) at 6_place on a placement with
# about 1,000 um2 of unconnected buffers added, since the check leaves fill
# and decap cells out. The good input must itself lie within the point, as
# the 52% outline's placement does, or the control run shows the same line.
# TILE_CASE_DB names another placement.
CASE_CHECK_tile_utilization = tile-check
CASE_NEEDS_tile_utilization = $(TILE_CASE_DB)
CASE_DERIVE_tile_utilization = mkdir -p $(CASES_OUT)/tile_utilization/control \
	&& ln -sfn $(abspath $(TILE_CASE_DB)) $(CASES_OUT)/tile_utilization/control/6_place.odb \
	&& SOURCE=$(TILE_CASE_DB) OUTPUT=$(CASES_OUT)/tile_utilization/6_place.odb AREA=1000 \
	$(CHECK_PNR_RUN) $(CASES_DIR)/tile_utilization/derive.tcl
CASE_KEEP_tile_utilization = $(CASES_OUT)/tile_utilization/6_place.odb $(CASES_OUT)/tile_utilization/control/6_place.odb
CASE_VARS_tile_utilization = TILE_BUILD=$(CASES_OUT)/tile_utilization CHECK_STAGE=6_place \
	CHECK_DB=$(CASES_OUT)/tile_utilization/6_place.odb
CASE_GOOD_tile_utilization = TILE_BUILD=$(CASES_OUT)/tile_utilization/control CHECK_STAGE=6_place \
	CHECK_DB=$(CASES_OUT)/tile_utilization/control/6_place.odb
CASE_EXPECT_tile_utilization = ^FAIL  placed utilization
CASE_CONTROL_tile_utilization = yes
CASE_TIME_tile_utilization = 5 s
