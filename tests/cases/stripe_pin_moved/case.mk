# handoff-pin-check (scripts/pin_check.py) of the stripe, on its abstract with
# tile3_ren_dst[35] moved 0.1 um east, against the stripe's GDS. The stripe's
# abstract comes from its views, which read the sign-off runs (make signoff).
CASE_CHECK_stripe_pin_moved = handoff-pin-check
CASE_NEEDS_stripe_pin_moved = $(CASE_STRIPE_LEF) $(CASE_STRIPE_GDS)
CASE_DERIVE_stripe_pin_moved = python3 $(CASES_DIR)/lib/lef_edit.py $(CASE_STRIPE_LEF) $(CASES_OUT)/stripe_pin_moved/rename_stripe.lef \
	--pin 'tile3_ren_dst[35]' --move 0.1 0
CASE_VARS_stripe_pin_moved = PIN_CHECK_LEVEL=rename_stripe PIN_CHECK_LEF=$(CASES_OUT)/stripe_pin_moved/rename_stripe.lef PIN_CHECK_GDS=$(CASE_STRIPE_GDS)
CASE_GOOD_stripe_pin_moved = PIN_CHECK_LEVEL=rename_stripe PIN_CHECK_LEF=$(CASE_STRIPE_LEF) PIN_CHECK_GDS=$(CASE_STRIPE_GDS)
CASE_EXPECT_stripe_pin_moved = ^FAIL  tile3_ren_dst\[35\]: abstract \[\(.M3.
CASE_CONTROL_stripe_pin_moved = yes
CASE_GROUP_stripe_pin_moved = signoff
CASE_TIME_stripe_pin_moved = 1 min, estimated
