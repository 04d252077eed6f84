set design rename_tile
set build build/rename_tile
set_thread_count $::env(THREADS)

# platform
set platform $::env(PLATFORM_DIR)
set tech_lef $::env(TECH_LEF)
set cell_lefs $::env(CELL_LEFS)
set corner_libs [dict create ss $::env(SS_LIBS) ff $::env(FF_LIBS)]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set dont_use $::env(DONT_USE)

# constraints
set sdc constraints/rename_tile/func.sdc
set modes [dict create \
  func constraints/rename_tile/func.sdc \
  shift constraints/rename_tile/shift.sdc \
  capture constraints/rename_tile/capture.sdc]

# floorplan
# The release-path netlist placed at 10,817 um2 of cells and taps in the
# first outline (6_place, release 1.0), so the core holds that at 52%.
set planned_cell_area 10817
set utilisation 0.52
set utilisation_tolerance 0.01
set aspect 2.0
set core_margin 1.08
set row_height 0.27
set site_width 0.054

# pins
# North and south pins use every sixth M3 and every fifth M5 track, west and
# east pins every fourth M4 and every third M6 track, the layers alternating.
# The M6 slots start one track in, halfway between the M4 slots.
set north_layers {M3 6 M5 5}
set side_layers {M4 4 M6 3}
set pin_phase {M6 1}
set side_pin_reach 0.4
set pin_gap 0.05

# power grid
set strap_pitch 5.4
set strap_offset 1.35
set m5_strap_width 0.12
set m6_strap_width 0.288
set strap_spacing 0.096

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6
set rc_rules $platform/rcx_patterns.rules
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# placement bands, by register name, with boxes as shares of the core and
# one side of each found from the registers' area
set bands {
  north {u_capture.* u_compare.* u_output.*} {{0.0 auto 1.0 1.0}}
  allocate {u_read.* u_allocate.*} {{0.15 auto 0.85 0.84}}
  alias {u_alias_table.*} {{0.42 0.42 0.58 auto}}
  checkpoint {u_checkpoint.*} {{auto 0.3 0.40 0.7} {0.60 0.3 auto 0.7}}
  south {u_free_list.* u_share_count.*} {{0.08 0.0 0.92 auto}}
  bus {u_bus_stage.*} {{0.0 0.05 auto 0.95}}
}
set band_density 0.6
set scan_growth 1.25
set guide_reach 0.1

# scan
set scan_chains 12
set chain_balance 0.02
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_buffer BUFx4_ASAP7_75t_R
set scan_leaf_fanout 16

# placement
set place_density 0.62
set area_per_period 10

# clock tree
# SLVT buffers take the insertion from about 245 to 205 ps. The port budgets
# count from one register's clock, late for inputs and early for outputs, so
# the 5% derates on the tree come off the rst_n to ren_valid path twice.
# Hold is repaired to 10 ps at both corners, so that the stripe's flat timing,
# which reads hold inside a block 4 to 6 ps worse, still finds 4 ps or more.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set hold_margin 10
set recover_margin 20
set slvt_share_limit 0.25
set hold_buffer_share_limit 0.08

# reset to the ready and valid outputs
# Each of these outputs is its register gated with rst_n, so rst_n crosses
# the tile from the south pins to the north pins within its port budgets.
# The nets of those paths take twice the width and spacing, which puts them
# about 7 ps sooner on the global routes. Repair may put new nets on them,
# so the rule is given again after each repair.
set reset_outputs {ren_valid dec_ready rel_ready br_ready}
set reset_buffer BUFx12f_ASAP7_75t_SL
proc widen_reset_paths {} {
  global reset_outputs
  if {[[ord::get_db_block] findNonDefaultRule reset_path] eq "NULL"} {
    create_ndr -name reset_path -width *2 -spacing *2
  }
  set nets {}
  foreach port $reset_outputs {
    set path [find_timing_paths -from [get_ports rst_n] -to [get_ports $port] -corner ss]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[get_property $pin direction] eq "output" || [string first / $name] < 0} {
        lappend nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets { assign_ndr -ndr reset_path -net $net }
  puts "reset paths: [llength $nets] nets at twice the width and spacing"
}

# design loading for every stage
proc load_libraries {} {
  global corner_libs tech_lef cell_lefs
  define_corners {*}[dict keys $corner_libs]
  dict for {corner libs} $corner_libs {
    foreach lib $libs { read_liberty -corner $corner $lib }
  }
}

proc load_stage {stage} {
  global build dont_use platform
  load_libraries
  read_db $build/$stage.odb
  set_dont_use $dont_use
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Registers whose names match the patterns, and their area as scan flops.
proc band_members {patterns} {
  global scan_growth
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
        break
      }
    }
  }
  list $members [expr {$area * $scan_growth}]
}

# A band's box in database units, from shares of the core, with a side
# given as auto moved until the box has the area at the band density.
proc band_box {shares area} {
  global band_density
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  set area [expr {$area / $band_density}]
  set width [expr {double([$core dx]) / $units}]
  set height [expr {double([$core dy]) / $units}]
  lassign $shares left bottom right top
  if {$left eq "auto"} { set left [expr {$right - $area / ($height * ($top - $bottom)) / $width}] }
  if {$right eq "auto"} { set right [expr {$left + $area / ($height * ($top - $bottom)) / $width}] }
  if {$bottom eq "auto"} { set bottom [expr {$top - $area / ($width * ($right - $left)) / $height}] }
  if {$top eq "auto"} { set top [expr {$bottom + $area / ($width * ($right - $left)) / $height}] }
  list [expr {[$core xMin] + round($left * [$core dx])}] [expr {[$core yMin] + round($bottom * [$core dy])}] \
    [expr {[$core xMin] + round($right * [$core dx])}] [expr {[$core yMin] + round($top * [$core dy])}]
}

# Reads an SDC and fails on any object pattern that matches nothing, which
# OpenSTA lets pass with a warning.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::unmatched {}
  foreach query $queries {
    rename ::$query ::constraints_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::constraints_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args && "-of_objects" ni $args} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::constraints_$query ::$query
  }
  if {$failed} { error $message }
  if {[llength $::unmatched]} {
    error "$file: [join $::unmatched {, }] match nothing"
  }
}
