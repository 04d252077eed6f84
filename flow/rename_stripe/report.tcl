source flow/rename_stripe/settings.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
load_stage $stage $corner

set block [ord::get_db_block]
set name ${stage}_${mode}_$corner
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]

# wires
# Parasitics come ahead of the constraints, so that the register nearest the mean arrival is found on real wires,
# and again after them, whose output loads they must see. An extraction reaches the timer only through a SPEF
# written and read back, and left alone it times every routed net as bare pins.
set spef $build/reports/$name.spef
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
set ::clock_tree_built $tree
read_sdc [dict get $modes $mode]
if {$tree} {
  set_propagated_clock [all_clocks]
}
load_wires

set wires [expr {$routed ? "extracted wires" : "estimated wires"}]
set clocks [expr {$tree ? "propagated clocks" : "ideal clocks"}]
set summary [list "$stage, $mode mode, $corner corner, $wires, $clocks, ps"]
lappend summary [format "setup %.1f (total %.1f), hold %.1f (total %.1f)" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# the stripe's own cells
set cells 0
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] == 1
      && [string match BUF* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
    incr buffers
  }
}
lappend summary [format "%d stripe cells, %d of them port buffers; RVT %d, LVT %d, SLVT %d (%.1f%%, limit %.0f%%)" \
  $cells $buffers [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] \
  [expr {100.0 * [dict get $flavours SL] / $cells}] [expr {100 * $slvt_share_limit}]]

# tile registers against the stripe's own mean, in the functional mode
if {$tree && $mode eq "func"} {
  lassign [tile_clock_offsets $corner] mean offsets
  lassign $tile_clock_window low high
  set outside {}
  dict for {tile offset} $offsets {
    if {$offset < $low || $offset > $high} {
      lappend outside $tile
    }
  }
  set values [dict values $offsets]
  lappend summary [format "tile registers %+.1f to %+.1f from the stripe mean %.1f (window %+d to %+d)%s" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $low $high \
    [expr {[llength $outside] ? ", outside: $outside" : ""}]]
  lappend summary [join [lmap {tile offset} $offsets { format "%s %+.1f" $tile $offset }] ", "]
}

set findings $build/reports/${name}_check_setup.txt
check_setup -verbose > $findings
set channel [open $findings]
set gaps [llength [lsearch -all -not -exact [split [read $channel] "\n"] ""]]
close $channel
lappend summary "check_setup: $gaps lines of findings"

set channel [open $build/reports/$name.summary w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]
puts ""

# worst paths
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
