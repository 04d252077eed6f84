source flow/rename_tile/settings.tcl
load_stage 4_global_place
read_constraints $sdc
unset_case_analysis [get_ports scan_en]

set db [ord::get_db]
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each chain runs from scan_in[j], through its port buffer, into the lockup
# latch that the RTL hangs there, and the latch drives scan_out[j].
proc latch_behind {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match DLL* [$master getName]] && [[$iterm getMTerm] getName] eq "D"} { return [$iterm getInst] }
    if {[string match BUF* [$master getName]]} {
      set latch [latch_behind [[[$iterm getInst] findITerm Y] getNet]]
      if {$latch ne ""} { return $latch }
    }
  }
  return ""
}

set latches {}
for {set j 0} {$j < $scan_chains} {incr j} {
  set latch [latch_behind [[$block findBTerm "scan_in\[$j\]"] getNet]]
  if {$latch eq ""} { error "scan_in\[$j\] reaches no lockup latch" }
  lappend latches $latch
}

# chains by location
# The flops are cut into as many strips, west to east, as there are chains,
# each with the same count give or take one. A chain climbs the west half of
# its strip and comes down the east half, so it starts and ends at the south
# edge, by the scan pins and its latch.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [list {*}[centre $inst] [$inst getName] $inst] }
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
set count [llength $flops]
set chains {}
for {set j 0} {$j < $scan_chains} {incr j} {
  set strip [lrange $flops [expr {$j * $count / $scan_chains}] [expr {($j + 1) * $count / $scan_chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  lappend chains [lmap entry [concat $up $down] { lindex $entry 3 }]
}

# stitching
# SDFH has only QN, so each link inverts, as shift simulation must allow for.
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} { $iterm connect [odb::dbNet_create $block "[$inst getName]_scan"] }
  $iterm getNet
}

for {set j 0} {$j < $scan_chains} {incr j} {
  set latch [lindex $latches $j]
  set source [[$latch findITerm D] getNet]
  [$latch findITerm D] disconnect
  foreach flop [lindex $chains $j] {
    [$flop findITerm SI] connect $source
    set source [output_net $flop]
  }
  [$latch findITerm D] connect $source
  puts "chain $j: [llength [lindex $chains $j]] flops"
}

# scan enable tree
# scan_en drives one buffer a chain, and each of those drives leaf buffers
# over runs of consecutive flops of its chain.
proc drive_with_buffer {loads name} {
  global db block scan_buffer
  set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] $name]
  set net [odb::dbNet_create $block $name]
  set x 0
  set y 0
  foreach load $loads {
    $load disconnect
    $load connect $net
    lassign [centre [$load getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# the tree hangs below the port buffer, if there is one
set enable [[$block findBTerm scan_en] getNet]
foreach iterm [$enable getITerms] {
  if {[[$iterm getInst] getMaster] ne "NULL" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set enable [[[$iterm getInst] findITerm Y] getNet]
  }
}
for {set j 0} {$j < $scan_chains} {incr j} {
  set leaves {}
  set chain [lindex $chains $j]
  for {set first 0} {$first < [llength $chain]} {incr first $scan_leaf_fanout} {
    set pins [lmap flop [lrange $chain $first [expr {$first + $scan_leaf_fanout - 1}]] { $flop findITerm SE }]
    lappend leaves [drive_with_buffer $pins "scan_enable_${j}_[expr {$first / $scan_leaf_fanout}]"]
  }
  [drive_with_buffer $leaves "scan_enable_$j"] connect $enable
}

global_connect
detailed_placement

write_db $build/5_scan_stitch.odb
write_def $build/5_scan_stitch.def
write_verilog -remove_cells [list $tap_cell] $build/5_scan_stitch.v

# The netlist for the equivalence check has no scan outputs, as its
# reference has none.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
file mkdir $build/eq/netlist
write_verilog -remove_cells [list $tap_cell] $build/eq/netlist/rename_tile.v
