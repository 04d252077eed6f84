source flow/rename_stripe/settings.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
# CHECK_DB names another database of that stage, such as a test case
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/$stage.odb"}]

set block [ord::get_db_block]
set die [$block getDieArea]
set failures {}

# The requirements allow channels of at most 10 um and signal routing up to M7, with M8 and M9 for power only.
set channel_limit 10.0
set routing_limit M7
set buffer_reach 5.0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    lappend failures $message
  }
}

proc near {value target {tolerance 0.2}} {
  expr {abs($value - $target) <= $tolerance}
}

proc level {layer} {
  [[ord::get_db_tech] findLayer $layer] getRoutingLevel
}

# tiles
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set tiles [$inst getName] $inst
  }
}
check {[lsort [dict keys $tiles]] eq [lsort [lmap n {0 1 2 3 4 5 6 7} { string cat u_tile $n }]]} \
  "eight tile macros u_tile0 to u_tile7 ([dict size $tiles] blocks)"

set master [[dict get $tiles u_tile0] getMaster]
set tile_width [um [$master getWidth]]
set tile_height [um [$master getHeight]]
set boxes {}
foreach number {0 1 2 3 4 5 6 7} {
  set inst [dict get $tiles u_tile$number]
  set box [$inst getBBox]
  dict set boxes $number [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set wanted [expr {$number < 4 ? "R0" : "MX"}]
  check {[$inst getOrient] eq $wanted && [$inst isFixed]} \
    "u_tile$number fixed in $wanted (found [$inst getOrient], [$inst getPlacementStatus])"
}

# outline
lassign $planned_tile planned_tile_width planned_tile_height
check {[near $tile_width $planned_tile_width 0.001] && [near $tile_height $planned_tile_height 0.001]} \
  [format "tile outline %.3f x %.3f um (planned %.3f x %.3f)" $tile_width $tile_height $planned_tile_width $planned_tile_height]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set planned_width [expr {2 * $row_end + 4 * $planned_tile_width + 3 * $plain_channel}]
set planned_height [expr {2 * $buffer_strip + 2 * $planned_tile_height + $spine_channel}]
check {[near $die_width $planned_width 0.01] && [near $die_height $planned_height 0.01]} \
  [format "outline %.3f x %.3f um (planned %.3f x %.3f)" $die_width $die_height $planned_width $planned_height]

# tile positions
# Tile N stands in row N / 4 (row 0 north) and column N % 4 (column 0 west), each within the 0.2 um that track
# alignment may move it, and a row only toward the spine.
set astray {}
foreach number {0 1 2 3 4 5 6 7} {
  lassign [dict get $boxes $number] x0 y0 x1 y1
  set column [expr {$number % 4}]
  set x [expr {$row_end + $column * ($planned_tile_width + $plain_channel)}]
  if {$number < 4} {
    set y [expr {$planned_height - $buffer_strip - $planned_tile_height}]
    set rises [expr {$y - $y0}]
  } else {
    set y $buffer_strip
    set rises [expr {$y0 - $y}]
  }
  if {![near $x0 $x] || $rises < -0.001 || $rises > 0.2} {
    lappend astray [format "u_tile%d at (%.3f, %.3f) for (%.3f, %.3f)" $number $x0 $y0 $x $y]
  }
}
check {![llength $astray]} "tile positions: [expr {8 - [llength $astray]}] of 8 tiles at their planned origins[expr {[llength $astray] ? " ([join $astray {, }])" : ""}]"

# channels
# Each tile may move 0.2 um for track alignment, so a plain channel may differ from its plan by 0.4 um.
set widths {}
set wrong {}
foreach number {0 1 2 3} {
  lassign [dict get $boxes $number] x0 y0 x1 y1
  lassign [dict get $boxes [expr {$number + 4}]] u0 v0 u1 v1
  if {![near $x0 $u0 0.001] || $v1 >= $y0} { lappend wrong "column $number not aligned" }
}
foreach row {0 1} {
  set first [expr {4 * $row}]
  lassign [dict get $boxes $first] x0 y0 x1 y1
  lassign [dict get $boxes [expr {$first + 3}]] u0 v0 u1 v1
  foreach end [list $x0 [expr {$die_width - $u1}]] {
    if {![near $end $row_end]} { lappend wrong [format "row %d end %.3f um" $row $end] }
  }
  set edge [expr {$row == 0 ? $die_height - $y1 : $y0}]
  if {![near $edge $buffer_strip]} { lappend wrong [format "row %d edge %.3f um inside the die" $row $edge] }
  for {set column 0} {$column < 3} {incr column} {
    set west [expr {$first + $column}]
    set gap [expr {[lindex [dict get $boxes [expr {$west + 1}]] 0] - [lindex [dict get $boxes $west] 2]}]
    lappend widths $gap
    if {$gap <= 0 || $gap > $channel_limit || ![near $gap $plain_channel 0.4]} {
      lappend wrong [format "u_tile%d to u_tile%d %.3f um" $west [expr {$west + 1}] $gap]
    }
  }
}
# Both rows may move 0.2 um toward the spine, so it may close by 0.4 um.
set spine [expr {[lindex [dict get $boxes 0] 1] - [lindex [dict get $boxes 4] 3]}]
if {$spine <= 0 || $spine > $channel_limit || $spine > $spine_channel + 0.001 || $spine < $spine_channel - 0.401} {
  lappend wrong [format "spine %.3f um" $spine]
}
check {![llength $wrong]} [format "channels: plain %.3f to %.3f um (planned %.1f), spine %.3f um (planned %.1f), all at most %.1f, row ends %.1f and edges %.1f um as planned%s" \
  [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] $plain_channel $spine $spine_channel $channel_limit \
  $row_end $buffer_strip [expr {[llength $wrong] ? " (off: [join $wrong {, }])" : ""}]]

# keep-outs and cells
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set unblocked {}
dict for {name inst} $tiles {
  set box [$inst getBBox]
  set covered 0
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {$x0 <= [$box xMin] && $y0 <= [$box yMin] && $x1 >= [$box xMax] && $y1 >= [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend unblocked $name
  }
}
check {![llength $unblocked]} "a placement blockage over every tile (missing: [join $unblocked {, }])"

set misplaced {}
set unplaced {}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach area [dict values $boxes] {
    lassign $area x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      lappend misplaced [$inst getName]
    }
  }
  foreach number {0 1 2 4 5 6} {
    lassign [dict get $boxes $number] x0 y0 x1 y1
    set next [lindex [dict get $boxes [expr {$number + 1}]] 0]
    if {$x > $x1 && $x < $next && $y > $y0 && $y < $y1} {
      lappend misplaced [$inst getName]
    }
  }
}
check {![llength $unplaced]} "all $cells stripe cells placed ([llength $unplaced] not)"
check {![llength $misplaced]} "no stripe cell on a tile or in a plain channel ([llength $misplaced]: [lrange $misplaced 0 4])"

# pins
# tile<N>_ ports lie on the north edge (row 0) or south edge (row 1) straight out from their tile's pin, bus ports
# on the west and east edges beside their end tiles' bus pins, core_clk on the north edge over the plain channel
# between columns 1 and 2, the scan outputs on the east edge of the spine channel and the rest on its west edge.
proc pin_box {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return {}
  }
  set box [lindex [$bpin getBoxes] 0]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]
}

proc edge_of {box} {
  global die_width die_height
  lassign $box x0 y0 x1 y1
  if {[near $y1 $die_height 0.001]} { return north }
  if {[near $y0 0 0.001]} { return south }
  if {[near $x0 0 0.001]} { return west }
  if {[near $x1 $die_width 0.001]} { return east }
  return inside
}

proc tile_pin {inst port} {
  set box [[$inst findITerm $port] getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set wrong_side {}
set off_tile {}
set high_pins {}
set spine_low [lindex [dict get $boxes 4] 3]
set spine_high [lindex [dict get $boxes 0] 1]
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend wrong_side "$name (no pin)"
    continue
  }
  lassign $box x0 y0 x1 y1 layer
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set edge [edge_of $box]
  dict incr sides $edge
  if {[level $layer] > [level $routing_limit]} {
    lappend high_pins "$name ($layer)"
  }
  if {[regexp {^tile(\d)_(.*)$} $name -> number port]} {
    set wanted [expr {$number < 4 ? "north" : "south"}]
    lassign [tile_pin [dict get $tiles u_tile$number] $port] tile_x tile_y
    if {![near $x $tile_x 0.02]} {
      lappend off_tile $name
    }
  } elseif {[regexp {^row(\d)_(bus_(in|out)_.*)$} $name -> row port direction]} {
    set wanted [expr {$direction eq "in" ? "west" : "east"}]
    set number [expr {$direction eq "in" ? 4 * $row : 4 * $row + 3}]
    lassign [tile_pin [dict get $tiles u_tile$number] $port] tile_x tile_y
    if {![near $y $tile_y 0.02]} {
      lappend off_tile $name
    }
  } elseif {$name eq "core_clk"} {
    set wanted north
    if {$x < [lindex [dict get $boxes 1] 2] || $x > [lindex [dict get $boxes 2] 0]} {
      lappend off_tile $name
    }
  } else {
    set wanted [expr {[string match scan_out* $name] ? "east" : "west"}]
    if {$y < $spine_low || $y > $spine_high} {
      lappend off_tile $name
    }
  }
  if {$edge ne $wanted} {
    lappend wrong_side "$name ($edge)"
  }
}
check {![llength $wrong_side]} "every port on its edge ([llength $wrong_side] not: [lrange $wrong_side 0 4]); $sides"
check {![llength $off_tile]} "every port beside its tile pin or in the spine channel ([llength $off_tile] not: [lrange $off_tile 0 4])"

# port buffers
# Each port but the clocks, which the tree will drive, has a buffer of its own near its pin.
set unbuffered {}
set farthest 0.0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  set cell [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : ""}]
  if {$cell eq "" || ![string match BUF* [[$cell getMaster] getName]]} {
    lappend unbuffered $name
    continue
  }
  lassign [pin_box $bterm] x0 y0 x1 y1
  set box [$cell getBBox]
  set distance [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - ($x0 + $x1) / 2) \
    + abs([um [expr {([$box yMin] + [$box yMax]) / 2}]] - ($y0 + $y1) / 2)}]
  set farthest [expr {max($farthest, $distance)}]
}
check {![llength $unbuffered]} "a buffer on every port but the clocks ([llength $unbuffered] not: [lrange $unbuffered 0 4])"
check {$farthest <= $buffer_reach} [format "port buffers at most %.1f um from their pins (%.1f)" $buffer_reach $farthest]

# layers
set high [lindex [split $signal_layers -] 1]
set clock_high [lindex [split $clock_layers -] 1]
check {[level $high] <= [level $routing_limit] && [level $clock_high] <= [level $routing_limit]} \
  "flow routes signals on $signal_layers and clocks on $clock_layers, up to $routing_limit"
check {![llength $high_pins]} "no port above $routing_limit ([lrange $high_pins 0 4])"

# Layers of a routed signal wire, read segment by segment (opcodes 0 to 3 are paths, junctions, shorts and
# virtual wires; 7 is a technology via, 12 the end).
proc wire_layers {wire} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode <= 3} {
      dict set layers [[$decoder getLayer] getName] 1
    } elseif {$opcode == 7} {
      dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
    }
  }
  odb::delete_dbWireDecoder $decoder
  return [dict keys $layers]
}

set signal_above {}
set power_layers {}
foreach net [$block getNets] {
  set type [$net getSigType]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [wire_layers $wire] {
      if {[level $layer] > [level $routing_limit]} {
        lappend signal_above [$net getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[level $layer] > [level $routing_limit]} {
        if {$type in {POWER GROUND}} {
          dict set power_layers $layer 1
        } else {
          lappend signal_above [$net getName]
        }
      }
    }
  }
}
check {![llength $signal_above]} "M8 and M9 carry supplies only ([llength $signal_above] signal nets above $routing_limit)"
check {[lsort [dict keys $power_layers]] eq [lsort $supply_layers]} "supply straps on [join [lsort [dict keys $power_layers]] { and }]"

# supplies
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose [$inst getName]
      break
    }
  }
}
check {![llength $loose]} "every supply pin on its net ([llength $loose] cells not: [lrange $loose 0 4])"

if {[llength $failures]} {
  puts "[llength $failures] of the floorplan checks failed at $stage"
  exit 1
}
puts "all floorplan checks passed at $stage"
