# x-sim-stripe: reset from unknown registers of the stripe netlist and eight
# tile netlists, with the valid register behind row1_bus_out_valid, which
# the synchronized bus reset gates, left without D
CASE_CHECK_stripe_reset = x-sim-stripe
CASE_NEEDS_stripe_reset = $(STRIPE_CHECK_NETLIST) $(TILE_CHECK_NETLIST)
CASE_DERIVE_stripe_reset = python3 $(CASES_DIR)/lib/open_register.py $(STRIPE_CHECK_NETLIST) rename_stripe row1_bus_out_valid \
	$(CASES_OUT)/stripe_reset/rename_stripe.v 'u_row1_east\.valid'
CASE_VARS_stripe_reset = STRIPE_X_SOURCE=netlist STRIPE_CHECK_NETLIST=$(CASES_OUT)/stripe_reset/rename_stripe.v
CASE_EXPECT_stripe_reset = RESET FAIL
CASE_REASON_stripe_reset = cycle [0-9]+: row1_bus_out_valid is [xz]
CASE_TIME_stripe_reset = 10 s
CASE_CONTROL_stripe_reset = yes
