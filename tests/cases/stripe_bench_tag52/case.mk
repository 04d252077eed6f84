# The stripe bench's own checks (tb/rename_stripe_tb.sv), run by bench-sim in
# its capacity run, on a copy of the RTL whose free list leaves tag 52 out at
# reset: the check that tags ascend from 32 after a reset fails.
CASE_CHECK_stripe_bench_tag52 = bench-sim
CASE_NEEDS_stripe_bench_tag52 = rtl/rename_free_list.sv
CASE_DERIVE_stripe_bench_tag52 = cp rtl/rename_free_list.sv $(CASES_OUT)/stripe_bench_tag52/ \
	&& patch $(CASES_OUT)/stripe_bench_tag52/rename_free_list.sv < $(CASES_DIR)/stripe_bench_tag52/rename_free_list.patch
CASE_VARS_stripe_bench_tag52 = BENCH_LEVEL=rename_stripe BENCH_ARGS=+test=capacity \
	BENCH_REPLACE=$(CASES_OUT)/stripe_bench_tag52/rename_free_list.sv
CASE_GOOD_stripe_bench_tag52 = BENCH_LEVEL=rename_stripe BENCH_ARGS=+test=capacity
CASE_EXPECT_stripe_bench_tag52 = ERROR tile [0-9]+ edge [0-9]+ slot [0-9]+: tag [0-9]+ allocated where tags since the reset ascend to [0-9]+
CASE_CONTROL_stripe_bench_tag52 = yes
CASE_TIME_stripe_bench_tag52 = 5 s
