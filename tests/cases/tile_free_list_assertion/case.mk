# The tile's two free-list assertions (every free tag in exactly one of the
# list, the picker's view and freed_q; ten free tags giving ten list
# entries), in bench-sim's reset run, on a copy of the RTL whose free list
# leaves tag 52 out at reset (the patch of tile_bench_tag52): tag 52 is free
# by its count but in none of the three, and bench-sim fails on the reports.
CASE_CHECK_tile_free_list_assertion = bench-sim
CASE_NEEDS_tile_free_list_assertion = rtl/rename_free_list.sv
CASE_DERIVE_tile_free_list_assertion = cp rtl/rename_free_list.sv $(CASES_OUT)/tile_free_list_assertion/ \
	&& patch $(CASES_OUT)/tile_free_list_assertion/rename_free_list.sv < $(CASES_DIR)/tile_bench_tag52/rename_free_list.patch
CASE_VARS_tile_free_list_assertion = BENCH_LEVEL=rename_tile BENCH_ARGS=+test=reset \
	BENCH_REPLACE=$(CASES_OUT)/tile_free_list_assertion/rename_free_list.sv
CASE_GOOD_tile_free_list_assertion = BENCH_LEVEL=rename_tile BENCH_ARGS=+test=reset
CASE_EXPECT_tile_free_list_assertion = FAIL  [0-9]+ assertions of the RTL reported failed in .*, at .*rename_tile\.sv:[0-9]+
CASE_CONTROL_tile_free_list_assertion = yes
CASE_TIME_tile_free_list_assertion = 2 s
