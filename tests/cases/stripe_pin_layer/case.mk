# handoff-pin-check (scripts/pin_check.py) of the stripe, on its abstract with
# tile3_ren_dst[35] on M5 instead of M3, against the stripe's GDS. The stripe's
# abstract comes from its views, which read the sign-off runs (make signoff).
CASE_CHECK_stripe_pin_layer = handoff-pin-check
CASE_NEEDS_stripe_pin_layer = $(CASE_STRIPE_LEF) $(CASE_STRIPE_GDS)
CASE_DERIVE_stripe_pin_layer = python3 $(CASES_DIR)/lib/lef_edit.py $(CASE_STRIPE_LEF) $(CASES_OUT)/stripe_pin_layer/rename_stripe.lef \
	--pin 'tile3_ren_dst[35]' --layer M5
CASE_VARS_stripe_pin_layer = PIN_CHECK_LEVEL=rename_stripe PIN_CHECK_LEF=$(CASES_OUT)/stripe_pin_layer/rename_stripe.lef PIN_CHECK_GDS=$(CASE_STRIPE_GDS)
CASE_GOOD_stripe_pin_layer = PIN_CHECK_LEVEL=rename_stripe PIN_CHECK_LEF=$(CASE_STRIPE_LEF) PIN_CHECK_GDS=$(CASE_STRIPE_GDS)
CASE_EXPECT_stripe_pin_layer = ^FAIL  tile3_ren_dst\[35\]: abstract \[\(.M5.
CASE_CONTROL_stripe_pin_layer = yes
CASE_GROUP_stripe_pin_layer = signoff
CASE_TIME_stripe_pin_layer = 1 min, estimated
