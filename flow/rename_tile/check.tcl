source flow/rename_tile/settings.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_place"}]
# CHECK_DB names another database of that stage, such as a test case
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/$stage.odb"}]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    lappend failures $message
  }
}

proc um {dbu} {
  global units
  expr {double($dbu) / $units}
}

# outline and utilisation
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
check {abs($die_ratio - $aspect) < 0.02 * $aspect && abs($core_ratio - $aspect) < 0.02 * $aspect} \
  [format "outline %.2f x %.2f um (core %.2f x %.2f), %.3f:1 long side east-west" \
    [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $die_ratio]

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set planned [expr {$planned_cell_area / $core_area}]
check {abs($planned - $utilisation) < $utilisation_tolerance} [format "floorplan utilisation %.1f%% of the core for the planned %.0f um2" [expr {100 * $planned}] $planned_cell_area]

# Utilization is the area of every placed cell, taps and port buffers
# included, over the core. Placement is judged, since the clock tree, hold
# repair and fill come after it.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set used [expr {$cell_area / $core_area}]
if {$stage eq "6_place"} {
  check {abs($used - $utilisation) <= $utilisation_tolerance} [format "placed utilization %.1f%% at %s (%.0f um2 of cells and taps), %.0f%% within %.0f point" \
    [expr {100 * $used}] $stage $cell_area [expr {100 * $utilisation}] [expr {100 * $utilisation_tolerance}]]
} else {
  puts [format "info  %s utilization %.1f%% (%.0f um2 of cells and taps); placed utilization is judged at 6_place" $stage [expr {100 * $used}] $cell_area]
}

# pins
proc pin_of {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$layer getName]
}

proc edge_of {pin} {
  global die
  lassign $pin x0 y0 x1 y1
  if {$y1 == [$die yMax]} { return north }
  if {$y0 == [$die yMin]} { return south }
  if {$x0 == [$die xMin]} { return west }
  if {$x1 == [$die xMax]} { return east }
  return inside
}

proc ports {pattern} {
  global block
  lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
  }]
}

proc on_track {layer position} {
  global block tech
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set tracks [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  expr {[lsearch -exact -integer $tracks $position] >= 0}
}

set north_groups {dec_* ren_* rel_* br_*}
set north {}
foreach pattern $north_groups {
  foreach name [ports $pattern] { lappend north [list $name {*}[pin_of $name]] }
}
set misplaced {}
set off_track {}
foreach entry $north {
  lassign $entry name x0 y0 x1 y1 layer
  set centre [expr {($x0 + $x1) / 2}]
  if {[edge_of [lrange $entry 1 4]] ne "north" || $layer ni [dict keys $north_layers]} { lappend misplaced $name }
  if {![on_track $layer $centre]} { lappend off_track $name }
}
check {![llength $misplaced]} "[llength $north] north pins on the north edge on [join [dict keys $north_layers] /] ([llength $misplaced] astray)"
check {![llength $off_track]} "north pins on their layer's tracks ([llength $off_track] off)"

set north [lsort -real -index end [lmap entry $north { list {*}$entry [expr {([lindex $entry 1] + [lindex $entry 3]) / 2.0}] }]]
set same_layer_pairs 0
set crowded 0
set last_on [dict create]
foreach entry $north previous [concat [list {}] [lrange $north 0 end-1]] {
  lassign $entry name x0 y0 x1 y1 layer
  if {$previous ne "" && [lindex $previous 5] eq $layer} { incr same_layer_pairs }
  set centre [expr {($x0 + $x1) / 2}]
  if {[dict exists $last_on $layer]} {
    set pitch [expr {[[$tech findLayer $layer] getPitch] * [dict get $north_layers $layer]}]
    if {$centre - [dict get $last_on $layer] < $pitch} { incr crowded }
  }
  dict set last_on $layer $centre
}
check {$same_layer_pairs == 0} "north layers alternate along the edge ($same_layer_pairs neighbours share a layer)"
check {$crowded == 0} "north pins of one layer on every sixth M3 and every fifth M5 track at most ($crowded closer)"

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set wrong_half {}
foreach entry $north {
  lassign $entry name x0 y0 x1
  set west [expr {$x1 <= $middle}]
  set east [expr {$x0 >= $middle}]
  if {[string match ren_* $name] ? !$east : !$west} { lappend wrong_half $name }
}
check {![llength $wrong_half]} "decoded ops, recovery and release over the west half, renamed ops over the east (astray: $wrong_half)"

# slot i of every field lies west of slot i + 1
set unordered 0
foreach {fields bits} {{dec_op_valid dec_move dec_zero dec_branch} 1 {dec_rs1 dec_rs2 dec_rd} 5
                       {ren_op_valid ren_eliminated} 1 {ren_src1 ren_src2 ren_dst ren_prev} 8 {rel_valid} 1 {rel_tag} 8} {
  for {set slot 0} {$slot < 9} {incr slot} {
    foreach field $fields {
      for {set bit 0} {$bit < $bits} {incr bit} {
        foreach other $fields {
          set here [lindex [pin_of "$field\[[expr {$slot * $bits + $bit}]\]"] 0]
          set next [lindex [pin_of "$other\[[expr {($slot + 1) * $bits}]\]"] 0]
          if {$here >= $next} { incr unordered }
        }
      }
    }
  }
}
check {$unordered == 0} "north pins ordered by slot ($unordered out of order)"

set south_names [concat [ports clk] [ports rst_n] [ports bus_rst_n] [ports cfg_*] [ports test_mode] [ports scan_en] [ports scan_in*] [ports scan_out*]]
set astray {}
set third [expr {[$die dx] / 3}]
foreach name $south_names {
  set pin [pin_of $name]
  if {[edge_of $pin] ne "south" || [lindex $pin 0] < [$die xMin] + $third || [lindex $pin 2] > [$die xMax] - $third || [lindex $pin 4] ni [dict keys $north_layers]} {
    lappend astray $name
  }
}
check {![llength $astray]} "[llength $south_names] clock, reset, configuration and test pins in the middle third of the south edge ([llength $astray] astray)"

set unmatched {}
set side_names [ports bus_in_*]
foreach name $side_names {
  set in [pin_of $name]
  set out [pin_of [string map {bus_in_ bus_out_} $name]]
  if {[edge_of $in] ne "west" || [edge_of $out] ne "east" || [lindex $in 1] != [lindex $out 1] || [lindex $in 4] ne [lindex $out 4] || [lindex $in 4] ni [dict keys $side_layers]} {
    lappend unmatched $name
  }
}
check {![llength $unmatched]} "[llength $side_names] bus bits in on the west and out on the east at equal heights on [join [dict keys $side_layers] /] ([llength $unmatched] astray)"

# routing layers and supply pins
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$net getName] }
    }
  }
}
check {![llength $high] && [lindex [split $signal_layers -] end] eq $top_layer && [lindex [split $clock_layers -] end] eq $top_layer} \
  "routing on M1 to $top_layer: signals $signal_layers, clocks $clock_layers, no pin or strap above ([llength $high] above)"

set supply_layers {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
  }
}
check {[llength $supply_layers] && [lsort -unique $supply_layers] eq $top_layer} "supply pins on $top_layer straps ([llength $supply_layers] shapes)"

# signal pins clear of the straps on their layer
set straps {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} { lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
}
set clashes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_of [$bterm getName]] x0 y0 x1 y1 layer
  set space [[$tech findLayer $layer] getSpacing]
  foreach strap $straps {
    lassign $strap strap_layer sx0 sy0 sx1 sy1
    if {$strap_layer eq $layer && $x0 < $sx1 + $space && $x1 > $sx0 - $space && $y0 < $sy1 + $space && $y1 > $sy0 - $space} { incr clashes }
  }
}
check {$clashes == 0} "signal pins clear of the straps on their layer ($clashes too close)"

# keep-outs, the ring between core and die and the fenced regions
set outside 0
set out_of_band 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { incr outside }
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
    set inside 0
    foreach band [[$group getRegion] getBoundaries] {
      if {[$box xMin] >= [$band xMin] && [$box yMin] >= [$band yMin] && [$box xMax] <= [$band xMax] && [$box yMax] <= [$band yMax]} { set inside 1 }
    }
    if {!$inside} { incr out_of_band }
  }
}
check {$outside == 0} "no cell in the ring between core and die ($outside)"
check {$out_of_band == 0} "cells of the regions kept to the end inside them ($out_of_band outside)"

# how closely the placement kept to the bands that guided it
set reach_x [expr {round($guide_reach * [$core dx])}]
set reach_y [expr {round($guide_reach * [$core dy])}]
foreach {band patterns boxes} $bands {
  lassign [band_members $patterns] members area
  set near 0
  foreach inst $members {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach shares $boxes {
      lassign [band_box $shares [expr {$area / [llength $boxes]}]] x0 y0 x1 y1
      if {$x >= $x0 - $reach_x && $x <= $x1 + $reach_x && $y >= $y0 - $reach_y && $y <= $y1 + $reach_y} { incr near; break }
    }
  }
  set share [expr {[llength $members] ? double($near) / [llength $members] : 0}]
  puts [format "info  band %s: %.0f%% of %d registers within a tenth of the core of their box" $band [expr {100 * $share}] [llength $members]]
}

set macros 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr macros } }
check {$macros == 0} "no macros, so no macro orientation or halo to hold ($macros)"

# scan chains
# Follows a net through buffers, and the inverter pairs that repair puts in,
# to the scan input or lockup latch it feeds.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} { lappend found $iterm }
    if {[string match DLL* $master] && $pin eq "D"} { lappend found $iterm }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[scan_loads [$output getNet]] }
      }
    }
  }
  return $found
}

proc drives_port {net port} {
  foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [drives_port [$output getNet] $port]} { return 1 }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops } }
set lengths {}
set broken {}
set far_latches {}
set seen [dict create]
for {set j 0} {$j < $scan_chains} {incr j} {
  set loads [scan_loads [[$block findBTerm "scan_in\[$j\]"] getNet]]
  set length 0
  while {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "SI"} {
    set flop [[lindex $loads 0] getInst]
    if {[dict exists $seen [$flop getName]]} break
    dict set seen [$flop getName] $j
    incr length
    set loads [scan_loads [[$flop findITerm QN] getNet]]
  }
  set latch [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
  if {$latch eq "NULL" || ![string match DLL* [[$latch getMaster] getName]] || ![drives_port [[$latch findITerm Q] getNet] "scan_out\[$j\]"]} {
    lappend broken $j
  } elseif {[[$latch getBBox] yMin] > [$core yMin] + 0.15 * [$core dy]} {
    lappend far_latches $j
  }
  lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check {[llength $lengths] == $scan_chains && ![llength $broken] && $shortest > 0} "$scan_chains chains from scan_in to scan_out, each ending in its lockup latch (broken: $broken)"
check {[dict size $seen] == $scan_flops} "every scan flop on one chain ([dict size $seen] of $scan_flops)"
check {$longest > 0 && ($longest - $shortest) <= $chain_balance * $longest} "chains balanced within [expr {100 * $chain_balance}]%: $shortest to $longest flops"
check {![llength $far_latches]} "lockup latches near the south edge (far: $far_latches)"

set unreached 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} { incr unreached; continue }
  set driver $net
  for {set depth 0} {$depth < 32 && [llength [$driver getBTerms]] == 0} {incr depth} {
    set source [$driver getFirstOutput]
    if {$source eq "NULL"} break
    set driver [[[$source getInst] findITerm A] getNet]
  }
  if {[lsearch [lmap bterm [$driver getBTerms] { $bterm getName }] scan_en] < 0} { incr unreached }
}
check {$unreached == 0} "scan_en reaches every scan enable through its buffer tree ($unreached not)"

if {[llength $failures]} {
  error "[llength $failures] checks failed on $stage"
}
puts "all checks pass on $stage"
