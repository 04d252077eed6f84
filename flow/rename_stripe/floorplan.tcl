source flow/rename_stripe/settings.tcl

load_libraries ss
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $tile_lef
read_verilog $build/synth/synth.v
link_design $design
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the tile abstract
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_tile(\d)$} [$inst getName] -> number]} {
    dict set tiles $number $inst
  }
}
if {[lsort [dict keys $tiles]] ne {0 1 2 3 4 5 6 7}} {
  error "expected the tile instances u_tile0 to u_tile7, found [lsort [dict keys $tiles]]"
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]

set die_width [expr {2 * $row_end + 4 * $tile_width + 3 * $plain_channel}]
set die_height [expr {2 * $buffer_strip + 2 * $tile_height + $spine_channel}]
puts "stripe outline $die_width x $die_height um from a $tile_width x $tile_height um tile"

# The rows stop one row short of the die edge, so the outer rails and their vias stay inside it.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site
source $platform/openRoad/make_tracks.tcl

# track alignment of the tiles
# Each copy moves by at most 0.2 um to put the most edge pins on the stripe's tracks, and a row moves toward the
# spine only, so the spine channel never grows. With the kit's offsets of M4 and M6 tracks a mirrored copy can't have
# the pins of both layers on track: the search puts the larger share on track and prints how far the rest lie off.
# The router reached the first mirrored tile's west pins when the rest lay 8 nm below their tracks and found no
# access to them 8 nm above, so of two equal offsets the one below is taken.
proc track_pattern {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$axis eq "y"} {
    return [lrange [$grid getGridPatternY 0] 0 2]
  }
  return [lrange [$grid getGridPatternX 0] 0 2]
}

proc edge_pins {master axis} {
  set direction [expr {$axis eq "y" ? "HORIZONTAL" : "VERTICAL"}]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getDirection] ne $direction} {
          continue
        }
        if {$axis eq "y"} {
          lappend pins [list $layer [expr {([$box yMin] + [$box yMax]) / 2}]]
        } else {
          lappend pins [list $layer [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
      }
    }
  }
  return $pins
}

proc score_above {score other} {
  foreach a $score b $other {
    if {$a != $b} {
      return [expr {$a > $b}]
    }
  }
  return 0
}

proc aligned_origin {master orientation axis nominal low high} {
  set size [expr {$axis eq "y" ? [$master getHeight] : [$master getWidth]}]
  set flipped [expr {$axis eq "y" && $orientation eq "MX"}]
  set pins [edge_pins $master $axis]
  set patterns {}
  foreach pin $pins {
    set layer [lindex $pin 0]
    if {![dict exists $patterns $layer]} {
      dict set patterns $layer [track_pattern $layer $axis]
    }
  }
  set best {}
  for {set origin $low} {$origin <= $high} {incr origin} {
    set hits 0
    set residue 0
    set above 0
    foreach pin $pins {
      lassign $pin layer centre
      lassign [dict get $patterns $layer] start count step
      set at [expr {$flipped ? $origin + $size - $centre : $origin + $centre}]
      set offset [expr {($at - $start) % $step}]
      if {$offset > 0 && $offset < $step / 2} {
        incr above
      }
      set offset [expr {min($offset, $step - $offset)}]
      if {$offset == 0} {
        incr hits
      }
      incr residue $offset
    }
    set score [list $hits [expr {-$residue}] [expr {-$above}] [expr {-abs($origin - $nominal)}]]
    if {$best eq "" || [score_above $score [lindex $best 1]]} {
      set best [list $origin $score [llength $pins]]
    }
  }
  return $best
}

# tiles
# Row 1 is mirrored about x, so every tile faces its core with its north edge and the spine with its south edge.
set window [expr {round(0.2 * $dbu)}]
dict for {number inst} $tiles {
  set row [expr {$number / 4}]
  set column [expr {$number % 4}]
  set x [expr {round(($row_end + $column * ($tile_width + $plain_channel)) * $dbu)}]
  if {$row == 0} {
    set orientation R0
    set y [expr {round(($die_height - $buffer_strip - $tile_height) * $dbu)}]
    set y_range [list [expr {$y - $window}] $y]
  } else {
    set orientation MX
    set y [expr {round($buffer_strip * $dbu)}]
    set y_range [list $y [expr {$y + $window}]]
  }
  lassign [aligned_origin $tile_master $orientation x $x [expr {$x - $window}] [expr {$x + $window}]] x x_score count
  puts "[$inst getName] at x [um $x]: [lindex $x_score 0] of $count vertical pins on track"
  lassign [aligned_origin $tile_master $orientation y $y {*}$y_range] y y_score count
  puts "[$inst getName] at y [um $y] $orientation: [lindex $y_score 0] of $count horizontal pins on track,\
    [format %.3f [um [expr {-[lindex $y_score 1]}]]] um off track in all"
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# tracks for the mirrored row
# The router finds no access point on most pins whose centre lies off its tracks, even by 8 nm, so the pins that the
# mirrored tiles leave off track get a track pattern of their own, over the height of that row.
foreach layer [lsort -unique [lmap pin [edge_pins $tile_master y] { [lindex $pin 0] getName }]] {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [track_pattern [[ord::get_db_tech] findLayer $layer] y] start count step
  set residues {}
  set low [[$block getDieArea] yMax]
  set high 0
  dict for {number inst} $tiles {
    if {[$inst getOrient] ne "MX"} {
      continue
    }
    set box [$inst getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
    foreach mterm [$tile_master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer} {
            continue
          }
          set pin [$iterm getBBox]
          set residue [expr {(([$pin yMin] + [$pin yMax]) / 2 - $start) % $step}]
          if {$residue != 0} {
            dict incr residues $residue
          }
        }
      }
    }
  }
  foreach residue [dict keys $residues] {
    set first [expr {$low + ($start + $residue - $low) % $step}]
    set tracks [expr {($high - $first) / $step + 1}]
    $grid addGridPatternY $first $tracks $step
    puts "$layer: [dict get $residues $residue] pins of the mirrored row $residue dbu off track, $tracks tracks added"
  }
}

# rows and taps
# Row pieces narrower than a plain channel are dropped, so the channels between tiles stay free of cells.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] -row_min_width [expr {$plain_channel + 1.0}]

# placement blockages
dict for {number inst} $tiles {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# tile interface pins
# Each tile<N>_ port sits on the die edge straight out from the tile pin that it serves, on the same layer, and
# each row's bus ports at the heights of its end tiles' bus pins.
proc pin_of {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $name"
  }
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
  set box [$iterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  return [list [$layer getName] $x $y]
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^tile(\d)_(.*)$} $name -> number port]} {
    lassign [pin_of [dict get $tiles $number] $port] layer x y
    set edge [expr {$number < 4 ? $die_height : 0.0}]
    place_pin -pin_name $name -layer $layer -location [list $x $edge] -force_to_die_boundary
  } elseif {[regexp {^row(\d)_(bus_in_.*)$} $name -> row port]} {
    lassign [pin_of [dict get $tiles [expr {4 * $row}]] $port] layer x y
    place_pin -pin_name $name -layer $layer -location [list 0.0 $y] -force_to_die_boundary
  } elseif {[regexp {^row(\d)_(bus_out_.*)$} $name -> row port]} {
    lassign [pin_of [dict get $tiles [expr {4 * $row + 3}]] $port] layer x y
    place_pin -pin_name $name -layer $layer -location [list $die_width $y] -force_to_die_boundary
  }
}

# The pin placer puts a port on the layer's first track pattern. Where the mirrored row's pins lie on the added
# pattern, 8 nm below it, the router then joined port and tile pin through an M7 jog whose two V6 cuts stood 40 nm
# apart, against the deck's 45 nm (V6.S.1-2-3, 252 markers at the east bus ports). Such a port moves onto its tile
# pin's own track, so the wire runs straight on one layer.
proc track_of_tile_pin {bterm inst port} {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set pin [[$inst findITerm $port] getBBox]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set want [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set have [expr {([$box yMin] + [$box yMax]) / 2}]
    set tracks [$grid getGridY]
    set shift [list 0 [expr {$want - $have}]]
  } else {
    set want [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set have [expr {([$box xMin] + [$box xMax]) / 2}]
    set tracks [$grid getGridX]
    set shift [list [expr {$want - $have}] 0]
  }
  if {$want == $have} {
    return 0
  }
  if {$want ni $tracks} {
    error "[$bterm getName]: its tile pin's centre [um $want] lies on no [$layer getName] track"
  }
  lassign $shift dx dy
  set corners [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] \
    [expr {[$box yMax] + $dy}]]
  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$corners
  $bpin setPlacementStatus $status
  return 1
}

set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^tile(\d)_(.*)$} $name -> number port]} {
    incr moved [track_of_tile_pin $bterm [dict get $tiles $number] $port]
  } elseif {[regexp {^row(\d)_(bus_(in|out)_.*)$} $name -> row port direction]} {
    set number [expr {$direction eq "in" ? 4 * $row : 4 * $row + 3}]
    incr moved [track_of_tile_pin $bterm [dict get $tiles $number] $port]
  }
}
puts "$moved tile interface ports moved onto their tile pins' tracks"

# clock, reset, apb and test pins
# These go on the west edge of the spine channel, alternating M4 and M6 at two tracks each. The scan outputs go on the
# east edge in the same way, since every chain ends in the east row-end registers.
set spine_low 0
set spine_high $die_height
dict for {number inst} $tiles {
  set box [$inst getBBox]
  if {$number < 4} {
    set spine_high [expr {min($spine_high, [um [$box yMin]])}]
  } else {
    set spine_low [expr {max($spine_low, [um [$box yMax]])}]
  }
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    foreach name [lsort -dictionary $matched] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

proc place_in_spine {names x} {
  global spine_low spine_high dbu
  set middle [expr {round(($spine_low + $spine_high) / 2 * $dbu)}]
  set count [llength $names]
  foreach layer {M4 M6} share [list [expr {($count + 1) / 2}] [expr {$count / 2}]] {
    lassign [track_pattern [[ord::get_db_tech] findLayer $layer] y] start tracks pitch
    set first [expr {$start + $pitch * round(($middle - ($share - 1) * $pitch - $start) / double($pitch))}]
    set positions {}
    for {set slot 0} {$slot < $share} {incr slot} {
      lappend positions [expr {$first + 2 * $pitch * $slot}]
    }
    dict set slots $layer $positions
  }
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 == 0 ? "M4" : "M6"}]
    set y [um [lindex [dict get $slots $layer] [expr {$index / 2}]]]
    if {$y < $spine_low + 0.5 || $y > $spine_high - 0.5} {
      error "$name at y $y lies outside the spine channel"
    }
    if {$name ne "core_clk"} {
      place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    }
    incr index
  }
}

place_in_spine [ports_matching {core_clk core_rst_n bus_rst_n apb_clk apb_rst_n apb_p* tck trst_n tms tdi tdo test_mode \
  scan_en scan_in*}] 0.0
place_in_spine [ports_matching {scan_out*}] $die_width

# core_clk enters the north edge over the plain channel between columns 1 and 2, straight above the middle of the
# spine channel, where its trunk divides. Its slot on the west edge stays empty, so that the other pins keep theirs.
set west_box [[dict get $tiles 1] getBBox]
set east_box [[dict get $tiles 2] getBBox]
set x [um [expr {([$west_box xMax] + [$east_box xMin]) / 2}]]
place_pin -pin_name core_clk -layer M5 -location [list $x $die_height] -force_to_die_boundary

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] ports have no place, such as [lrange $unplaced 0 4]"
}

write_db $build/1_floorplan.odb
