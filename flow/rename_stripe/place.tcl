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
# The row-end registers, the APB registers and the channel synchronizers become the SDFH of the same drive and
# threshold, which has the same D, CLK and QN pins. The APB reset synchronizer and the TAP stay plain, because their
# registers have an asynchronous reset, which no scan flop of the kit has. The test_mode synchronizer and the phase
# divider make the scan clocks and stay plain too.
set scan_scope {u_row[01]_[we]* u_apb_regs.* g_config* u_core_reset_sync.* u_bus_reset_sync.*}
proc scanned {name} {
  global scan_scope
  foreach pattern $scan_scope {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_[A-Z]+)$} $master -> plain flavour]} continue
  set name [$inst getName]
  if {![scanned $name]} continue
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

# channel registers
# The synchronizers hang on column 0's clock mux, whose tree is balanced to its farthest sink. Left where the placer
# puts them, those of columns 2 and 3 sat 420 um east of the mux, which put the whole column and the west row ends
# 80 ps after the other tiles. Their spread along the spine is scaled to end 20 um past its middle, about 320 um from
# the mux, where the reset synchronizers still reach every tile. A fence did not serve, because the placer then kept
# every other cell out of it.
set dbu [$block getDbUnitsPerMicron]
set first_tile [[$block findInst u_tile0] getBBox]
set second_tile [[$block findInst u_tile1] getBBox]
set third_tile [[$block findInst u_tile2] getBBox]
set west [$first_tile xMin]
set limit [expr {([$second_tile xMax] + [$third_tile xMin]) / 2 + round(20 * $dbu)}]
set channel_registers {}
set east $west
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {g_config*} $name] || [string match {u_core_reset_sync.*} $name] \
    || [string match {u_bus_reset_sync.*} $name]} {
    lappend channel_registers $inst
    set east [expr {max($east, [lindex [$inst getLocation] 0])}]
  }
}
if {$east > $limit} {
  set scale [expr {double($limit - $west) / ($east - $west)}]
  foreach inst $channel_registers {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$west + round(($x - $west) * $scale)}] $y
  }
}
puts [format "channel registers: %d, east end %.1f um, held west of %.1f um" [llength $channel_registers] \
  [expr {double($east) / $dbu}] [expr {double($limit) / $dbu}]]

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
  set loads [[$bterm getNet] getITerms]
  set buffer [[lindex $loads 0] getInst]
  # The placer's repairs can split an input's net between two buffers (seen on trst_n). The first buffer stays as the
  # port buffer and the other loads move behind it, which keeps the logic, since the buffer does not invert.
  if {[$bterm getIoType] eq "INPUT" && [llength $loads] > 1} {
    foreach iterm $loads {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
        break
      }
    }
    set behind [[$buffer findITerm Y] getNet]
    foreach iterm $loads {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $behind
      }
    }
    puts "[$bterm getName]: [expr {[llength $loads] - 1}] more loads moved behind [$buffer getName]"
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set master [$buffer getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setDoNotTouch 1
}

# scan chains
# Chain j runs from scan_in[j] through its share of the phase 3 west row-end registers, its share of the APB
# registers, a lockup latch on the APB clock, its share of the channel synchronizers, a lockup latch on the channel
# clock, chain j of the tiles in the order the RTL gives, and its share of the phase 0 east row-end registers, to
# scan_out[j]. A row-end share is a band of consecutive heights walked west to east, and an APB or synchronizer share
# a run along the spine.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_shares {entries} {
  global scan_chains
  set count [llength $entries]
  set result {}
  for {set j 0} {$j < $scan_chains} {incr j} {
    lappend result [lrange $entries [expr {$j * $count / $scan_chains}] [expr {($j + 1) * $count / $scan_chains - 1}]]
  }
  return $result
}

proc bands {insts} {
  set entries [lmap inst $insts { list {*}[centre $inst] [$inst getName] $inst }]
  set entries [lsort -integer -decreasing -index 1 [lsort -index 2 $entries]]
  lmap band [split_shares $entries] { lmap entry [lsort -integer -index 0 $band] { lindex $entry 3 } }
}

proc runs {insts} {
  set entries [lmap inst $insts { list {*}[centre $inst] [$inst getName] $inst }]
  set entries [lsort -integer -index 0 [lsort -index 2 $entries]]
  lmap run [split_shares $entries] { lmap entry $run { lindex $entry 3 } }
}

set apb_flops {}
set west_flops {}
set east_flops {}
set sync_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[string match u_apb_regs.* $name]} {
    lappend apb_flops $inst
  } elseif {[string match {u_row[01]_east*} $name]} {
    lappend east_flops $inst
  } elseif {[string match {u_row[01]_west*} $name]} {
    lappend west_flops $inst
  } elseif {[regexp {^(.*)\.(first_stage|data_out)\$} $name -> sync stage]} {
    dict set sync_stages $sync $stage $inst
  } else {
    error "scan flop $name belongs to no chain share"
  }
}

# Each synchronizer's first stage passes the chain to its own second stage, so that it feeds nothing but that stage.
set sync_firsts {}
dict for {sync stages} $sync_stages {
  if {[lsort [dict keys $stages]] ne {data_out first_stage}} {
    error "synchronizer $sync has the stages [dict keys $stages]"
  }
  lappend sync_firsts [dict get $stages first_stage]
}
set sync_runs {}
foreach run [runs $sync_firsts] {
  set share {}
  foreach first $run {
    regexp {^(.*)\.first_stage\$} [$first getName] -> sync
    lappend share $first [dict get $sync_stages $sync data_out]
  }
  lappend sync_runs $share
}
set apb_runs [runs $apb_flops]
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

proc lockup {name source clock} {
  global block db lockup_latch
  set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] $name]
  [$latch findITerm D] connect $source
  [$latch findITerm CLK] connect $clock
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  return $latch
}

proc clock_net {pattern} {
  global block
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      return [[$inst findITerm CLK] getNet]
    }
  }
  error "no register $pattern"
}

# The channel latches hang on the channel clock, which the core reset synchronizer takes too, and the APB latches on
# the APB clock. In the test modes both clocks are phase 3, the channel tree later than the APB tree, and an APB latch
# opens half a period after the APB registers' edge, which covers the synchronizers behind it.
set channel_clock [clock_net u_core_reset_sync.*]
set apb_clock [clock_net u_apb_regs.*]

set first_tile [$block findInst u_tile0]
set last_tile [$block findInst u_tile7]
for {set j 0} {$j < $scan_chains} {incr j} {
  # west share, APB share and its lockup latch, and synchronizers ahead of the first tile
  set tile_in [$first_tile findITerm "scan_in\[$j\]"]
  set source [$tile_in getNet]
  $tile_in disconnect
  set source [thread $source [lindex $west_bands $j]]
  set apb_share [lindex $apb_runs $j]
  set apb_latch [lockup "scan_lockup_apb_$j" [thread $source $apb_share] $apb_clock]
  $apb_latch setLocation {*}[centre [lindex $apb_share end]]
  $apb_latch setPlacementStatus PLACED
  set source [thread [[$apb_latch findITerm Q] getNet] [lindex $sync_runs $j]]

  # The latch stands beside the synchronizer before it, up to 300 um east of the tile pin. Placed at the pin it had
  # to borrow time in the functional mode, while the hop into the tile has half a period in every mode.
  set latch [lockup "scan_lockup_$j" $source $channel_clock]
  $tile_in connect [[$latch findITerm Q] getNet]
  $latch setLocation {*}[centre [lindex $sync_runs $j end]]
  $latch setPlacementStatus PLACED

  # east share after the last tile, ahead of the scan_out port buffer
  set tile_out [[$last_tile findITerm "scan_out\[$j\]"] getNet]
  set port_buffer_in [lindex [$tile_out getITerms] [lsearch -exact [lmap iterm [$tile_out getITerms] { $iterm isInputSignal }] 1]]
  $port_buffer_in disconnect
  $port_buffer_in connect [thread $tile_out [lindex $east_bands $j]]
  puts "chain $j: [llength [lindex $west_bands $j]] west, [llength $apb_share] APB,\
    [llength [lindex $sync_runs $j]] synchronizer and [llength [lindex $east_bands $j]] east flops"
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
foreach {side shares} [list west $west_bands apb $apb_runs sync $sync_runs east $east_bands] {
  for {set j 0} {$j < $scan_chains} {incr j} {
    set leaves {}
    set share [lindex $shares $j]
    for {set first 0} {$first < [llength $share]} {incr first $scan_leaf_fanout} {
      set pins [lmap flop [lrange $share $first [expr {$first + $scan_leaf_fanout - 1}]] { $flop findITerm SE }]
      lappend leaves [drive_with_buffer $pins "scan_enable_${side}_${j}_[expr {$first / $scan_leaf_fanout}]"]
    }
    if {[llength $leaves]} {
      [drive_with_buffer $leaves "scan_enable_${side}_$j"] connect $enable
    }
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
