source flow/rename_tile/settings.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set strict [expr {[info exists ::env(STRICT)] && $::env(STRICT)}]
load_stage $stage

set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![string match TAPCELL* [[$inst getMaster] getName]]} { set placed 1; break }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}

# wires
# Parasitics come first, so that the register nearest the mean arrival is
# found on real wires, and again after the constraints, whose output loads
# they must see.
set spef $build/reports/${stage}_${mode}.spef
proc load_wires {} {
  global routed placed corner_libs spef
  if {$routed} {
    foreach corner [dict keys $corner_libs] { read_spef -corner $corner $spef }
  } elseif {$placed} {
    estimate_parasitics -placement
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
}
load_wires

# Behind the tree the port budgets count from the mean register arrival.
set tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set ::clock_tree_built $tree
read_constraints [dict get $modes $mode]
if {$tree} { set_propagated_clock [all_clocks] }
load_wires
file delete $spef
set wires [expr {$routed ? "extracted wires" : $placed ? "estimated wires" : "no wires"}]

set summary [list "$stage, $mode mode, $wires, [expr {$tree ? {propagated} : {ideal}}] clocks, ps"]

# slack by corner
lappend summary [format "%-6s %10s %10s %10s %10s" corner setup_ws setup_tns hold_ws hold_tns]
proc ps {time} { expr {abs($time) < 0.05 ? 0.0 : $time} }
foreach corner [dict keys $corner_libs] {
  lappend summary [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner \
    [ps [worst_slack -max -corner $corner]] [ps [total_negative_slack -max -corner $corner]] \
    [ps [worst_slack -min -corner $corner]] [ps [total_negative_slack -min -corner $corner]]]
}

# area
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
set cells 0
set fill_area 0.0
set hold_area 0.0
set holds 0
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr holds
  }
}
lappend summary [format "cells %d, area %.1f um2, core %.1f um2, utilisation %.1f%%, fill %.1f um2" \
  $cells $cell_area $core_area [expr {100 * $cell_area / $core_area}] $fill_area]
set slvt_share [expr {double([dict get $flavours SL]) / $cells}]
set hold_share [expr {$hold_area / $cell_area}]
lappend summary [format "RVT %d, LVT %d, SLVT %d cells (SLVT %.1f%%, limit %.0f%%)" \
  [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] [expr {100 * $slvt_share}] [expr {100 * $slvt_share_limit}]]
lappend summary [format "hold buffers %d, %.1f um2 (%.1f%% of cell area, limit %.0f%%)" \
  $holds $hold_area [expr {100 * $hold_share}] [expr {100 * $hold_buffer_share_limit}]]

# clock tree
# Latencies are those of the registers, with derates, and skew at the checks
# takes in the clock gates too.
if {$tree} {
  set clock [get_full_name [lindex [all_clocks] 0]]
  foreach corner [dict keys $corner_libs] {
    with_output_to_variable latency { report_clock_latency -corner $corner -digits 1 }
    regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $latency -> early late
    set skews {}
    foreach check {setup hold} {
      with_output_to_variable text { report_clock_skew -$check -corner $corner -digits 1 }
      lappend skews [expr {[regexp "(\[-0-9.\]+) $check skew" $text -> skew] ? $skew : "-"}]
    }
    lappend summary [format "clock at %s: registers %.1f to %.1f, mean %.1f, skew at setup checks %s, at hold checks %s" \
      $corner $early $late [mean_clock_arrival $clock $corner] {*}$skews]
  }
}

# constraint gaps
set findings $build/reports/${stage}_${mode}_check_setup.txt
check_setup -verbose > $findings
set channel [open $findings]
set gaps [llength [lsearch -all -not -exact [split [read $channel] "\n"] ""]]
close $channel
lappend summary "check_setup: $gaps lines of findings"

# supplies and macros
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
set illegal_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      incr illegal_macros
    }
  }
}
lappend summary "unconnected supply pins: $unconnected, illegal macros: $illegal_macros"

# routability, from a global route of a copy
if {$placed && !$routed} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set routes [expr {[check_routability -report_file $build/reports/${stage}_congestion.rpt] ? "clean" : "overflow"}]
  lappend summary "global routing on $signal_layers: $routes"
}

set channel [open $build/reports/${stage}_${mode}.summary w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]
puts ""

# worst paths
foreach corner [dict keys $corner_libs] {
  puts "ten worst setup paths at $corner"
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {fanout capacitance slew} -digits 1
  puts "worst hold paths at $corner"
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end
}

if {$slvt_share > $slvt_share_limit || $hold_share > $hold_buffer_share_limit} {
  error "SLVT or hold buffer share over its limit at $stage"
}
if {$strict && ($gaps > 0 || $unconnected > 0 || $illegal_macros > 0)} {
  error "constraint gaps, unconnected supplies or illegal macros at $stage"
}
