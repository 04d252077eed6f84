# stripe-check (flow/rename_stripe/check.tcl) at 3_place on a placement with
# u_tile5 moved 3 um east, which the tile position and channel rules against
# the planned outline refuse. STRIPE_CASE_DB names another placement.
CASE_CHECK_stripe_tile_moved = stripe-check
CASE_NEEDS_stripe_tile_moved = $(STRIPE_CASE_DB)
CASE_DERIVE_stripe_tile_moved = mkdir -p $(CASES_OUT)/stripe_tile_moved/control \
	&& ln -sfn $(abspath $(STRIPE_CASE_DB)) $(CASES_OUT)/stripe_tile_moved/control/3_place.odb \
	&& SOURCE=$(STRIPE_CASE_DB) OUTPUT=$(CASES_OUT)/stripe_tile_moved/3_place.odb \
	$(CHECK_PNR_RUN) $(CASES_DIR)/stripe_tile_moved/derive.tcl
CASE_KEEP_stripe_tile_moved = $(CASES_OUT)/stripe_tile_moved/3_place.odb $(CASES_OUT)/stripe_tile_moved/control/3_place.odb
CASE_VARS_stripe_tile_moved = STRIPE_BUILD=$(CASES_OUT)/stripe_tile_moved STRIPE_CHECK_STAGE=3_place \
	CHECK_DB=$(CASES_OUT)/stripe_tile_moved/3_place.odb
CASE_GOOD_stripe_tile_moved = STRIPE_BUILD=$(CASES_OUT)/stripe_tile_moved/control STRIPE_CHECK_STAGE=3_place \
	CHECK_DB=$(CASES_OUT)/stripe_tile_moved/control/3_place.odb
CASE_EXPECT_stripe_tile_moved = ^FAIL  (tile positions|channels)
CASE_CONTROL_stripe_tile_moved = yes
CASE_TIME_stripe_tile_moved = 5 s
