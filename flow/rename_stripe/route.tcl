source flow/rename_stripe/settings.tcl
load_corners 5_test_hold
set ::clock_tree_built 1
read_sdc [dict get $modes func]
unset_case_analysis [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
# Overflow stops the run here, ahead of detailed routing.
global_route -congestion_report_file $build/reports/6_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global routes, both corners
global_route -start_incremental
set_opt_config -area_per_period $area_per_period
repair_design
repair_timing -setup -repair_tns 100
repair_hold $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_route_congestion.rpt
estimate_parasitics -global_routing
puts [format "global routes: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# fill ahead of the router, so that no filler lands against a wire
filler_placement $fill_cells
global_connect
check_placement

# detailed route
detailed_route -output_drc $build/reports/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -verbose 1
check_antennas -report_file $build/reports/6_route_antennas.rpt

write_db $build/6_route.odb
