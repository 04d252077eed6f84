source flow/rename_stripe/settings.tcl
load_stage 2_pdn ss
read_sdc [dict get $modes func]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The scan phases are defined on the divider's output cells, which must stay as they are.
set_dont_touch [get_cells u_scan_ctrl.u_divider.u_phase*]

# The functional constraints hold test_mode and scan_en by case analysis, which keeps port buffers and repairs off
# their nets across the die. Here both are freed, so that they are buffered like any other input.
unset_case_analysis [get_ports {test_mode scan_en}]

# port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# scan flops
# The row-end registers become the SDFH of the same drive and threshold, which has the same D, CLK and QN pins. The
# APB registers stay plain, because a chain hop between them and the core_clk registers would be a crossing in the
# functional mode. The synchronizers, the TAP and the phase divider stay plain too, so that every crossing keeps its
# structure in every mode.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_[A-Z]+)$} $master -> plain flavour]} continue
  if {![string match {u_row[01]_[we]*} [$inst getName]]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster "[dict get $scan_flops $plain]$flavour"] $name]
  dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
  incr swapped
}
puts "scan flops: $swapped"

# global placement
global_placement -timing_driven -density $place_density

# port buffers at their pins
# The placer's own repairs may take an input's buffer out again, which the second call puts back. The placer also sets a
# buffer anywhere along its two-pin net, and left those of scan_out 290 um from their pins, while the port budgets
# count on a buffer beside each pin. Every buffer is put there before legalizing, and kept from later repairs, which
# would fold it into the inverter behind it.
buffer_ports -inputs -buffer_cell $port_buffer
global_connect

set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set master [$buffer getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setDoNotTouch 1
}

# scan chains
# Chain j runs from scan_in[j] through its share of the phase 3 west row-end registers, a lockup latch on
# phase 3, chain j of the tiles in the order the RTL gives, and its share of the phase 0 east row-end registers, to
# scan_out[j]. Each share is a band of consecutive heights, walked west to east.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc bands {insts} {
  global scan_chains
  set entries [lmap inst $insts { list {*}[centre $inst] [$inst getName] $inst }]
  set entries [lsort -integer -decreasing -index 1 [lsort -index 2 $entries]]
  set count [llength $entries]
  set result {}
  for {set j 0} {$j < $scan_chains} {incr j} {
    set band [lrange $entries [expr {$j * $count / $scan_chains}] [expr {($j + 1) * $count / $scan_chains - 1}]]
    lappend result [lmap entry [lsort -integer -index 0 $band] { lindex $entry 3 }]
  }
  return $result
}

set west_flops {}
set east_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match {u_row[01]_east*} [$inst getName]]} {
    lappend east_flops $inst
  } else {
    lappend west_flops $inst
  }
}
set west_bands [bands $west_flops]
set east_bands [bands $east_flops]

# SDFH has only QN, so each link inverts, as shift simulation must allow for.
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} { $iterm connect [odb::dbNet_create $block "[$inst getName]_scan"] }
  $iterm getNet
}

proc thread {source flops} {
  foreach flop $flops {
    [$flop findITerm SI] connect $source
    set source [output_net $flop]
  }
  return $source
}

# The latches hang on the channel clock, which the core reset synchronizer takes too.
foreach inst [$block getInsts] {
  if {[string match u_core_reset_sync.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set channel_clock [[$inst findITerm CLK] getNet]
    break
  }
}

set first_tile [$block findInst u_tile0]
set last_tile [$block findInst u_tile7]
set lockup_master [$db findMaster $lockup_latch]
for {set j 0} {$j < $scan_chains} {incr j} {
  # west share and lockup latch ahead of the first tile
  set tile_in [$first_tile findITerm "scan_in\[$j\]"]
  set source [$tile_in getNet]
  $tile_in disconnect
  set source [thread $source [lindex $west_bands $j]]
  set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$j"]
  [$latch findITerm D] connect $source
  [$latch findITerm CLK] connect $channel_clock
  set latch_out [odb::dbNet_create $block "scan_lockup_${j}_q"]
  [$latch findITerm Q] connect $latch_out
  $tile_in connect $latch_out
  set pin [$tile_in getBBox]
  $latch setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$pin yMin] - 2 * [$lockup_master getHeight]}]
  $latch setPlacementStatus PLACED

  # east share after the last tile, ahead of the scan_out port buffer
  set tile_out [[$last_tile findITerm "scan_out\[$j\]"] getNet]
  set port_buffer_in [lindex [$tile_out getITerms] [lsearch -exact [lmap iterm [$tile_out getITerms] { $iterm isInputSignal }] 1]]
  $port_buffer_in disconnect
  $port_buffer_in connect [thread $tile_out [lindex $east_bands $j]]
  puts "chain $j: [llength [lindex $west_bands $j]] west and [llength [lindex $east_bands $j]] east flops"
}

# scan enable tree
# scan_en drives one buffer a chain share, and each of those drives leaf buffers over runs of consecutive flops.
proc drive_with_buffer {loads name} {
  global db block scan_buffer
  set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "${name}_buffer"]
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

set enable [[[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst] findITerm Y]
set enable [$enable getNet]
foreach side {west east} {
  for {set j 0} {$j < $scan_chains} {incr j} {
    set leaves {}
    set share [lindex [set ${side}_bands] $j]
    for {set first 0} {$first < [llength $share]} {incr first $scan_leaf_fanout} {
      set pins [lmap flop [lrange $share $first [expr {$first + $scan_leaf_fanout - 1}]] { $flop findITerm SE }]
      lappend leaves [drive_with_buffer $pins "scan_enable_${side}_${j}_[expr {$first / $scan_leaf_fanout}]"]
    }
    [drive_with_buffer $leaves "scan_enable_${side}_$j"] connect $enable
  }
}

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog -remove_cells [list $tap_cell] $build/3_place.v
