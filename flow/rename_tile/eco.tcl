source flow/rename_tile/settings.tcl
load_stage 8_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# routed wires
# The global routes put the rst_n to ren_valid path 6 ps later than the
# extracted wires do, so the last repair reads the extracted wires. They are
# read ahead of the constraints too, since the port budgets count from the
# mean register arrival that the constraints find when they are read.
proc read_routed {} {
  global corner_libs build
  foreach corner [dict keys $corner_libs] { read_spef -corner $corner $build/reports/8_eco_routed.spef }
}
extract_parasitics -ext_model_file $rc_rules
write_spef $build/reports/8_eco_routed.spef
read_routed
set ::clock_tree_built 1
read_constraints $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_routed
puts [format "routed: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# repair
# Cells that are there stay where they are, so that only the new and resized
# cells move and only their nets are routed again. Setup is repaired first,
# then cells on paths with slack go back to slower thresholds, and hold keeps
# its margin.
set status {}
set masters {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
set_opt_config -area_per_period $area_per_period
repair_timing -setup -repair_tns 100 {*}$::env(ECO_ARGS)
repair_timing -recover_power 100 -setup_margin $recover_margin
repair_timing -setup -repair_tns 100 {*}$::env(ECO_ARGS)
repair_timing -hold -hold_margin $hold_margin
puts [format "repaired: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
widen_reset_paths
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $status $name]} {
    lappend changed $inst
  } else {
    $inst setPlacementStatus [dict get $status $name]
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} { lappend changed $inst }
  }
}
set touched 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "repair on routed wires: [llength $changed] cells new or changed, $touched nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/8_eco_congestion.rpt

# fill and detailed route of the changed nets
set fillers {}
foreach flavour {R L SL} {
  foreach cell $fill_cells { lappend fillers [regsub {_R$} $cell _$flavour] }
}
filler_placement $fillers
global_connect
check_placement
detailed_route -output_drc $build/reports/8_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $build/reports/8_eco_antennas.rpt
write_db $build/8_eco.odb
