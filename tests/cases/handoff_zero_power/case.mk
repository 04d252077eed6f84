# The hand-off's run check (scripts/handoff_source.py), through the rule of
# the stripe's scan-shift IR map, on a copy of the stripe's shift run whose
# report gives macro_power_mw 0, with the run's other files linked. The
# hand-off folder is the case's own.
CASE_RUN_handoff_zero_power = $(SIGNOFF_SHIFT_BUILD)/$(STRIPE)
CASE_CHECK_handoff_zero_power = $(CASES_OUT)/handoff_zero_power/handoff/$(STRIPE)/ir/shift.txt
CASE_NEEDS_handoff_zero_power = $(CASE_RUN_handoff_zero_power)/report.json $(HANDOFF_STRIPE_READ)
CASE_DERIVE_handoff_zero_power = mkdir -p $(CASES_OUT)/handoff_zero_power/run/$(STRIPE) \
	&& for entry in $(CASE_RUN_handoff_zero_power)/*; do test $$(basename $$entry) = report.json \
	  || ln -sfn $$(realpath $$entry) $(CASES_OUT)/handoff_zero_power/run/$(STRIPE)/; done \
	&& python3 $(CASES_DIR)/handoff_zero_power/derive.py $(CASE_RUN_handoff_zero_power)/report.json \
	  $(CASES_OUT)/handoff_zero_power/run/$(STRIPE)/report.json macro_power_mw
CASE_KEEP_handoff_zero_power = $(STRIPE_BUILD)/final.def $(TILE_VIEWS)
CASE_VARS_handoff_zero_power = HANDOFF=$(CASES_OUT)/handoff_zero_power/handoff SIGNOFF_SHIFT_BUILD=$(CASES_OUT)/handoff_zero_power/run
CASE_EXPECT_handoff_zero_power = ^FAIL  .*: figure macro_power_mw is 0(\.0)?, so a hardened block was counted without its own run.s power
CASE_GROUP_handoff_zero_power = signoff
CASE_TIME_handoff_zero_power = 10 s, estimated
