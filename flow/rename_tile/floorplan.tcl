source flow/rename_tile/settings.tcl

load_libraries
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_verilog $build/synth/synth.v
link_design $design
set_dont_use $dont_use
read_constraints $sdc

# outline
# The core holds the planned cell area at the planned utilisation, twice as
# wide as high, in whole rows and sites. The margin east and west is twice
# that north and south, so the die keeps the same shape.
set core_area [expr {$planned_cell_area / $utilisation}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $aspect / $site_width) * $site_width}]
set side_margin [expr {$core_margin * $aspect}]
set die_width [expr {$core_width + 2 * $side_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $core_margin [expr {$side_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts "core $core_width x $core_height um, die $die_width x $die_height um"

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# Positions, in microns, of every step-th track of a layer between low and
# high, starting from the layer's phase.
proc pin_slots {layer step low high} {
  global block tech units pin_phase
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set across [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  set slots {}
  foreach position [lmap track $across { expr {double($track) / $units} }] {
    if {$position > $low && $position < $high} { lappend slots $position }
  }
  set first [expr {[dict exists $pin_phase $layer] ? [dict get $pin_phase $layer] : 0}]
  set kept {}
  for {set i $first} {$i < [llength $slots]} {incr i $step} { lappend kept [lindex $slots $i] }
  return $kept
}

# Packs pins along an edge from start, alternating the two layers from the
# one given by layer_index, each pin on the first free slot of its layer past
# the pin before it and clear of it. Returns {pin layer position} triples.
proc pack_pins {pins layers start slots {layer_index 0}} {
  global pin_gap
  set last $start
  set placed {}
  foreach pin $pins {
    set layer [lindex $layers $layer_index]
    set layer_index [expr {1 - $layer_index}]
    set position ""
    foreach slot [dict get $slots $layer] {
      if {$slot > $last + $pin_gap && ![dict exists $slots used $layer $slot]} { set position $slot; break }
    }
    if {$position eq ""} { error "no pin slot left on $layer past $last um" }
    dict set slots used $layer $position 1
    lappend placed [list $pin $layer $position]
    set last $position
  }
  return $placed
}

# Drops the slots of a strap layer that lie over a strap pair, since a pin
# there could not leave the edge on its own layer.
proc clear_of_straps {layer slots} {
  global m5_strap_width m6_strap_width strap_spacing strap_pitch strap_offset block units
  set widths [dict create M5 $m5_strap_width M6 $m6_strap_width]
  if {![dict exists $widths $layer]} { return $slots }
  set core [$block getCoreArea]
  set origin [expr {double($layer eq "M5" ? [$core xMin] : [$core yMin]) / $units}]
  set pair [expr {2 * [dict get $widths $layer] + $strap_spacing}]
  set clear [expr {[layer_width $layer] / 2 + 0.1}]
  lmap position $slots {
    set phase [expr {fmod($position - $origin - $strap_offset + 10 * $strap_pitch, $strap_pitch)}]
    if {$phase < $pair + $clear || $phase > $strap_pitch - $clear} continue
    set position
  }
}

proc packed_length {pins layers slots} {
  set placed [pack_pins $pins $layers [lindex [dict get $slots [lindex $layers 0]] 0] $slots]
  expr {[lindex $placed end 2] - [lindex $placed 0 2]}
}

proc layer_width {layer} {
  global tech units
  expr {double([[$tech findLayer $layer] getWidth]) / $units}
}

proc place_edge_pins {placed edge} {
  global die_width die_height side_pin_reach
  foreach entry $placed {
    lassign $entry pin layer position
    set width [layer_width $layer]
    switch $edge {
      north { place_pin -pin_name $pin -layer $layer -location [list $position [expr {$die_height - $side_pin_reach / 2}]] -pin_size [list $width $side_pin_reach] }
      south { place_pin -pin_name $pin -layer $layer -location [list $position [expr {$side_pin_reach / 2}]] -pin_size [list $width $side_pin_reach] }
      west { place_pin -pin_name $pin -layer $layer -location [list [expr {$side_pin_reach / 2}] $position] -pin_size [list $side_pin_reach $width] }
      east { place_pin -pin_name $pin -layer $layer -location [list [expr {$die_width - $side_pin_reach / 2}] $position] -pin_size [list $side_pin_reach $width] }
    }
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [lmap port [get_ports $pattern] { get_full_name $port }]
    lappend names {*}[lsort -dictionary $ports]
  }
  return $names
}

# Pins of slot i, with five bits a register and eight a tag.
proc slot_pins {i flags registers tags} {
  set pins {}
  foreach flag $flags { lappend pins "$flag\[$i\]" }
  foreach field $registers {
    for {set bit 0} {$bit < 5} {incr bit} { lappend pins "$field\[[expr {5 * $i + $bit}]\]" }
  }
  foreach field $tags {
    for {set bit 0} {$bit < 8} {incr bit} { lappend pins "$field\[[expr {8 * $i + $bit}]\]" }
  }
  return $pins
}

# Places groups of pins over a stretch of an edge, each group centred in a
# share of the stretch as large as its share of the pins. Returns the layer
# index for the pin after the last.
proc place_groups {groups edge layers slots low high {layer_index 0}} {
  set total 0
  foreach group $groups { incr total [llength $group] }
  set start $low
  foreach group $groups {
    set share [expr {($high - $low) * [llength $group] / double($total)}]
    set length [packed_length $group $layers $slots]
    set first [expr {$start + ($share - $length) / 2}]
    set placed [pack_pins $group $layers [expr {$first - 0.001}] $slots $layer_index]
    set layer_index [expr {($layer_index + [llength $group]) % 2}]
    place_edge_pins $placed $edge
    foreach entry $placed { dict set slots used [lindex $entry 1] [lindex $entry 2] 1 }
    set start [expr {$start + $share}]
  }
  return $layer_index
}

# north pins
# Decoded ops, recovery and release lie over the west half, renamed ops over
# the east half, each in slot order.
set north_slots [dict create]
foreach {layer step} $north_layers {
  dict set north_slots $layer [clear_of_straps $layer [pin_slots $layer $step $side_margin [expr {$die_width - $side_margin}]]]
}
set layers [dict keys $north_slots]
set west_groups [list [port_names {dec_valid dec_ready}]]
for {set i 0} {$i < 10} {incr i} {
  lappend west_groups [slot_pins $i {dec_op_valid dec_move dec_zero dec_branch} {dec_rs1 dec_rs2 dec_rd} {}]
}
lappend west_groups [port_names {br_valid[*] br_mispredict[*] br_checkpoint[*] br_slot[*] br_ready}]
for {set lane 0} {$lane < 10} {incr lane} {
  lappend west_groups [slot_pins $lane {rel_valid} {} {rel_tag}]
}
lappend west_groups [port_names rel_ready]
set layer_index [place_groups $west_groups north $layers $north_slots $side_margin [expr {$die_width / 2}]]

set east_groups [list [port_names {ren_valid ren_ready ren_checkpoint[*] ren_squash}]]
for {set i 0} {$i < 10} {incr i} {
  lappend east_groups [slot_pins $i {ren_op_valid ren_eliminated} {} {ren_src1 ren_src2 ren_dst ren_prev}]
}
place_groups $east_groups north $layers $north_slots [expr {$die_width / 2}] [expr {$die_width - $side_margin}] $layer_index

# south pins
# Clock, resets, configuration and test pins sit together in the middle,
# with the clock at the centre and each chain's ends either side.
set south_pins [concat \
  [port_names {scan_in[*]}] \
  [port_names {rst_n bus_rst_n cfg_elim_en cfg_zero_en}] \
  [port_names clk] \
  [port_names {test_mode scan_en}] \
  [port_names {scan_out[*]}]]
set length [packed_length $south_pins $layers $north_slots]
set placed [pack_pins $south_pins $layers [expr {($die_width - $length) / 2}] $north_slots]
place_edge_pins $placed south

# west and east pins
# Each bus bit enters on the west edge and leaves on the east edge at the
# same height and layer, so the bus crosses the channels between tiles
# straight.
set side_slots [dict create]
foreach {layer step} $side_layers {
  dict set side_slots $layer [clear_of_straps $layer [pin_slots $layer $step $core_margin [expr {$die_height - $core_margin}]]]
}
set layers [dict keys $side_slots]
set inputs [port_names {bus_in_valid bus_in_ctrl[*] bus_in_data[*]}]
set length [packed_length $inputs $layers $side_slots]
set placed [pack_pins $inputs $layers [expr {($die_height - $length) / 2}] $side_slots]
place_edge_pins $placed west
set outputs [lmap entry $placed { string map {bus_in_ bus_out_} [lindex $entry 0] }]
place_edge_pins [lmap entry $placed output $outputs { lreplace $entry 0 0 $output }] east

# placement bands
# Registers are found by name and held in boxes by region for the first
# global placement. A side given as auto is moved until the box holds the
# band's registers, as scan flops, at the band density.
foreach {band patterns boxes} $bands {
  lassign [band_members $patterns] members area
  if {![llength $members]} { error "band $band: no register matches $patterns" }
  set region [odb::dbRegion_create $block $band]
  foreach shares $boxes { odb::dbBox_create $region {*}[band_box $shares [expr {$area / [llength $boxes]}]] }
  set group [odb::dbGroup_create $region $band]
  foreach inst $members { $group addInst $inst }
  puts [format "band %s: %d registers, %.1f um2" $band [llength $members] $area]
}

write_db $build/1_floorplan.odb
