# handoff-pin-check (scripts/pin_check.py) of the stripe, on its abstract with
# the first VSS strap moved 1 um east, against the stripe's GDS. The stripe's
# abstract comes from its views, which read the sign-off runs (make signoff).
CASE_CHECK_stripe_vss_strap = handoff-pin-check
CASE_NEEDS_stripe_vss_strap = $(CASE_STRIPE_LEF) $(CASE_STRIPE_GDS)
CASE_DERIVE_stripe_vss_strap = python3 $(CASES_DIR)/lib/lef_edit.py $(CASE_STRIPE_LEF) $(CASES_OUT)/stripe_vss_strap/rename_stripe.lef \
	--pin VSS --shape 0 --move 1 0
CASE_VARS_stripe_vss_strap = PIN_CHECK_LEVEL=rename_stripe PIN_CHECK_LEF=$(CASES_OUT)/stripe_vss_strap/rename_stripe.lef PIN_CHECK_GDS=$(CASE_STRIPE_GDS)
CASE_GOOD_stripe_vss_strap = PIN_CHECK_LEVEL=rename_stripe PIN_CHECK_LEF=$(CASE_STRIPE_LEF) PIN_CHECK_GDS=$(CASE_STRIPE_GDS)
CASE_EXPECT_stripe_vss_strap = ^FAIL  VSS: M9 pin area .* has no metal in the GDS
CASE_CONTROL_stripe_vss_strap = yes
CASE_GROUP_stripe_vss_strap = signoff
CASE_TIME_stripe_vss_strap = 1 min, estimated
