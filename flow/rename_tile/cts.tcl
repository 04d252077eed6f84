source flow/rename_tile/settings.tcl
load_stage 6_place
read_constraints $sdc
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers

# tree
# The extra arguments bound the skew, which the tree builder would otherwise
# spend on data paths.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$::env(CTS_ARGS)

# The port budgets count from the mean register arrival once the tree is
# there, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# repair at both corners
set_opt_config -area_per_period $area_per_period
repair_design
repair_timing -setup -repair_tns 100
# as in route repair, slack beyond the margin goes back to slower thresholds
repair_timing -recover_power 100 -setup_margin $recover_margin
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area
widen_reset_paths

write_db $build/7_cts.odb
