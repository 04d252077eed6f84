# handoff-model-check (scripts/model_compare.py) with the stripe's SS model
# given as its FF model, as the check's first version compared models and
# flat timing of different corners: the FF comparison must fail. The models
# are the stripe's views, which read the sign-off runs, as does flat timing.
CASE_CHECK_stripe_model_corner = handoff-model-check
CASE_NEEDS_stripe_model_corner = $(STRIPE_VIEW_DIR)/$(STRIPE)_ss.lib $(STRIPE_VIEW_DIR)/$(STRIPE)_ff.lib $(MODEL_INPUTS)
CASE_DERIVE_stripe_model_corner = ln -sfn $(abspath $(STRIPE_VIEW_DIR)/$(STRIPE)_ss.lib) $(CASES_OUT)/stripe_model_corner/$(STRIPE)_ss.lib \
	&& ln -sfn $(abspath $(STRIPE_VIEW_DIR)/$(STRIPE)_ss.lib) $(CASES_OUT)/stripe_model_corner/$(STRIPE)_ff.lib
CASE_KEEP_stripe_model_corner = $(STRIPE_VIEW_LIBS)
CASE_VARS_stripe_model_corner = MODEL_CHECK_VIEWS=$(CASES_OUT)/stripe_model_corner
CASE_EXPECT_stripe_model_corner = ^FAIL  [0-9]+ of [0-9]+ checks differ by more than 1% of the period
CASE_REASON_stripe_model_corner = ^ff, flat on the sign-off parasitics
CASE_GROUP_stripe_model_corner = signoff
CASE_TIME_stripe_model_corner = 4 min (recorded for the good models)
