set mode $::env(MODE)
set corner $::env(CORNER)
set libs $::env(LIBS)
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
set stripe_netlist $::env(STRIPE_NETLIST)
set stripe_spef $::env(STRIPE_SPEF)
set sdc constraints/rename_stripe/$mode.sdc
set_thread_count $::env(CHECK_THREADS)

puts "flat timing of rename_stripe, $mode mode, $corner corner"

# inputs
set missing {}
foreach {what file} [list "stripe netlist" $stripe_netlist "stripe SPEF" $stripe_spef \
                         "tile netlist" $tile_netlist "tile SPEF" $tile_spef "constraints" $sdc] {
  if {![file readable $file]} { lappend missing "$what $file" }
}
foreach lib $libs {
  if {![file readable $lib]} { lappend missing "library $lib" }
}
if {[llength $missing]} {
  foreach entry $missing { puts "FAIL  missing input: $entry" }
  puts "FAIL  flat timing not run ($mode, $corner): [llength $missing] inputs missing"
  exit 1
}

# one corner a session, so generated clocks take this corner's latency alone
foreach lib $libs { read_liberty $lib }
read_verilog $tile_netlist
read_verilog $stripe_netlist
link_design rename_stripe

set tiles [lsort [lmap cell [get_cells -filter "ref_name == rename_tile" *] { get_full_name $cell }]]
if {[llength $tiles] != 8} {
  puts "FAIL  [llength $tiles] instances of rename_tile in $stripe_netlist, expected 8"
  exit 1
}

read_spef $stripe_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
puts "info  read $stripe_spef, and $tile_spef for [join $tiles {, }]"

# The trees are built, so the port budgets count from the mean register
# arrival, as the sign-off run takes them; clocks must propagate first.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $sdc
set_propagated_clock [all_clocks]

# The stripe's func constraints leave setup on the scan hops into the tiles to
# the shift mode at the tiles' pins, which flat are hierarchical pins and end
# no path, so the same exception is given through them.
if {$mode eq "func"} {
  set_false_path -setup -through [get_pins {u_tile*/scan_in[*]}]
}

# results in the libraries' unit
set setup_worst [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold_worst [worst_slack -min]
set hold_total [total_negative_slack -min]
puts [format "result %s %s setup %.1f %.1f hold %.1f %.1f" $mode $corner $setup_worst $setup_total $hold_worst $hold_total]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

if {$setup_worst < 0 || $hold_worst < 0} {
  puts [format "FAIL  %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" \
    $mode $corner $setup_worst $setup_total $hold_worst $hold_total]
  exit 1
}
puts [format "pass  %s %s: setup WNS %.1f, hold WNS %.1f" $mode $corner $setup_worst $hold_worst]
