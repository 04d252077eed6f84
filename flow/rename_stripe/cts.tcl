source flow/rename_stripe/settings.tcl
load_corners 3_place

# test_mode and scan_en are freed, as in placement, so that repair sees their nets.
read_sdc [dict get $modes func]
unset_case_analysis [get_ports {test_mode scan_en}]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# column muxes
# Each column's mux goes to the middle of the spine channel under its tiles' clock pins, so that both tiles of a
# column hang on short equal wires and the trunk runs along the channel.
foreach number {0 1 2 3} {
  set tile [$block findInst u_tile$number]
  set clock [[$tile findITerm clk] getNet]
  set mux [[$clock getFirstOutput] getInst]
  set north [[$tile findITerm clk] getBBox]
  set south [[[$block findInst u_tile[expr {$number + 4}]] findITerm clk] getBBox]
  set x [expr {([$north xMin] + [$north xMax]) / 2 - [[$mux getMaster] getWidth] / 2}]
  set y [expr {([$north yMin] + [$south yMax]) / 2}]
  $mux setLocation $x $y
  puts "[$mux getName] drives column $number from x [format %.2f [um $x]]"
}
detailed_placement

# tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$::env(CTS_ARGS)

# The port budgets count from the mean register arrival once the tree is there, so the constraints are read again
# with the tree marked as built.
set ::clock_tree_built 1
read_sdc [dict get $modes func]
unset_case_analysis [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -include_internal_latency

# repair at both corners
set_opt_config -area_per_period $area_per_period
repair_design
repair_timing -setup -repair_tns 100
# Each row's bus inputs meet their west registers with no credit for the shared clock path, so the 5% derates on a
# 650 ps tree (the tile's own 190 ps inside it) cost them about 100 ps of hold at SS. Hold repair pads them with
# buffers past its usual cap.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $build/4_cts.odb
