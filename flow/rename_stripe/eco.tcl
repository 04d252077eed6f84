source flow/rename_stripe/settings.tcl
load_stage 6_route ff
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# routed wires at FF
# The global routes' estimate left tile inputs up to 28 ps short of hold at FF once extracted, so the last repair
# reads the extracted wires. With both corners loaded the tiles' views gave those inputs 11 ps more hold than FF
# alone does, as sign-off judges it, so this session loads FF alone. Setup at SS has 80 ps to spare for the few
# delay cells.
# The wires are read ahead of the constraints too, since the port budgets count from the mean register arrival that
# the constraints find when they are read.
extract_parasitics -ext_model_file $rc_rules
write_spef $build/reports/6_eco_routed.spef
read_spef $build/reports/6_eco_routed.spef
set ::clock_tree_built 1
read_sdc [dict get $modes func]
unset_case_analysis [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
read_spef $build/reports/6_eco_routed.spef
puts [format "routed: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# hold repair
# This repair reads the routed wires, which the sign-off's extraction follows within a few ps. Its margin covers the
# tiles' inputs, whose hold in flat timing read up to 10 ps worse than through the tiles' views.
set eco_hold_margin 16
# Cells that are there stay where they are, so that only the new and resized cells move and only their nets are
# routed again.
set status {}
set masters {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_hold $eco_hold_margin
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $status $name]} {
    lappend changed $inst
  } else {
    $inst setPlacementStatus [dict get $status $name]
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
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
puts "hold repair on routed wires: [llength $changed] cells new or resized, $touched nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/6_eco_congestion.rpt

# fill and detailed route of the changed nets
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $build/reports/6_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -verbose 1
check_antennas -report_file $build/reports/6_eco_antennas.rpt

write_db $build/6_eco.odb
