# chains-stripe with one APB register left a plain flop, passed by the chain
CASE_CHECK_stripe_apb_plain = chains-stripe
CASE_NEEDS_stripe_apb_plain = $(STRIPE_SCAN_NETLIST) $(TILE_CHECK_NETLIST)
CASE_DERIVE_stripe_apb_plain = python3 $(CASES_DIR)/stripe_apb_plain/derive.py $(STRIPE_SCAN_NETLIST) \
	$(TILE_CHECK_NETLIST) $(CASES_OUT)/stripe_apb_plain/rename_stripe.v
CASE_VARS_stripe_apb_plain = STRIPE_SCAN_NETLIST=$(CASES_OUT)/stripe_apb_plain/rename_stripe.v
CASE_EXPECT_stripe_apb_plain = ^FAIL  1 registers to be scanned are plain flops, such as u_apb_regs\.
CASE_CONTROL_stripe_apb_plain = yes
CASE_TIME_stripe_apb_plain = 15 s
