# slvt-stripe (scripts/vt_share.py) on the stripe layout with its own RVT
# and LVT cells swapped for SLVT until SLVT holds 30% of them
CASE_CHECK_stripe_slvt = slvt-stripe
CASE_NEEDS_stripe_slvt = $(STRIPE_CHECK_LAYOUT)
CASE_DERIVE_stripe_slvt = python3 $(CASES_DIR)/lib/vt_swap.py $(STRIPE_CHECK_LAYOUT) \
	$(CASES_OUT)/stripe_slvt/$(notdir $(STRIPE_CHECK_LAYOUT)) --share 0.30 --macro rename_tile --lef $(CELL_LEFS)
CASE_VARS_stripe_slvt = STRIPE_CHECK_LAYOUT=$(CASES_OUT)/stripe_slvt/$(notdir $(STRIPE_CHECK_LAYOUT))
CASE_EXPECT_stripe_slvt = ^FAIL  SLVT is 30\.[0-9]% of the cells of rename_stripe, over 25%
CASE_CONTROL_stripe_slvt = yes
CASE_TIME_stripe_slvt = 5 s
