source flow/rename_tile/settings.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set strict [expr {[info exists ::env(STRICT)] && $::env(STRICT)}]
load_stage $stage
read_constraints [dict get $modes $mode]

set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![string match TAPCELL* [[$inst getMaster] getName]]} { set placed 1; break }
}
if {$placed} { estimate_parasitics -placement }

set summary [list "$stage, $mode mode, [expr {$placed ? {estimated wires} : {no wires}}], ideal clocks, ps"]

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
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  incr cells
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
}
lappend summary [format "cells %d, area %.1f um2, core %.1f um2, utilisation %.1f%%" $cells $cell_area $core_area [expr {100 * $cell_area / $core_area}]]
lappend summary [format "RVT %d, LVT %d, SLVT %d cells (SLVT %.1f%%)" \
  [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}]]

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
if {$placed} {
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

if {$strict && ($gaps > 0 || $unconnected > 0 || $illegal_macros > 0)} {
  error "constraint gaps, unconnected supplies or illegal macros at $stage"
}
