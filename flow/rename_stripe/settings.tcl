set design rename_stripe
set build build/rename_stripe
set_thread_count $::env(THREADS)

# platform
set platform $::env(PLATFORM_DIR)
set tech_lef $::env(TECH_LEF)
set cell_lefs $::env(CELL_LEFS)
set dont_use $::env(DONT_USE)
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R
set clock_ports {core_clk apb_clk tck}

# tile abstract
set tile_lef $::env(TILE_LEF)
set corner_libs [dict create \
  ss [list {*}$::env(SS_LIBS) $::env(TILE_SS_LIB)] \
  ff [list {*}$::env(FF_LIBS) $::env(TILE_FF_LIB)]]

# constraints
set modes [dict create \
  func constraints/rename_stripe/func.sdc \
  shift constraints/rename_stripe/shift.sdc \
  capture constraints/rename_stripe/capture.sdc]

# floorplan
# The outline follows the tile abstract: two rows of four tiles, with these channels and margins in microns. The
# tile's planned die is 208.44 x 104.22 um, which its floorplan derives from the placed cell area at 52%.
set planned_tile {208.44 104.22}
set row_end 12.0
set plain_channel 5.0
set spine_channel 10.0
set buffer_strip 3.0
set core_margin 0.27
set macro_halo {0.5 0.27}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}
set top_layer M7
set rc_rules $platform/rcx_patterns.rules

# fill
# Each threshold has its own fillers, and a gap takes those of its row's implant.
set fill_cells {}
foreach flavour {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$flavour
  }
}

# placement
set place_density 0.6

# scan
set scan_chains 12
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_buffer BUFx4_ASAP7_75t_R
set scan_leaf_fanout 16
set lockup_latch DLLx1_ASAP7_75t_R

# clock tree
# The tree is built of SLVT buffers, as the tile's own is, so that both scale alike from SS to FF and the tile
# registers stay near the stripe's mean at both corners.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set tile_clock_window {-55 45}

# core_clk trunk
# Buffers at most this far apart in microns, on double width and spacing, along the spine channel on M6 and down on M7.
# The feed from the pin to the middle of the channel is 111.4 um, and the plain channel it crosses has no rows for a
# buffer halfway, so it is one step.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_reach 115.0
set trunk_layers M6-M7
set clock_leaf_layers {M4 M5}

# hold repair
# The delay cells are barred for routing by the platform and freed for hold repair alone, where one cell of 20 to
# 60 ps takes the place of a chain of the smallest buffers. The repair's own options pad only the ends under the
# margin: padding those that met it narrowly took 4,400 cells on global routes where six ends missed.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin 10
# Extraction took up to 18 ps of hold from the global routes' estimate at inputs of the column 0 tiles, and 22 ps at
# north inputs of tile 1 at FF once the channel registers moved west.
set route_hold_margin 25
# In the test modes the APB registers reach the synchronizers across 340 ps of clock skew, which routing moved by up to
# 30 ps from the placement estimate, so their hold repair keeps a wider margin.
set test_hold_margin 40
set hold_buffer_percent 100
set slvt_share_limit 0.25
set area_per_period 10

# One corner a session: with several loaded, a generated clock's latency mixes them.
proc load_libraries {corner} {
  global corner_libs
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
}

# The platform prices clock wires at 51 ohm/um, more than any of the clock layers has. Estimates take M4 and M5 for the
# tree's leaves, and the trunk's nets are priced by their own layers.
proc load_stage {stage corner} {
  global build dont_use platform clock_leaf_layers
  load_libraries $corner
  read_db $build/$stage.odb
  set_dont_use $dont_use
  source $platform/setRC.tcl
  set_wire_rc -clock -layers $clock_leaf_layers
}

# Both corners in one session, for repair in the functional mode, which has no generated clock.
proc load_corners {stage} {
  global build dont_use platform corner_libs clock_leaf_layers
  define_corners {*}[dict keys $corner_libs]
  dict for {corner libs} $corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
  read_db $build/$stage.odb
  set_dont_use $dont_use
  source $platform/setRC.tcl
  set_wire_rc -clock -layers $clock_leaf_layers
}

proc repair_hold {margin} {
  global hold_cells hold_buffer_percent dont_use
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent $hold_buffer_percent {*}$::env(HOLD_ARGS)
  set_dont_use $dont_use
}

# The tile's clock tree delay from its clk pin to its registers, as its Liberty gives it: {slews min max} of the
# rising edge.
proc tile_tree_delay {corner} {
  global corner_libs
  set channel [open [lindex [dict get $corner_libs $corner] end]]
  set text [read $channel]
  close $channel
  set pin [string first {pin("clk")} $text]
  set tables {}
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path" $text $pin]
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    lappend tables [split $values ,]
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
  regexp $pattern $text -> slews
  list [split $slews ,] {*}$tables
}

proc interpolate {xs ys x} {
  set last [expr {[llength $xs] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $xs [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $xs $i [expr {$i + 1}]] x0 x1
  lassign [lrange $ys $i [expr {$i + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Clock arrival at each tile's registers against the mean of the stripe's own core_clk registers, in ps, with one
# corner loaded and the tree marked as built. Early and late take the SDC's derates, as the registers' own do.
proc tile_clock_offsets {corner} {
  lassign [tile_tree_delay $corner] slews low high
  set mean [mean_clock_arrival core_clk]
  set offsets {}
  foreach number {0 1 2 3 4 5 6 7} {
    set pin [get_pins u_tile$number/clk]
    set slew [get_property $pin slew_max_rise]
    set early [expr {[get_property $pin arrival_min_rise] + 0.95 * [interpolate $slews $low $slew]}]
    set late [expr {[get_property $pin arrival_max_rise] + 1.05 * [interpolate $slews $high $slew]}]
    dict set offsets u_tile$number [expr {($early + $late) / 2 - $mean}]
  }
  list $mean $offsets
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
