# The stripe bench's check of its own coverage, that every allowance of the
# stall run's chain rounds is judged, run by bench-sim on a copy of the bench
# that holds ren_ready at 50% in those rounds. tb/ stays as it is.
CASE_CHECK_stripe_bench_allowances = bench-sim
CASE_NEEDS_stripe_bench_allowances = tb/rename_stripe_tb.sv
CASE_DERIVE_stripe_bench_allowances = cp tb/rename_stripe_tb.sv $(CASES_OUT)/stripe_bench_allowances/ \
	&& patch $(CASES_OUT)/stripe_bench_allowances/rename_stripe_tb.sv < $(CASES_DIR)/stripe_bench_allowances/rename_stripe_tb.patch
CASE_VARS_stripe_bench_allowances = BENCH_LEVEL=rename_stripe BENCH_ARGS=+test=stall \
	BENCH_REPLACE=$(CASES_OUT)/stripe_bench_allowances/rename_stripe_tb.sv
CASE_GOOD_stripe_bench_allowances = BENCH_LEVEL=rename_stripe BENCH_ARGS=+test=stall
CASE_EXPECT_stripe_bench_allowances = ERROR stall: only [0-9]+ allowances judged in the chain rounds
CASE_CONTROL_stripe_bench_allowances = yes
CASE_TIME_stripe_bench_allowances = 5 s
