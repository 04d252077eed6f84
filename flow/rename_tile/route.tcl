source flow/rename_tile/settings.tcl
load_stage 7_cts
set ::clock_tree_built 1
read_constraints $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
# Overflow stops the run here, ahead of detailed routing.
global_route -congestion_report_file $build/reports/8_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global routes, both corners
global_route -start_incremental
set_opt_config -area_per_period $area_per_period
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
# Setup repair on the global routes swaps many cells to SLVT for a few ps,
# which took the tile past its SLVT share. Cells on paths with slack beyond
# the margin go back to slower thresholds, and setup is repaired again.
repair_timing -recover_power 100 -setup_margin $recover_margin
repair_timing -setup -repair_tns 100
widen_reset_paths
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/8_route_congestion.rpt
estimate_parasitics -global_routing

# Detailed routing is only worth its time on a layout that nearly meets
# setup, here within 1% of the period.
set period [get_property [lindex [all_clocks] 0] period]
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "global routes: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < -0.01 * $period} { error "setup misses by [format %.1f $setup_slack] ps on global routes" }

# fill ahead of the router, so that no filler lands against a wire
# Each threshold has its own fillers, and a gap takes those of its row's
# implant.
set fillers {}
foreach flavour {R L SL} {
  foreach cell $fill_cells { lappend fillers [regsub {_R$} $cell _$flavour] }
}
filler_placement $fillers
global_connect
check_placement

# detailed route
detailed_route -output_drc $build/reports/8_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $build/reports/8_route_antennas.rpt

write_db $build/8_route.odb
