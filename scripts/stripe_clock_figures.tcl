set mode $::env(MODE)
set corner $::env(CORNER)
set libs $::env(LIBS)
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
set stripe_netlist $::env(STRIPE_NETLIST)
set stripe_spef $::env(STRIPE_SPEF)
set sdc constraints/rename_stripe/$mode.sdc
set_thread_count $::env(CHECK_THREADS)

puts "clock arrival at the registers of rename_stripe, flat, $mode mode, $corner corner"

set missing {}
foreach file [list $stripe_netlist $stripe_spef $tile_netlist $tile_spef $sdc {*}$libs] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
  puts "FAIL  missing inputs: [join $missing {, }]"
  exit 1
}

# one corner a session, so generated clocks take this corner's latency alone
foreach lib $libs { read_liberty $lib }
read_verilog $tile_netlist
read_verilog $stripe_netlist
link_design rename_stripe

set tiles [lsort [lmap cell [get_cells -filter "ref_name == rename_tile" *] { get_full_name $cell }]]
if {[llength $tiles] != 8} {
  puts "FAIL  [llength $tiles] instances of rename_tile, expected 8"
  exit 1
}
read_spef $stripe_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $sdc
set_propagated_clock [all_clocks]

# Each rising-edge register counts midway between its early and late arrival,
# from the clock's own rising edge, so the scan phases' quarter-period steps
# drop out. The phase divider's registers are the source of the phases, not
# sinks of tck.
proc arrivals {clock} {
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match *u_divider* $name]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} {
      continue
    }
    set group stripe
    regexp {^(u_tile\d)/} $name -> group
    dict lappend found $group [expr {($early + $late) / 2.0 - $edge}]
  }
  return $found
}

# results in the libraries' unit, offsets against the stripe's own registers
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach clock $clocks {
  set found [arrivals $clock]
  if {![dict size $found]} {
    puts "info  $clock clocks no register in $mode"
    continue
  }
  set reference {}
  if {[dict exists $found stripe]} {
    set values [dict get $found stripe]
    set reference [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set everything {}
  foreach group [lsort [dict keys $found]] {
    set values [dict get $found $group]
    lappend everything {*}$values
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set offset [expr {$reference eq "" ? "-" : [format %.1f [expr {$mean - $reference}]]}]
    puts [format "arrival %s %s %s %s %d min %.1f mean %.1f max %.1f skew %.1f offset %s" \
      $mode $corner $clock $group [llength $values] $low $mean $high [expr {$high - $low}] $offset]
  }
  set low [tcl::mathfunc::min {*}$everything]
  set high [tcl::mathfunc::max {*}$everything]
  puts [format "arrival %s %s %s all %d min %.1f mean %.1f max %.1f skew %.1f offset -" \
    $mode $corner $clock [llength $everything] $low \
    [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}] $high [expr {$high - $low}]]
}
