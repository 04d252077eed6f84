# flat-timing (scripts/flat_timing.tcl) with the tile's parasitics at SS and
# FF given three times their capacitance: setup misses in the functional mode
# at SS. The stripe's parasitics are the sign-off run's, linked.
CASE_CHECK_stripe_flat_timing = flat-timing
CASE_NEEDS_stripe_flat_timing = $(FLAT_INPUTS)
CASE_DERIVE_stripe_flat_timing = mkdir -p $(CASES_OUT)/stripe_flat_timing/signoff/$(TILE)/parasitics \
	&& ln -sfn $(abspath $(SIGNOFF_BUILD)/$(STRIPE)) $(CASES_OUT)/stripe_flat_timing/signoff/$(STRIPE) \
	&& for corner in SS FF; do python3 $(CASES_DIR)/stripe_flat_timing/derive.py $(SIGNOFF_BUILD)/$(TILE)/parasitics/$$corner.spef \
	  $(CASES_OUT)/stripe_flat_timing/signoff/$(TILE)/parasitics/$$corner.spef 3 || exit 1; done
CASE_VARS_stripe_flat_timing = SIGNOFF_BUILD=$(CASES_OUT)/stripe_flat_timing/signoff
CASE_EXPECT_stripe_flat_timing = ^FAIL  func ss: setup WNS -
CASE_GROUP_stripe_flat_timing = signoff
CASE_TIME_stripe_flat_timing = 15 min, estimated
