# scan-sim-stripe: the shift from the pins simulated in a stripe netlist with
# one APB register's scan input tied low, against the chains traced in the
# good netlist (STRIPE_SCAN_NETLIST), eight tile netlists around it
CASE_CHECK_stripe_scan_shift = scan-sim-stripe
CASE_NEEDS_stripe_scan_shift = $(STRIPE_SCAN_NETLIST) $(TILE_CHECK_NETLIST)
CASE_DERIVE_stripe_scan_shift = python3 $(CASES_DIR)/stripe_scan_shift/derive.py $(STRIPE_SCAN_NETLIST) \
	$(TILE_CHECK_NETLIST) $(CASES_OUT)/stripe_scan_shift/rename_stripe.v
CASE_VARS_stripe_scan_shift = STRIPE_SIM_NETLIST=$(CASES_OUT)/stripe_scan_shift/rename_stripe.v
CASE_EXPECT_stripe_scan_shift = SCAN FAIL [1-9][0-9]* mismatches
CASE_TIME_stripe_scan_shift = 2 min (2,036 s on record for the good netlist in runs/stripe_full_scan.rst)
CASE_CONTROL_stripe_scan_shift = yes
