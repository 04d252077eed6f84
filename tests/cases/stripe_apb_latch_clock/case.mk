# chains-stripe with the APB lockup latch of chain 0 on the channel latch's clock
CASE_CHECK_stripe_apb_latch_clock = chains-stripe
CASE_NEEDS_stripe_apb_latch_clock = $(STRIPE_SCAN_NETLIST) $(TILE_CHECK_NETLIST)
CASE_DERIVE_stripe_apb_latch_clock = python3 $(CASES_DIR)/stripe_apb_latch_clock/derive.py $(STRIPE_SCAN_NETLIST) \
	$(CASES_OUT)/stripe_apb_latch_clock/rename_stripe.v
CASE_VARS_stripe_apb_latch_clock = STRIPE_SCAN_NETLIST=$(CASES_OUT)/stripe_apb_latch_clock/rename_stripe.v
CASE_EXPECT_stripe_apb_latch_clock = ^FAIL  chain 0: scan_lockup_apb_0 is clocked from .*, and u_apb_regs\..* of its domain from
CASE_CONTROL_stripe_apb_latch_clock = yes
CASE_TIME_stripe_apb_latch_clock = 10 s
