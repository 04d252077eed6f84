source flow/rename_stripe/settings.tcl
set stage $::env(STAGE)
set corner $::env(CORNER)
load_stage $stage $corner

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# wires
# An extraction reaches the timer only through a SPEF written and read back.
set spef $build/reports/${stage}_clock_$corner.spef
if {$routed} {
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
}
proc load_wires {} {
  global routed spef
  if {$routed} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}
load_wires
set ::clock_tree_built 1
read_sdc [dict get $modes func]
set_propagated_clock [all_clocks]
load_wires

# The arrival of a register is midway between its early and its late rising edge, as the port budgets take it.
proc midway {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  format "%4d  %7.1f %7.1f %7.1f" [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

set mean [mean_clock_arrival core_clk]
puts "$stage, $corner corner, [expr {$routed ? {extracted} : {estimated}}] wires, core_clk in ps"
puts [format "stripe register mean %.1f" $mean]

# tile clock pins and the registers behind them
lassign [tile_tree_delay $corner] slews low high
puts "\ntile     pin early  pin late  slew  registers  from mean"
set arrivals {}
foreach number {0 1 2 3 4 5 6 7} {
  set pin [get_pins u_tile$number/clk]
  set slew [get_property $pin slew_max_rise]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set registers [expr {($early + 0.95 * [interpolate $slews $low $slew] + $late + 1.05 * [interpolate $slews $high $slew]) / 2}]
  lappend arrivals $registers
  puts [format "u_tile%d %9.1f %9.1f %5.1f %10.1f %+10.1f" $number $early $late $slew $registers [expr {$registers - $mean}]]
}

# stripe registers by group
puts "\ngroup           count      min    mean     max"
set groups [dict create]
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[string match u_tile* $name]} {
    continue
  }
  if {[regexp {^u_row([01])_(west|east)} $name -> row side]} {
    set group "row$row $side"
  } else {
    set group channel
  }
  dict lappend groups $group [midway $pin]
}
set registers {}
foreach group [lsort [dict keys $groups]] {
  puts [format "%-12s %s" $group [spread [dict get $groups $group]]]
  lappend registers {*}[dict get $groups $group]
}

set row_ends [concat {*}[lmap group [dict keys $groups] { expr {$group eq "channel" ? {} : [dict get $groups $group]} }]]
set everything [concat $row_ends $arrivals]
puts [format "\nrow-end registers %.1f to %.1f, tile registers %.1f to %.1f, skew over both %.1f" \
  [tcl::mathfunc::min {*}$row_ends] [tcl::mathfunc::max {*}$row_ends] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathfunc::max {*}$everything] - [tcl::mathfunc::min {*}$everything]}]]

# column muxes, where the trunk ends
foreach number {0 1 2 3} {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins u_tile$number/clk]] -filter "direction == output"]
  puts [format "column %d tile clock driver %s output %.1f late" $number [get_full_name [get_cells -of_objects $driver]] \
    [get_property $driver arrival_max_rise]]
}
