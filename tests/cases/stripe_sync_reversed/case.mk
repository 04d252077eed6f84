# chains-stripe with a synchronizer's two stages passed in reverse order
CASE_CHECK_stripe_sync_reversed = chains-stripe
CASE_NEEDS_stripe_sync_reversed = $(STRIPE_SCAN_NETLIST) $(TILE_CHECK_NETLIST)
CASE_DERIVE_stripe_sync_reversed = python3 $(CASES_DIR)/stripe_sync_reversed/derive.py $(STRIPE_SCAN_NETLIST) \
	$(TILE_CHECK_NETLIST) $(CASES_OUT)/stripe_sync_reversed/rename_stripe.v
CASE_VARS_stripe_sync_reversed = STRIPE_SCAN_NETLIST=$(CASES_OUT)/stripe_sync_reversed/rename_stripe.v
CASE_EXPECT_stripe_sync_reversed = ^FAIL  chain [0-9]+: synchronizer first stage .* passes the chain to .*, not to its second stage
CASE_CONTROL_stripe_sync_reversed = yes
CASE_TIME_stripe_sync_reversed = 15 s
