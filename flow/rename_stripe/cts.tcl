source flow/rename_stripe/settings.tcl
load_corners 3_place

# test_mode and scan_en are freed, as in placement, so that repair sees their nets.
read_sdc [dict get $modes func]
unset_case_analysis [get_ports {test_mode scan_en}]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# column muxes
# Each column's mux goes to the middle of the spine channel under its tiles' clock pins, so that both tiles of a
# column hang on short equal wires and the trunk runs along the channel.
foreach number {0 1 2 3} {
  set tile [$block findInst u_tile$number]
  set clock [[$tile findITerm clk] getNet]
  set mux [[$clock getFirstOutput] getInst]
  set north [[$tile findITerm clk] getBBox]
  set south [[[$block findInst u_tile[expr {$number + 4}]] findITerm clk] getBBox]
  set x [expr {([$north xMin] + [$north xMax]) / 2 - [[$mux getMaster] getWidth] / 2}]
  set y [expr {([$north yMin] + [$south yMax]) / 2}]
  $mux setLocation $x $y
  puts "[$mux getName] drives column $number from x [format %.2f [um $x]]"
}
detailed_placement

# tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$::env(CTS_ARGS)

# core_clk trunk
# The tree builder's top of core_clk, from the pin to the column muxes, is replaced by a trunk along the spine channel.
# It runs from the pin to the middle of the channel and from there by halves to the four muxes, so that every mux sees
# the same latency. The builder's branches below the muxes stay: they hold the row-end registers to the tiles' mean,
# which the tile views give as their insertion delay.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pin_net [[$block findBTerm core_clk] getNet]
set taps {}
set tree_top {}
set pending [list $pin_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $clock_buffers} {
      lappend tree_top $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      dict lappend taps $inst $iterm
    }
  }
}
foreach inst $tree_top {
  odb::dbNet_destroy [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
}
foreach iterm [concat {*}[dict values $taps]] {
  $iterm disconnect
}
if {[dict size $taps] != 4} {
  error "core_clk reaches [dict size $taps] cells ahead of its tree, not the four column muxes"
}
puts "core_clk: [llength $tree_top] buffers of the tree builder ahead of the column muxes removed"

set trunk_nets {}
proc trunk_buffer {name x y} {
  global db block dbu trunk_buffer
  set master [$db findMaster $trunk_buffer]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net {name driver loads} {
  global block trunk_nets
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $driver connect $net
  foreach load $loads {
    $load connect $net
  }
  lappend trunk_nets $name
}

# Buffers at even steps from (x0, y0) to (x1, y1), the last at the end. Returns the first's input and the last's
# output.
proc trunk_chain {name x0 y0 x1 y1} {
  global trunk_reach
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $trunk_reach - 0.01)))}]
  set source ""
  for {set step 1} {$step <= $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    set inst [trunk_buffer ${name}_$step [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    if {$source eq ""} {
      set first [$inst findITerm A]
    } else {
      trunk_net ${name}_${step}_in $source [list [$inst findITerm A]]
    }
    set source [$inst findITerm Y]
  }
  list $first $source
}

# Each node drives both halves of its muxes, a lone mux straight and a pair through a chain to the pair's middle.
proc trunk_split {name source x y muxes} {
  global taps
  set loads {}
  set half [expr {[llength $muxes] / 2}]
  foreach side {west east} group [list [lrange $muxes 0 $half-1] [lrange $muxes $half end]] {
    if {[llength $group] == 1} {
      lappend loads {*}[dict get $taps [lindex $group 0 0]]
      continue
    }
    set middle [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2}]
    lassign [trunk_chain ${name}_$side $x $y $middle $y] first last
    lappend loads $first
    trunk_split ${name}_$side $last $middle $y $group
  }
  trunk_net $name $source $loads
}

set spine_low 0
set spine_high [um [[$block getDieArea] yMax]]
foreach number {0 1 2 3 4 5 6 7} {
  set box [[$block findInst u_tile$number] getBBox]
  if {$number < 4} {
    set spine_high [expr {min($spine_high, [um [$box yMin]])}]
  } else {
    set spine_low [expr {max($spine_low, [um [$box yMax]])}]
  }
}
set spine_y [expr {($spine_low + $spine_high) / 2}]
set muxes [lsort -real -index 1 [lmap inst [dict keys $taps] {
  list $inst [um [expr {[lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth] / 2}]]
}]]
set middle_x [expr {([lindex $muxes 0 1] + [lindex $muxes end 1]) / 2}]

# The root buffer stands in the core beside the pin. From the west edge the feed runs along the channel; from the
# north or south edge it comes straight down to the channel.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set root_x [expr {min(max($pin_x, [um [$core xMin]] + 1.0), [um [$core xMax]] - 1.0)}]
set root_y [expr {min(max($pin_y, [um [$core yMin]] + 0.5), [um [$core yMax]] - 0.5)}]
if {abs($pin_y - $spine_y) < abs($pin_x - $middle_x)} {
  set root_y $spine_y
} else {
  set root_x $middle_x
}
set root [trunk_buffer core_clk_trunk_root $root_x $root_y]
[$root findITerm A] connect $pin_net
lassign [trunk_chain core_clk_trunk_feed $root_x $root_y $middle_x $spine_y] first centre
trunk_net core_clk_trunk_feed_1_in [$root findITerm Y] [list $first]
trunk_split core_clk_trunk $centre $middle_x $spine_y $muxes
puts "core_clk trunk: root at ([format %.1f $root_x], [format %.1f $root_y]), middle at\
  ([format %.1f $middle_x], [format %.1f $spine_y]), [llength $trunk_nets] nets"

# The builder drives the tiles of columns 0 and 3 through a smaller buffer than those of columns 1 and 2, which left
# their clock pins 10 ps late at SS, with a slower edge. Every pair gets the larger one.
foreach number {0 1 2 3} {
  set driver [[[[[$block findInst u_tile$number] findITerm clk] getNet] getFirstOutput] getInst]
  if {[[$driver getMaster] getName] in $clock_buffers} {
    $driver swapMaster [$db findMaster $clock_root_buffer]
  }
}

create_ndr -name clock_trunk -width *2 -spacing *2
foreach name [concat core_clk $trunk_nets] {
  assign_ndr -ndr clock_trunk -net $name
}
if {$::env(NET_LAYERS) ne ""} {
  {*}$::env(NET_LAYERS) $trunk_layers $trunk_nets
}
foreach inst [$block getInsts] {
  if {[string match core_clk_trunk_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach name $trunk_nets {
  [$block findNet $name] setDoNotTouch 1
}
global_connect
detailed_placement

# The port budgets count from the mean register arrival once the tree is there, so the constraints are read again
# with the tree marked as built.
set ::clock_tree_built 1
read_sdc [dict get $modes func]
unset_case_analysis [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -include_internal_latency

# repair at both corners
set_opt_config -area_per_period $area_per_period
repair_design
repair_timing -setup -repair_tns 100
# Each row's bus inputs meet their west registers with no credit for the shared clock path, so the 5% derates on the
# 390 ps of insertion at SS (the tile's own 190 ps inside it) cost them about 40 ps of hold. Hold repair pads them
# past its usual cap.
repair_hold $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $build/4_cts.odb
