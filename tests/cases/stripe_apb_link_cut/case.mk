# chains-stripe (scripts/stripe_scan_chains.py) with the link between two APB
# registers cut. STRIPE_SCAN_NETLIST may name the placed netlist
# (build/rename_stripe/3_place.v), where the chains are stitched already.
CASE_CHECK_stripe_apb_link_cut = chains-stripe
CASE_NEEDS_stripe_apb_link_cut = $(STRIPE_SCAN_NETLIST) $(TILE_CHECK_NETLIST)
CASE_DERIVE_stripe_apb_link_cut = python3 $(CASES_DIR)/stripe_apb_link_cut/derive.py $(STRIPE_SCAN_NETLIST) \
	$(TILE_CHECK_NETLIST) $(CASES_OUT)/stripe_apb_link_cut/rename_stripe.v
CASE_VARS_stripe_apb_link_cut = STRIPE_SCAN_NETLIST=$(CASES_OUT)/stripe_apb_link_cut/rename_stripe.v
CASE_EXPECT_stripe_apb_link_cut = ^FAIL  chain [0-9]+: 0 scan loads after u_apb_regs\.
CASE_CONTROL_stripe_apb_link_cut = yes
CASE_TIME_stripe_apb_link_cut = 15 s
