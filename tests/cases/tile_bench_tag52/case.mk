# The tile bench's own checks (tb/rename_tile_bench_pkg.sv), run by bench-sim
# in its reset run, on a copy of the RTL whose free list leaves tag 52 out at
# reset: the bench's compare of each allocation with the free list fails.
CASE_CHECK_tile_bench_tag52 = bench-sim
CASE_NEEDS_tile_bench_tag52 = rtl/rename_free_list.sv
CASE_DERIVE_tile_bench_tag52 = cp rtl/rename_free_list.sv $(CASES_OUT)/tile_bench_tag52/ \
	&& patch $(CASES_OUT)/tile_bench_tag52/rename_free_list.sv < $(CASES_DIR)/tile_bench_tag52/rename_free_list.patch
CASE_VARS_tile_bench_tag52 = BENCH_LEVEL=rename_tile BENCH_ARGS=+test=reset BENCH_REPLACE=$(CASES_OUT)/tile_bench_tag52/rename_free_list.sv
CASE_GOOD_tile_bench_tag52 = BENCH_LEVEL=rename_tile BENCH_ARGS=+test=reset
CASE_EXPECT_tile_bench_tag52 = ERROR cycle [0-9]+: allocated \{ 53 .*\}, the free list gives \{ 52
CASE_CONTROL_tile_bench_tag52 = yes
CASE_TIME_tile_bench_tag52 = 5 s
