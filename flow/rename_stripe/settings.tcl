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
# The outline follows the tile abstract: two rows of four tiles, with these channels and margins in microns.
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

# placement
set place_density 0.6

# One corner a session: with several loaded, a generated clock's latency mixes them.
proc load_libraries {corner} {
  global corner_libs
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
}

proc load_stage {stage corner} {
  global build dont_use platform
  load_libraries $corner
  read_db $build/$stage.odb
  set_dont_use $dont_use
  source $platform/setRC.tcl
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
