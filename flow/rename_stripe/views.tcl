source flow/rename_stripe/settings.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS)

# One corner a session, or the fast view takes the slow clock to output.
foreach lib [list {*}$::env([string toupper $corner]_LIBS) $::env(TILE_LIB)] { read_liberty $lib }
read_db $build/final.odb

# Parasitics come ahead of the constraints, so that the register nearest the
# mean arrival is found on real wires, and again after them, whose output
# loads they must see. They are the sign-off run's when PARASITICS names
# them, else the flow's own extraction.
if {[info exists ::env(PARASITICS)]} {
  set spef $::env(PARASITICS)
} else {
  set spef $views/${design}_${mode}_$corner.spef
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
}
read_spef $spef

# The constraints carry no driving cell, which the model would count into
# every arc from a clock port.
set ::clock_tree_built 1
read_sdc $views/constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef
if {![info exists ::env(PARASITICS)]} { file delete $spef }

set name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
write_timing_model -library_name $name $views/$name.lib
if {$mode ne "func" || $corner ne "ss"} { exit }

# supply pins
# The layout has no supply pins, so the abstract would take every shape of
# the grid, down to the rails, as pin. The bumps land on the M9 straps, which
# become the pins here, in this session only.
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
foreach {supply type} {VDD POWER VSS GROUND} {
  set net [$block findNet $supply]
  set port [odb::dbBTerm_create $net $supply]
  $port setIoType INOUT
  $port setSigType $type
  set pin [odb::dbBPin_create $port]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  $pin setPlacementStatus FIRM
}
write_abstract_lef -bloat_occupied_layers $views/$design.lef
