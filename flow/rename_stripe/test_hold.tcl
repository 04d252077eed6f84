source flow/rename_stripe/settings.tcl
load_corners 4_cts
set ::clock_tree_built 1
read_sdc [dict get $modes shift]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_worst_slack -min

# hold in the test modes
# Under test_mode the APB registers and the channel registers share scan_phase3 through muxes of their own, whose
# trees were never balanced, being apb_clk and core_clk in the functional mode. Their paths get their hold repair
# here. With both corners loaded a phase gets the slow latency up to its divider at FF too, so this may pad a little
# more than the single-corner timing asks.
set_opt_config -area_per_period $area_per_period
set block [ord::get_db_block]
set earlier [dict create]
foreach inst [$block getInsts] {
  dict set earlier [$inst getName] 1
}
# These cells also lie on functional paths from the core reset to the
# synchronizers. Delay cells slow down about three times from FF to SS: a
# chain of them that gave 325 ps of hold at FF took those paths 33 ps past
# the period at SS. The test modes' repair therefore uses buffers alone.
repair_timing -hold -hold_margin $test_hold_margin -max_buffer_percent $hold_buffer_percent {*}$::env(HOLD_ARGS)

# The functional mode has no hold check on most of these paths, so its later repairs would make these cells faster
# or take them out. They are kept as they are.
set kept 0
foreach inst [$block getInsts] {
  if {![dict exists $earlier [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "test-mode hold cells kept: $kept"
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $build/5_test_hold.odb
