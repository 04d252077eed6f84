# scan-en-sim-stripe at SS with the tester rule broken (SCAN_EN_TESTER=together:
# scan_en changes with scan_in and tck never stops), on the flow's own
# extraction of the final databases, written into the case's folder. The bad
# input is the tester's sequence, which the testbench makes from the
# variable; the case writes a note of it. About 80 minutes.
CASE_CHECK_stripe_scan_en_together = scan-en-sim-stripe
CASE_NEEDS_stripe_scan_en_together = $(STRIPE_FINAL_NETLIST) $(TILE_FINAL_NETLIST) $(TILE_BUILD)/final.odb \
	$(STRIPE_BUILD)/final.odb $(call scan_en_tile_view,ss)
CASE_DERIVE_stripe_scan_en_together = echo "+tester=together: scan_en changes with scan_in, tck never stops" \
	> $(CASES_OUT)/stripe_scan_en_together/tester.txt
CASE_KEEP_stripe_scan_en_together = $(TILE_BUILD)/final.odb $(STRIPE_BUILD)/final.odb
CASE_VARS_stripe_scan_en_together = SCAN_EN_TESTER=together SCAN_EN_CORNERS=ss SCAN_EN_PARASITICS=extracted
CASE_EXPECT_stripe_scan_en_together = SCAN_EN FAIL [1-9][0-9]* mismatches
CASE_GROUP_stripe_scan_en_together = long
CASE_TIME_stripe_scan_en_together = 84 min (5,068 s recorded for the timed run)
